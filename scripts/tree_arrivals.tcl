# Clock arrivals of the top's fclk sinks by kind, on a database after the
# tree: registers behind a clock gate, registers without one, SRAM clock
# pins and partition clock pins, at SS with clock wires estimated on M5 as
# the tree stage does. With BUFFER_SRAMS=1 it then applies
# flow/sram_clocks.tcl and reports again (the trial behind that script).
# Run: LEVEL=hbmc DB=build/NAME/4_cts_tree.odb CHAN_VIEWS=... openroad -exit scripts/tree_arrivals.tcl

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    puts "tree_arrivals: FAIL, set DB to a readable database"
    exit 1
}
source flow/views.tcl
read_db $::env(DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/hbmc.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/sram_clocks.tcl

proc tree_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

proc tree_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# True if a register's clock comes through a clock gate
proc tree_gated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [tree_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc summary {tag} {
    global block
    set gated {}
    set free {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set iterm [$inst findITerm CLK]
            set pin [get_pins -quiet "[$inst getName]/CLK"]
            if {$pin eq "" || [get_full_name [lindex [get_property $pin clocks] 0]] ne "fclk"} {
                continue
            }
            set arrival [tree_arrival $iterm]
            if {$arrival eq ""} {
                continue
            }
            if {[tree_gated $iterm]} {
                lappend gated $arrival
            } else {
                lappend free $arrival
            }
        } elseif {$master eq "fakeregfile_64x64"} {
            foreach pin_name {wclk rclk} {
                set arrival [tree_arrival [$inst findITerm $pin_name]]
                if {$arrival ne ""} {
                    lappend srams $arrival
                }
            }
        }
    }
    set partitions {}
    foreach pin [get_pins -quiet {u_chan*/fclk}] {
        lappend partitions [get_property $pin arrival_max_rise]
    }
    foreach {name values} [list "gated registers" $gated "ungated registers" $free \
            "SRAM clock pins" $srams "partition pins" $partitions] {
        if {![llength $values]} {
            puts "tree_arrivals: FAIL, no $name found"
            exit 1
        }
        puts [format "tree_arrivals: %s %s: %d, min %.0f median %.0f max %.0f ps" $tag $name \
            [llength $values] [tcl::mathfunc::min {*}$values] [tree_median $values] [tcl::mathfunc::max {*}$values]]
    }
    puts "tree_arrivals: $tag worst slack at SS:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

summary before
if {[info exists ::env(BUFFER_SRAMS)] && $::env(BUFFER_SRAMS) eq "1"} {
    buffer_sram_clocks $block fakeregfile_64x64 BUFx12_ASAP7_75t_L
    detailed_placement
    estimate_parasitics -placement
    summary buffered
}
