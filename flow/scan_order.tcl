# Scan chains ordered by clock arrival, sourced once the clock tree is built
#
# The chains stitched after global placement follow location only, so a flop
# often shifts into a neighbour whose clock comes one gate delay later, and
# at FF nearly every shift path then misses hold. Each chain keeps its flops
# but is stitched again here: flops are grouped by the net that clocks them,
# groups go from the latest clock arrival to the earliest in steps of
# arrival_step, and within a step by location. A shift path then never
# captures more than arrival_step after it launches. The leaves of a balanced
# tree spread over about 60 ps, so a step of 10 ps leaves several leaves in
# each step, and the nearest-first order within it keeps most hops short.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set arrival_step 10e-12

# Clock arrival of every register, the earliest over the corners
set arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set time [tcl::mathfunc::min {*}[dict values $corners]]
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $arrival $name] || $time < [dict get $arrival $name]} {
            dict set arrival $name $time
        }
    }
}

# Present chains, traced from each scan_out port back to its scan_in port
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Port buffers stay where they are: the first flop takes the net that feeds
# the present first flop, and the last flop's output goes to the pin that the
# present last flop drives, which is the port or its buffer.
proc is_port_net {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    return 0
}

set chains {}
set heads {}
set tails {}
set dropped {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set flops {}
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set net [$tail getNet]
    set inst [scan_driver $net]
    if {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
    while {![is_port_net $net "scan_in\[$chain\]"]} {
        set inst [scan_driver $net]
        if {$inst eq ""} {
            utl::error FLW 981 "Scan chain $chain breaks at net [$net getName]"
        }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            if {[is_port_net $input "scan_in\[$chain\]"]} {
                break
            }
            # A buffer that placement repair put on a shift path alone
            if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
                lappend dropped $inst
            }
            set net $input
        } else {
            utl::error FLW 982 "Scan chain $chain passes [$inst getName] ($master)"
        }
    }
    lappend chains $flops
    lappend heads $net
    lappend tails $tail
}
if {[llength $chains] == 0} {
    utl::error FLW 983 "No scan chains found"
}

# New order
proc clock_net_of {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set total_violations 0
set orders {}
foreach flops $chains {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[clock_net_of $inst] getName] $inst
    }
    set steps [dict create]
    dict for {net members} $groups {
        set times {}
        set xs {}
        set ys {}
        foreach inst $members {
            set name [$inst getName]
            if {![dict exists $arrival $name]} {
                utl::error FLW 984 "No clock arrival at $name"
            }
            lappend times [dict get $arrival $name]
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set latest [tcl::mathfunc::max {*}$times]
        set step [expr {int(floor($latest / $arrival_step))}]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict lappend steps $step [list $centre $members]
    }

    # Within a step, the nearest leaf next and the nearest flop next
    # Each hop then runs to the nearest flop that keeps the arrival order,
    # so a long hop is left only where a step's leaves lie far apart.
    set ordered {}
    set here [lindex [dict get $steps [lindex [lsort -integer -decreasing [dict keys $steps]] 0]] 0 0]
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
        set pending [dict get $steps $step]
        while {[llength $pending]} {
            set best 0
            set best_distance 1e30
            set index 0
            foreach leaf $pending {
                set distance [distance $here [lindex $leaf 0]]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set members [lindex $pending $best 1]
            set pending [lreplace $pending $best $best]
            while {[llength $members]} {
                set nearest 0
                set nearest_distance 1e30
                set index 0
                foreach inst $members {
                    set distance [distance $here [$inst getLocation]]
                    if {$distance < $nearest_distance} {
                        set nearest $index
                        set nearest_distance $distance
                    }
                    incr index
                }
                set inst [lindex $members $nearest]
                set members [lreplace $members $nearest $nearest]
                lappend ordered $inst
                set here [$inst getLocation]
            }
        }
    }

    # A chain never ends on a synchronizer's first stage.
    set safe [expr {[llength $ordered] - 1}]
    while {$safe >= 0 && [string match *stage_first* [[lindex $ordered $safe] getName]]} {
        incr safe -1
    }
    if {$safe < 0} {
        utl::error FLW 985 "A scan chain holds only synchronizer first stages"
    }
    set ordered [concat [lreplace $ordered $safe $safe] [list [lindex $ordered $safe]]]
    lappend orders $ordered
}

# Shift hop lengths
set hops {}
foreach ordered $orders {
    foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
        lassign [$from getLocation] from_x from_y
        lassign [$to getLocation] to_x to_y
        lappend hops [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $micron}]
    }
}
set long_hops [llength [lmap hop $hops {expr {$hop > 40 ? $hop : [continue]}}]]
puts [format "Scan hops: %d, mean %.1f um, longest %.1f um, %d over 40 um" [llength $hops] \
    [expr {[tcl::mathop::+ {*}$hops] / [llength $hops]}] [tcl::mathfunc::max {*}$hops] $long_hops]

# Stitch again
foreach inst $dropped {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set chain 0
foreach ordered $orders head $heads tail $tails {
    set previous $head
    foreach inst $ordered {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts "Scan chain $chain ordered: [llength $ordered] flops"
    incr chain
}
puts "Scan order: $chain chains, [llength $dropped] shift path buffers removed"
