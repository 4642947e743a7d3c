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

# models of the RTL's wrappers and macro, for the bench at this level
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
