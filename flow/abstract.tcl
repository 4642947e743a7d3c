# Partition views for the top

source flow/views.tcl
set source_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$out/3_place.odb"}]
set view_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$out/abstract"}]
read_db $source_db
file mkdir $view_dir

# Read the constraints without drivers, which write_timing_model would count into every arc
set source [open constraints/$level.func.sdc]
set view_sdc $view_dir/view_$corner.sdc
set view [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $view $line
    }
}
close $source
close $view
source $platform/setRC.tcl

# Take the clock latency from the tree once there is one; before it the
# clock pins see every flop at once and the view's insertion means nothing
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    puts "abstract: propagated clocks from the tree"
} else {
    read_sdc $view_sdc
}
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name hbmc_chan_$corner $view_dir/hbmc_chan_$corner.lib
puts "abstract: wrote hbmc_chan_$corner.lib"

# Write the outline once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hbmc_chan.lef
    puts "abstract: wrote hbmc_chan.lef"
}
