# Komatiite-HBMC request side, top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic, corrected at the RTL freeze: about
# 100,000 cells after synthesis (the 64 slot records of each join slice and
# the completion captures) against the first estimate of 17,000; the ceiling
# is twice the corrected size
cells = 200000

[limits]
# 2.5% per rail in total, shared with each channel partition's 0.5%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each 64x64 slot-context SRAM
macro_mw.fakeregfile_64x64 = 1.2

# clocks: setup uncertainty 3% of the period, hold uncertainty 10 ps
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "pclk*"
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

# request and release ports, on fclk
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rel*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# command slots, on each pclk
[[timing.port]]
name = "cmd*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 5

# issue tags out and ECC status in, on each pclk
[[timing.port]]
name = "tag*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 5

[[timing.port]]
name = "ecc*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

# register ring, on rclk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan chains, on sclk: 30% of the shift period outside the block
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 5

# sustained workload: lines per channel per pclk cycle, in percent of one
[[goal]]
figure = "bench_line_rate_pct"
min = 90

# outline fixed at the RTL freeze: 568.620 x 239.220 um, the band beside the
# partitions sized at 53% utilization from the synthesized area
[[goal]]
figure = "die_area_um2"
max = 136026
