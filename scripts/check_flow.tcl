# Flow checks on a placed level

set level $::env(LEVEL)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/3_place.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
set misses {}
puts "check_flow: $level, mode $mode, $db, $sdc"

source flow/views.tcl
read_db $db

# Make every object query in the SDC fail when it matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query check_flow_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [check_flow_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

# Read the constraints
if {[catch {read_sdc $sdc} message]} {
    lappend misses "constraints: $message"
    puts "  MISS  constraints: $message"
} else {
    puts "  ok    constraints: every object query matches"

    # Find unconstrained endpoints
    if {[check_setup -verbose -unconstrained_endpoints]} {
        puts "  ok    no unconstrained endpoint"
    } else {
        lappend misses "unconstrained endpoints"
        puts "  MISS  unconstrained endpoints (listed above)"
    }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Check legal placement of the cells
if {[catch {check_placement} message]} {
    lappend misses "placement: $message"
    puts "  MISS  placement: $message"
} else {
    puts "  ok    cells placed legally"
}

# Check each macro: placed, fixed, inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misses "macro $name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "macro $name outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend misses "macro $name off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare $name [$other getName]] >= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
            && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
            lappend misses "macros $name and [$other getName] overlap"
        }
    }
}
puts "  ....  [llength $macros] macros checked"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "  ....  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
            }
        }
    }
}
if {$open_supplies > 0} {
    lappend misses "$open_supplies supply pins not on a supply net"
    puts "  MISS  $open_supplies supply pins not on a supply net"
} else {
    puts "  ok    every supply pin on a supply net"
}

if {[llength $misses] > 0} {
    puts "check_flow: $level FAILED: [join $misses {; }]"
    exit 1
}
puts "check_flow: $level passed"
