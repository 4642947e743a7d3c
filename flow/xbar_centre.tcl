# Crossbar state at the centre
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
# held as fixed cells instead, and freed for the repairs after it. Grant
# registers are not held: they go with their slices.
#
# Each channel takes a column, channel 0 westmost, with its registers on
# every second row and a free site between cells, so that the logic finds
# room among them.

set xbar_state_pattern {^u_xbar\.g_chan\\?\[([0-7])\\?\]\.(credit_held|spent|slot_list|slot_count|priority_mask|open_here|replay_here|replay_mute|[a-z_]+_centre)(\\?\[[0-9]+\\?\])*_reg$}

proc xbar_state_registers {block} {
    global xbar_state_pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $xbar_state_pattern [$inst getName] -> channel]} {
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

proc place_xbar_state {block column_width} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set state [xbar_state_registers $block]
    if {[dict size $state] != 8} {
        puts "xbar_centre: ERROR found crossbar state for [dict size $state] channels, not 8"
        exit 1
    }
    set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set width [expr {round($column_width * $dbu)}]
    set west [expr {$centre - 4 * $width}]

    # Rows of the band, the middle ones first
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

    # Fixed cells (taps, end caps) and macros in the way
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set held 0
    foreach channel [lsort [dict keys $state]] {
        set a [expr {$west + $channel * $width}]
        set b [expr {$a + $width}]
        set cells [dict get $state $channel]
        foreach row $order {
            if {![llength $cells]} {
                break
            }
            set site [expr {[[$row getSite] getWidth]}]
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
                    incr held
                    set x [expr {$x + $cell_width + $site}]
                }
            }
        }
        if {[llength $cells]} {
            puts "xbar_centre: ERROR channel $channel's column has no room for [llength $cells] registers"
            exit 1
        }
    }
    puts [format "xbar_centre: %d state registers held at the centre, columns of %.1f um from x %.1f um" \
        $held $column_width [expr {$west / double($dbu)}]]
    return $held
}

proc free_xbar_state {block} {
    set freed 0
    dict for {channel cells} [xbar_state_registers $block] {
        foreach inst $cells {
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
    puts "xbar_centre: $freed state registers freed for repair and legalization"
}
