# Clock tree preparation, sourced ahead of clock_tree_synthesis

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set ::micron $micron

# The platform's clock wire (51 ohm/um) is nearly three times M5's, so the
# tree is sized and timed on the layer where it is routed.
set_wire_rc -clock -layer $::env(USRX_CLOCK_LAYER)

# Port nets
# Placement repair can buffer a clock port's net while it still carries every
# register. Those buffers would stand ahead of the tree's root, so they come
# out here and the tree builder drives the net from the port.
foreach port {clk_core pclk} {
    set removed {}
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend removed [$inst getName]
        set net [[$inst findITerm Y] getNet]
    }
    if {[llength $removed]} {
        remove_buffers $removed
    }
    puts "Buffers taken off the $port port net: [llength $removed]"
}

# Leaf drivers
# Every register hangs from a leaf driver of its own cluster, so the tree
# builder balances the drivers' inputs and every register sits one driver
# below them. A gated register's driver is a copy of its clock gate, a free
# register's driver is a leaf buffer, and each is sized by its load to about
# 45 ps at SS. Clusters hold at most leaf_sinks registers within leaf_span of
# half perimeter, which keeps the leaf slew near 40 ps at TT. The registers of
# each port interface form clusters of their own, so that they stand on
# leaves of equal depth next to their pins, and each SRAM has a driver of its
# own, since its clock pin alone loads a leaf like 50 registers. Divider gates
# are clock gates like the others, so their copies are leaf drivers beside the
# clk_core leaves.
set leaf_sinks $::env(USRX_LEAF_SINKS)
set leaf_span $::env(USRX_LEAF_SPAN)
set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc split_cluster {sinks most span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $most && ($width + $height) <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width > $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 $cut-1] $most $span] \
        [split_cluster [lrange $sorted $cut end] $most $span]]
}

# Interface of a port register, through at most two buffers or inverters
proc port_interface {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && $pin in {D Q QN}} {
            lappend nets [list $net [expr {$pin eq "D" ? "in" : "out"}]]
        }
    }
    for {set hop 0} {$hop <= 2} {incr hop} {
        set next {}
        foreach entry $nets {
            lassign $entry net way
            foreach bterm [$net getBTerms] {
                if {[regexp {^(fft|llr|apb|div|scan)_} [$bterm getName] -> prefix]} {
                    return $prefix
                }
            }
            foreach other [$net getITerms] {
                set master [[[$other getInst] getMaster] getName]
                if {![regexp {^(BUF|INV)} $master]} {
                    continue
                }
                if {$way eq "in" && [$other isOutputSignal]} {
                    set far [[[$other getInst] findITerm A] getNet]
                } elseif {$way eq "out" && [$other isInputSignal]} {
                    set far [[[$other getInst] findITerm Y] getNet]
                } else {
                    continue
                }
                if {$far ne "NULL"} {
                    lappend next [list $far $way]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc leaf_clusters {net most span} {
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match BUF* $master]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups "macro [$inst getName]" [list $iterm $x $y]
        } else {
            dict lappend groups [port_interface $inst] [list $iterm $x $y]
        }
    }
    set clusters {}
    dict for {group sinks} $groups {
        foreach cluster [split_cluster $sinks $most $span] {
            lappend clusters [list $group $cluster]
        }
    }
    return $clusters
}

proc move_sinks {cluster net} {
    foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
    }
}

# A driver stands at its cluster's centre.
proc place_driver {inst cluster group} {
    set master [$inst getMaster]
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$group ne "" && ![string match "macro *" $group]} {
        dict incr ::port_leaves $group
    }
}

set span_dbu [expr {round($leaf_span * $micron)}]
set gate_copies 0
set ::port_leaves [dict create]

# Clock gate copies
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach gate $gates {
    set name [$gate getName]
    set master [$gate getMaster]
    set output_net [[$gate findITerm GCLK] getNet]
    set clusters [leaf_clusters $output_net $leaf_sinks $span_dbu]
    set index 0
    foreach entry $clusters {
        lassign $entry group cluster
        set copy $gate
        if {$index > 0} {
            set copy [odb::dbInst_create $block $master "${name}_$index"]
            set copy_net [odb::dbNet_create $block "[$output_net getName]_$index"]
            $copy_net setSigType CLOCK
            foreach pin {CLK ENA SE VDD VSS} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            move_sinks $cluster $copy_net
            incr gate_copies
        }
        place_driver $copy $cluster $group
        incr index
    }
}
puts "Clock gates: [llength $gates], copies added: $gate_copies"

