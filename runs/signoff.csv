name,figure,value
dsb_part,bench_chip_interval_cycles,3
dsb_part,bench_slots_per_partition,6
dsb_part,bench_symbol_interval_cycles,2
dsb_part,bench_uncontended_symbol_latency_cycles,483
dsb_part,cell_area_um2,605068
dsb_part,core_area_um2,1.35868e+06
dsb_part,die_area_um2,1.37913e+06
dsb_part,excepted_endpoints,0
dsb_part,exceptions,6
dsb_part,hold_slack_ns,0.10818
dsb_part,period_ns,8.695
dsb_part,power_mw,10.668
dsb_part,setup_slack_ns,0.773392
dsb_part,synth_cells,23824
dsb_part,timed_endpoints,40431
dsb_part,wire_length_um,1.6442e+06
dsb_top,bench_chip_interval_cycles,3
dsb_top,bench_slots_per_partition,6
dsb_top,bench_symbol_interval_cycles,2
dsb_top,bench_uncontended_symbol_latency_cycles,483
dsb_top,cell_area_um2,510694
dsb_top,chip_interval_ratio,1
dsb_top,core_area_um2,6.62319e+06
dsb_top,die_area_um2,7.18802e+06
dsb_top,excepted_endpoints,1238
dsb_top,exceptions,8
dsb_top,hold_slack_ns,0.095546
dsb_top,max_delays_ns,8.4
dsb_top,period_ns,8.695
dsb_top,power_mw,47.616
dsb_top,setup_slack_ns,0.627195
dsb_top,synth_cells,15403
dsb_top,timed_endpoints,35158
dsb_top,wire_length_um,2.6728e+06
