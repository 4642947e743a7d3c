# Request and release inputs of the top: hold cells and slack by port
#
# Prints, for each request and release port of a placed or routed top, the
# hold cells that stand on chains from its input pins, their delay at each
# loaded corner, and the worst setup slack at SS and hold slack at each
# corner from its inputs, with the worst setup path in full (clock paths
# expanded), so that the cause of an input miss can be read.
#
#   LEVEL=hbmc DB=build/hbmc/4_cts.odb CORNERS="SS FF" CHAN_VIEWS=... \
#       openroad -no_init -exit scripts/input_paths.tcl
#
# It fails on a missing database, on a database without the ports or
# without hold cells on any input, and where no path is found from a port.

source flow/views.tcl
if {[llength $corners] < 2} {
    puts "input_paths: FAILED, name two corners or more in CORNERS"
    exit 1
}
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "input_paths: FAILED, no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
    exit 1
}
read_db $::env(DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/hbmc.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Walk back from each hold cell through hold cells and buffers to the pin
# that drives the chain; a chain that starts at an input port is counted
# for that port
proc chain_start {inst} {
    set seen 0
    while {$seen < 50} {
        incr seen
        set net {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq {} || $net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} { return {} }
        set master [[$driver getMaster] getName]
        if {![string match HB*xp67_* $master] && ![string match BUF*_ASAP7_* $master]} {
            return {}
        }
        set inst $driver
    }
    return {}
}

set by_group {}
set total 0
set on_inputs 0
foreach inst [$block getInsts] {
    if {![string match HB*xp67_* [[$inst getMaster] getName]]} continue
    incr total
    set port [chain_start $inst]
    if {$port eq {}} continue
    incr on_inputs
    regsub {\[[0-9]+\]$} $port {} group
    if {![regexp {^(req|rel)[0-9]+_} $group]} continue
    dict lappend by_group $group [$inst getName]
}
puts "input_paths: $total hold cells, $on_inputs on chains from input pins"
if {$total == 0 || $on_inputs == 0} {
    puts "input_paths: FAILED, no hold cell on any input"
    exit 1
}

puts "input_paths: hold cells on chains from each port group"
foreach group [lsort [dict keys $by_group]] {
    set cells [dict get $by_group $group]
    set masters {}
    foreach name $cells {
        dict incr masters [[[$block findInst $name] getMaster] getName]
    }
    puts [format "  %-16s %4d  %s" $group [llength $cells] [join [lmap {m n} $masters {format "%s x%d" [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} $m] $n}] ", "]]
}

# Worst slack from each port's inputs
puts "input_paths: worst slack from each port's inputs, ps"
set missing 0
foreach kind {req rel} {
    for {set p 0} {$p < 8} {incr p} {
        set ports [get_ports -quiet -filter "direction == input" ${kind}${p}_*]
        if {![llength $ports]} { incr missing; continue }
        set line [format "  %s%d" $kind $p]
        foreach corner $corners {
            foreach {delay label} {max setup min hold} {
                set paths [find_timing_paths -from $ports -path_delay $delay -corner $corner -group_path_count 1]
                if {![llength $paths]} {
                    append line " $corner $label none"
                    incr missing
                    continue
                }
                set path [lindex $paths 0]
                append line [format " %s %s %7.1f (%s)" $corner $label [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]]]
            }
        }
        puts $line
    }
}
if {$missing} {
    puts "input_paths: FAILED, $missing port groups or corners without a path"
    exit 1
}

# The request valid of each port enables every bit of its input register, so
# a hold cell on its net delays the setup path to all of them
puts "input_paths: slack through each request valid, ps"
for {set p 0} {$p < 8} {incr p} {
    set line [format "  req%d_valid" $p]
    foreach corner $corners {
        foreach {delay label} {max setup min hold} {
            set paths [find_timing_paths -from [get_ports req${p}_valid] -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} {
                puts "input_paths: FAILED, no $label path from req${p}_valid at $corner"
                exit 1
            }
            set path [lindex $paths 0]
            set cells 0
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                if {[string match HB*xp67_* [get_property [get_cells -of_objects $pin] ref_name]] && [get_property $pin direction] eq "output"} {
                    incr cells
                }
            }
            append line [format " %s %s %7.1f (%d hold cells)" $corner $label [get_property $path slack] $cells]
        }
    }
    puts $line
}
puts "input_paths: worst setup path from req4_valid at [lindex $corners 0]"
report_checks -from [get_ports req4_valid] -path_delay max -corner [lindex $corners 0] -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "input_paths: worst hold path from req4_valid at [lindex $corners end]"
report_checks -from [get_ports req4_valid] -path_delay min -corner [lindex $corners end] -format full_clock_expanded -fields {fanout cap slew} -digits 1

# The worst setup path from any request or release input, in full
set inputs [get_ports -filter "direction == input" {req* rel*}]
puts "input_paths: worst setup path from the inputs at [lindex $corners 0]"
report_checks -from $inputs -path_delay max -corner [lindex $corners 0] -format full_clock_expanded -fields {fanout cap slew} -digits 1
foreach corner $corners {
    puts "input_paths: worst hold path from the inputs at $corner"
    report_checks -from $inputs -path_delay min -corner $corner -format full_clock_expanded -digits 1
}
puts "input_paths: done"
