# Timing ECO on the routed database by threshold-voltage swaps alone

set start [clock seconds]
source flow/views.tcl
read_db $out/5_3_fill.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]

# Time the extracted layout
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco_before.spef
foreach corner_name $corners {
    read_spef -corner $corner_name $out/5_4_eco_before.spef
}
source flow/report.tcl
report_clock_slacks eco-before

# Swap cells on failing setup paths to a faster threshold voltage
# The three flavours of a cell share its footprint and pins, so the routed
# wires stay as they are and no cell moves. A reroute after sizing and hold
# buffers left 963,046 violations at 40% of its first pass (partition run 8).
# The repair reads the global route's grid, so it starts an incremental
# global route that is never finished; no wire changes. Every changed cell is
# checked for an unchanged width.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
        error "eco_vt: new cell $name"
    }
    set old_master [[ord::get_db] findMaster [dict get $before $name]]
    if {[$old_master getName] eq [$master getName]} {
        continue
    }
    if {[$old_master getWidth] != [$master getWidth]} {
        error "eco_vt: $name changed width, [$old_master getName] to [$master getName]"
    }
    incr swapped
}
puts "eco_vt: $swapped cells swapped in place"

# Report on the same parasitics, since no wire changed
report_clock_slacks eco-after
write_db $out/5_4_eco.odb
puts "eco_vt: [expr {[clock seconds] - $start}] s"
