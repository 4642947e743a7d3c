# Partition views for the top

source flow/views.tcl
read_db $out/3_place.odb
file mkdir $out/abstract

# Read the constraints without drivers, which write_timing_model would count into every arc
set source [open constraints/$level.func.sdc]
set view_sdc $out/abstract/view_$corner.sdc
set view [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $view $line
    }
}
close $source
close $view
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name hbmc_chan_$corner $out/abstract/hbmc_chan_$corner.lib
puts "abstract: wrote hbmc_chan_$corner.lib"

# Write the outline once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/hbmc_chan.lef
    puts "abstract: wrote hbmc_chan.lef"
}
