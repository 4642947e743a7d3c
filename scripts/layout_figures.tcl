# Layout figures of one level

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/3_place.odb"}]
set failures {}
set skipped {}

proc verdict {pass text} {
    global failures
    if {$pass} {
        puts "  PASS  $text"
    } else {
        puts "  FAIL  $text"
        lappend failures $text
    }
}

proc stop {text} {
    puts "layout_figures: $text"
    puts "layout_figures: $::level FAILED"
    exit 1
}

# Set the limits, then take overrides from the LIMITS file
set limits [dict create \
    utilization_hbmc_chan 58.0 utilization_hbmc 53.0 utilization_window 2.0 \
    skew_ps 80.0 insertion_ps 600.0 slvt_pct 35.0 hold_pct 8.0]
if {[info exists ::env(LIMITS)]} {
    if {[catch {open $::env(LIMITS)} file]} {
        stop "limits file $::env(LIMITS) can't be read"
    }
    foreach line [split [read $file] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        lassign $line key value
        if {![dict exists $limits $key] || ![string is double -strict $value]} {
            stop "limits file $::env(LIMITS): unknown limit or bad value in '$line'"
        }
        dict set limits $key $value
        puts "layout_figures: limit $key set to $value by $::env(LIMITS)"
    }
    close $file
}

if {$level ni {hbmc hbmc_chan}} {
    stop "LEVEL must be hbmc or hbmc_chan"
}
if {![file readable $database]} {
    stop "$database is missing"
}

# Read the slow corner's views and the database
set ::env(CORNER) SS
unset -nocomplain ::env(CORNERS)
if {![info exists ::env(NUM_THREADS)]} {
    set ::env(NUM_THREADS) 4
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
if {[catch {source flow/views.tcl} message]} {
    stop "views of $level at SS can't be read: $message"
}
if {[catch {read_db $database} message]} {
    stop "$database can't be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}
puts "layout_figures: $level from $database, SS"

proc area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Sort the instances of a block: cell area (taps in, fill out), cell count
# and SLVT count (taps out), SRAM area, partitions
proc sort_instances {block} {
    set cell_area 0.0
    set cells 0
    set slvt 0
    set sram_area 0.0
    set partitions {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            if {$name eq "hbmc_chan"} {
                lappend partitions $inst
            } else {
                lappend srams $inst
                set sram_area [expr {$sram_area + [area $master]}]
            }
            continue
        }
        # Fillers and decaps count neither as cells nor as used area
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set cell_area [expr {$cell_area + [area $master]}]
        if {[string match TAPCELL* $name]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [dict create cell_area $cell_area cells $cells slvt $slvt sram_area $sram_area \
        partitions $partitions srams $srams]
}

# Utilization of a block by the specification's definition, with the area
# it is taken over
proc utilization_of {block level sorted} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cell_area [dict get $sorted cell_area]
    if {$level eq "hbmc_chan"} {
        return [list [expr {100.0 * $cell_area / $core_area}] $core_area]
    }

    # Take away the partition outlines and the channels between neighbours
    set partitions [dict get $sorted partitions]
    set taken 0.0
    set row [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    foreach inst $row {
        set box [$inst getBBox]
        set taken [expr {$taken + [$box getDX] * [$box getDY] / 1e6}]
    }
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        set taken [expr {$taken + $gap * [[$west getBBox] getDY] / 1e6}]
    }
    set free [expr {$core_area - $taken}]
    return [list [expr {100.0 * ($cell_area + [dict get $sorted sram_area]) / $free}] $free]
}

set sorted [sort_instances $block]
dict with sorted {}
if {$cells == 0} {
    stop "$database has no standard cells"
}
puts [format "  %d cells (taps and fill aside), %.0f um2 with taps; %d SRAMs, %d partitions" \
    $cells $cell_area [llength $srams] [llength $partitions]]

# Utilization
set target [dict get $limits utilization_$level]
set window [dict get $limits utilization_window]
if {$level eq "hbmc"} {
    if {[llength $partitions] != 8} {
        verdict 0 "[llength $partitions] partitions placed, 8 expected"
    }
    set text "cells and SRAMs over the core beside the partitions"
} else {
    set text "standard cells over core"
}
lassign [utilization_of $block $level $sorted] utilization free

# Judge utilization at placement, where the floorplan sets it. A database
# with a built clock tree reports its own figure beside the placement's.
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    verdict [expr {abs($utilization - $target) <= $window}] \
        [format "utilization %.1f%% at placement, %s (target %g%%, within %g points)" $utilization $text $target $window]
} else {
    puts [format "  info  utilization %.1f%% in this database, %s (judged at placement)" $utilization $text]
    set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/$level/3_place.odb"}]
    if {![file readable $placed_path]} {
        stop "placement database $placed_path is missing, so utilization can't be judged"
    }
    set placed_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $placed_db $placed_path} message]} {
        stop "$placed_path can't be read: $message"
    }
    set placed_block [[$placed_db getChip] getBlock]
    set placed_sorted [sort_instances $placed_block]
    lassign [utilization_of $placed_block $level $placed_sorted] placed_utilization placed_free
    verdict [expr {abs($placed_utilization - $target) <= $window}] \
        [format "utilization %.1f%% at placement (%s), %s (target %g%%, within %g points)" \
        $placed_utilization $placed_path $text $target $window]
    odb::dbDatabase_destroy $placed_db
}
if {$level eq "hbmc"} {
    # Show the logic's own share of the area left beside the SRAMs and their keep-outs
    set kept 0.0
    foreach inst $srams {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set dx [$box getDX]
        set dy [$box getDY]
        if {$halo ne "NULL"} {
            set dx [expr {$dx + [$halo xMin] + [$halo xMax]}]
            set dy [expr {$dy + [$halo yMin] + [$halo yMax]}]
        }
        set kept [expr {$kept + $dx * $dy / 1e6}]
    }
    puts [format "  info  standard cells alone over the core beside the partitions, SRAMs and keep-outs %.1f%% of %.0f um2" \
        [expr {100.0 * $cell_area / ($free - $kept)}] [expr {$free - $kept}]]
}

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= [dict get $limits slvt_pct]}] \
    [format "SLVT %.2f%% of cells, %d of %d (at most %g%%)" $share $slvt $cells [dict get $limits slvt_pct]]

