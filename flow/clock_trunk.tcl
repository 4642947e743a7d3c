# Clock trunk of the top

# Driver, loads and output
proc trunk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc trunk_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Middle of a box
proc trunk_middle {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Kind of a clock load, by master and pin
proc trunk_sink_kind {iterm} {
    global trunk_kinds
    set master [[$iterm getInst] getMaster]
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![info exists trunk_kinds($key)]} {
        set pin [lindex [get_lib_pins -quiet */$key] 0]
        if {[$master isBlock]} {
            set trunk_kinds($key) macro
        } elseif {$pin eq ""} {
            set trunk_kinds($key) logic
        } elseif {[get_property $pin is_register_clock]} {
            set trunk_kinds($key) register
        } elseif {[get_property $pin is_clock]} {
            set trunk_kinds($key) gate
        } else {
            set trunk_kinds($key) logic
        }
    }
    return $trunk_kinds($key)
}

# Net after the test clock mux
proc trunk_source_net {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    while {1} {
        set loads [trunk_loads $net]
        if {[llength $loads] != 1 || [trunk_sink_kind [lindex $loads 0]] ne "logic"} {
            return $net
        }
        set output [trunk_output [[lindex $loads 0] getInst]]
        if {$output eq ""} {
            return $net
        }
        set net [$output getNet]
    }
}

# Nets behind clock gates
proc trunk_gated_nets {net} {
    set nets {}
    foreach iterm [trunk_loads $net] {
        if {[trunk_sink_kind $iterm] ne "gate"} {
            continue
        }
        set output [trunk_output [$iterm getInst]]
        if {$output ne ""} {
            lappend nets [$output getNet] {*}[trunk_gated_nets [$output getNet]]
        }
    }
    return $nets
}

# Registers and macro pins below a net
proc trunk_sinks {net} {
    set sinks {}
    foreach iterm [trunk_loads $net] {
        set kind [trunk_sink_kind $iterm]
        if {$kind eq "register" || $kind eq "macro"} {
            lappend sinks $iterm
        } elseif {[set output [trunk_output [$iterm getInst]]] ne ""} {
            lappend sinks {*}[trunk_sinks [$output getNet]]
        }
    }
    return $sinks
}

# Buffered nets below a net
proc trunk_buffered_nets {net} {
    set nets [list $net]
    foreach iterm [trunk_loads $net] {
        if {[trunk_sink_kind $iterm] eq "logic" && [set output [trunk_output [$iterm getInst]]] ne ""} {
            lappend nets {*}[trunk_buffered_nets [$output getNet]]
        }
    }
    return $nets
}

