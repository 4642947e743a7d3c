# Timing ECO on the routed database

set start [clock seconds]
source flow/views.tcl
read_db $out/5_3_fill.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set top_layer [expr {$level eq "hbmc" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Time the extracted layout, shift paths included
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco_before.spef
foreach corner_name $corners {
    read_spef -corner $corner_name $out/5_4_eco_before.spef
}
source flow/report.tcl
report_clock_slacks eco-before

# Note where every cell stands before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold, on the extracted wires. Moves that rebuild a net's
# tree (rebuffering, buffer removal, cloning) read global routes, which a
# routed database lacks (RSZ-0074), so setup is repaired by sizing, Vt and
# pin swaps.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement

# Unroute every net of a new, resized or moved cell, then route them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $out/5_4_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# Fill again and report
set fillers {}
foreach vt {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco.spef
foreach corner_name $corners {
    read_spef -corner $corner_name $out/5_4_eco.spef
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_clock_slacks eco-after
write_db $out/5_4_eco.odb
puts "eco: [expr {[clock seconds] - $start}] s"
