# Timing ECO on the routed database by threshold-voltage swaps alone

set start [clock seconds]
source flow/views.tcl
read_db $out/5_3_fill.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]

# Time the extracted layout. The parasitics come before the constraints,
# since the SDC picks the register that its port budgets count from when it
# is read, as the sign-off does with its extraction loaded.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco_before.spef
foreach corner_name $corners {
    read_spef -corner $corner_name $out/5_4_eco_before.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl
report_clock_slacks eco-before

# Choose threshold-voltage swaps for the failing setup paths
# The three flavours of a cell share its footprint and pins, so no cell moves
# and no wire changes. The repair reads the global route's grid, and its
# incremental global route drops the wires of every net that it touches (442
# opens in partition run 8), so this session only lists the swaps, and
# flow/eco_apply.tcl makes them on the routed database. A reroute after
# sizing and hold buffers left 963,046 violations at 40% of its first pass.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap

# Repair hold to 2 ps by slower flavours, keeping 5 ps of setup at each cell
source flow/eco_hold.tcl
repair_hold_by_swaps 2 5
report_clock_slacks eco-repaired

# List every swap
set swaps [open $out/5_4_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_vt: new cell $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
        puts $swaps [list $name $master]
        incr count
    }
}
close $swaps
puts "eco_vt: $count swaps listed in $out/5_4_eco_swaps.txt"
puts "eco_vt: [expr {[clock seconds] - $start}] s"
