# Timing views for the OpenROAD stages

set level $::env(LEVEL)
set out build/$level
# Trials write into a folder of their own
if {[info exists ::env(FLOW_OUT)]} {
    set out $::env(FLOW_OUT)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
set chan_views [expr {[info exists ::env(CHAN_VIEWS)] ? $::env(CHAN_VIEWS) : "build/hbmc_chan/abstract"}]

# Read the corners named in CORNERS (default SS alone), kit cells first so that
# the session works in ps and fF. A stage that repairs hold loads SS and FF.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]}]
set corner [lindex $corners 0]
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
proc read_corner_liberty {corners file} {
    if {[llength $corners] > 1} {
        foreach name $corners {
            read_liberty -corner $name [string map [list @ $name] $file]
        }
    } else {
        read_liberty [string map [list @ [lindex $corners 0]] $file]
    }
}
foreach vt {LVT RVT SLVT} {
    read_corner_liberty $corners $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_@_nldm_211120.lib.gz
    read_corner_liberty $corners $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_@_nldm_220122.lib.gz
    read_corner_liberty $corners $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_@_nldm_211120.lib.gz
    read_corner_liberty $corners $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_@_nldm_211120.lib.gz
    read_corner_liberty $corners $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_@_nldm_220123.lib
}
if {$level eq "hbmc"} {
    # The kit's SRAM has one view, which serves every corner. With several
    # corners loaded, each reads a run-time copy under its own library name,
    # since a second library of one name is dropped.
    if {[llength $corners] > 1} {
        file mkdir build/views
        set source [open $platform/lib/NLDM/fakeregfile_64x64.lib]
        set text [read $source]
        close $source
        foreach name $corners {
            set copy [open build/views/fakeregfile_64x64_$name.lib w]
            puts -nonewline $copy [regsub {library\s*\(\s*fakeregfile_64x64\s*\)} $text "library (fakeregfile_64x64_$name)"]
            close $copy
        }
        read_corner_liberty $corners build/views/fakeregfile_64x64_@.lib
    } else {
        read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    }
    read_corner_liberty $corners $chan_views/hbmc_chan_@.lib
}