# Find the sinks and tree cells of a clock from its source net. Clock gates
# and any other logic pass the clock on, while flops and macros end it.
proc clock_network {net} {
    set sinks {}
    set tree 0
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])} {
                lappend sinks $iterm
                continue
            }
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                incr tree
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $sinks $tree]
}

# Read the functional constraints and estimate the wires
if {[catch {
    set tree_cells 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^(fclk|pclk[0-7]?|rclk)$} [$bterm getName]]} {
            incr tree_cells [lindex [clock_network [$bterm getNet]] 1]
        }
    }
    set ::clock_tree_built [expr {$tree_cells > 0}]
    read_sdc constraints/$level.func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
} message]} {
    stop "constraints or parasitics can't be read: $message"
}
# Silence the warning on clocks without a common period, whose crossings carry bounds
suppress_message STA 1010

set clocks [all_clocks]
if {![llength $clocks]} {
    stop "constraints/$level.func.sdc defines no clock"
}
if {$::clock_tree_built} {
    set_propagated_clock $clocks
    puts "  note  clocks propagated over a built tree ($tree_cells tree cells), wires estimated from placement"
} elseif {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"} {
    puts "  note  no clock tree in this database, so the clock targets are skipped (CLOCKS=ideal)"
} else {
    puts "  note  no clock tree in this database, so the clock targets can't be judged (CLOCKS=ideal skips them)"
}

