# Clock figures of the top

# Run alone: LEVEL=hbmc DB=build/NAME/4_cts_tree.odb CHAN_VIEWS=... CORNERS=SS \
#   openroad -no_init -threads 4 -exit scripts/trunk_figures.tcl
# or call clock_figures in a session whose clocks are propagated. A
# partition's registers count from its pin's arrival plus the min and max
# clock tree path of its view.

source flow/clock_trunk.tcl

# Arrival and slew of a pin
proc figure_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

proc figure_slew {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin slew_max]
}

# Sinks below a net, each register with its gate flag and tap
proc figure_walk {net gated tap} {
    global figure_registers figure_macros figure_gates
    set name [$net getName]
    if {[dict exists $::figure_tap_names $name]} {
        set tap $name
    }
    foreach iterm [trunk_loads $net] {
        switch [trunk_sink_kind $iterm] {
            register {
                lappend figure_registers [list $iterm $gated $tap]
            }
            macro {
                lappend figure_macros $iterm
            }
            gate {
                lappend figure_gates $iterm
                set output [trunk_output [$iterm getInst]]
                if {$output ne ""} {
                    figure_walk [$output getNet] 1 $tap
                }
            }
            default {
                set output [trunk_output [$iterm getInst]]
                if {$output ne ""} {
                    figure_walk [$output getNet] $gated $tap
                }
            }
        }
    }
}

