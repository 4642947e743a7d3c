# Power grid

set level $::env(LEVEL)
set out build/$level
if {[info exists ::env(FLOW_OUT)]} {
    set out $::env(FLOW_OUT)
}
set_thread_count $::env(NUM_THREADS)
read_db $out/2_1_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "hbmc_chan"} {
    # Rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
}

if {$level eq "hbmc"} {
    # Rails and M5 and M6 straps in the band, as in the partitions
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

    # M7 to M9 over the whole die. The top routes signals up to M7 only, so
    # M8 and M9 carry the supply alone: straps at the layers' widest (2 um),
    # VDD and VSS every 6 um. With 1.6 um straps every 21.6 um, the bumps'
    # current spreading through M8 and M9 took more than half of the drop
    # (top run 17: 7.37% on VDD, 2.6 of 4.6 mW lost in the metal).
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # The default via arrays between M6 and M7 and between M8 and M9 break the
    # cut spacing rules, so their cuts are spread
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Join each partition's M6 straps to the M7 straps
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hbmc_chan
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

    # Join each SRAM's M4 rails to M5 straps every 1.08 um over it, and those
    # to the M6 straps. The core's M5 straps, every 5.4 um, crossed each
    # 8.4 um wide SRAM once or twice, and the SRAM's current ran along its
    # thin M4 rails to them. On top run 17's routed database, regridded:
    # 7.37% on VDD as routed; 2.82% with the wider M8 and M9 straps, worst at
    # the SRAM of slice 7 while no cell away from an SRAM dropped more than
    # 1%; 1.88% on VDD and 1.96% on VSS with these straps as well.
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen
write_db $out/2_2_pdn.odb
