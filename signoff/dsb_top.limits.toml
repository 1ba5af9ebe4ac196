# Citadel-DSB top level: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size: twice the estimate of 13,000 cells for the top's own logic
cells = 26000

[limits]
# 2% at 1.25 times full-load power is 1.6% at full load; the top's share
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Scan shift at 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Core clock at 115 MHz, also for launch-and-capture tests
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

# West input: the window memory controller sits across the die
[[timing.port]]
name     = "s_axis_*"
modes    = ["func", "capture"]
input_ns = [0.0, 4.3]
driver   = "sg13g2_buf_4"
load_ff  = 10

# East output: the decoder is adjacent
[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "capture"]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# One chip every SLOTS/2 cycles per slot, from the full-load run
[[goal]]
figure = "chip_interval_ratio"
value  = "bench_chip_interval_cycles / (0.5 * bench_slots_per_partition)"
max    = 1.0

# One symbol every two cycles at the east edge
[[goal]]
figure = "bench_symbol_interval_cycles"
max    = 2.0

# Every data symbol within 640 cycles of its last chip, without contention
[[goal]]
figure = "bench_max_uncontended_symbol_latency_cycles"
max    = 640

# Outline at RTL freeze: four partitions at 52% starting utilization, a
# channel of at most 40 um between them, the spine and the core ring, in a
# rectangle of about 1.7:1 (7.19 mm2 as built, with 1.5% of room)
[[goal]]
figure = "die_area_um2"
max    = 7300000
