# Scan chain order along the clock tree's leaves

# Order a list of points {item x y} in upright strips, up one strip and down
# the next, so that the walk starts and ends at the south edge
proc strip_order {points strip_width} {
    set points [lsort -integer -index 1 $points]
    set x_min [lindex $points 0 1]
    set x_max [lindex $points end 1]
    set strips [expr {max(2, 2 * round(($x_max - $x_min) / double($strip_width)))}]
    set per_strip [expr {int(ceil([llength $points] / double($strips)))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $points [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {$strip % 2 == 0} {
            set members [lsort -integer -index 2 $members]
        } else {
            set members [lsort -integer -decreasing -index 2 $members]
        }
        foreach point $members {
            lappend ordered [lindex $point 0]
        }
    }
    return $ordered
}

# Walk one leaf's flops from the point nearest the previous flop on
proc nearest_walk {flops x y} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ordered $inst
        lassign [$inst getLocation] x y
    }
    return $ordered
}

# Find the net that a chain's first flop takes from its scan input, past
# the port buffer
proc scan_in_net {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Find what the chain's last flop drives toward its scan output: the port
# buffer's input, or the port itself
proc scan_out_load {block port_name} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

# Re-stitch every chain of the listing so that consecutive flops share a
# leaf of the clock tree. Only the set of flops of each chain is taken from
# the listing, and each chain's ends from its scan ports, so that a second
# pass on the same database gives the same result. The chains were stitched by location before the
# tree, so neighbours in a chain often hang on different leaves and their
# scan hop keeps the whole spread between the two leaves. With both on one
# leaf, common-path pessimism removal leaves almost no skew on the hop.
proc reorder_scan_chains {block listing_path strip_width} {
    set listing [open $listing_path]
    set chains {}
    foreach line [split [read $listing] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line -> index scan_in scan_out length tree]} {
            lappend chains [dict create index $index scan_in $scan_in scan_out $scan_out tree $tree members {}]
        } elseif {[regexp {^\s+(\S+)\s+([01])\s*$} $line -> name polarity]} {
            set chain [lindex $chains end]
            dict lappend chain members $name
            lset chains end $chain
        } elseif {[string trim $line] ne ""} {
            puts "scan_order: ERROR line not understood in $listing_path: $line"
            exit 1
        }
    }
    close $listing

    set rewritten {}
    set hops_before 0
    set hops_after 0
    foreach chain $chains {
        set insts {}
        foreach name [dict get $chain members] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                puts "scan_order: ERROR chain [dict get $chain index] flop $name not in the database"
                exit 1
            }
            lappend insts $inst
        }

        # Count hops between leaves in the present order
        set previous ""
        foreach inst $insts {
            set leaf [[[$inst findITerm CLK] getNet] getId]
            if {$previous ne "" && $leaf != $previous} {
                incr hops_before
            }
            set previous $leaf
        }

        # Group the flops by leaf net and order the leaves by their centres
        set head_net [scan_in_net $block [dict get $chain scan_in]]
        set tail [scan_out_load $block [dict get $chain scan_out]]
        set leaves {}
        foreach inst $insts {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $inst
        }
        set centres {}
        dict for {leaf members} $leaves {
            set sum_x 0
            set sum_y 0
            foreach inst $members {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        set order {}
        lassign [[lindex $insts 0] getLocation] x y
        foreach leaf [strip_order $centres $strip_width] {
            set walk [nearest_walk [dict get $leaves $leaf] $x $y]
            lappend order {*}$walk
            lassign [[lindex $walk end] getLocation] x y
        }

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
            incr last -1
        }
        set moved [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $moved]]
        if {[string match *stage1* [[lindex $order end] getName]]} {
            puts "scan_order: ERROR chain [dict get $chain index] ends on a synchronizer's first stage"
            exit 1
        }

        # Stitch the new order
        set net $head_net
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_[$inst getId]]
                $qn connect $net
            }
        }
        $tail disconnect
        $tail connect $net

        set previous ""
        foreach inst $order {
            set leaf [[[$inst findITerm CLK] getNet] getId]
            if {$previous ne "" && $leaf != $previous} {
                incr hops_after
            }
            set previous $leaf
        }
        dict set chain members [lmap inst $order {$inst getName}]
        lappend rewritten $chain
        puts "scan_order: chain [dict get $chain index] on [dict get $chain tree], [llength $order] flops on [dict size $leaves] leaves"
    }

    # Write the listing in the new order
    set listing [open $listing_path w]
    foreach chain $rewritten {
        puts $listing "chain [dict get $chain index] [dict get $chain scan_in] [dict get $chain scan_out] [llength [dict get $chain members]] [dict get $chain tree]"
        foreach name [dict get $chain members] {
            puts $listing "  $name 1"
        }
    }
    close $listing
    puts "scan_order: hops between leaves $hops_before before, $hops_after after"
}
