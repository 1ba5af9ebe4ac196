name,figure,value
dsb_part,bench_chip_interval_cycles,3
dsb_part,bench_slots_per_partition,6
dsb_part,bench_symbol_interval_cycles,2
dsb_part,bench_uncontended_symbol_latency_cycles,483
dsb_part,cell_area_um2,616905
dsb_part,core_area_um2,1.35868e+06
dsb_part,die_area_um2,1.37913e+06
dsb_part,excepted_endpoints,0
dsb_part,exceptions,6
dsb_part,hold_slack_ns,0.111912
dsb_part,period_ns,8.695
dsb_part,power_mw,12.0511
dsb_part,setup_slack_ns,1.42124
dsb_part,synth_cells,23803
dsb_part,timed_endpoints,40260
dsb_part,wire_length_um,1.62271e+06
