# Floorplan and scan check

set level $::env(LEVEL)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/3_place.odb"}]
if {![file exists $database]} {
    puts "check_floorplan: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc verdict {pass text} {
    global misses
    if {$pass} {
        puts "  pass  $text"
    } else {
        puts "  MISS  $text"
        incr misses
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

puts "check_floorplan: $level from $database"

# Sort the instances
set cell_area 0.0
set sram_area 0.0
set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob [$master getName] {
        hbmc_chan { lappend partitions $inst }
        fakeregfile_* {
            lappend srams $inst
            set sram_area [expr {$sram_area + $area}]
        }
        default {
            lappend cells $inst
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "  die %.1f x %.1f um, core %.1f x %.1f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
puts [format "  %d cells, %.0f um2; %d SRAMs, %.0f um2; %d partitions" \
    [llength $cells] $cell_area [llength $srams] $sram_area [llength $partitions]]

# Utilization
puts "utilization"
if {$level eq "hbmc_chan"} {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    verdict [expr {$utilization >= 56.0 && $utilization <= 60.0}] \
        [format "standard cells over core %.1f%% (target 58%% within 2 points at placement)" $utilization]
} else {
    # Take away the partition outlines and the channels between neighbours
    set taken 0.0
    set row [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    foreach inst $row {
        set box [$inst getBBox]
        set taken [expr {$taken + [um [$box getDX]] * [um [$box getDY]]}]
    }
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
        set taken [expr {$taken + $gap * [um [[$west getBBox] getDY]]}]
        verdict [expr {$gap >= 2.0 && $gap <= 12.0}] \
            [format "channel %s to %s %.2f um (2 to 12)" [$west getName] [$east getName] $gap]
    }
    set free [expr {$core_area - $taken}]
    set utilization [expr {100.0 * ($cell_area + $sram_area) / $free}]
    verdict [expr {$utilization >= 51.0 && $utilization <= 55.0}] \
        [format "cells and SRAMs over the free core %.1f%% of %.0f um2 (target 53%% within 2 points at placement)" $utilization $free]
}

# Macros: orientation, row, keep-outs
puts "macros"
foreach inst $partitions {
    verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] [$inst getOrient] (R0)"
}
if {[llength $partitions]} {
    set names [lmap inst $row {$inst getName}]
    verdict [expr {$names eq [lmap c {0 1 2 3 4 5 6 7} {format u_chan%d $c}]}] "partitions west to east: $names"
    set bottoms [lsort -unique [lmap inst $row {[[$inst getBBox] yMin]}]]
    verdict [expr {[llength $bottoms] == 1}] "partitions in one row"
}
foreach inst $srams {
    verdict [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] [$inst getOrient] (R0 or MY)"
}
foreach inst [concat $partitions $srams] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict 0 "[$inst getName] has no halo"
        continue
    }
    set box [$inst getBBox]
    set xlo [expr {[$box xMin] - [$halo xMin]}]
    set ylo [expr {[$box yMin] - [$halo yMin]}]
    set xhi [expr {[$box xMax] + [$halo xMax]}]
    set yhi [expr {[$box yMax] + [$halo yMax]}]
    set inside 0
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $xlo && [$cbox xMin] < $xhi && [$cbox yMax] > $ylo && [$cbox yMin] < $yhi} {
            incr inside
        }
    }
    verdict [expr {$inside == 0}] [format "%s halo %.2f um, %d cells inside" [$inst getName] [um [$halo xMin]] $inside]
}
if {![llength [concat $partitions $srams]]} {
    puts "  no macros"
}

# Pin sides
puts "pins"
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want south
    if {$level eq "hbmc_chan" && [string match ring_in_* $name]} {
        set want west
    } elseif {$level eq "hbmc_chan" && [string match ring_out_* $name]} {
        set want east
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set side none
        if {[$box yMin] == [$die yMin]} {
            set side south
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        }
        incr count
        if {$side ne $want} {
            lappend wrong "$name $side"
        }
    }
}
verdict [expr {![llength $wrong]}] "$count pins on their sides[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"

# Routing layers
puts "layers"
set top_layer [expr {$level eq "hbmc_chan" ? "M6" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level > 0 && $max_level <= $top_level}] \
    "signal routing up to [[$tech findRoutingLayer $max_level] getName] (at most $top_layer)"
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict [expr {![llength $high]}] "signal pins at most on $top_layer[expr {[llength $high] ? ", above: [lrange $high 0 9]" : ""}]"

# Scan
puts "scan"
proc source_net {net} {
    # Follow buffers back to the net that feeds them
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
set scan 0
set unstitched 0
set synchronizers 0
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
        incr scan
        if {[source_net [[$inst findITerm SI] getNet]] eq [source_net [[$inst findITerm D] getNet]]} {
            incr unstitched
        }
    } elseif {[regexp {^DFFASRHQN} $master] && [regexp {reset} [$inst getName]]} {
        incr synchronizers
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] $master"
    }
}
verdict [expr {![llength $plain]}] "$scan scan flops, [llength $plain] flops of other types[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
puts "  note  $synchronizers reset synchronizer flops stay out of the chains"
set require_chains [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)}]
if {$unstitched} {
    if {$require_chains} {
        verdict 0 "$unstitched of $scan scan flops take SI from their own D, so the chains are not stitched"
    } else {
        puts "  NOT STITCHED  $unstitched of $scan scan flops take SI from their own D; chains are not judged"
    }
} else {
    puts "  pass  no scan flop takes SI from its own D"

    # Trace a clock net back to the clock port that feeds it
    proc clock_port {net} {
        set seen {}
        set front [list $net]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                if {[dict exists $seen [$net getId]]} {
                    continue
                }
                dict set seen [$net getId] 1
                foreach bterm [$net getBTerms] {
                    if {[regexp {^(fclk|pclk[0-7]?|rclk)$} [$bterm getName]]} {
                        return [$bterm getName]
                    }
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        foreach input [[$iterm getInst] getITerms] {
                            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                                lappend next [$input getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }
        return ""
    }

    # Walk each chain back from its scan output to its scan input
    set chains [expr {$level eq "hbmc" ? 17 : 6}]
    set on_chains 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [source_net [[$block findBTerm scan_out$chain] getNet]]
        set length 0
        set roots {}
        set last ""
        set problem ""
        while {1} {
            if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in$chain"} {
                break
            }
            set flop ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
                    set flop [$iterm getInst]
                }
            }
            if {$flop eq ""} {
                set problem "breaks at net [$net getName]"
                break
            }
            if {$last eq ""} {
                set last [$flop getName]
            }
            dict set roots [clock_port [[$flop findITerm CLK] getNet]] 1
            incr length
            if {$length > $scan} {
                set problem "loops"
                break
            }
            set net [source_net [[$flop findITerm SI] getNet]]
        }
        incr on_chains $length
        if {$problem eq "" && [dict size $roots] != 1} {
            set problem "crosses the clock trees [dict keys $roots]"
        }
        if {$problem eq "" && [string match *stage1* $last]} {
            set problem "ends on the synchronizer stage $last"
        }
        verdict [expr {$problem eq ""}] "chain $chain, $length flops on [dict keys $roots][expr {$problem eq "" ? "" : ", $problem"}]"
    }
    verdict [expr {$on_chains == $scan}] "$on_chains of $scan scan flops on the $chains chains"
}

if {$misses} {
    puts "check_floorplan: $level FAILED, $misses misses"
    exit 1
}
puts "check_floorplan: $level passed"
