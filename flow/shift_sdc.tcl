# The shift mode's constraints as the flow's OpenROAD sessions read them

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with
# the shift SDC's case analysis on scan_en the registers behind the clock
# gates are untimed in OpenROAD, and the port budgets' mean arrival leaves
# them out. The sign-off times them with scan_en held. Partition run 10 thus
# reached its routed database with two scan inputs 2.6 and 2.5 ps short of
# hold at FF in shift mode, into flops behind clock gates, which no flow
# session had timed. This writes a copy of the shift SDC without that one
# line, for the flow's sessions alone. With scan_en free the SE pins are no
# longer constant, and the SDC's false paths to the scan flops' D pins still
# cut the functional captures. It stops if the line is not found once.
proc shift_sdc_for_flow {level out} {
    set held {set_case_analysis 1 [get_ports scan_en]}
    set source [open constraints/$level.shift.sdc]
    set lines [split [read $source] \n]
    close $source
    set found [llength [lsearch -all -exact $lines $held]]
    if {$found != 1} {
        error "shift_sdc_for_flow: '$held' found $found times in constraints/$level.shift.sdc, not once"
    }
    set copy $out/${level}_shift_flow.sdc
    set sink [open $copy w]
    puts $sink "# Written by flow/shift_sdc.tcl from constraints/$level.shift.sdc, without the case analysis on scan_en"
    puts -nonewline $sink [join [lsearch -all -inline -not -exact $lines $held] \n]
    close $sink
    return $copy
}
