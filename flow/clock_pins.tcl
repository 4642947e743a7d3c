# Partition clock pins at the top

# Give partition clock pins on a register leaf a buffer of their own
# The stock tree hangs a partition's pclk pin on a leaf of the slice's
# registers, up to 70 um away. Top run 21's tree gave u_chan0 to u_chan3's
# pclk 116 to 126 ps of clock slew at TT (limit 60 ps). The new buffer is fed
# from the leaf's own input, so that the pin keeps about the leaf's arrival,
# and stands halfway to the pin.
proc own_macro_clock_buffers {block master_name limit} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                continue
            }
            set driver [trunk_driver $net]
            if {$driver eq "" || [llength [trunk_loads $net]] < 2} {
                continue
            }
            set source [[[$driver getInst] findITerm A] getNet]
            if {$source eq "NULL"} {
                continue
            }
            lassign [trunk_middle [[$driver getInst] getBBox]] xd yd
            lassign [trunk_middle [$iterm getBBox]] xp yp
            set distance [expr {(abs($xp - $xd) + abs($yp - $yd)) / double($dbu)}]
            if {$distance <= $limit} {
                continue
            }
            set y_limit [expr {[[$inst getBBox] yMin] - 3 * $dbu}]
            set name "[$inst getName]_[[$iterm getMTerm] getName]_own"
            regsub -all {[^A-Za-z0-9_]} $name _ name
            $iterm disconnect
            $iterm connect [trunk_buffer $block $master_name $name $source \
                [expr {($xd + $xp) / 2}] [expr {min($y_limit, ($yd + $yp) / 2)}]]
            incr added
            puts [format "clock_trunk: %s/%s %.1f um from the leaf %s, own buffer halfway to it" \
                [$inst getName] [[$iterm getMTerm] getName] $distance [[$driver getInst] getName]]
        }
    }
    puts "clock_trunk: $added partition clock pins given a buffer of their own"
}
