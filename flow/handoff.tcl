# Hand-off views, one corner a session

source flow/views.tcl
read_db $out/6_final.odb
read_spef $out/6_final.spef
file mkdir $out/views

# Read the constraints without drivers, which write_timing_model would count into every arc
set ::clock_tree_built 1
foreach mode {func shift} {
    set source [open constraints/$level.$mode.sdc]
    set view [open $out/views/${level}_$mode.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $view $line
        }
    }
    close $source
    close $view
}
read_sdc $out/views/${level}_func.sdc
set_propagated_clock [all_clocks]

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
puts "handoff: wrote ${level}_$corner.lib"

# Write the outline, netlist, layout and parasitics once. The kit's
# extraction rules hold one process corner, so one SPEF serves SS, TT and FF.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
    write_verilog $out/views/$level.v
    file copy -force $out/6_final.spef $out/views/$level.spef
    file copy -force $out/6_final.def $out/views/$level.def
    file copy -force $out/6_final.gds $out/views/$level.gds
    puts "handoff: wrote $level.lef, $level.v, $level.spef, $level.def and $level.gds"
}
