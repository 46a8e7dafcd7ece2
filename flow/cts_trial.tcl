set placed_db $::env(USRX_PLACED_DB)
set trial_dir [file join $::env(USRX_TRIAL_DIR) cts]
if {![file isfile $placed_db]} {
    utl::error FLW 931 "Placed database $placed_db not found"
}
file mkdir $trial_dir
set summary [open $trial_dir/summary.txt w]

proc record {line} {
    puts $::summary $line
    flush $::summary
    puts $line
}

# Slow corner only
if {[llength $::env(USRX_SLOW_LIBS)] == 0} {
    utl::error FLW 938 "No slow corner Liberty files given"
}
foreach liberty $::env(USRX_SLOW_LIBS) {
    read_liberty $liberty
}
read_db $placed_db
read_sdc sdc/usrx_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is nearly three times M5's, so the
# tree is sized and timed on M5 instead.
set_wire_rc -clock -layer M5
record "Placed database: $placed_db"

# SRAM clock pins
# The tree builder would give the ten SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off the tree here and go
# back on a leaf of the register tree once it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        utl::error FLW 932 "[$inst getName] has no connected clk pin"
    }
    lappend srams [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
}
record "SRAM clock pins taken off the tree: [llength $srams]"

# Tree
# Insertion delay balancing is off. It treats every clock gate as a sink with
# a subtree of its own and strings about 30 delay buffers ahead of each
# divider gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_clock_inverters
tee -file $trial_dir/clock_tree_synthesis.log [list clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs onto the nearest leaf
# Each SRAM takes the leaf net, under its own clock net, whose driver lies
# nearest its clock pin. A table whose divider gate clocks nothing else goes
# back on that gate's output, which is then its leaf.
proc nearest_leaf {root_net x y} {
    set best ""
    set best_distance 1e30
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                incr loads
            }
        }
        if {$loads == 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

foreach entry $srams {
    lassign $entry inst root_net
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set leaf [nearest_leaf $root_net $x $y]
    if {$leaf eq ""} {
        set leaf $root_net
    }
    $clock_pin connect $leaf
    record "SRAM [$inst getName] on leaf [$leaf getName]"
}

detailed_placement
estimate_parasitics -placement
write_db $trial_dir/clock_tree.odb

# Tool reports
tee -file $trial_dir/clock_latency.rpt {report_clock_latency -include_internal_latency -digits 1}
tee -file $trial_dir/clock_skew.rpt {report_clock_skew -digits 1}
tee -file $trial_dir/cts_metrics.rpt {report_cts}

# Register arrivals
# Latencies come from the sign-off library that the SDC sources: for each
# register clock pin, the active edge midway between early and late, with
# clock gates, divider gates and macros left out of the sinks.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# The east end is the last 70 um, one tap pitch, before the easternmost register.
set east_end 0
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set x [expr {[lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0] / $micron}]
        set east_end [expr {max($east_end, $x)}]
    }
}
set arrival {}
foreach clock {clk_core clk_half clk_qtr pclk} {
    if {![dict exists $latencies $clock]} {
        utl::error FLW 934 "No register arrivals on $clock"
    }
    set times {}
    set east {}
    set far 0
    dict for {pin corners} [dict get $latencies $clock] {
        set time [expr {1e12 * [lindex [dict values $corners] 0]}]
        set name [sta::get_full_name $pin]
        dict set arrival $name $time
        lappend times $time
        set x [expr {[lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0] / $micron}]
        set far [expr {max($far, $x)}]
        if {$x > $east_end - 70} {
            lappend east $time
        }
    }
    set count [llength $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set east_text "none"
    if {[llength $east]} {
        set east_text [format "%.1f" [tcl::mathfunc::max {*}$east]]
    }
    record [format "%-8s registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps  east end max %s ps  easternmost %.1f um" \
        $clock $count $low $mean $high [expr {$high - $low}] $east_text $far]
}

# SRAM clock pins against their registers
foreach entry $srams {
    set inst [lindex $entry 0]
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0] rise 1]
    if {[dict size $found] == 0} {
        utl::error FLW 937 "No clock arrival at [$inst getName]/clk"
    }
    foreach clock [dict keys $found] {
        record [format "SRAM %-44s %-8s arrival %6.1f ps" [$inst getName] $clock \
            [expr {1e12 * [lindex [dict values [dict get $found $clock]] 0]}]]
    }
}

