# Crossbar state at the centre, slice ends at their slices
#
# The registers that the crossbar's arbitration reads (credit, slot list and
# count, round-robin mask, open and replay state, and the centre copies of
# the slices' updates) are set down at the centre of the band before global
# placement and held there while it runs, so that the arbitration logic is
# drawn to them and to the ports at the centre. Top run 20 left them beside
# their slices (channel 0's mean x 75.6 um, the centre at 284.3 um), and its
# worst fclk path ran from channel 7's credit_held across the band to the
# arbiter and back to slice 7. A placement group for the whole crossbar
# stopped the global placer (GPL-0304, run 15 trial), so the registers are
# held as fixed cells instead, and freed for the repairs after it.
#
# The grant registers, which take the arbiter's result, are held at the
# centre in columns of their own beside the state columns, so that the
# arbitration's cycle stays there and the grant crosses the band in the next
# cycle, with only the allocation logic of its slice behind it. In top run
# 22 they went with their slices, and channel 5's arbitration carried a
# 65-load net from the centre to its slice in the same cycle (-133 ps at
# global route before the repair). Held in the state's own columns (run 23)
# they raised the centre's densest 10 um bin to 79.8% and the global route
# did not converge; in columns beside them (run 24, 73.7%) it routed
# without overflow.
#
# The registers at the other end of those updates, and the slice's drain
# state, are held at their own slice in the same way. In top run 21 the
# placer spread each slice-to-centre chain along its length, and slice 6's
# drain_active stood 200 um from its slice, so its channel reset crossed the
# band twice on the way to the slice's clock-gate enables.
#
# Each group takes a column, on every second row and with a free site
# between cells, so that the logic finds room among them.

set xbar_state_pattern {^u_xbar\.g_chan\\?\[([0-7])\\?\]\.(credit_held|spent|slot_list|slot_count|priority_mask|open_here|replay_here|replay_mute|[a-z_]+_centre)(\\?\[[0-9]+\\?\])*_reg$}

set grant_patterns {
    {^g_slice\\?\[([0-7])\\?\]\.u_slice\.grant_(context|slot|col|bank|valid)(\\?\[[0-9]+\\?\])*_reg$}
    {^u_xbar\.g_chan\\?\[([0-7])\\?\]\.grant_kind_q(\\?\[[0-9]+\\?\])*_reg$}
}

set slice_end_pattern {^g_slice\\?\[([0-7])\\?\]\.u_slice\.(chan_open|chan_reset_last|credit_return_slice|drain_active|drain_count|fclk_draining|replay_cancel|replay_req|slot_push|slot_push_id)(\\?\[[0-9]+\\?\])*_reg$}

proc held_registers {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> channel]} {
            dict lappend found $channel $inst
        }
    }
    return $found
}


# Site-aligned free spans of a row between a and b (dbu), after fixed cells
proc xbar_row_free {row fixed a b} {
    set box [$row getBBox]
    set spans [list [list [expr {max($a, [$box xMin])}] [expr {min($b, [$box xMax])}]]]
    foreach cell $fixed {
        lassign $cell x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
            continue
        }
        set next {}
        foreach span $spans {
            lassign $span s0 s1
            if {$x1 <= $s0 || $x0 >= $s1} {
                lappend next $span
                continue
            }
            if {$x0 > $s0} {
                lappend next [list $s0 $x0]
            }
            if {$x1 < $s1} {
                lappend next [list $x1 $s1]
            }
        }
        set spans $next
    }
    return $spans
}

# Rows of the band, the middle ones first, every second row
proc held_rows {block} {
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
    set middle [expr {[llength $rows] / 2}]
    set order {}
    for {set k 0} {$k < [llength $rows]} {incr k 2} {
        foreach index [list [expr {$middle + $k}] [expr {$middle - $k - 2}]] {
            if {$index >= 0 && $index < [llength $rows]} {
                lappend order [lindex $rows $index]
            }
        }
    }
    return $order
}

# Fixed cells (taps, end caps) and macros in the way
proc held_obstacles {block} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $fixed
}

