# SRAM clock branches with repeaters
# An SRAM's clock advance branch runs from an ancestor near the tree's root,
# in the middle of the core height, to the SRAM's leaf driver in the pin
# channel at the north edge: 90 to 294 um. Driven by one buffer, the routed
# branches of 214 um and more took 76 to 108 ps of wire delay at SS instead
# of the 8 ps of a 90 um one, the SRAM lost its lead on its write registers
# and the estimate table's divider gate saw 326 ps of clock slew. A branch
# therefore gets a repeater of the advance buffer's kind at least every
# USRX_SRAM_BRANCH_SPACING um of its Manhattan path, north first. Sourced by
# the clock tree step and by the timing ECO on the routed block; a branch that
# is short enough or already repeated is left alone, so running it twice
# changes nothing.

# Estimated delay at SS of a repeated branch of the given length in um:
# a BUFx12f stage with 90 to 100 um of wire takes 26 to 28 ps, and such a wire
# 8 ps (variant s2, extracted parasitics).
proc sram_branch_delay {length spacing} {
    set stages [expr {max(1, int(ceil($length / $spacing)))}]
    return [expr {$stages * 27.0 + $length * 0.09}]
}

# Repeats every branch net named sram_clock_advance_net_* and returns the
# nets that it split. New cells stand at their ideal points; the caller
# legalises them.
proc sram_branch_repeat {spacing master_name} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set split {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp {^sram_clock_advance_net_([0-9]+)$} $name -> index]} {
            continue
        }
        set driver [$net getFirstOutput]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {$driver eq "NULL" || [llength $sinks] != 1} {
            error "SRAM clock branch $name: expected one driver and one sink, found [llength $sinks] sinks"
        }
        # A branch repeated before keeps its repeaters, which legalisation
        # may have moved a little past the spacing.
        set sink [lindex $sinks 0]
        if {[string match "sram_clock_repeat_*" [[$sink getInst] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x0 y0
        lassign [$sink getAvgXY] found x1 y1
        set dy [expr {abs($y1 - $y0)}]
        set length [expr {double(abs($x1 - $x0) + $dy)}]
        set segments [expr {int(ceil($length / ($spacing * $micron)))}]
        if {$segments <= 1} {
            continue
        }
        # Points along the path: north (or south) first, then east or west
        set feed $net
        $sink disconnect
        for {set k 1} {$k < $segments} {incr k} {
            set along [expr {$length * $k / $segments}]
            if {$along <= $dy} {
                set x $x0
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
            } else {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $dy)}]
                set y $y1
            }
            set repeater [odb::dbInst_create $block $master "sram_clock_repeat_${index}_$k"]
            set output [odb::dbNet_create $block "sram_clock_repeat_net_${index}_$k"]
            $output setSigType CLOCK
            [$repeater findITerm A] connect $feed
            [$repeater findITerm Y] connect $output
            set half_width [expr {[$master getWidth] / 2}]
            set half_height [expr {[$master getHeight] / 2}]
            $repeater setLocation [expr {round($x) - $half_width}] [expr {round($y) - $half_height}]
            $repeater setPlacementStatus PLACED
            set feed $output
        }
        $sink connect $feed
        lappend split $net
        puts [format "SRAM clock branch %s: %.1f um, %d repeaters" $name [expr {$length / $micron}] [expr {$segments - 1}]]
    }
    return $split
}
