# Global routing

# At the top the stage runs in two steps, each with a database of its own
# (GRT_STEP=repair writes 5_1_grt_repaired.odb, GRT_STEP=route reads it), so
# that a session that ends in the second step does not lose the repair: run
# 26's route and repair took 2 h 30 min at 14 threads. The route step routes
# every net again, since the incremental route's state does not outlive the
# process. The partition runs both in one process (GRT_STEP unset) and keeps
# the incremental route.
set step [expr {[info exists ::env(GRT_STEP)] ? $::env(GRT_STEP) : "all"}]
if {$step ni {all repair route}} {
    error "grt: GRT_STEP is '$step', not repair or route"
}

set start [clock seconds]
source flow/views.tcl
read_db [expr {$step eq "route" ? "$out/5_1_grt_repaired.odb" : "$out/4_cts.odb"}]
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
# The SDC picks the register that its port budgets count from when it is
# read, so the placement's wires are estimated first, as the sign-off reads
# its extraction first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports -quiet {test_mode scan_en sclk}]
set_propagated_clock [all_clocks]

# Take the partitions' clock pins off the slices' register leaves
if {$level eq "hbmc" && $step ne "route"} {
    source flow/clock_trunk.tcl
    source flow/clock_pins.tcl
    own_macro_clock_buffers $block BUFx8_ASAP7_75t_L 40
    detailed_placement
    # Keep the repairs off the nets of the request and release pins' delay
    # chains (flow/input_hold.tcl), from the pin through its do-not-touch
    # delay cells to the last of them: the hold repair of top run 28 chose
    # the pin req5_host[11], and then a chain cell's output, as the driver to
    # buffer, found no load it could move and stopped (RSZ-3009). A net is
    # held when it is driven by an input pin or a do-not-touch cell and every
    # load is a do-not-touch cell.
    set held_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        set driven 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driven 1
            }
        }
        set loads 0
        set all_held 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[[$iterm getInst] isDoNotTouch]} {
                    set driven 1
                }
            } else {
                incr loads
                if {![[$iterm getInst] isDoNotTouch]} {
                    set all_held 0
                }
            }
        }
        if {$driven && $loads && $all_held} {
            $net setDoNotTouch 1
            incr held_nets
        }
    }
    puts "grt: $held_nets nets of the input delay chains kept from repair"
    # Estimate every net again after those buffers: nets changed since the
    # estimate above would otherwise wait for the global route's incremental
    # mode, which the repair step does not start (EST-0104 in top run 28)
    estimate_parasitics -placement
}

# Route signals from M2 up to the level's top layer, and clock nets from M4
# up, where the tree's wires were estimated. On M2 and M3 the partition's
# leaves came to 85 ps of clock slew at TT (run 8), twice the tree stage's
# estimate on M5.
set top_layer [expr {$level eq "hbmc" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Keep a quarter of each layer's tracks for the detailed router. The top's
# final route, whose guides the detailed router follows, takes its own
# figures for each layer (flow/grt_layers.tcl).
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {$level eq "hbmc" && $step eq "route"} {
    source flow/grt_layers.tcl
}
source flow/report.tcl

if {$step ne "route"} {
    global_route -congestion_iterations 50 -congestion_report_file $out/5_1_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing

    # Repair setup, then hold, on the global route's wires, and route the
    # changed nets again. On the top's run 18 this took 44 minutes at 3 threads
    # and brought fclk from -113.6 to -62.8 ps setup and from -91.6 to -56.2 ps
    # hold; without it, hold lost about 50 ps from the tree stage's estimate to
    # the global route (run 18: -38.6 -> -91.6 ps).
    report_clock_slacks grt-before
    report_clock_pin_slew grt-before 60
    # Setup lost 56 ps and hold gained 1.4 ps from the global route to the
    # extracted detailed route of partition run 8 (pclk -90.7 -> -146.8 ps,
    # -18.6 -> -17.2 ps), and hold gained 15 ps on top run 17, so setup is
    # repaired with 40 ps to spare and hold with 5
    repair_design -slew_margin 20
    repair_timing -setup -setup_margin 40 -skip_buffer_removal
    repair_timing -hold -hold_margin 5 -max_buffer_percent 30
    if {$step eq "all"} {
        global_route -start_incremental
    }
    detailed_placement
    write_db $out/5_1_grt_repaired.odb
    if {$step eq "repair"} {
        puts "grt: [expr {[clock seconds] - $start}] s"
        exit
    }
}

# Route the changed nets again, or every net if that leaves congestion. The
# incremental route keeps the wires that the repair was judged on, but at
# the top it once ended with congestion (run 21, GRT-0116) where a whole
# route had none, and the whole route that replaced it cost about 57 ps of
# setup.
if {$step eq "route" || [catch {global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_incr.rpt} message]} {
    if {$step eq "all"} {
        puts "grt: the incremental route failed ($message), every net is routed again"
    }
    if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out/5_1_grt_congestion_repaired.rpt -verbose} message]} {
        # Keep a fifth of the tracks instead of a quarter. Run 22's whole
        # route after its repair ended with 20 overflows, at most one per
        # gcell, at 33% usage.
        puts "grt: the whole route failed ($message), routed again with a fifth of each layer kept"
        set_global_routing_layer_adjustment M2-$top_layer 0.20
        global_route -congestion_iterations 100 -congestion_report_file $out/5_1_grt_congestion_repaired.rpt -verbose
    }
}
estimate_parasitics -global_routing

# Report functional timing
set_case_analysis 0 [get_ports -quiet {test_mode scan_en sclk}]
report_clock_slacks grt
report_clock_pin_slew grt 60
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/5_1_grt_setup.rpt

write_db $out/5_1_grt.odb
write_guides $out/5_1_grt.guide
puts "grt: [expr {[clock seconds] - $start}] s"
