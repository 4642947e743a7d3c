# Top level: sign-off configuration
include = "signoff/hbmc.limits.toml"
design = "designs/hbmc.json"
patience = 4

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

[[macro]]
name = "hbmc_chan"
lef = "build/hbmc_chan/abstract/hbmc_chan.lef"
lib = { slow = "build/hbmc_chan/abstract/hbmc_chan_SS.lib", typical = "build/hbmc_chan/abstract/hbmc_chan_TT.lib", fast = "build/hbmc_chan/abstract/hbmc_chan_FF.lib" }