# Count, mean and spread
proc figure_spread {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [format "%5d  min %6.1f  mean %6.1f  median %6.1f  max %6.1f  spread %6.1f" $count \
        [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted [expr {$count / 2}]] \
        [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Figures of one clock, all or in brief
proc clock_figures {block clock_name tag {brief 0}} {
    global figure_registers figure_macros figure_gates figure_tap_names
    set figure_registers {}
    set figure_macros {}
    set figure_gates {}
    set figure_tap_names [dict create]
    if {[info exists ::trunk_taps]} {
        foreach tap $::trunk_taps {
            dict set figure_tap_names [lindex $tap 1] [lindex $tap 0]
        }
    }
    set corner [lindex $::corners 0]
    set root [trunk_source_net $block $clock_name]
    figure_walk $root 0 ""
    puts "figures: $tag $clock_name from [$root getName]: [llength $figure_registers] registers, [llength $figure_gates] clock gates, [llength $figure_macros] macro clock pins"

    # Trunk nodes by depth, where the clock has a trunk
    set depths [dict create]
    foreach net [trunk_buffered_nets $root] {
        if {[regexp "^${clock_name}_trunk_(\\d+)_\\d+_clk\$" [$net getName] -> depth]} {
            dict lappend depths $depth [trunk_arrival [trunk_driver $net]]
        }
    }
    foreach depth [lsort -integer [dict keys $depths]] {
        set values [dict get $depths $depth]
        puts [format "figures: %s   trunk level %d: %d buffers, output %.1f to %.1f ps" $tag $depth [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # Registers of the top
    set all {}
    set gated {}
    set free {}
    set by_slice [dict create]
    set by_tap [dict create]
    set by_column [dict create]
    set arrival_of [dict create]
    set slews {}
    set core [$block getCoreArea]
    foreach entry $figure_registers {
        lassign $entry iterm is_gated tap
        set arrival [figure_arrival $iterm]
        if {$arrival eq ""} {
            continue
        }
        set inst [$iterm getInst]
        dict set arrival_of [string map {\\ ""} [$inst getName]] $arrival
        lappend all $arrival
        lappend slews [list [figure_slew $iterm] [$inst getName]]
        if {$is_gated} {
            lappend gated $arrival
        } else {
            lappend free $arrival
        }
        if {[regexp {^g_slice\\\[([0-9]+)\\\]\.u_slice\.} [$inst getName] -> slice]} {
            dict lappend by_slice $slice $arrival
        }
        if {$tap ne ""} {
            dict lappend by_tap $tap $arrival
        }
        set x [lindex [trunk_middle [$inst getBBox]] 0]
        set column [expr {int(($x - [$core xMin]) * 16 / ([$core xMax] - [$core xMin]))}]
        dict lappend by_column $column $arrival
    }
    foreach iterm $figure_gates {
        lappend slews [list [figure_slew $iterm] "[[$iterm getInst] getName] (gate)"]
    }
    puts "figures: $tag $clock_name top registers [figure_spread $all]"
    if {[llength $gated]} {
        puts "figures: $tag   behind a clock gate  [figure_spread $gated]"
    }
    puts "figures: $tag   without a gate       [figure_spread $free]"
    if {$brief} {
        set by_slice {}
        set by_column {}
        set by_tap {}
    }
    foreach slice [lsort -integer [dict keys $by_slice]] {
        puts "figures: $tag   join slice $slice         [figure_spread [dict get $by_slice $slice]]"
    }
    foreach column [lsort -integer [dict keys $by_column]] {
        puts [format "figures: %s   column %2d (x %5.1f um) %s" $tag $column [expr {([$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / 16.0) / 1000.0}] [figure_spread [dict get $by_column $column]]]
    }
    foreach tap [lsort [dict keys $by_tap]] {
        puts "figures: $tag   tap $tap [figure_spread [dict get $by_tap $tap]]"
    }

    # Macro clock pins, each partition with its own insertion
    set flat_low [tcl::mathfunc::min {*}$all]
    set flat_high [tcl::mathfunc::max {*}$all]
    set sram_arrivals {}
    set partition_arrivals {}
    foreach iterm $figure_macros {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        set arrival [figure_arrival $iterm]
        lassign [trunk_pin_latency $master $pin_name $corner] low high
        set low [expr {$arrival + $low}]
        set high [expr {$arrival + $high}]
        set flat_low [expr {min($flat_low, $low)}]
        set flat_high [expr {max($flat_high, $high)}]
        lappend slews [list [figure_slew $iterm] "[$inst getName]/$pin_name"]
        if {$high > $arrival} {
            lappend partition_arrivals $arrival
            set line [format "%-10s pin %6.1f ps, its registers %6.1f to %6.1f ps" [$inst getName] $arrival $low $high]
        } else {
            lappend sram_arrivals $high
            set line [format "%-40s pin %6.1f ps" "[$inst getName]/$pin_name" $arrival]
        }
        if {!$brief} {
            puts "figures: $tag   $line"
        }
    }
    if {[llength $sram_arrivals]} {
        puts "figures: $tag SRAM clock pins        [figure_spread $sram_arrivals]"
    }
    if {[llength $partition_arrivals]} {
        puts "figures: $tag partition clock pins   [figure_spread $partition_arrivals]"
    }
    puts [format "figures: %s %s across both levels: earliest %.1f ps, latest %.1f ps, spread %.1f ps" $tag $clock_name $flat_low $flat_high [expr {$flat_high - $flat_low}]]

    if {$brief} {
        return
    }

    # Registers on the clock's port paths, the clock, reset and test pins
    # left out
    set skip [list $clock_name sclk test_mode scan_en]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skip [get_name $source]
        }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {[lsearch $skip $name] < 0 && ![string match rst_* $name]} {
            lappend data_inputs $port
        }
    }
    set port_registers [dict create]
    foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
        dict set port_registers [string map {\\ ""} [get_full_name $cell]] 1
    }
    set port_arrivals {}
    foreach name [dict keys $port_registers] {
        if {[dict exists $arrival_of $name]} {
            lappend port_arrivals [dict get $arrival_of $name]
        }
    }
    if {[llength $port_arrivals]} {
        puts "figures: $tag port registers         [figure_spread $port_arrivals]"
    }

    # Worst paths into the clock's registers, over every path group
    foreach {delay label} {max setup min hold} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock_name] -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        if {$worst ne ""} {
            puts [format "figures: %s %s worst %s slack %.1f ps at %s" $tag $clock_name $label [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]]]
        }
    }

    # Clock-pin slew
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > 60.0} {
            incr over
        }
    }
    puts [format "figures: %s worst clock-pin slew %.1f ps at %s, %d of %d pins over 60 ps" $tag \
        [lindex $slews 0 0] [lindex $slews 0 1] $over [llength $slews]]
}

# Measure a database alone
if {[info exists ::env(DB)] && ![info exists ::clock_figures_sourced]} {
    set ::clock_figures_sourced 1
    source flow/views.tcl
    read_db $::env(DB)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc constraints/hbmc.func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set tag [file tail [file dirname $::env(DB)]]
    clock_figures $block fclk $tag
    foreach clock [all_clocks] {
        if {[get_name $clock] ne "fclk"} {
            clock_figures $block [get_name $clock] $tag 1
        }
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
