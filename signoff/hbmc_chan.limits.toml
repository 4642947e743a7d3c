# Komatiite-HBMC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the 24,000-cell estimate at 32 queue entries per pseudo-channel
cells = 48000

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
