# Citadel-DSB partition: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size: twice the estimate of 17,000 cells
cells = 34000

[limits]
# 2% at 1.25 times full-load power is 1.6% at full load; the partition's share
ir_drop_pct = 0.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: the partition's cells at 52% starting utilization
# beside its two snapshot memories (1.38 mm2 as built, with 1.5% of room)
[[goal]]
figure = "die_area_um2"
max    = 1400000
