# Timing views for the OpenROAD stages

set level $::env(LEVEL)
set out build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read one corner, kit cells first so that the session works in ps and fF
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level eq "hbmc"} {
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty build/hbmc_chan/abstract/hbmc_chan_${corner}.lib
}