# Internal latency of a macro clock pin
# Reads min_clock_tree_path and max_clock_tree_path of the pin's rise from
# the Liberty file of the corner, in ps. STA keeps no property for them.
proc trunk_pin_latency {master_name pin_name corner} {
    set file ""
    foreach cell [get_lib_cells -quiet */$master_name] {
        set name [get_property [get_property $cell library] filename]
        if {$file eq "" || [string match *_$corner* [file tail $name]]} {
            set file $name
        }
    }
    set latency {0.0 0.0}
    if {$file eq "" || [catch {open $file} channel]} {
        return $latency
    }
    set text [read $channel]
    close $channel
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1ns"?} $text]} {
        set scale 1000.0
    }
    # the pin's group ends at the next pin or bus
    set start [lindex [regexp -indices -inline "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text] 0]
    if {$start eq ""} {
        return $latency
    }
    set body [string range $text [lindex $start 1] end]
    set next [lindex [regexp -indices -inline {\n\s*(pin|bus)\s*\(} $body] 0]
    if {$next ne ""} {
        set body [string range $body 0 [lindex $next 0]]
    }
    set pattern {timing_type\s*:\s*BOUND_clock_tree_path\s*;[^\}]*cell_rise[^\{]*\{\s*values\s*\(\s*"([0-9.eE+-]+)"}
    foreach {bound index} {min 0 max 1} {
        if {[regexp [string map [list BOUND $bound] $pattern] $body -> value]} {
            lset latency $index [expr {$value * $scale}]
        }
    }
    return $latency
}

# Latest rise over the corners
proc trunk_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Buffer at a point, returning its net
proc trunk_buffer {block master_name name input x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Trunk node and the halves below it, as {depth x_lo x_hi net}
proc trunk_node {block input x_lo x_hi y depth levels masters} {
    global trunk_name trunk_x0
    set x [expr {($x_lo + $x_hi) / 2.0}]
    set master [lindex $masters [expr {min($depth, [llength $masters] - 1)}]]
    set index [expr {int(($x_lo - $trunk_x0) / ($x_hi - $x_lo) + 0.5)}]
    set net [trunk_buffer $block $master ${trunk_name}_trunk_${depth}_$index $input $x $y]
    set nodes [list [list $depth $x_lo $x_hi $net]]
    if {$depth < $levels} {
        lappend nodes {*}[trunk_node $block $net $x_lo $x $y [expr {$depth + 1}] $levels $masters]
        lappend nodes {*}[trunk_node $block $net $x $x_hi $y [expr {$depth + 1}] $levels $masters]
    }
    return $nodes
}

# Park a clock's loads
# The stock tree build of the other clocks must run before the trunk, and it
# would take this clock too while its root net has loads.
proc park_clock_loads {block clock_name} {
    global trunk_parked
    set root [trunk_source_net $block $clock_name]
    set trunk_parked [trunk_loads $root]
    foreach iterm $trunk_parked {
        $iterm disconnect
    }
    puts "clock_trunk: [llength $trunk_parked] loads of $clock_name taken off [$root getName]"
}

# Trunk along the band
# A binary tree of large buffers runs east and west from the root, with
# equal wire to each of 2^levels columns. Each column has one tap for its
# registers and one for its clock gates, and each macro a buffer beside its
# clock pins, fed from the node at macro_depth above it. Returns the nets
# for clock_tree_synthesis -clk_nets: the taps and every net behind a gate.
proc build_clock_trunk {block clock_name levels macro_depth} {
    global trunk_name trunk_x0 trunk_taps trunk_parked
    set trunk_name $clock_name
    set trunk_taps {}
    set masters {BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set tap_master BUFx12f_ASAP7_75t_L

    # Sort the loads
    set root [trunk_source_net $block $clock_name]
    set loads [expr {[info exists trunk_parked] ? $trunk_parked : [trunk_loads $root]}]
    set top_loads {}
    set macro_pins {}
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        if {[trunk_sink_kind $iterm] eq "macro"} {
            lappend macro_pins $iterm
        } else {
            lappend top_loads $iterm
        }
    }
    puts "clock_trunk: $clock_name root [$root getName], [llength $top_loads] top loads, [llength $macro_pins] macro clock pins"

    # Lay the trunk along the middle of the band, below the partitions
    set core [$block getCoreArea]
    set band_top [$core yMax]
    foreach iterm $macro_pins {
        if {[[$iterm getMTerm] getName] eq $clock_name} {
            set band_top [expr {min($band_top, [[[$iterm getInst] getBBox] yMin])}]
        }
    }
    set trunk_x0 [$core xMin]
    set y [expr {([$core yMin] + $band_top) / 2.0}]
    $root setSigType CLOCK
    set nodes [trunk_node $block $root [$core xMin] [$core xMax] $y 0 $levels $masters]
    puts "clock_trunk: [llength $nodes] trunk buffers in $levels levels along y = [expr {$y / 1000.0}] um"

    # Move the loads to their column's taps
    set columns [lsearch -all -inline -index 0 $nodes $levels]
    set width [expr {double([$core xMax] - [$core xMin]) / [llength $columns]}]
    set gate_taps [dict create]
    set counts [dict create]
    for {set column 0} {$column < [llength $columns]} {incr column} {
        dict set counts "$column registers" 0
        dict set counts "$column gates" 0
    }
    foreach iterm $top_loads {
        set x [lindex [trunk_middle [[$iterm getInst] getBBox]] 0]
        set column [expr {max(0, min([llength $columns] - 1, int(($x - [$core xMin]) / $width)))}]
        lassign [lindex $columns $column] depth x_lo x_hi tap
        if {[trunk_sink_kind $iterm] eq "gate"} {
            if {![dict exists $gate_taps $column]} {
                set feed [[[[trunk_driver $tap] getInst] findITerm A] getNet]
                dict set gate_taps $column [trunk_buffer $block $tap_master ${clock_name}_gates_$column $feed \
                    [expr {($x_lo + $x_hi) / 2.0}] $y]
            }
            set tap [dict get $gate_taps $column]
            dict incr counts "$column gates"
        } else {
            dict incr counts "$column registers"
        }
        $iterm connect $tap
    }
    set tree_nets {}
    foreach node $columns {
        set tap [lindex $node 3]
        lappend trunk_taps [list registers [$tap getName] 0.0 0.0]
        lappend tree_nets $tap
    }
    dict for {column tap} $gate_taps {
        lappend trunk_taps [list gates [$tap getName] 0.0 0.0]
        lappend tree_nets $tap {*}[trunk_gated_nets $tap]
    }
    set summary {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
        lappend summary [dict get $counts "$column registers"]/[dict get $counts "$column gates"]
    }
    puts "clock_trunk: registers/gates by column, west to east: $summary"

    # Give each macro a buffer
    set feeds [lsearch -all -inline -index 0 $nodes $macro_depth]
    set by_macro [dict create]
    foreach iterm $macro_pins {
        dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
    dict for {name pins} $by_macro {
        set inst [[lindex $pins 0] getInst]
        lassign [trunk_middle [[lindex $pins 0] getBBox]] x y_pin
        set box [$inst getBBox]
        # outside the edge nearest the pin
        set best ""
        foreach {gap point} [list \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 2000}] $y_pin] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 2000}] $y_pin] \
                [expr {$y_pin - [$box yMin]}] [list $x [expr {[$box yMin] - 1000}]] \
                [expr {[$box yMax] - $y_pin}] [list $x [expr {[$box yMax] + 1000}]]] {
            if {$best eq "" || $gap < $best} {
                set best $gap
                lassign $point buffer_x buffer_y
            }
        }
        set feed [lindex $feeds 0 3]
        foreach node $feeds {
            if {$x >= [lindex $node 1] && $x < [lindex $node 2]} {
                set feed [lindex $node 3]
            }
        }
        set net [trunk_buffer $block $tap_master ${clock_name}_macro_[regsub -all {[^A-Za-z0-9]+} $name _] \
            $feed $buffer_x $buffer_y]
        foreach iterm $pins {
            $iterm connect $net
        }
        set master [[$inst getMaster] getName]
        set latency [trunk_pin_latency $master [[[lindex $pins 0] getMTerm] getName] [lindex $::corners 0]]
        lappend trunk_taps [list macro [$net getName] {*}$latency]
        puts [format "clock_trunk: %s (%s, %d clock pins, internal latency %.1f to %.1f ps) fed from %s" \
            $name $master [llength $pins] {*}$latency [$feed getName]]
    }

    puts "clock_trunk: [llength $trunk_taps] taps, [llength $tree_nets] nets for the tree builder"
    return [lmap net $tree_nets {$net getName}]
}

