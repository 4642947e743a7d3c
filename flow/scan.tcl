# Scan stitching

source flow/views.tcl
read_db $out/3_place.odb
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]

# Chains by clock tree, numbered as in the interface's scan chain table
if {$level eq "hbmc_chan"} {
    set plan {fclk {0} pclk {1 2 3 4} rclk {5}}
} else {
    set plan {fclk {0 1 2 3 4 5 6 7}}
    foreach c {0 1 2 3 4 5 6 7} {
        lappend plan pclk$c [expr {8 + $c}]
    }
    lappend plan rclk {16}
}

# Trace a clock pin back through buffers, clock gates and the test clock
# muxes to the clock port of the plan that feeds it
proc clock_root {net roots} {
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
                if {[lsearch -exact $roots [$bterm getName]] >= 0} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

# Collect the scan flops of each tree
set roots [dict keys $plan]
set groups {}
foreach root $roots {
    dict set groups $root {}
}
set roots_of_net {}
set all_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr all_flops
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots_of_net [$net getId]]} {
        dict set roots_of_net [$net getId] [clock_root $net $roots]
    }
    set root [dict get $roots_of_net [$net getId]]
    if {$root eq ""} {
        puts "scan: ERROR [$inst getName] has no clock port of the plan"
        exit 1
    }
    dict lappend groups $root $inst
}
set chained $all_flops

# Order a chain's flops in upright strips, up one strip and down the next,
# so that it starts and ends at the south edge near its pins
proc order_chain {flops} {
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set x_min [lindex $points 0 1]
    set x_max [lindex $points end 1]
    set strips [expr {max(2, 2 * round(($x_max - $x_min) / 20000.0))}]
    set per_strip [expr {int(ceil([llength $points] / double($strips)))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $points [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {$strip % 2 == 0} {
            set members [lsort -integer -index 2 $members]
        } else {
            set members [lsort -integer -decreasing -index 2 $members]
        }
        foreach point $members {
            lappend ordered [lindex $point 0]
        }
    }
    return $ordered
}

# Find the net that a scan port's own logic sees, past its port buffer
proc port_side_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getId]]
        $pin connect $net
    }
    return $net
}

# Take a scan output off its tie and onto the chain's last flop
proc connect_scan_out {block port_name net} {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old $port_net
        $bterm disconnect
        $bterm connect $net
    }
    # Remove the tie cell that only held the port
    if {$old ne "NULL"} {
        set loads 0
        set tie NULL
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
}

# Stitch each chain and write the chain list
set listing [open $out/scan_chains.txt w]
foreach {clock_name chains} $plan {
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $groups $clock_name]]
    set count [llength $chains]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
    foreach chain $chains {
        set part [expr {$chain - [lindex $chains 0]}]
        set members [order_chain [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]]

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [string match *stage1* [[lindex $members $last] getName]]} {
            incr last -1
        }
        set moved [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $moved]]
        if {[string match *stage1* [[lindex $members end] getName]]} {
            puts "scan: ERROR chain $chain ends on a synchronizer's first stage"
            exit 1
        }

        set previous [port_side_net $block scan_in$chain]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $block $inst]
        }
        connect_scan_out $block scan_out$chain $previous
        puts $listing "chain $chain scan_in$chain scan_out$chain [llength $members] $clock_name"
        foreach inst $members {
            puts $listing "  [$inst getName] 1"
        }
        puts "scan: chain $chain on $clock_name, [llength $members] flops"
    }
}
close $listing
puts "scan: $chained flops in [expr {[llength $plan] / 2}] trees"

# Buffer each scan port that meets a flop directly
proc buffer_port {block port_name} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
        return 0
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master ${port_name}_buffer]
    set inner [odb::dbNet_create $block ${port_name}_inner]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return 1
}

set buffered 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\d+$} [$bterm getName]]} {
        incr buffered [buffer_port $block [$bterm getName]]
    }
}
detailed_placement
puts "scan: $buffered scan ports buffered"

write_db $out/4_1_scan.odb
write_verilog $out/4_1_scan.v
