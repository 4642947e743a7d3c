# Clock gate split by location

# Split the registers of every clock gate with more than max_sinks clock pins
# into groups of neighbours, and give each group its own copy of the gate at
# the group's centre. A gate at the root of a large subtree sees its clock
# far earlier than its registers do, which takes that insertion off the
# enable's cycle; a copy next to its group sees nearly the registers' own
# arrival.
proc split_clock_gates {block max_sinks} {
    set copies 0
    set split 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] <= $max_sinks} {
            continue
        }

        # Bisect along the longer side until every group is small enough
        set groups {}
        set pending [list $sinks]
        while {[llength $pending]} {
            set group [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[llength $group] <= $max_sinks} {
                lappend groups $group
                continue
            }
            set points {}
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                lappend points [list $iterm $x $y]
            }
            set xs [lmap point $points {lindex $point 1}]
            set ys [lmap point $points {lindex $point 2}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$width >= $height ? 1 : 2}]
            set sorted [lsort -integer -index $axis $points]
            set half [expr {[llength $sorted] / 2}]
            lappend pending [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
            lappend pending [lmap point [lrange $sorted $half end] {lindex $point 0}]
        }

        # Keep the first group on the gate and move it to that group's centre
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            if {$index == 0} {
                $gate setLocation $centre_x $centre_y
                $gate setPlacementStatus PLACED
            } else {
                set name [$gate getName]_split$index
                set copy [odb::dbInst_create $block $master $name]
                foreach pin_name {CLK ENA SE} {
                    set source [[$gate findITerm $pin_name] getNet]
                    if {$source ne "NULL"} {
                        [$copy findITerm $pin_name] connect $source
                    }
                }
                set copy_net [odb::dbNet_create $block ${name}_gclk]
                $copy_net setSigType [$net getSigType]
                [$copy findITerm GCLK] connect $copy_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                $copy setLocation $centre_x $centre_y
                $copy setPlacementStatus PLACED
                incr copies
            }
            incr index
        }
        incr split
    }
    puts "split_gates: $split clock gates split, $copies copies added"
}