# Mean arrival of a tap's registers
proc trunk_tap_centre {block tap} {
    lassign $tap kind name low high
    set sum 0.0
    set sinks [trunk_sinks [$block findNet $name]]
    foreach iterm $sinks {
        set sum [expr {$sum + [trunk_arrival $iterm]}]
    }
    return [expr {$sum / max(1, [llength $sinks]) + ($low + $high) / 2.0}]
}

# Tap buffer and its delay buffers
proc trunk_delay_chain {block tap} {
    set buffer [[trunk_driver [$block findNet [lindex $tap 1]]] getInst]
    set chain {}
    set inst $buffer
    while {1} {
        set driver [trunk_driver [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match [$buffer getName]_delay* [[$driver getInst] getName]]} {
            return [list $buffer $chain]
        }
        set inst [$driver getInst]
        lappend chain $inst
    }
}

# Add or remove delay buffers
proc trunk_add_delay {block tap count master_name} {
    lassign [trunk_delay_chain $block $tap] buffer chain
    set input [$buffer findITerm A]
    if {$count > 0} {
        lassign [trunk_middle [$buffer getBBox]] x y
        for {set step 0} {$step < $count} {incr step} {
            set feed [$input getNet]
            $input disconnect
            set name [$buffer getName]_delay[expr {[llength $chain] + $step}]
            $input connect [trunk_buffer $block $master_name $name $feed $x $y]
        }
    }
    for {set step 0} {$step < -$count && $step < [llength $chain]} {incr step} {
        set delay [lindex $chain $step]
        set net [$input getNet]
        set feed [[$delay findITerm A] getNet]
        $input disconnect
        [$delay findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        $input connect $feed
    }
}

# Hang macro taps on the tree
# Each tap goes on the buffered net within reach um whose arrival, with the
# tap's own delay, comes nearest the target without passing it. A net that
# drives registers is never taken, so that no register leaf carries an SRAM.
proc trunk_hang_macros {block taps target reach} {
    global trunk_taps trunk_name
    set skip [lmap tap $trunk_taps {expr {[lindex $tap 0] eq "macro" ? [lindex $tap 1] : [continue]}}]
    set candidates {}
    foreach net [trunk_buffered_nets [trunk_source_net $block $trunk_name]] {
        set driver [trunk_driver $net]
        if {$driver eq "" || [lsearch -exact $skip [$net getName]] >= 0
                || [string match *_delay* [[$driver getInst] getName]]} {
            continue
        }
        set leaf 0
        foreach iterm [trunk_loads $net] {
            if {[trunk_sink_kind $iterm] eq "register"} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            lassign [trunk_middle [[$driver getInst] getBBox]] x y
            lappend candidates [list $net [trunk_arrival $driver] $x $y]
        }
    }
    foreach tap $taps {
        lassign $tap kind name low high
        set net [$block findNet $name]
        set buffer [[trunk_driver $net] getInst]
        set input [$buffer findITerm A]
        set own_delay [expr {[trunk_arrival [lindex [trunk_loads $net] 0]] - [trunk_arrival $input]}]
        lassign [trunk_middle [$buffer getBBox]] buffer_x buffer_y
        set best ""
        foreach candidate $candidates {
            lassign $candidate feed arrival x y
            set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
            set early [expr {$target - ($low + $high) / 2.0 - $arrival - $own_delay}]
            if {$distance > $reach || $early < -5.0} {
                continue
            }
            # a um of wire costs as much as a ps of arrival
            set cost [expr {abs($early) + $distance}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $feed $cost $arrival $distance]
            }
        }
        if {$best eq ""} {
            puts "clock_trunk: no net within $reach um suits $name, left where it was"
            continue
        }
        lassign $best feed cost arrival distance
        $input disconnect
        $input connect $feed
        puts [format "clock_trunk: %s hung on %s (%.1f ps, %.1f um away)" $name [$feed getName] $arrival $distance]
    }
}

