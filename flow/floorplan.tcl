# Floorplan

source flow/views.tcl

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "hbmc"} {
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $chan_views/hbmc_chan.lef
}
read_verilog $out/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each flop for its scan twin. SE goes to scan_en, and SI joins D until
# the chains are stitched, so the flop keeps its function for either value of
# scan_en. The reset synchronizers keep their asynchronous flops.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm QN] connect $output
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Sum the cell and SRAM area after the swap
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] eq "fakeregfile_64x64"} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area %.0f um2, SRAM area %.0f um2" $cell_area $sram_area]

# Order bus bits by index under their base names
proc ordered_pins {block bases} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend bits $base [list $index $name]
        } else {
            dict lappend bits $name [list 0 $name]
        }
    }
    set names {}
    foreach base $bases {
        foreach bit [lsort -integer -index 0 [dict get $bits $base]] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Spread pins evenly along the south edge on M5, in the order given
proc place_south_pins {names die_width} {
    set pitch [expr {floor(($die_width - 2.0) / [llength $names] / 0.048) * 0.048}]
    set x 1.02
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
        set x [expr {$x + $pitch}]
    }
    puts [format "floorplan: %d south pins at %.3f um" [llength $names] $pitch]
}

# Place pins on M5 along the south edge from x = west, in the order given
proc place_pin_row {names west pitch} {
    set x $west
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
        set x [expr {$x + $pitch}]
    }
}

if {$level eq "hbmc_chan"} {
    # Size the core to hold the placed and repaired cells at 58%. Placement
    # removes the synthesis buffers and repair puts back a little more, so the
    # placed area comes out about 2% over the area after the scan swap. The
    # outline keeps the plan's 52 by 148 um proportions, so that eight
    # partitions in a row over the band keep the top near 2.5:1.
    set margin 1.08
    set core_area [expr {$cell_area * 1.02 / 0.58}]
    set core_width [expr {round(sqrt($core_area * 52.0 / 148.0) / 0.108) * 0.108}]
    set core_height [expr {ceil($core_area / $core_width / 0.54) * 0.54}]
    # Stay inside the outline fixed at the RTL freeze, 67.068 x 187.380 um.
    # Logic added since the freeze shows in the utilization instead.
    set core_width [expr {min($core_width, 67.068 - 2 * $margin)}]
    set core_height [expr {ceil($core_area / $core_width / 0.54) * 0.54}]
    set core_height [expr {min($core_height, floor((187.380 - 2 * $margin) / 0.54 + 1e-6) * 0.54)}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    puts [format "floorplan: %.1f%% of the core at the placed estimate" \
        [expr {100.0 * $cell_area * 1.02 / ($core_width * $core_height)}]]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
    source $platform/openRoad/make_tracks.tcl

    # Place the south pins in the order of the top's pins below them
    set south [ordered_pins $block {
        scan_in0 scan_in1 scan_in2 scan_in3 scan_in4 scan_in5
        scan_out0 scan_out1 scan_out2 scan_out3 scan_out4 scan_out5
        test_mode scan_en rst_rclk_n rclk rst_fclk_n fclk
        line_valid line_write line_mask line_slot line_bank line_row line_col
        line_credit line_open line_idle
        tag_valid tag_write tag_slot
        cmd_row_valid cmd_row_op cmd_row_bank cmd_row_addr
        cmd_col_valid cmd_col_write cmd_col_bank cmd_col_addr
        rst_pclk_n pclk
    }]
    place_south_pins $south $die_width

    # Place the ring ports near the south corners, in on the west, out on the east
    set y 1.116
    foreach ring_in [ordered_pins $block {ring_in_valid ring_in_write ring_in_ack ring_in_addr ring_in_data}] \
            ring_out [ordered_pins $block {ring_out_valid ring_out_write ring_out_ack ring_out_addr ring_out_data}] {
        place_pin -pin_name $ring_in -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024}
        place_pin -pin_name $ring_out -layer M4 -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024}
        set y [expr {$y + 0.384}]
    }

    # Route signals on M2 to M6, M1 stays with the cells
    set_routing_layers -signal M2-M6 -clock M2-M6
}