# Leaf buffers for the free registers of each root
# A net never takes its driver's name, since the netlist would then declare
# the name twice.
set leaf_buffers 0
foreach port {clk_core pclk} {
    set root [[$block findBTerm $port] getNet]
    foreach entry [leaf_clusters $root $leaf_sinks $span_dbu] {
        lassign $entry group cluster
        set buffer [odb::dbInst_create $block $leaf_buffer "leaf_${port}_$leaf_buffers"]
        set leaf_net [odb::dbNet_create $block "leaf_net_${port}_$leaf_buffers"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $leaf_net
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        move_sinks $cluster $leaf_net
        place_driver $buffer $cluster $group
        incr leaf_buffers
    }
}
puts "Leaf buffers added: $leaf_buffers"
dict for {group count} $::port_leaves {
    puts "Port leaves $group: $count"
}

# Leaf driver sizes
# Each driver gets the cell whose delay at SS comes nearest 45 ps (22 ps at
# FF) for its estimated load, from the LVT Liberty tables: register clock
# pins at 0.5 fF, an SRAM clock pin at 25 fF, and 0.2 fF per um of a wire
# estimated at 0.6 times the half perimeter times the root of the pin count.
set buffer_sizes {
    9 BUFx4_ASAP7_75t_L
    16 BUFx5_ASAP7_75t_L
    22 BUFx8_ASAP7_75t_L
    32 BUFx10_ASAP7_75t_L
    1e9 BUFx12f_ASAP7_75t_L
}
set gate_sizes {
    6 ICGx1_ASAP7_75t_L
    10 ICGx2_ASAP7_75t_L
    18 ICGx4_ASAP7_75t_L
    24 ICGx5_ASAP7_75t_L
    1e9 ICGx8DC_ASAP7_75t_L
}
proc leaf_load {net} {
    set pins 0.0
    set count 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pins [expr {$pins + ([[[$iterm getInst] getMaster] isBlock] ? 25.0 : 0.5)}]
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        incr count
    }
    if {$count == 0} {
        return 0.0
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::micron}]
    return [expr {$pins + 0.2 * (2.0 + 0.6 * $span * sqrt($count))}]
}
set sized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set sizes $gate_sizes
        set output GCLK
    } elseif {[string match leaf_* [$inst getName]]} {
        set sizes $buffer_sizes
        set output Y
    } else {
        continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set load [leaf_load $net]
    foreach {most name} $sizes {
        if {$load <= $most} {
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $name]
    dict incr sized $name
}
dict for {name count} $sized {
    puts "Leaf drivers sized to $name: $count"
}

# Trunk from the port
# The tree builder roots its balanced tree at the centre of its sinks and
# reaches it from the port with small repeaters about every 80 um (43 ps per
# 100 um at SS). The trunk instead runs from the clk_core pin along the
# middle of the strip with an LVT BUFx16f every trunk_spacing, which costs
# 29 ps per 100 um, and its last buffer stands at the centre of the sinks
# and drives the tree's root net. With more than one tap, the sinks are cut
# by x into strips of equal width, the trunk ends at the last strip's
# centre, every other strip's tree hangs from a tap buffer fed by the trunk
# where it passes, and the post hook delays the earlier taps until the
# strips' mean arrivals match at SS.
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_spacing [expr {$::env(USRX_TRUNK_SPACING) * $micron}]
set tap_count $::env(USRX_CLOCK_TAPS)
set port_net [[$block findBTerm clk_core] getNet]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set sinks {}
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
}
set xs [lmap sink $sinks {lindex $sink 1}]
set low_x [tcl::mathfunc::min {*}$xs]
set strip [expr {double([tcl::mathfunc::max {*}$xs] - $low_x) / $tap_count}]
set strips {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    lappend strips {}
}
foreach sink $sinks {
    set tap [expr {min($tap_count - 1, int(([lindex $sink 1] - $low_x) / $strip))}]
    lset strips $tap [concat [lindex $strips $tap] [list $sink]]
}

proc mean_point {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc clock_buffer {name net_name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc tap_name {tap count} {
    return [expr {$count == 1 ? "clk_core_root" : "clk_core_tap_$tap"}]
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {[$core xMin] + round(2 * $micron)}]
set trunk_y [$pin_box yMin]
set centres [lmap sinks $strips {mean_point $sinks}]
lassign [lindex $centres end] end_x end_y
set stages [expr {max(1, int(ceil(double($end_x - $start_x) / $trunk_spacing)))}]
set trunk {}
set net $port_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$start_x + ($end_x - $start_x) * $stage / $stages}]
    set last [expr {$stage == $stages}]
    set net_name [expr {$last ? [tap_name [expr {$tap_count - 1}] $tap_count] : "clock_trunk_net_$stage"}]
    set net [clock_buffer "clock_trunk_$stage" $net_name $trunk_buffer $net $x [expr {$last ? $end_y : $trunk_y}]]
    lappend trunk [list $x $net]
}

# Taps
set tap_nets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set tap_net [lindex $trunk end 1]
    if {$tap < $tap_count - 1} {
        lassign [lindex $centres $tap] tap_x tap_y
        set feed [lindex $trunk 0 1]
        foreach point [lrange $trunk 0 end-1] {
            if {[lindex $point 0] <= $tap_x} {
                set feed [lindex $point 1]
            }
        }
        set tap_net [clock_buffer "clock_tap_$tap" [tap_name $tap $tap_count] $trunk_buffer $feed $tap_x $tap_y]
    }
    foreach sink [lindex $strips $tap] {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lassign [lindex $centres $tap] tap_x tap_y
    puts [format "Clock tap %s at (%.1f, %.1f) um: %d loads" [$tap_net getName] [expr {$tap_x / $micron}] \
        [expr {$tap_y / $micron}] [llength [lindex $strips $tap]]]
}
set ::env(CTS_ARGS) [string map [list clk_core_root [join $tap_nets]] $::env(CTS_ARGS)]
puts "Clock trunk: [llength $trunk] buffers"
detailed_placement {*}$::env(USRX_DPL_ARGS)
