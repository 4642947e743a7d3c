# Channel partition: sign-off configuration
include = "signoff/hbmc_chan.limits.toml"
design = "designs/hbmc_chan.json"

[files]
synth = "build/hbmc_chan/1_synth.v"
odb = "build/hbmc_chan/6_final.odb"
gds = "build/hbmc_chan/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hbmc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbmc_chan.shift.sdc"]

# partition port budgets, derived from the top's in the specification,
# section Partition port budgets
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["func"]
output_ns = [0.0, 0.7]
load_ff = 5

[[timing.port]]
name = "tag_*"
modes = ["func"]
output_ns = [0.0, 0.575]
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# models of the RTL's wrappers and macro, for the bench at this level
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Hits to an open row issue oldest first (Specification, Partition pipeline), so an entry that waited
# behind a same-address half may not lag once it is the oldest that can issue.
[[goal]]
figure = "bench_max_pick_order_late_cycles"
max = 0

# auto-precharge is never used: the pick closes rows with PRE
[[allow]]
what = "constant_output"
names = ["cmd_col_ap"]
reason = "the pick closes rows with PRE and never issues a column command with auto-precharge, so cmd_col_ap is tied to 0"

# scan chains stitched after placement; functional mode holds them off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops take their chain inputs only after placement, when the chains are stitched by location; in functional mode scan_en and test_mode are 0"
