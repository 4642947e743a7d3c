# Crossbar register positions by channel

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/hbmc/3_place.odb"}]
if {![file readable $database]} {
    puts "xbar_positions: FAIL $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Gather the crossbar's registers of each channel
set sums {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_xbar\.g_chan\\?\[([0-7])\\?\]\.(.*)_reg$} $name -> channel register]} {
        continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    regsub {\\?\[[0-9]+\\?\]$} $register {} group
    lassign [$inst getLocation] x y
    dict lappend sums $channel [list $x $y $group]
}
if {![dict size $sums]} {
    puts "xbar_positions: FAIL no crossbar registers found in $database"
    exit 1
}

# Report the mean position per channel and the register groups farthest out
puts "xbar_positions: $database"
puts [format "%-8s %9s %9s %9s %9s  %s" channel registers mean_x min_x max_x "farthest group from the centre"]
set centre [expr {[[$block getDieArea] xMax] / 2000.0}]
foreach channel [lsort [dict keys $sums]] {
    set points [dict get $sums $channel]
    set xs [lmap point $points {expr {[lindex $point 0] / 1000.0}}]
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set far ""
    set far_distance -1
    foreach point $points {
        set distance [expr {abs([lindex $point 0] / 1000.0 - $centre)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far [lindex $point 2]
        }
    }
    puts [format "%-8s %9d %9.1f %9.1f %9.1f  %s at %.1f um from the centre" $channel [llength $points] $mean \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $far $far_distance]
}