# Set cells down between a and b (dbu), row by row, and hold them
proc hold_in_column {cells a b rows fixed} {
    foreach row $rows {
        if {![llength $cells]} {
            break
        }
        set site [[$row getSite] getWidth]
        foreach span [xbar_row_free $row $fixed $a $b] {
            lassign $span s0 s1
            set origin [[$row getBBox] xMin]
            set x [expr {$origin + int(ceil(double($s0 - $origin) / $site)) * $site}]
            while {[llength $cells]} {
                set inst [lindex $cells 0]
                set cell_width [[$inst getMaster] getWidth]
                if {$x + $cell_width > $s1} {
                    break
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set cells [lrange $cells 1 end]
                set x [expr {$x + $cell_width + $site}]
            }
        }
    }
    return [llength $cells]
}

proc place_xbar_state {block column_width} {
    global xbar_state_pattern grant_patterns slice_end_pattern
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set width [expr {round($column_width * $dbu)}]
    set rows [held_rows $block]
    set fixed [held_obstacles $block]
    set held 0

    # Crossbar state, channel 0 westmost
    set state [held_registers $block $xbar_state_pattern]
    if {[dict size $state] != 8} {
        puts "xbar_centre: ERROR found crossbar state for [dict size $state] channels, not 8"
        exit 1
    }
    set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set west [expr {$centre - 4 * $width}]
    foreach channel [lsort [dict keys $state]] {
        set a [expr {$west + $channel * $width}]
        set cells [dict get $state $channel]
        if {[hold_in_column $cells $a [expr {$a + $width}] $rows $fixed]} {
            puts "xbar_centre: ERROR channel $channel's column has no room for its registers"
            exit 1
        }
        incr held [llength $cells]
    }
    puts [format "xbar_centre: %d state registers held at the centre, columns of %.1f um from x %.1f um" \
        $held $column_width [expr {$west / double($dbu)}]]

    # Grant registers beside the state, on the side of their slice. With
    # both in one column each (top run 23) the centre's 10 um bins reached
    # 80% cell area and the global route did not converge.
    set grants {}
    foreach pattern $grant_patterns {
        set found [held_registers $block $pattern]
        if {[dict size $found] != 8} {
            puts "xbar_centre: ERROR found grant registers for [dict size $found] channels, not 8"
            exit 1
        }
        dict for {channel cells} $found {
            dict lappend grants $channel {*}$cells
        }
    }
    set granted 0
    foreach channel [lsort [dict keys $grants]] {
        if {$channel < 4} {
            set a [expr {$west - (4 - $channel) * $width}]
        } else {
            set a [expr {$centre + $channel * $width}]
        }
        set cells [dict get $grants $channel]
        if {[hold_in_column $cells $a [expr {$a + $width}] $rows $fixed]} {
            puts "xbar_centre: ERROR channel $channel's grant column has no room for its registers"
            exit 1
        }
        incr granted [llength $cells]
    }
    puts [format "xbar_centre: %d grant registers held beside them, from x %.1f to %.1f um" \
        $granted [expr {($west - 4 * $width) / double($dbu)}] [expr {($centre + 8 * $width) / double($dbu)}]]
    incr held $granted

    # Slice ends, in the middle of the slice under each partition
    set ends [held_registers $block $slice_end_pattern]
    if {[dict size $ends] != 8} {
        puts "xbar_centre: ERROR found slice registers for [dict size $ends] slices, not 8"
        exit 1
    }
    set count 0
    foreach channel [lsort [dict keys $ends]] {
        set box [[$block findInst u_chan$channel] getBBox]
        set a [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
        set cells [dict get $ends $channel]
        if {[hold_in_column $cells $a [expr {$a + $width}] $rows $fixed]} {
            puts "xbar_centre: ERROR slice $channel's column has no room for its registers"
            exit 1
        }
        incr count [llength $cells]
    }
    puts "xbar_centre: $count slice registers held under their partitions"
    return [expr {$held + $count}]
}

proc free_xbar_state {block} {
    global xbar_state_pattern grant_patterns slice_end_pattern
    set freed 0
    foreach pattern [list $xbar_state_pattern {*}$grant_patterns $slice_end_pattern] {
        dict for {channel cells} [held_registers $block $pattern] {
            foreach inst $cells {
                $inst setPlacementStatus PLACED
                incr freed
            }
        }
    }
    puts "xbar_centre: $freed held registers freed for repair and legalization"
}
