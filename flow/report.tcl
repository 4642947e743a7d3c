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
