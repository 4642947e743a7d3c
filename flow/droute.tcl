# Detailed routing and fill

set start [clock seconds]
source flow/views.tcl
read_db $out/5_1_grt.odb
read_guides $out/5_1_grt.guide
set block [ord::get_db_block]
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
