# Final database, netlist, parasitics and DEF

source flow/views.tcl
read_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$out/5_4_eco.odb"}]
source $platform/setRC.tcl
set block [ord::get_db_block]

write_db $out/6_final.odb
write_verilog $out/6_final.v
write_def $out/6_final.def

# Extract with the kit's rules and report timing at SS in functional mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl
report_clock_slacks final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/6_final_setup.rpt