# Protect the trunk
# Its buffers and nets are kept from repair, and its nets get double width
# and spacing from M4 up. The taps' nets stay free for the local trees.
proc trunk_protect {block} {
    global trunk_name trunk_taps
    set rule [$block findNonDefaultRule ${trunk_name}_trunk]
    if {$rule eq "NULL"} {
        create_ndr -name ${trunk_name}_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
        set rule [$block findNonDefaultRule ${trunk_name}_trunk]
    }
    set taps [lmap tap $trunk_taps {expr {[lindex $tap 0] eq "macro" ? [continue] : [lindex $tap 1]}}]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${trunk_name}_trunk_* $name] && ![string match ${trunk_name}_gates_* $name]
                && ![string match ${trunk_name}_macro_* $name]} {
            continue
        }
        set net [[trunk_output $inst] getNet]
        $inst setDoNotTouch 1
        if {[lsearch -exact $taps [$net getName]] < 0} {
            $net setDoNotTouch 1
            $net setNonDefaultRule $rule
        }
        incr count
    }
    puts "clock_trunk: $count trunk buffers and their nets kept from repair"
}

# Delay the early taps
# Without a target, the latest tap sets it. Returns the target.
proc trunk_balance_taps {block taps target delay_master rounds} {
    global trunk_taps trunk_step
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set centres [lmap tap $taps {trunk_tap_centre $block $tap}]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$centres]
        }

        # measure the delay buffers placed so far
        set total 0.0
        set count 0
        foreach tap $trunk_taps {
            lassign [trunk_delay_chain $block $tap] buffer chain
            if {[llength $chain]} {
                set total [expr {$total + [trunk_arrival [$buffer findITerm A]] - [trunk_arrival [[lindex $chain end] findITerm A]]}]
                incr count [llength $chain]
            }
        }
        if {$count} {
            set trunk_step [expr {$total / $count}]
        }

        set changed 0
        set added 0
        foreach tap $taps centre $centres {
            # round down, and let the tap buffer's size make up the rest
            set count [expr {int(floor(($target - $centre) / $trunk_step + 0.25))}]
            if {$count < 0} {
                set count [expr {-min(-$count, [llength [lindex [trunk_delay_chain $block $tap] 1]])}]
            }
            if {$count != 0} {
                trunk_add_delay $block $tap $count $delay_master
                incr changed
                incr added $count
            }
        }
        puts [format "clock_trunk: round %d, %d taps from %.1f to %.1f ps against %.1f ps, %.1f ps a delay buffer, %d taps changed by %d buffers" \
            $round [llength $taps] [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres] $target $trunk_step $changed $added]
        if {!$changed} {
            break
        }
    }
    return $target
}

