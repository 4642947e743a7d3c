# Top level: sign-off configuration
include = "signoff/hbmc.limits.toml"
design = "designs/hbmc.json"
patience = 4

[vars]
chan_views = "build/hbmc_chan/views"

[files]
synth = "build/hbmc/1_synth.v"
odb = "build/hbmc/6_final.odb"
gds = "build/hbmc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hbmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbmc.shift.sdc"]

# Port budgets that the specification's limits leave to the implementation.
# Scan ports in functional mode carry 30% of fclk outside, as the SDC says;
# in shift mode every data port has the scan ports' 3 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the partition's views: from its routed layout, or from its placement
# (-D chan_views=build/hbmc_chan/abstract, as CI builds it)
[[macro]]
name = "hbmc_chan"
lef = "$chan_views/hbmc_chan.lef"
gds = "build/hbmc_chan/6_final.gds"
lib = { slow = "$chan_views/hbmc_chan_SS.lib", typical = "$chan_views/hbmc_chan_TT.lib", fast = "$chan_views/hbmc_chan_FF.lib" }

# Hits to an open row issue oldest first (Specification, Partition pipeline), so an entry that waited
# behind a same-address half may not lag once it is the oldest that can issue.
[[goal]]
figure = "bench_max_pick_order_late_cycles"
max = 0

# auto-precharge is never used: the partitions close rows with PRE
[[allow]]
what = "constant_output"
names = ["cmd0_col_ap", "cmd1_col_ap", "cmd2_col_ap", "cmd3_col_ap", "cmd4_col_ap", "cmd5_col_ap", "cmd6_col_ap", "cmd7_col_ap"]
reason = "each partition's pick closes rows with PRE and never issues a column command with auto-precharge, so cmd<c>_col_ap is tied to 0"

# scan chains stitched after placement; functional mode holds them off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops take their chain inputs only after placement, when the chains are stitched by location; in functional mode scan_en and test_mode are 0"
