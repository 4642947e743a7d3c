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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "hbmc_chan"
lef = "build/hbmc_chan/abstract/hbmc_chan.lef"
lib = { slow = "build/hbmc_chan/abstract/hbmc_chan_SS.lib", typical = "build/hbmc_chan/abstract/hbmc_chan_TT.lib", fast = "build/hbmc_chan/abstract/hbmc_chan_FF.lib" }
