# Picture data of one level

set start [clock seconds]

proc stop {text} {
    puts "picture_data: FAIL, $text"
    exit 1
}

proc progress {text} {
    puts [format "picture_data: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Check the inputs
foreach name {LEVEL DB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "set $name (LEVEL=hbmc_chan or hbmc, DB=database, OUT=folder for the tables)"
    }
}
if {$::env(LEVEL) ni {hbmc hbmc_chan}} {
    stop "LEVEL must be hbmc or hbmc_chan, not $::env(LEVEL)"
}
set database $::env(DB)
if {![file readable $database]} {
    stop "database $database is missing"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
    stop "parasitics $spef are missing"
}
if {$::env(LEVEL) eq "hbmc"} {
    if {![info exists ::env(CHAN_VIEWS)]} {
        stop "set CHAN_VIEWS to the partition views the top was built with"
    }
    if {![file readable $::env(CHAN_VIEWS)/hbmc_chan_SS.lib]} {
        stop "partition view $::env(CHAN_VIEWS)/hbmc_chan_SS.lib is missing"
    }
}
set folder $::env(OUT)
file mkdir $folder
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : [file tail [file dirname $database]]}]

# Read the slow corner and the database
set ::env(CORNER) SS
unset -nocomplain ::env(CORNERS)
if {![info exists ::env(NUM_THREADS)]} {
    set ::env(NUM_THREADS) 4
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/views.tcl
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}
progress "$level from $database"

# Load functional timing on propagated clocks
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_case_analysis 0 [get_ports -quiet {test_mode scan_en sclk}]
set_propagated_clock [all_clocks]
suppress_message STA 1010
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, no global route in the database"
}
progress "timing loaded, parasitics from $parasitics"

set dbu [$block getDbUnitsPerMicron]
proc micron {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {box} {
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Locate a pin: a macro pin at its own shapes, a cell pin at the cell
proc pin_location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [centre [$iterm getBBox]]
    }
    return [centre [$inst getBBox]]
}

proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        return ""
    }
    return [format %.1f $time]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}

# Walk each clock from its port through the tree cells to the registers and
# macro clock pins
set tree_cells [open $folder/clock_cells.csv w]
set tree_nets [open $folder/clock_nets.csv w]
set tree_sinks [open $folder/clock_sinks.csv w]
puts $tree_cells "name,master,clock,level,x,y,arrival"
puts $tree_nets "clock,level,x0,y0,x1,y1"
puts $tree_sinks "name,kind,clock,x,y,arrival"
array set in_tree {}
set sink_count 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set frontier [list [list [$bterm getNet] 0 [centre [$bterm getBBox]]]]
        while {[llength $frontier]} {
            set frontier [lassign $frontier item]
            lassign $item net depth from
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
                set at [pin_location $iterm]
                if {[$master isBlock] || [is_register $master]} {
                    set kind [expr {[$master isBlock] ? [$master getName] : "register"}]
                    if {$kind ne "register"} {
                        puts $tree_nets "$clock_name,$depth,[join $from ,],[join $at ,]"
                    }
                    puts $tree_sinks "[$inst getName],$kind,$clock_name,[join $at ,],[arrival $pin_name]"
                    incr sink_count
                    continue
                }
                puts $tree_nets "$clock_name,$depth,[join $from ,],[join $at ,]"
                if {[info exists in_tree($inst)]} {
                    continue
                }
                set in_tree($inst) $clock_name
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [list [$output getNet] [expr {$depth + 1}] $at]
                    }
                }
                puts $tree_cells "[$inst getName],[$master getName],$clock_name,[expr {$depth + 1}],[join $at ,],[arrival $pin_name]"
            }
        }
    }
    progress "clock $clock_name walked"
}
close $tree_cells
close $tree_nets
close $tree_sinks
progress "[array size in_tree] tree cells, $sink_count clock sinks"

