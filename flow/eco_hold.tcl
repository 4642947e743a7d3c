# Hold repair of the routed database by threshold-voltage swaps

# The routed ECO adds no cell, so a hold miss left after the detailed route
# is repaired by swapping cells of its path to a slower flavour of the same
# footprint (SL to L to R). The launch register is a candidate too, since on
# a scan hop it is often the only cell. A swap stands only if the endpoint's
# hold slack grows and every pin of the cell keeps its setup margin.
proc slower_master {name} {
    foreach {from to} {_SL _L _L _R} {
        if {[string match "*_ASAP7_75t$from" $name]} {
            set slower [string range $name 0 end-[string length $from]]$to
            if {[llength [get_lib_cells -quiet $slower]]} {
                return $slower
            }
        }
    }
    return ""
}

proc repair_hold_by_swaps {hold_margin setup_margin} {
    set swapped 0
    set unrepaired 0

    # Read every failing path before the first swap, which frees the paths
    set failing {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
        set cells {}
        foreach point [lrange [get_property $path points] 0 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {[regexp {^(ICG|DHL|DLL)} [get_property [get_cells $inst] ref_name]]} {
                continue
            }
            if {[lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
        lappend failing [get_full_name [get_property $path endpoint]] $cells
    }
    puts "eco_hold: [expr {[llength $failing] / 2}] endpoints under $hold_margin ps of hold slack"

    foreach {endpoint_name cells} $failing {
        set endpoint [get_pins -quiet $endpoint_name]
        if {![llength $endpoint]} {
            set endpoint [get_ports $endpoint_name]
        }

        # Swap one cell at a time until the endpoint meets hold
        foreach inst_name $cells {
            set inst [get_cells $inst_name]
            set hold [get_property $endpoint slack_min]
            if {$hold >= $hold_margin} {
                break
            }
            while {1} {
                set master [get_property $inst ref_name]
                set slower [slower_master $master]
                if {$slower eq ""} {
                    break
                }
                replace_cell $inst $slower
                set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $inst] {get_property $pin slack_max}]]
                set new_hold [get_property $endpoint slack_min]
                if {$new_hold <= $hold || $setup < $setup_margin} {
                    replace_cell $inst $master
                    break
                }
                incr swapped
                set hold $new_hold
            }
        }
        set hold [get_property $endpoint slack_min]
        if {$hold < $hold_margin} {
            incr unrepaired
            puts [format "eco_hold: %s hold slack %.1f ps" $endpoint_name $hold]
        }
    }
    puts "eco_hold: $swapped swaps, $unrepaired endpoints left"
}