# Insertion and skew by clock, each register midway between early and late arrival
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}
# Insertion is judged at every sink of the clock: the registers and the
# SRAMs' clock pins, which their Liberty views make register pins. A
# partition's clock pin is not a sink, and the partition's registers are
# judged from the top's port in flat timing.
set partition_masters {}
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "hbmc_chan"} {
        dict set partition_masters [$master getName] 1
    } else {
        dict set sram_masters [$master getName] 1
    }
}
foreach clock $clocks {
    set name [get_name $clock]
    set times {}
    set sram_times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $partition_masters $master]} {
            continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
            continue
        }
        if {[dict exists $sram_masters $master]} {
            lappend sram_times $time
        } else {
            lappend times $time
        }
    }
    if {![llength $times]} {
        verdict 0 "$name reaches no register"
        continue
    }
    if {!$::clock_tree_built} {
        lappend skipped $name
        puts [format "  skip  %-6s %d registers, ideal clock: insertion and skew not measured" $name [llength $times]]
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set figures [format "%-6s insertion %.0f / %.0f / %.0f ps (min / mean / max, %d registers)" \
        $name $low $mean $high [llength $times]]
    set sink_high $high
    if {[llength $sram_times]} {
        set sram_high [tcl::mathfunc::max {*}$sram_times]
        set sink_high [expr {max($high, $sram_high)}]
        append figures [format ", %.0f to %.0f ps at %d SRAM clock pins" \
            [tcl::mathfunc::min {*}$sram_times] $sram_high [llength $sram_times]]
    }
    if {[regexp {^(fclk|pclk[0-7]?)$} $name]} {
        verdict [expr {$sink_high <= [dict get $limits insertion_ps]}] \
            [format "%s; latest sink %.0f ps (at most %g ps)" $figures $sink_high [dict get $limits insertion_ps]]
    } else {
        puts "  info  $figures"
    }
    set skew [expr {$high - $low}]
    if {$level eq "hbmc_chan"} {
        verdict [expr {$skew <= [dict get $limits skew_ps]}] \
            [format "%-6s skew %.0f ps (at most %g ps)" $name $skew [dict get $limits skew_ps]]
    } else {
        puts [format "  info  %-6s skew %.0f ps over the top's registers" $name $skew]
    }

    # Show the arrival at the macros' clock pins
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_name $source]]
        if {$bterm eq "NULL"} {
            continue
        }
        set macro_times {}
        foreach iterm [lindex [clock_network [$bterm getNet]] 0] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set time [arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
                if {$time ne ""} {
                    dict lappend macro_times [[$inst getMaster] getName] $time
                }
            }
        }
        dict for {master values} $macro_times {
            puts [format "  info  %-6s at %d %s clock pins %.0f to %.0f ps" $name [llength $values] $master \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

# Follow a net forward past buffers to its loads, ports included
proc far_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Follow a net back past buffers to its driver, a port or an instance pin
proc far_driver {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Tell whether a pin is a level port or, at the top, a partition pin
proc on_boundary {object} {
    if {$object eq ""} {
        return 0
    }
    if {[string match *dbBTerm* $object]} {
        return 1
    }
    return [expr {[[[$object getInst] getMaster] getName] eq "hbmc_chan"}]
}

# Place a hold or delay cell: SRAM input, level boundary, scan shift or other
proc hold_class {inst} {
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set loads [far_loads [$output getNet]]
    foreach load $loads {
        if {[string match *dbITerm* $load] && [string match fakeregfile* [[[$load getInst] getMaster] getName]]} {
            return sram
        }
    }
    if {[on_boundary [far_driver [[$inst findITerm A] getNet]]]} {
        return boundary
    }
    foreach load $loads {
        if {[on_boundary $load]} {
            return boundary
        }
    }
    # Unstitched flops take SI from their own D, so only a cell that drives
    # nothing but scan inputs is taken as a shift cell here
    set scan_inputs 0
    foreach load $loads {
        if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
            incr scan_inputs
        }
    }
    if {$scan_inputs && $scan_inputs == [llength $loads]} {
        return scan
    }

    # Ask the timer for the worst functional hold path through the cell. A
    # cell that no such path passes is only reachable in shift.
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set path [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {![llength $path]} {
        return scan
    }
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $end is_port] || [get_property [get_cells -of_objects $end] ref_name] eq "hbmc_chan"} {
            return boundary
        }
    }
    return other
}

# Hold buffers and delay cells by location
set hold_area 0.0
set classes [dict create sram {0 0.0} boundary {0 0.0} scan {0 0.0} other {0 0.0}]
file mkdir build/checks
set listing build/checks/layout_figures_${level}_hold.txt
set file [open $listing w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^hold[0-9]+$} [$inst getName]] && ![regexp {^HB[0-9]xp} [$master getName]]} {
        continue
    }
    set class [hold_class $inst]
    puts $file "$class [$inst getName] [$master getName]"
    lassign [dict get $classes $class] count sum
    dict set classes $class [list [incr count] [expr {$sum + [area $master]}]]
    set hold_area [expr {$hold_area + [area $master]}]
}
close $file
set share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$share < [dict get $limits hold_pct]}] \
    [format "hold and delay cells %.2f%% of cell area, %.1f of %.0f um2 (under %g%%)" \
        $share $hold_area $cell_area [dict get $limits hold_pct]]
foreach {class label} {boundary "level boundary" sram "SRAM inputs" scan "scan shift" other "other"} {
    lassign [dict get $classes $class] count sum
    puts [format "        %-15s %5d cells %8.1f um2  %5.2f%%" $label $count $sum [expr {100.0 * $sum / $cell_area}]]
}
puts "        each cell with its class in $listing"

# Verdict
if {[llength $failures]} {
    puts "layout_figures: $level FAILED, [llength $failures] targets missed"
    exit 1
}
if {[llength $skipped]} {
    if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"} {
        puts "layout_figures: $level passed, clock targets of [join $skipped {, }] skipped (CLOCKS=ideal)"
        exit 0
    }
    puts "layout_figures: $level INCOMPLETE, no clock tree for the targets of [join $skipped {, }]"
    exit 2
}
puts "layout_figures: $level passed"
