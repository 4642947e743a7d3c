# Hold repair in shift mode

# Repair hold against the shift mode's constraints in a session of their
# own, because reading a second mode's SDC into a session replaces the
# clocks that the first mode's port delays refer to. In shift mode the port
# budgets count from the mean arrival of sclk over every tree, so a chain
# that ends on the early rclk tree misses output hold (partition run 8:
# scan_out5 -14.4 ps at FF), which the functional repair never sees.
set start [clock seconds]
source flow/views.tcl
read_db $out/4_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
# Estimate the wires before reading the constraints, since the SDC picks the
# register that its port budgets count from when it is read, and the
# sign-off picks it with its extraction loaded. Read before any parasitics,
# partition run 10's routed database put that register 7.5 ps later at FF
# than the sign-off did.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/shift_sdc.tcl
read_sdc [shift_sdc_for_flow $level $out]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Count hold cells before and after
proc hold_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match HB*xp67_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set before [hold_cells $block]
report_worst_slack -min -digits 1

# Give the partition's scan inputs their hold delay at the pin, with a
# margin for the wires from the pin. Partition run 10 read scan_in1 and
# scan_in3 at +13.3 and +12.0 ps at FF at this stage (scan_en free, the
# reference picked on the estimate) and at -2.6 and -2.5 ps on its routed
# extraction: the estimate counts their short wires from the pin slower than
# the extraction does, and their flops' clock arrived 5.5 ps later once
# routed. 25 ps leaves about 10 ps over that loss.
if {$level eq "hbmc_chan"} {
    source flow/input_hold.tcl
    place_input_hold_cells $block {scan_in*} 25
    detailed_placement
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts "hold_shift: [expr {[hold_cells $block] - $before}] hold cells added"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/4_cts_hold_shift.rpt

write_db $out/4_cts.odb
puts "hold_shift: [expr {[clock seconds] - $start}] s"
