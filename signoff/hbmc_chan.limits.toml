# Komatiite-HBMC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size, corrected at the RTL freeze: with QUEUE_DEPTH at 24, the low
# end of its range, the partition synthesizes to about 49,000 cells against
# the first estimate of 24,000; the ceiling is twice the corrected size
cells = 98000

[limits]
# this level's share of the 2.5% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks: setup uncertainty 3% of the period, hold uncertainty 10 ps
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline fixed at the RTL freeze: 67.068 x 187.380 um, the core sized at 58%
# utilization from the synthesized area
[[goal]]
figure = "die_area_um2"
max = 12568