# Insertion by segment
# Each register's path is walked back to its clock port. The first segment
# ends at the input of the tree's root buffer, so it holds the placer's own
# repair buffers on the port net. The leaf starts at the input of the cell
# that drives the register's clock net.
proc clock_input {inst} {
    foreach name {CLK A} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return ""
}

proc pin_arrival {iterm clock} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]

    # Above a divider gate the pins carry only the master clock.
    if {![dict exists $found $clock]} {
        set clock clk_core
    }
    if {![dict exists $found $clock]} {
        return ""
    }
    return [expr {1e12 * [lindex [dict values [dict get $found $clock]] 0]}]
}

proc driver_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return $chain
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return $chain
        }
        set iterm [clock_input [$driver getInst]]
        if {$iterm eq ""} {
            return $chain
        }
        set chain [linsert $chain 0 $iterm]
    }
}

foreach clock {clk_core clk_half clk_qtr pclk} {
    set port {}
    set tree {}
    set leaf {}
    set seen {}
    dict for {pin corners} [dict get $latencies $clock] {
        set sink [sta::sta_to_db_pin $pin]
        set chain [driver_chain $sink]
        if {[llength $chain] == 0} {
            continue
        }
        set key [[[lindex $chain end] getInst] getName]
        if {[dict exists $seen $key]} {
            lassign [dict get $seen $key] start last
        } else {
            set root 0
            foreach iterm $chain {
                if {[string match clkbuf_* [[$iterm getInst] getName]]} {
                    break
                }
                incr root
            }
            if {$root == [llength $chain]} {
                set root 0
            }
            set start [pin_arrival [lindex $chain $root] $clock]
            set last [pin_arrival [lindex $chain end] $clock]
            dict set seen $key [list $start $last]
        }
        if {$start eq "" || $last eq ""} {
            continue
        }
        set time [dict get $arrival [sta::get_full_name $pin]]
        lappend port $start
        lappend tree [expr {$last - $start}]
        lappend leaf [expr {$time - $last}]
    }
    if {[llength $leaf] == 0} {
        utl::error FLW 935 "No segment split on $clock"
    }
    foreach segment {port tree leaf} {
        set values [set $segment]
        record [format "%-8s %-6s min %6.1f mean %6.1f max %6.1f ps" $clock $segment \
            [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
}

# Crossing registers
# Up to 20 start registers for every endpoint across clk_core and each divided
# clock, both ways. The mismatch of a pair is the divided register's arrival
# minus the clk_core register's.
proc clock_pin_of {pin} {
    set inst [$pin instance]
    foreach name {CLK clk} {
        set candidate [sta::find_pin "[sta::get_full_name $inst]/$name"]
        if {$candidate ne "NULL" && $candidate ne ""} {
            return [sta::get_full_name $candidate]
        }
    }
    return ""
}

foreach divided {clk_half clk_qtr} {
    set pairs 0
    set mismatches {}
    foreach {from to} [list clk_core $divided $divided clk_core] {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint]
        foreach end $ends {
            set launch [clock_pin_of [get_property $end startpoint]]
            set capture [clock_pin_of [get_property $end endpoint]]
            if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
                continue
            }
            incr pairs
            if {$from eq "clk_core"} {
                lappend mismatches [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
            } else {
                lappend mismatches [expr {[dict get $arrival $launch] - [dict get $arrival $capture]}]
            }
        }
    }
    if {$pairs == 0} {
        utl::error FLW 936 "No crossing register pair between clk_core and $divided"
    }
    record [format "clk_core/%s crossing pairs %d  mismatch min %6.1f max %6.1f ps, worst |mismatch| %6.1f ps" \
        $divided $pairs [tcl::mathfunc::min {*}$mismatches] [tcl::mathfunc::max {*}$mismatches] \
        [tcl::mathfunc::max {*}[lmap value $mismatches {expr {abs($value)}}]]]
}

close $summary