# Name the unit of each register and of the cells kept by name, first match
if {$level eq "hbmc_chan"} {
    set rules {
        {^u_queue\.} "input queue"
        {^(line_\w+|credit_q|queue_freed)(\[|_reg)} "input queue"
        {^(u_split\.|enq_\w+(\[|_reg))} "splitter"
        {^g_pc\[\d+\]\.u_sched\.u_queue\.} "command queues"
        {^g_pc\[\d+\]\.u_sched\.u_bank_state\.} "bank state"
        {^g_pc\[\d+\]\.u_sched\.u_pick\.} "pick"
        {^g_pc\[\d+\]\.u_sched\.(t_\w+|recovery|refresh_en)(\[|_reg)} "registers"
        {^g_pc\[\d+\]\.u_sched\.(bank_\w+|recovering|refresh_\w+)(\[|_reg)} "bank state"
        {^g_pc\[\d+\]\.u_sched\.(row_\w+|col_\w+|tag_\w+)(\[|_reg)} "pick"
        {^g_pc\[\d+\]\.u_sched\.} "command queues"
        {^(cmd_\w+|tag_\w+)(\[|_reg)} "pick"
        {^(u_ring_node\.|(ring_\w+|reg_(addr|req|wdata|write))(\[|_reg))} "ring node"
        {^(u_regs\.|(reg_rdata|age_limit|enable|t_\w+|recovery|refresh_en)(\[|_reg))} "registers"
    }
} else {
    set rules {
        {^(g_port\[|(cand_\w+|req\d+_alloc_\w+)(\[|_reg))} "port stages"
        {^u_xbar\.} "crossbar"
        {^(g_slice\[\d+\]\.u_capture\.|event_\w+(\[|_reg))} "completion captures"
        {^(g_slice\[|rel\d+_\w+(\[|_reg))} "join slices"
        {^(u_ring_node\.|u_top_regs\.|(ring_\w+|reg_\w+|chan_fold|drain_cycles|enable|retry_limit)(\[|_reg))} "registers and ring"
    }
}
proc rule_unit {name} {
    foreach {pattern unit} $::rules {
        if {[regexp $pattern $name]} {
            # Tell the two pseudo-channels' queues and bank states apart
            if {$unit in {"command queues" "bank state"} && [regexp {^g_pc\[(\d+)\]} $name -> channel]} {
                return "[string map {queues queue} $unit] $channel"
            }
            return $unit
        }
    }
    return "other"
}

# Sort the instances. A cell without a unit of its own takes one from its
# neighbours in the netlist below (its "logic" unit).
set insts {}
array set shown {}
array set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $master_name]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    lappend insts $inst
    if {[info exists in_tree($inst)]} {
        set shown($inst) "clock tree"
    } elseif {$master_name eq "hbmc_chan"} {
        set shown($inst) "partitions"
    } elseif {[$master isBlock]} {
        set shown($inst) "SRAMs"
        set logic($inst) [rule_unit $name]
    } elseif {[is_register $master]} {
        set shown($inst) [rule_unit $name]
        set logic($inst) $shown($inst)
    } elseif {[string match HB* $master_name] || [regexp {^hold[0-9]+$} $name]} {
        set shown($inst) "hold buffers"
    } elseif {$level eq "hbmc" && [string match BUF* $master_name]} {
        set shown($inst) "buffers"
    }
}
progress "[llength $insts] instances sorted by name"

# List the drivers of each cell's inputs, leaving out the clock tree and nets
# of more than 64 loads (resets, scan enable), which would carry one unit
# into every cell
array set driver_of {}
array set fanin {}
foreach inst $insts {
    if {[info exists in_tree($inst)] || [info exists fanin($inst)]} {
        continue
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![info exists driver_of($net)]} {
            set driver_of($net) ""
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 65} {
                set output [$net getFirstOutput]
                if {$output ne "NULL" && ![info exists in_tree([$output getInst])]} {
                    set driver_of($net) [$output getInst]
                }
            }
        }
        if {$driver_of($net) ne ""} {
            lappend drivers $driver_of($net)
        }
    }
    set fanin($inst) $drivers
}
array set fanout {}
foreach {inst drivers} [array get fanin] {
    foreach driver $drivers {
        lappend fanout($driver) $inst
    }
}
progress "[array size driver_of] nets read"

# Give each cell the unit of the nearest register it drives, then the rest
# the unit of the nearest register that drives them
set frontier [array names logic]
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        foreach driver $fanin($inst) {
            if {![info exists logic($driver)]} {
                set logic($driver) $logic($inst)
                lappend next $driver
            }
        }
    }
    set frontier $next
}
set frontier [array names logic]
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        if {![info exists fanout($inst)]} {
            continue
        }
        foreach load $fanout($inst) {
            if {![info exists logic($load)]} {
                set logic($load) $logic($inst)
                lappend next $load
            }
        }
    }
    set frontier $next
}

# Write the instances
set table [open $folder/cells.csv w]
puts $table "name,master,x0,y0,x1,y1,unit"
foreach inst $insts {
    if {[info exists shown($inst)]} {
        set unit $shown($inst)
    } elseif {[info exists logic($inst)]} {
        set unit $logic($inst)
    } else {
        set unit "logic"
    }
    set box [$inst getBBox]
    puts $table "[$inst getName],[[$inst getMaster] getName],[micron [$box xMin]],[micron [$box yMin]],[micron [$box xMax]],[micron [$box yMax]],$unit"
}
close $table
progress "cells.csv written"

# Trace the ten worst setup paths through their pins
set table [open $folder/paths.csv w]
puts $table "path,slack,clock,point,pin,x,y,arrival"
set paths [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
set number 0
foreach path $paths {
    incr number
    set slack [format %.1f [get_property $path slack]]
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set point_number 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
            set at [pin_location $iterm]
        } else {
            set at [centre [[$block findBTerm [get_full_name $pin]] getBBox]]
        }
        incr point_number
        puts $table "$number,$slack,$clock_name,$point_number,[get_full_name $pin],[join $at ,],[format %.1f [get_property $point arrival]]"
    }
    puts [format "picture_data: path %2d  %8s ps  %-6s %s -> %s" $number $slack $clock_name \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# Dump the router's congestion map, which needs a GUI session
# (QT_QPA_PLATFORM=offscreen openroad -gui). It reads the global route kept
# in the database.
file delete $folder/congestion.csv
if {[gui::enabled]} {
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $folder/congestion.csv
    progress "congestion.csv written"
} else {
    progress "no GUI, so no congestion map (run under openroad -gui with QT_QPA_PLATFORM=offscreen)"
}

# Record the design and the run
set die [$block getDieArea]
set core [$block getCoreArea]
set table [open $folder/design.csv w]
puts $table "key,value"
puts $table "level,$level"
puts $table "run,$run"
puts $table "database,$database"
puts $table "parasitics,$parasitics"
puts $table "corner,SS"
puts $table "die,[micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]"
puts $table "core,[micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]"
close $table
progress "done, tables in $folder"
