# Clock trees

set start [clock seconds]
source flow/views.tcl
read_db $out/4_1_scan.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trees run, not at the platform's
# average of 51 ohm/um
set_wire_rc -clock -layer M5

# Keep the repairs to plain cells, but let hold repair use the delay cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Free the test pins, so that repair sees the shift paths as well
unset_case_analysis [get_ports -quiet {test_mode scan_en sclk}]

# Give each large clock gate a copy next to every group of 24 registers. At
# the top, run 12 missed fclk by 205 ps at gates that saw their clock 232 ps
# before their registers did. In the partition, 24 of the 152 gates stood
# within 7 um of each other beside the logic of their enables, each with the
# BUFx12 root of its own tree, and that spot kept the router's last 40
# violations (run 8).
source flow/split_gates.tcl
split_clock_gates $block 24
detailed_placement

# Take fclk's loads off its root at the top, so that the first tree build
# makes pclk and rclk alone and fclk gets a trunk of its own below
if {$level eq "hbmc"} {
    source flow/clock_trunk.tcl
    park_clock_loads $block fclk
}

# Build the trees from LVT buffers, the root and trunk of BUFx12. At the
# top the tree builder delays the registers by the partitions' insertion,
# which their views give, so that each domain is balanced across the levels.
# Views written before the partition's tree give each flop's full load as
# insertion and must not be used here.
# Leaf clusters are at most 30 um across, because a BUFx4 leaf across 40 um
# gave 85 ps of clock slew at TT once routed (run 8, against 60 ps).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# Build the fclk trunk along the band, then the local trees below its taps,
# and balance the taps on the built trees' arrivals. Top run 17's stock tree
# gave fclk 735 ps of insertion and 233 ps of spread across the levels. A
# second tree build in one session keeps the first one's wire unit, which
# stops its characterization (CTS-0065), and crashes while placing dummy
# loads, hence the reset and -dont_use_dummy_load.
if {$level eq "hbmc"} {
    reset_cts_config -wire_unit
    set tree_nets [build_clock_trunk $block fclk 4 3]
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
        -repair_clock_nets -dont_use_dummy_load -clk_nets [join $tree_nets]
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    balance_clock_trunk $block BUFx12f_ASAP7_75t_L \
        {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} 5
    repeat_macro_clock_pins $block BUFx8_ASAP7_75t_L 75 50
}

# Legalize the tree's buffers
set_propagated_clock [all_clocks]
detailed_placement

# Stitch the chains again along the tree's leaves
source flow/scan_order.tcl
reorder_scan_chains $block $out/scan_chains.txt 20000
write_db $out/4_cts_tree.odb

# Count the port budgets from the built tree's mean arrival. The wires are
# estimated first, since the SDC picks its reference register when it is
# read, as the sign-off does on its extraction.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports -quiet {test_mode scan_en sclk}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Count hold cells before the repair
proc hold_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match HB*xp67_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set hold_before [hold_cells $block]

# At the top, give the request and release inputs their hold delay at the
# port (flow/input_hold.tcl), ahead of the repairs
if {$level eq "hbmc"} {
    source flow/input_hold.tcl
    place_input_hold_cells $block {req* rel*} 10
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup at SS with a margin for the routed wires, which cost up to
# 70 ps on the partition's first global route, then hold at every corner.
# Hold improved from the global to the detailed route at both levels
# (partition run 8: +1.4 ps, top run 17: +15 ps), so its margin is small.
# Most scan hops have 10 to 20 ps of hold slack at FF, and a 20 ps margin
# would give almost every hop a hold cell.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
puts "cts: [expr {[hold_cells $block] - $hold_before}] hold cells added in functional mode"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Report skew and timing in functional mode
set_case_analysis 0 [get_ports -quiet {test_mode scan_en sclk}]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
source flow/report.tcl
report_clock_slacks cts
report_clock_pin_slew cts 60
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/4_cts_hold.rpt

write_db $out/4_cts.odb
puts "cts: [expr {[clock seconds] - $start}] s"
