# Flat timing of the top with its partitions

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set parasitics [setting PARASITICS signoff]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set failures {}

proc fail {text} {
    global failures
    puts "  FAIL  $text"
    lappend failures $text
}

proc stop {text} {
    puts "  FAIL  $text"
    puts "flat_timing: $::mode at $::corner FAILED"
    exit 1
}

proc verdict {pass text} {
    if {$pass} {
        puts "  pass  $text"
    } else {
        fail $text
    }
}

puts "flat_timing: $mode at $corner, $parasitics parasitics"
if {$mode ni {func shift} || $corner ni {SS TT FF} || $parasitics ni {signoff estimate}} {
    stop "MODE must be func or shift, CORNER SS, TT or FF, PARASITICS signoff or estimate"
}

# Choose the inputs. Sign-off takes the routed netlists and their extracted
# parasitics. An estimate takes netlists and wire estimates written from the
# placed databases by scripts/flat_timing.sh views.
if {$parasitics eq "signoff"} {
    set top_netlist [setting TOP_NETLIST build/hbmc/6_final.v]
    set chan_netlist [setting CHAN_NETLIST build/hbmc_chan/6_final.v]
    set top_spef [setting TOP_SPEF build/hbmc/6_final.spef]
    set chan_spef [setting CHAN_SPEF build/hbmc_chan/6_final.spef]
    set clocks_propagated 1
} else {
    set top_netlist [setting TOP_NETLIST build/checks/flat/hbmc.v]
    set chan_netlist [setting CHAN_NETLIST build/checks/flat/hbmc_chan.v]
    set top_spef [setting TOP_SPEF build/checks/flat/hbmc_estimate.spef]
    set chan_spef [setting CHAN_SPEF build/checks/flat/hbmc_chan_estimate.spef]
    set clocks_propagated [expr {[setting CLOCKS ideal] eq "propagated"}]
    puts "  note  ESTIMATE: wires estimated from placement, not extracted; no figure here is a sign-off figure"
}
set sdc [setting SDC constraints/hbmc.$mode.sdc]
set insertion_limit [setting INSERTION_PS 600.0]
set out build/checks/flat/${parasitics}_${mode}_$corner
if {[info exists ::env(SDC)]} {
    append out _[file rootname [file tail $sdc]]
}
set chan_sdc constraints/hbmc_chan.$mode.sdc

# Check that every input is there
foreach {label path} [list "top netlist" $top_netlist "partition netlist" $chan_netlist \
        "constraints" $sdc "partition constraints" $chan_sdc] {
    if {![file readable $path]} {
        fail "$label $path is missing"
    }
}
foreach {label path} [list "top parasitics" $top_spef "partition parasitics" $chan_spef] {
    if {[file readable $path]} {
        continue
    }
    if {$parasitics eq "signoff"} {
        fail "$label $path is missing"
    } else {
        puts "  note  $label $path is missing, so those wires count as ideal"
    }
}
if {[llength $failures]} {
    puts "flat_timing: $mode at $corner FAILED"
    exit 1
}
file mkdir $out

