# Detailed routing and fill

set start [clock seconds]
source flow/views.tcl
read_db $out/5_1_grt.odb
read_guides $out/5_1_grt.guide
set block [ord::get_db_block]

# The top's database holds the partition's master from the views it was
# placed with. The routed partition's view can reach further (run 8: its
# obstructions end 72 nm higher than the clock tree's view), so its
# obstructions are added to the master before the top is routed.
if {$level eq "hbmc"} {
    set db [ord::get_db]
    set tech [$db getTech]
    set master [$db findMaster hbmc_chan]
    set dbu [$tech getDbUnitsPerMicron]
    set lef [open $chan_views/hbmc_chan.lef]
    set in_obs 0
    set added 0
    foreach line [split [read $lef] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            OBS { set in_obs 1 }
            END { if {$in_obs && [llength $words] == 1} { set in_obs 0 } }
            LAYER { if {$in_obs} { set layer [$tech findLayer [lindex $words 1]] } }
            RECT {
                if {$in_obs} {
                    lassign [lmap v [lrange $words 1 4] {expr {round($v * $dbu)}}] x1 y1 x2 y2
                    set covered 0
                    foreach box [$master getObstructions] {
                        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x1 && [$box yMin] <= $y1
                            && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
                            set covered 1
                        }
                    }
                    if {!$covered} {
                        odb::dbBox_create $master $layer $x1 $y1 $x2 $y2
                        incr added
                    }
                }
            }
        }
    }
    close $lef
    puts "droute: $added obstructions of $chan_views/hbmc_chan.lef added to the partition's master"
}
set top_layer [expr {$level eq "hbmc" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Route with a fixed seed, so that a run at a fixed thread count repeats. A
# first pass may stop after fewer iterations (DROUTE_END_ITER) and keep the
# violations that remain.
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route \
    -output_drc $out/5_2_route_drc.rpt -droute_end_iter $end_iter -or_seed 42 -verbose 1
write_db $out/5_2_route.odb

# Fill the empty sites, decoupling cells first
set fillers {}
foreach vt {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# Count the router's remaining violations
set violations 0
if {[file exists $out/5_2_route_drc.rpt]} {
    set report [open $out/5_2_route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}
puts "droute: $violations routing violations"

write_db $out/5_3_fill.odb
puts "droute: [expr {[clock seconds] - $start}] s"
