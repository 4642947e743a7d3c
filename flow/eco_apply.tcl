# Threshold-voltage swaps on the routed database

set start [clock seconds]
source flow/views.tcl
read_db $out/5_3_fill.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Swap each listed cell in place
set swaps [open $out/5_4_eco_swaps.txt]
set count 0
set skipped 0
foreach line [split [read $swaps] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: can't read '$line'"
    }
    # A cell of another size would need new wires: leave it and list it
    # (the repair sized 16 cells up beside 3,206 swaps on top run 17)
    set old_master [$inst getMaster]
    if {[$old_master getWidth] != [$master getWidth] || [$old_master getHeight] != [$master getHeight]} {
        puts "eco_apply: $name left as [$old_master getName], since $master_name has another size"
        incr skipped
        continue
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "eco_apply: $count cells swapped in place, $skipped resized cells left out"

# Save before extraction, which rewrites the wires in path order and drops
# the router's minimum-area patches from the DEF (partition run 8)
write_db $out/5_4_eco.odb

# Time the swapped layout on its own extraction, read before the
# constraints as in flow/eco_vt.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco.spef
foreach corner_name $corners {
    read_spef -corner $corner_name $out/5_4_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl
report_clock_slacks eco-after
puts "eco_apply: [expr {[clock seconds] - $start}] s"
