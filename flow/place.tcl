# Placement

set start [clock seconds]
source flow/views.tcl
read_db $out/2_2_pdn.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]

# Free the test pins, so that their ports get buffers and their nets get
# repaired. At the top this includes sclk: synthesis shares one gate of sclk
# among the eleven test clock muxes, and with sclk held at 0 its net across
# the die was left unbuffered (top run 17: 120 fF, 0.905 ns at the muxes).
unset_case_analysis [get_ports -quiet {test_mode scan_en sclk}]

# Strip synthesis buffers and buffer every switching port
remove_buffers
buffer_ports -inputs -outputs

# Hold the crossbar's arbitration state at the centre during global
# placement (flow/xbar_centre.tcl); XBAR_CENTRE=0 leaves it to the placer
set xbar_centre [expr {$level eq "hbmc" && (![info exists ::env(XBAR_CENTRE)] || $::env(XBAR_CENTRE) ne "0")}]
if {$xbar_centre} {
    source flow/xbar_centre.tcl
    place_xbar_state [ord::get_db_block] 6.0
}

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density 0.68
if {$xbar_centre} {
    free_xbar_state [ord::get_db_block]
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup with ideal clocks. Slew
# is repaired to 20% below the Liberty's 320 ps, because the routed wires
# add to it (partition run 8: 58 pins up to 348 ps at SS after routing).
repair_design -slew_margin 20
repair_timing -setup

# Legalize and tie the new buffers to the supplies
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Report timing at SS by clock, in functional mode
set_case_analysis 0 [get_ports -quiet {test_mode scan_en sclk}]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/3_place_setup.rpt
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst {}
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    set slacks [dict values $worst]
    set wns [expr {[llength $slacks] ? min(0.0, [tcl::mathfunc::min {*}$slacks]) : 0.0}]
    set tns [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    puts [format "place: %-6s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $name $wns $tns [llength $slacks]]
}
report_worst_slack -max -digits 1
report_tns -digits 1

# Report area, utilization and cells
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "place: %d cells, %.0f um2, core %.0f um2, SLVT %.1f%%" $cells $cell_area $core_area [expr {100.0 * $slvt / $cells}]]
if {$level eq "hbmc_chan"} {
    puts [format "place: utilization %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
}

write_db $out/3_place.odb
puts "place: [expr {[clock seconds] - $start}] s"