if {$level eq "hbmc"} {
    # Lay out one row of partitions over a band that holds the SRAMs. Origins
    # sit on a 0.432 um grid, common to the sites and the M4 and M5 tracks, so
    # that the partitions' pins land on the top's tracks.
    set chan_master [$db findMaster hbmc_chan]
    set chan_width [expr {[$chan_master getWidth] / 1000.0}]
    set chan_height [expr {[$chan_master getHeight] / 1000.0}]
    set step [expr {ceil(($chan_width + 3.0) / 0.432) * 0.432}]
    set edge 4.32
    set margin 1.08
    set die_width [expr {2 * $edge + 7 * $step + $chan_width}]

    # Make the band tall enough for the SRAMs and for the top's placed and
    # repaired cells at 53% of the free core, which is the core less the
    # partitions and the channels between them: the band and the two strips
    # beside the row, each inside the core margin.
    set needed [expr {($cell_area * 1.02 + $sram_area) / 0.53}]
    set beside [expr {(2 * $edge - 2 * $margin) * $chan_height}]
    set band [expr {max(32.4, ceil(($needed - $beside) / ($die_width - 2 * $margin) / 2.16) * 2.16)}]
    puts [format "floorplan: band of %.2f um for 53%%" $band]

    # Keep the outline fixed at the RTL freeze, 568.620 x 239.220 um. The
    # band takes what the partitions' row leaves, on the 2.16 um grid, and
    # any growth of the logic since the freeze shows in the utilization.
    set band [expr {floor((239.220 - $chan_height - 2.16) / 2.16 + 1e-6) * 2.16}]

    # The wires along the band need no more height. Over an SRAM only M6, and
    # M4 above the SRAM, run east to west, and the busiest SRAM (channel 3's)
    # is crossed by the grant and return wires of channels 0 to 2, 3 x 84. At
    # the 32.4 um minimum M6 alone gives about 330 tracks after its straps and
    # the router's 0.25 derating.
    set die_height 239.220
    if {abs($die_width - 568.620) > 0.001} {
        puts [format "floorplan: ERROR die width %.3f um differs from the freeze outline's 568.620 um" $die_width]
        exit 1
    }
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
    puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um" \
        $die_width $die_height $chan_width $chan_height [expr {$step - $chan_width}]]
    source $platform/openRoad/make_tracks.tcl

    # Place the partitions west to east, channel 0 first
    foreach c {0 1 2 3 4 5 6 7} {
        place_macro -macro_name u_chan$c -location [list [expr {$edge + $c * $step}] $band] -orientation R0
    }

    # Place each SRAM under its partition at the end away from the centre,
    # pins facing the slice's logic and the crossbar. A channel's grant bus
    # then reaches its slice without crossing its own SRAM, where only M6 and
    # the strip above the SRAM carry wires along the band, and SRAMs 3 and 4
    # stay out of the crossbar's region.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
            continue
        }
        regexp {g_slice\\?\[([0-9])} [$inst getName] -> c
        set sram_width [expr {[[$inst getMaster] getWidth] / 1000.0}]
        if {$c < 4} {
            set x [expr {ceil(($edge + $c * $step + 2.0) / 0.432) * 0.432}]
            set orientation MY
        } else {
            set x [expr {floor(($edge + $c * $step + $chan_width - $sram_width - 2.0) / 0.432) * 0.432}]
            set orientation R0
        }
        place_macro -macro_name [$inst getName] -location [list $x 2.16] -orientation $orientation
        set sram_west($c) [expr {$x - 2.0}]
        set sram_east($c) [expr {$x + $sram_width + 2.0}]
    }

    # Keep cells out of the channels and the strips beside and above the
    # partitions: their rows are too short to use, so they are removed, and
    # a blockage keeps global placement from leaving cells there
    set row_limit [expr {round(($band - 2.0) * 1000)}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] > $row_limit} {
            odb::dbRow_destroy $row
        }
    }
    odb::dbBlockage_create $block 0 $row_limit [expr {round($die_width * 1000)}] [expr {round($die_height * 1000)}]

    # Keep 2 um around every macro clear of cells
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            odb::dbBox_create $inst 2000 2000 2000 2000
        }
    }

    # Gather the pin groups: channel groups west to east, the centre group between 3 and 4
    set centre {}
    foreach i {0 1 2 3 4 5 6 7} {
        lappend centre req${i}_valid req${i}_ready req${i}_addr req${i}_host req${i}_write req${i}_mask req${i}_parity \
            req${i}_alloc_valid req${i}_alloc_seq req${i}_alloc_chan req${i}_alloc_slot
        if {$i == 3} {
            lappend centre ring_in_valid ring_in_write ring_in_ack ring_in_addr ring_in_data \
                ring_out_valid ring_out_write ring_out_ack ring_out_addr ring_out_data \
                rst_rclk_n rclk rst_fclk_n fclk sclk test_mode scan_en
            for {set n 0} {$n <= 64} {incr n} {
                lappend centre scan_in$n scan_out$n
            }
        }
    }
    set centre [ordered_pins $block $centre]
    foreach c {0 1 2 3 4 5 6 7} {
        set group($c) [ordered_pins $block [list \
            rel${c}_valid rel${c}_ready rel${c}_slot rel${c}_port rel${c}_host rel${c}_write rel${c}_mask rel${c}_status \
            ecc${c}_valid ecc${c}_slot ecc${c}_ok tag${c}_valid tag${c}_write tag${c}_slot \
            cmd${c}_row_valid cmd${c}_row_op cmd${c}_row_bank cmd${c}_row_addr \
            cmd${c}_col_valid cmd${c}_col_write cmd${c}_col_bank cmd${c}_col_addr \
            rst_pclk${c}_n pclk$c]]
    }

    # Place the centre group at the middle of the south edge. Every second M5
    # track, the densest pitch that leaves a free track between pins, keeps it
    # to about 107 um, so that it fits between channel groups 3 and 4.
    set centre_width [expr {[llength $centre] * 0.096}]
    set centre_west [expr {floor(($die_width - $centre_width) / 2 / 0.048) * 0.048 + 0.012}]
    set centre_east [expr {$centre_west + $centre_width}]
    place_pin_row $centre $centre_west 0.096

    # Place each channel group under its own partition, spread over the width
    # beside its SRAM. That gives close to the partition's own pin pitch, so
    # the command and tag pins come out near those of the partition. Groups 3 and
    # 4 are squeezed beside the centre group, under their SRAMs, and pushed
    # outward if that is still too narrow.
    foreach c {0 1 2 3 4 5 6 7} {
        set west [expr {$edge + $c * $step}]
        set east [expr {$west + $chan_width}]
        if {$c == 3} {
            set east [expr {min($east, $centre_west - 0.096)}]
        } elseif {$c == 4} {
            set west [expr {max($west, $centre_east)}]
        } elseif {$c < 3} {
            set west $sram_east($c)
        } else {
            set east $sram_west($c)
        }
        set count [llength $group($c)]
        set pitch [expr {max(0.096, floor(($east - $west) / $count / 0.048) * 0.048)}]
        if {$c == 3} {
            set west [expr {$east - $count * $pitch}]
        }
        place_pin_row $group($c) [expr {ceil(($west - 0.012) / 0.048) * 0.048 + 0.012}] $pitch
    }
    puts [format "floorplan: centre group of %d pins from %.3f to %.3f um" [llength $centre] $centre_west $centre_east]

    # Route signals on M2 to M7, M8 and M9 carry only power
    set_routing_layers -signal M2-M7 -clock M2-M7
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Split the tie cells' fanout
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

write_db $out/2_1_floorplan.odb