# Read one corner, kit cells first so that the session works in ps and fF.
# Each corner needs a session of its own: with several loaded, the timer
# mixes their delays.
set start [clock seconds]
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view alone, which the constraints derate
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Link the top with the partition's netlist under every instance
if {[catch {
    read_verilog $top_netlist
    read_verilog $chan_netlist
    link_design hbmc
} message]} {
    stop "netlists don't link: $message"
}
set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == hbmc_chan" *] {get_full_name $cell}]]
set leaves [llength [get_cells -quiet u_chan0/*]]
if {$instances ne {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7} || $leaves == 0} {
    stop "expected u_chan0 to u_chan7 as linked partitions, found '$instances' with $leaves cells in u_chan0"
}
puts [format "  ....  linked %d cells at the top and %d in each partition" [llength [get_cells *]] $leaves]

# Read the parasitics, the partition's once for every instance
if {[catch {
    if {[file readable $top_spef]} {
        read_spef $top_spef
    }
    if {[file readable $chan_spef]} {
        foreach instance $instances {
            read_spef -path $instance $chan_spef
        }
    }
} message]} {
    stop "parasitics can't be read: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Count the drivers without parasitics whose nets have a load. A driver of
# nothing, such as an unused SRAM output, has no wire to extract.
set unannotated 0
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set slash [string last / $name]
    set leaf [string map {[ \\[ ] \\]} [string range $name [expr {$slash + 1}] end]]
    set pin [get_pins -quiet [string range $name 0 $slash]$leaf]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $leaf]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded} {
    set file [open $out/unannotated.rpt w]
    puts $file $annotation
    close $file
}
if {$parasitics eq "signoff"} {
    verdict [expr {$unannotated == 0}] "$unannotated nets without parasitics"
} else {
    puts "  note  $unannotated nets without parasitics"
}
if {$unannotated + $unloaded} {
    puts "  ....  $unloaded drivers of nothing have none either; all listed in $out/unannotated.rpt"
}
puts "  ....  read in [expr {[clock seconds] - $start}] s"

# Read the mode's constraints, with propagated clocks once there is a tree
set ::clock_tree_built $clocks_propagated
if {[catch {read_sdc $sdc} message]} {
    stop "constraints $sdc can't be read: $message"
}
if {![llength [all_clocks]]} {
    stop "constraints $sdc define no clock"
}
if {$clocks_propagated} {
    set_propagated_clock [all_clocks]
} else {
    puts "  note  ideal clocks"
}

# Add the partition's own exceptions on each instance. The top's constraints
# see the partition as a cell, so they leave out bounds between two clocks
# inside it (rclk and pclk) and the bounds set on its own pins. Only clock
# and pin exceptions are taken, because its port exceptions are the top's.
set source [open $chan_sdc]
set command ""
set exceptions {}
set definitions {}
foreach line [split [read $source] \n] {
    append command [string trimright $line \\] " "
    if {[string index $line end] eq "\\"} {
        continue
    }
    if {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\M} $command] && ![string match *get_ports* $command]} {
        lappend exceptions [string trim $command]
    }
    # Cell lists that the exceptions name, such as the partition's scan flops
    if {[regexp {^\s*set\s+\w+\s+\[get_cells\M} $command]} {
        lappend definitions [string trim $command]
    }
    set command ""
}
close $source
foreach instance $instances {
    set clock pclk[string index $instance end]
    foreach definition $definitions {
        # The pattern * of the partition's own cells becomes INSTANCE/*
        set mapped [regsub {\s\*\]\s*$} $definition " $instance/*\]"]
        if {$mapped eq $definition || [catch {eval $mapped} message]} {
            stop "partition cell list can't be placed on $instance: $definition"
        }
        if {$instance eq "u_chan0"} {
            puts "        $mapped"
        }
    }
    foreach exception $exceptions {
        set mapped [regsub -all {get_clocks pclk\]} $exception "get_clocks $clock\]"]
        set mapped [regsub -all {get_clocks \{([^\}]*)\mpclk\M([^\}]*)\}} $mapped "get_clocks \{\\1$clock\\2\}"]
        set mapped [regsub -all {get_pins ([^\]\s]+)\]} $mapped "get_pins $instance/\\1\]"]
        if {[catch {eval $mapped} message]} {
            stop "partition exception can't be placed on $instance: $mapped: $message"
        }
        if {$instance eq "u_chan0"} {
            puts "        $mapped"
        }
    }
}
puts "  ....  [llength $exceptions] exceptions of $chan_sdc placed on each of the [llength $instances] partitions"

# Hold scan_en at the flops alone in shift. OpenSTA passes no rising edge
# through an ICG whose test enable is held at 1, so every gated register
# would go untimed. The gates' enables are left free instead, and their
# gating checks are dropped, since a gate in shift is open whatever they do.
if {$mode eq "shift"} {
    set flop_enables {}
    set gate_inputs {}
    foreach pin [get_pins -quiet -hierarchical */SE] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend gate_inputs $pin [get_pins [get_full_name $cell]/ENA]
        } else {
            lappend flop_enables $pin
        }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $flop_enables
    set_false_path -to $gate_inputs
    puts "  ....  scan_en held at 1 on [llength $flop_enables] flops, free on [expr {[llength $gate_inputs] / 2}] clock gates"
}

# Check that every register is clocked and every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $setup_text -> unclocked

