# Shift-mode timing of the routed database after the ECO, for the log

# The ECO repairs the functional mode. This session reads the shift mode's
# constraints (flow/shift_sdc.tcl, scan_en free) on the ECO's extraction,
# in a session of its own, since the two modes' port delays name other
# clocks, and reports each corner's worst shift-mode slack and paths. It
# judges nothing: the sign-off does.
set start [clock seconds]
source flow/views.tcl
read_db $out/5_4_eco.odb
source $platform/setRC.tcl
foreach corner_name $corners {
    read_spef -corner $corner_name $out/5_4_eco.spef
}
set ::clock_tree_built 1
source flow/shift_sdc.tcl
read_sdc [shift_sdc_for_flow $level $out]
set_propagated_clock [all_clocks]
source flow/report.tcl
report_clock_slacks eco-shift
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
puts "eco_shift: [expr {[clock seconds] - $start}] s"
