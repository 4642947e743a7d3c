# Hold delay for the top's request and release inputs, at the port
#
# The input delay of a request or release port counts from the fclk trunk's
# mean arrival with the early derate and no common path, so at FF the port's
# shortest paths need about 45 ps of delay. Left to repair_timing -hold, that
# delay went onto the valid's shared load-enable net: top run 24 had one
# HB4xp67 drive the whole enable net of about 100 loads, 195.9 ps at SS, and
# every fclk miss at its global route (-23.2 ps over 85 endpoints) stood
# behind such a cell (the kit's HB4xp67 gives 69 to 101 ps at SS on one light
# load). Here each port that misses hold gets its delay cells between the pin
# and the port's input buffer, where each cell drives one light load, sized
# from the port's worst hold slack over the loaded corners. The cells are kept
# from buffer removal, so that the setup repair keeps them and the hold
# repair has no need left to put on the shared nets.

# Delay of one cell at FF on a light load (Liberty, 10 ps slew, 0.7 fF):
# HB4xp67 37.8 ps, HB2xp67 21.7 ps, HB1xp67 14.8 ps
proc input_hold_cells {need} {
    set cells {}
    while {$need > 0} {
        if {$need > 22} {
            lappend cells HB4xp67_ASAP7_75t_R
            set need [expr {$need - 37}]
        } elseif {$need > 15} {
            lappend cells HB2xp67_ASAP7_75t_R
            set need [expr {$need - 21}]
        } else {
            lappend cells HB1xp67_ASAP7_75t_R
            set need [expr {$need - 14}]
        }
    }
    return $cells
}

# Connect a cell's power and ground pins to VDD and VSS
proc connect_supply {block inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        if {$net eq "NULL"} {
            puts "input_hold: FAILED, no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
            exit 1
        }
        $iterm connect $net
    }
}

proc place_input_hold_cells {block pattern margin} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set ports [get_ports -filter "direction == input" $pattern]
    if {![llength $ports]} {
        puts "input_hold: FAILED, no port matches $pattern"
        exit 1
    }
    set plan {}
    set short 0
    set worst 1e9
    foreach port $ports {
        set slack [get_property $port slack_min]
        if {$slack eq "" || ![string is double -strict $slack]} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack >= $margin} {
            continue
        }
        incr short
        lappend plan [get_full_name $port] [input_hold_cells [expr {$margin - $slack}]]
    }
    puts [format "input_hold: %d of %d ports under %.1f ps of hold slack, worst %.1f ps" \
        $short [llength $ports] $margin $worst]
    set added 0
    set masters {}
    foreach {name cells} $plan {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        # Stand the cells 2 um inside the core from the pin
        set y [expr {$y + ($y < 10 ? 2.0 : -2.0)}]
        set index 0
        foreach cell $cells {
            regsub -all {[^A-Za-z0-9_]} $name _ base
            set inst_name "${base}_hold$index"
            insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list $x $y] \
                -buffer_name $inst_name -net_name "${base}_hold$index"
            # The port's net now loads the new cell alone
            set inst NULL
            set iterms [[$bterm getNet] getITerms]
            if {[llength $iterms] == 1} {
                set inst [[lindex $iterms 0] getInst]
            }
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
                puts "input_hold: FAILED, no $cell at the pin of $name ([llength $iterms] loads on [[$bterm getNet] getName])"
                exit 1
            }
            # Tie its supply pins now: global_connect skips a cell that is
            # marked do-not-touch (ODB-0383), and partition run 11 reached
            # the sign-off with three such cells on no supply net
            connect_supply $block $inst
            $inst setDoNotTouch 1
            dict incr masters $cell
            incr added
            incr index
        }
    }
    puts "input_hold: $added delay cells at the ports ([join [dict keys $masters] {, }]: [join [dict values $masters] {, }])"
}