# Count the unconstrained endpoints but the clock gates' inputs dropped in shift
set dropped {}
if {$mode eq "shift"} {
    foreach pin $gate_inputs {
        dict set dropped [get_full_name $pin] 1
    }
}
set unconstrained 0
set listing 0
foreach line [split $setup_text \n] {
    if {[string match Warning* $line]} {
        set listing [string match "*unconstrained endpoint*" $line]
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name] && ![dict exists $dropped $name]} {
        incr unconstrained
    }
}
verdict [expr {$unclocked == 0}] "$unclocked register clock pins without a clock"
verdict [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
if {$unclocked || $unconstrained} {
    set file [open $out/check_setup.rpt w]
    puts $file $setup_text
    close $file
    puts "  ....  listed in $out/check_setup.rpt"
}

# Slack by clock: the worst path of each clock, then its failing endpoints
proc endpoint_clock {path} {
    set clock [get_property $path endpoint_clock]
    return [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
}
foreach {delay label} {max setup min hold} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [endpoint_clock $path]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    set total {}
    set count {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.001] {
        set clock [endpoint_clock $path]
        dict incr count $clock
        set sum [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
        dict set total $clock [expr {$sum + [get_property $path slack]}]
    }
    foreach clock [lsort -dictionary [dict keys $worst]] {
        set wns [dict get $worst $clock]
        set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
        set failing [expr {[dict exists $count $clock] ? [dict get $count $clock] : 0}]
        verdict [expr {$wns >= 0}] [format "%-5s %-6s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" \
            $label $clock $wns $tns $failing]
    }
    if {![dict size $worst]} {
        fail "$label: no constrained path"
    }
    report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/worst_$label.rpt
    puts "  ....  the worst $label paths of each clock in $out/worst_$label.rpt"
}

# Worst paths across the partition boundary, by instance and direction
set clock_ports {fclk pclk rclk}
set boundary {}
puts "  ....  worst slack across each partition's boundary, ps"
puts [format "        %-9s %9s %9s %9s %9s" partition "in setup" "in hold" "out setup" "out hold"]
foreach instance $instances {
    set line [format "        %-9s" $instance]
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $instance/* -filter "direction == $direction"] {
            if {[get_name $pin] ni $clock_ports} {
                lappend pins $pin
            }
        }
        set boundary [concat $boundary $pins]
        foreach delay {max min} {
            set slacks {}
            foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
                lappend slacks [get_property $path slack]
            }
            if {[llength $slacks]} {
                append line [format " %9.1f" [tcl::mathfunc::min {*}$slacks]]
            } else {
                append line [format " %9s" none]
            }
        }
    }
    puts $line
}
foreach {delay label} {max setup min hold} {
    report_checks -through $boundary -path_delay $delay -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/boundary_$label.rpt
    puts "  ....  worst $label paths across the boundary (all in $out/boundary_$label.rpt)"
    foreach path [lrange [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 -sort_by_slack] 0 4] {
        puts [format "        %8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Clock insertion across the levels, each register midway between early and late arrival
if {$clocks_propagated} {
    foreach clock [all_clocks] {
        # The SRAMs' clock pins are register pins in their Liberty view
        set times [dict create top {} partitions {} SRAMs {}]
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                continue
            }
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
                set level SRAMs
            } elseif {[string match u_chan* [get_full_name $pin]]} {
                set level partitions
            } else {
                set level top
            }
            dict lappend times $level [expr {($late + $early) / 2.0}]
        }
        set all {}
        dict for {level values} $times {
            if {[llength $values]} {
                puts [format "  info  %-6s insertion in the %-10s %.0f / %.0f / %.0f ps (min / mean / max, %d sinks)" \
                    [get_name $clock] $level [tcl::mathfunc::min {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
                lappend all {*}$values
            }
        }
        # Insertion of fclk and of each pclk from the top's port, at its
        # latest sink in either level (Specification, fclk insertion budget)
        if {$mode eq "func" && [regexp {^(fclk|pclk[0-7])$} [get_name $clock]]} {
            if {[llength $all]} {
                verdict [expr {[tcl::mathfunc::max {*}$all] <= $insertion_limit}] \
                    [format "insertion %-6s latest sink %.0f ps in both levels (at most %g ps)" \
                        [get_name $clock] [tcl::mathfunc::max {*}$all] $insertion_limit]
            } else {
                fail "insertion [get_name $clock]: no sink with an arrival"
            }
        }
        # Skew per domain across the levels, measured as inside a partition
        # (scripts/layout_figures.tcl): the spread of arrival over every
        # register and SRAM clock pin of the domain, here in both netlists. The specification
        # allows 100 ps; it sets none for the shift clock.
        if {[llength $all]} {
            set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
            set text [format "skew  %-6s %.0f ps over its registers in both levels" [get_name $clock] $spread]
            if {$mode eq "func"} {
                verdict [expr {$spread <= 100.0}] "$text (at most 100 ps)"
            } else {
                puts "  info  $text"
            }
        }
    }

    # For reading: the largest difference of clock arrival between the
    # launching and the capturing end of one path, over both netlists, for
    # setup and for hold. The ends include clock gates, whose clock pins
    # come before their registers' by design, so this is not judged.
    # (report_clock_skew -clocks fails in this OpenSTA, so every clock is
    # reported at once and the report is split by clock.)
    set skews {}
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -digits 1
        set text [sta::redirect_string_end]
        set name ""
        foreach line [split $text \n] {
            if {[regexp {^Clock (\S+)} $line -> name]} {
                set source ""
            } elseif {[regexp {^\s*(-?[0-9.]+) source latency (\S+)} $line -> source from]} {
            } elseif {$name ne "" && $source ne "" && [regexp {^\s*(-?[0-9.]+) target latency (\S+)} $line -> target to]} {
                set skew [expr {abs($source + $target)}]
                if {![dict exists $skews $name] || $skew > [lindex [dict get $skews $name] 0]} {
                    dict set skews $name [list $skew $check $from $to]
                }
                set name ""
            }
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $skews $name]} {
            fail "skew  $name: report_clock_skew gave no source and target latency"
            continue
        }
        lassign [dict get $skews $name] skew check from to
        puts [format "  info  %-6s %.1f ps between the ends of one path (%s, %s to %s)" $name $skew $check $from $to]
    }
}

puts "  ....  timed in [expr {[clock seconds] - $start}] s"
if {[llength $failures]} {
    puts "flat_timing: $mode at $corner FAILED, [llength $failures] misses"
    exit 1
}
if {$parasitics eq "estimate"} {
    puts "flat_timing: $mode at $corner passed on estimates"
} else {
    puts "flat_timing: $mode at $corner passed"
}