# Trim the tap buffers
# A tap that is still early gets a slower master, one step of the ladder a
# round. A step that overshoots by more than it removed is taken back.
proc trunk_trim_taps {block taps target ladder rounds} {
    set db [ord::get_db]
    set frozen {}
    set last [dict create]
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set offsets {}
        foreach tap $taps {
            set name [lindex $tap 1]
            set buffer [[trunk_driver [$block findNet $name]] getInst]
            set rung [lsearch -exact $ladder [[$buffer getMaster] getName]]
            set early [expr {$target - [trunk_tap_centre $block $tap]}]
            lappend offsets $early
            if {$round > $rounds || $rung < 0 || [lsearch -exact $frozen $name] >= 0} {
                continue
            }
            if {[dict exists $last $name] && $early < 0.0 && -$early > [dict get $last $name]} {
                $buffer swapMaster [$db findMaster [lindex $ladder [expr {$rung - 1}]]]
                lappend frozen $name
                incr changed
            } elseif {$early > 2.5 && $rung < [llength $ladder] - 1} {
                $buffer swapMaster [$db findMaster [lindex $ladder [expr {$rung + 1}]]]
                dict set last $name $early
                incr changed
            } else {
                lappend frozen $name
            }
        }
        puts [format "clock_trunk: trim round %d, taps from %.1f ps early to %.1f ps late, %d tap buffers changed" \
            $round [tcl::mathfunc::max {*}$offsets] [expr {-[tcl::mathfunc::min {*}$offsets]}] $changed]
        if {!$changed} {
            break
        }
    }
}

# Balance the taps after the local trees
# The registers', gates' and partitions' taps meet the latest of them first.
# The taps of macros without internal latency (the SRAMs) are then hung on
# the tree at that target and balanced in turn.
proc balance_clock_trunk {block delay_master ladder rounds} {
    global trunk_taps trunk_step
    set trunk_step 20.0
    set fixed {}
    set hung {}
    foreach tap $trunk_taps {
        if {[lindex $tap 0] eq "macro" && [lindex $tap 3] == 0.0} {
            lappend hung $tap
        } else {
            lappend fixed $tap
        }
    }
    set target [trunk_balance_taps $block $fixed "" $delay_master $rounds]
    if {[llength $hung]} {
        estimate_parasitics -placement
        trunk_hang_macros $block $hung $target 40.0
        trunk_balance_taps $block $hung $target $delay_master $rounds
    }
    trunk_trim_taps $block $trunk_taps $target $ladder $rounds
    trunk_protect $block
}

# Repeat long clock wires to the partitions' pins
# The stock tree hangs the partitions' clock pins of a small domain on one
# net: top run 20 drove u_chan0, u_chan1 and u_chan3's rclk from one BUFx12
# over 211 um, and those pins saw 219 ps of clock slew at SS after the tree
# (limit 60 ps at TT). Each pin of a block farther than limit um from its
# driver gets its own chain of buffers, at most step um apart, the last one
# beside the pin, kept below the partitions' row.
proc repeat_macro_clock_pins {block master_name limit step} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set count 0
    set pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                continue
            }
            set driver [trunk_driver $net]
            if {$driver eq ""} {
                continue
            }
            lassign [trunk_middle [[$driver getInst] getBBox]] xd yd
            lassign [trunk_middle [$iterm getBBox]] xp yp
            set distance [expr {(abs($xp - $xd) + abs($yp - $yd)) / double($dbu)}]
            if {$distance <= $limit} {
                continue
            }
            # Below the partition's row, with room for the buffer
            set y_limit [expr {[[$inst getBBox] yMin] - 3 * $dbu}]
            set stages [expr {int(ceil($distance / $step))}]
            set name "[$inst getName]_[[$iterm getMTerm] getName]_repeat"
            regsub -all {[^A-Za-z0-9_]} $name _ name
            $iterm disconnect
            set input $net
            for {set k 1} {$k <= $stages} {incr k} {
                set x [expr {$xd + ($xp - $xd) * double($k) / $stages}]
                set y [expr {min($y_limit, $yd + ($yp - $yd) * double($k) / $stages)}]
                set input [trunk_buffer $block $master_name ${name}_$k $input $x $y]
                incr count
            }
            $iterm connect $input
            incr pins
            puts [format "clock_trunk: %s/%s %.1f um from %s, %d buffers" [$inst getName] [[$iterm getMTerm] getName] \
                $distance [[$driver getInst] getName] $stages]
        }
    }
    puts "clock_trunk: $pins partition clock pins repeated with $count buffers"
}
