# Clock tree preparation, sourced ahead of clock_tree_synthesis

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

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

# SRAM clock pins
# The tree builder would give the ten SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off the tree here and go
# back on a leaf of the register tree once it is built.
set ::usrx_srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        utl::error FLW 971 "[$inst getName] has no connected clk pin"
    }
    lappend ::usrx_srams [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::usrx_srams]"

# Clock gate clusters
# Every clock gate drives its registers directly, with no subtree of its own,
# so a gated register comes one gate delay after a free one on the same leaf.
# A gate with more than gate_fanout registers, or with registers spread over
# more than span_limit (half perimeter), is cloned once for every cluster of
# cluster_size of them or every span_limit of spread, cut by location, and
# each copy stands at its cluster's centre. This covers the divider gates too, which then stand
# as leaf drivers beside the clk_core leaves. Copies are named after the gate
# with a number appended, so u_icg* finds a divider gate's group.
set gate_fanout 32
set span_limit 40.0
set cluster_size $::env(USRX_GATE_CLUSTER)

proc split_sinks {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis 2
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set axis 1
    }
    set sorted [lsort -integer -index $axis $sinks]
    set low_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $sinks]) * $low_parts / $parts)}]
    return [concat [split_sinks [lrange $sorted 0 $cut-1] $low_parts] \
        [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set copies 0
foreach gate $gates {
    set name [$gate getName]
    set master [$gate getMaster]
    set output_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {([tcl::mathfunc::max 0 {*}$xs] - [tcl::mathfunc::min 1e12 {*}$xs] + \
        [tcl::mathfunc::max 0 {*}$ys] - [tcl::mathfunc::min 1e12 {*}$ys]) / $micron}]
    if {[llength $sinks] <= $gate_fanout && $span <= $span_limit} {
        continue
    }
    set parts [expr {max(int(ceil(double([llength $sinks]) / $cluster_size)), int(ceil($span / $span_limit)))}]
    set index 0
    foreach cluster [split_sinks $sinks $parts] {
        set xs [lmap sink $cluster {lindex $sink 1}]
        set ys [lmap sink $cluster {lindex $sink 2}]
        set copy $gate
        if {$index > 0} {
            set copy [odb::dbInst_create $block $master "${name}_$index"]
            set copy_net [odb::dbNet_create $block "[$output_net getName]_$index"]
            $copy_net setSigType CLOCK
            foreach pin {CLK ENA SE VDD VSS} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $cluster {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $copy_net
            }
            incr copies
        }
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates: [llength $gates], copies added: $copies"

# Clock gate sizes
# Synthesis maps every clock gate to ICGx1, which takes about 150 ps with 28
# registers at SS. Each gate is sized by its load to about a leaf buffer's
# delay, in LVT like the tree's buffers, so that a gated register arrives
# with the free ones at the same tree level.
set gate_sizes {
    4 ICGx1_ASAP7_75t_L
    8 ICGx2_ASAP7_75t_L
    16 ICGx3_ASAP7_75t_L
    24 ICGx4_ASAP7_75t_L
    32 ICGx5_ASAP7_75t_L
}
set sized {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    incr loads -1
    set choice ICGx8DC_ASAP7_75t_L
    foreach {most name} $gate_sizes {
        if {$loads <= $most} {
            set choice $name
            break
        }
    }
    set master [[ord::get_db] findMaster $choice]
    if {$master eq "NULL"} {
        utl::error FLW 972 "Clock gate cell $choice not found"
    }
    $inst swapMaster $master
    dict incr sized $choice
}
dict for {name count} $sized {
    puts "Clock gates sized to $name: $count"
}
detailed_placement
