# Slack by clock

# Print each clock's worst and total negative setup and hold slack over its
# endpoints, at every loaded corner
proc report_clock_slacks {stage} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {delay label} {max setup min hold} {
            set worst {}
            foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set endpoint [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
                    dict set worst $endpoint $slack
                }
            }
            set slacks [dict values $worst]
            set wns [expr {[llength $slacks] ? min(0.0, [tcl::mathfunc::min {*}$slacks]) : 0.0}]
            set tns [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
            puts [format "%s: %-6s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $stage $name $label $wns $tns [llength $slacks]]
        }
    }
}

# Print the worst clock-pin slew over the registers and macros, and how many
# pins exceed the limit, over the loaded corners
proc report_clock_pin_slew {stage limit} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [all_registers -clock_pins]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: clock-pin slew worst %.1f ps at %s, %d of %d pins over %.0f ps" $stage $worst $worst_pin $over [llength $pins] $limit]
}
