# Trial global route

set start [clock seconds]
source flow/views.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/3_place.odb"}]
puts "groute: $level from $database"
read_db $database
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Route signals where the floorplan allows them. Each layer keeps the
# platform's derating of 0.25 for the detailed router's pin access and vias.
if {$level eq "hbmc"} {
    set layers M2-M7
} else {
    set layers M2-M6
}
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

# Route, keeping the result even where it overflows
file delete $out/groute_congestion.rpt
tee -variable routing [list global_route -congestion_report_file $out/groute_congestion.rpt -allow_congestion -verbose]

# Repeat the overflow by layer from the router's final table
set table [string range $routing [string last "Final congestion report" $routing] end]
set total {}
foreach line [split $table "\n"] {
    if {[regexp {^(M[0-9]|Total)\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%.*/\s*([0-9]+)\s*$} $line -> layer resource demand usage overflow]} {
        puts [format "groute: %-5s usage %6.2f%%  overflow %6d" $layer $usage $overflow]
        if {$layer eq "Total"} {
            set total $overflow
        }
    }
}
if {$total eq ""} {
    error "groute: the router's final congestion table was not found"
}

# Sum the reported overflow by 25 um column to locate the hot spots. The
# router writes no report when nothing overflows, and lists at most 10,000
# cells of each direction, so in a badly congested route the sums fall short.
set columns {}
if {[file exists $out/groute_congestion.rpt]} {
    set report [open $out/groute_congestion.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {overflow:\s*([0-9]+)} $line -> amount]} {
            set pending $amount
        } elseif {[info exists pending] && [regexp {bbox = \(\s*([0-9.]+),} $line -> x]} {
            dict incr columns [expr {int($x / 25) * 25}] $pending
            unset pending
        }
    }
    close $report
}
foreach x [lsort -integer [dict keys $columns]] {
    puts [format "groute: reported overflow at x = %3d to %3d um: %6d" $x [expr {$x + 25}] [dict get $columns $x]]
}

# Report timing at SS by clock on the routed estimate, in functional mode
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/groute_setup.rpt
foreach clock [all_clocks] {
    set wns 0.0
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
        set wns [expr {min($wns, [get_property $path slack])}]
    }
    puts [format "groute: %-6s WNS %8.1f ps" [get_name $clock] $wns]
}

# Picture the congestion when the session has a GUI (QT_QPA_PLATFORM=offscreen
# openroad -gui): dump the router's heat map and the macros' outlines, and
# draw them
if {[gui::enabled]} {
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $out/groute_congestion.csv
    set outlines [open $out/groute_outlines.csv w]
    set die [$block getDieArea]
    puts $outlines "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $outlines "[$inst getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        }
    }
    close $outlines

    # Crop the top's picture to the band and the partitions' lower edge
    set ceiling [expr {[$die yMax] / 1000.0}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "hbmc_chan"} {
            set ceiling [expr {min($ceiling, [[$inst getBBox] yMin] / 1000.0 + 8.0)}]
        }
    }
    exec python3 scripts/congestion_picture.py $out/groute_congestion.csv $out/groute_outlines.csv \
        $out/groute_congestion.png $ceiling >@ stdout
}

write_db $out/5_1_groute_trial.odb
puts "groute: [expr {[clock seconds] - $start}] s"
