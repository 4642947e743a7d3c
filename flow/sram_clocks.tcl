# SRAM clock buffers of the top's clock tree
#
# Each SRAM clock pin is taken off the tree builder's macro tree and hung on
# the leaf net of the nearest ungated register of its clock (flow/cts.tcl).
# In top run 17 that pin then came 60 to 160 ps after the leaf's registers,
# over the leaf's long wire to the SRAM's edge, and slowed the leaf's own
# registers. buffer_sram_clocks gives each SRAM clock pin a buffer of its own
# beside the pin, fed from the net that feeds the leaf buffer. On run 17's
# tree, before repair, with wires estimated (scripts/tree_arrivals.tcl with
# BUFFER_SRAMS=1): SRAM clock pins 650 to 748 ps -> 589 to 649 ps, the ungated
# registers' latest arrival 696 -> 648 ps, hold -156.1 -> -112.4 ps, setup
# -126.7 ps before and after, at SS.

# Driver of a net, or "" for a port or an undriven net
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffer_sram_clocks {block master_name buffer_name} {
    set buffer [[ord::get_db] findMaster $buffer_name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        foreach pin_name {wclk rclk} {
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set leaf [tree_driver $net]
            if {$leaf eq ""} {
                continue
            }
            set upstream [[[$leaf getInst] findITerm A] getNet]
            if {$upstream eq "NULL"} {
                continue
            }
            # a buffer at the pin's end of the SRAM, fed from the leaf's input
            set name "sramclk_[incr count]"
            set copy [odb::dbInst_create $block $buffer $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            $new_net setSigType CLOCK
            [$copy findITerm A] connect $upstream
            [$copy findITerm Y] connect $new_net
            $iterm disconnect
            $iterm connect $new_net
            # beside the SRAM's edge that holds the pin
            set pin_box [$iterm getBBox]
            set sram_box [$inst getBBox]
            if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
                set x [expr {[$sram_box xMin] - 3000}]
            } else {
                set x [expr {[$sram_box xMax] + 1000}]
            }
            $copy setLocation $x [$pin_box yMin]
            $copy setPlacementStatus PLACED
        }
    }
    puts "cts: $count SRAM clock pins buffered beside their SRAM"
    return $count
}
