utl::suppress_message ODB 227
read_db $::env(USRX_PLACED_DB)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set target_utilization 52.0
set core_height_min 172.0
set chain_count 24
set chain_limit 1500
set halo 2.0
set column_limit 30.0
set density_limit 70.0
set window 20.0
set reach_limit 690.0

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Boxes as {xmin ymin xmax ymax}; touching edges do not overlap.
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {value} {
    return [expr {$value / $::micron}]
}

# Port behind a clock or enable pin, through clock gates and buffers
proc source_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# Scan inputs and ports a net reaches, through the buffers that repair adds
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend inputs $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $inputs $ports]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
if {abs($core_width / $core_height - 4.0) > 0.02} {
    fail [format "core aspect %.3f, not 4:1 with the long edges north and south" [expr {$core_width / $core_height}]]
}
if {$core_height < $core_height_min} {
    fail [format "core height %.2f um below %.0f um, the upright estimate table does not fit" $core_height $core_height_min]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%%" $utilization $cell_area $macro_area $target_utilization]
if {$utilization > $target_utilization} {
    fail [format "utilization %.1f%% above %.0f%%" $utilization $target_utilization]
}

# SLVT share of the standard cells, fill and taps aside
set slvt_limit 32.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.1f%% above %.0f%%" $slvt_share $slvt_limit]
}

# Macros
set north_row [expr {[$core yMax] - round(2 * $micron)}]
set symbol_buffers {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ni {R0 MY MX R180}} {
        fail "$name is turned $orientation, only R0, MY, MX and R180 are allowed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [corners [$other getBBox]] [corners $box]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    if {$master eq "fakeram7_256x256"} {
        if {![regexp {gen_channel\\?\[(\d+)\\?\]} $name -> channel]} {
            fail "$name has no channel number"
            continue
        }
        lappend symbol_buffers [list $channel [$box xMin]]
        if {[$box yMax] < $north_row} {
            fail "$name is not in the north row"
        }
        set facing [expr {$channel % 2 ? "R0" : "MY"}]
        if {$orientation ne $facing} {
            fail "$name is $orientation, its pin edge must face its pair's channel ($facing)"
        }
    } elseif {$master eq "fakeram_256x128"} {
        set user_table $inst
    } elseif {$master eq "fakeram7_2048x39"} {
        set estimate_table $inst
        if {[$box getDY] < [$box getDX]} {
            fail "$name is not upright"
        }
    }
}

# The two tables face each other across the estimator column.
if {![info exists user_table] || ![info exists estimate_table]} {
    fail "estimate table or user table not found"
} else {
    set column [um [expr {[[$estimate_table getBBox] xMin] - [[$user_table getBBox] xMax]}]]
    if {[$user_table getOrient] ne "MY" || [$estimate_table getOrient] ne "R0" || $column < 0 || $column > $column_limit} {
        fail [format "tables do not face each other across the estimator column (%s, %s, %.1f um apart)" \
            [$user_table getOrient] [$estimate_table getOrient] $column]
    }
}
set previous -1
foreach entry [lsort -integer -index 0 $symbol_buffers] {
    lassign $entry channel x
    if {$x <= $previous} {
        fail "symbol buffer of channel $channel is not east of the one before it"
    }
    set previous $x
}

# Keep-outs
set halo_dbu [expr {round($halo * $micron) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    foreach row [$block getRows] {
        if {[overlap [corners [$row getBBox]] $keep_out]} {
            fail "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
set pairs [expr {([llength $symbol_buffers] + 1) / 2}]
if {$soft < $pairs} {
    fail "$soft soft blockages for $pairs symbol buffer channels"
}

# Local density
# Cell area, fill and decap aside, over every 20 x 20 um window of placeable
# area in steps of 10 um. Macros with their halos and hard blockages are not
# placeable, and a window needs a quarter of its area placeable to count.
set bin [expr {$window / 2}]
set columns [expr {int(ceil($core_width / $bin))}]
set bin_rows [expr {int(ceil($core_height / $bin))}]
proc add_box {array_name x0 y0 x1 y1} {
    upvar $array_name bins
    set bin $::bin
    for {set column [expr {int($x0 / $bin)}]} {$column * $bin < $x1 && $column < $::columns} {incr column} {
        for {set row [expr {int($y0 / $bin)}]} {$row * $bin < $y1 && $row < $::bin_rows} {incr row} {
            set dx [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
            set dy [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
            if {$dx > 0 && $dy > 0} {
                set key $column,$row
                set bins($key) [expr {[info exists bins($key)] ? $bins($key) + $dx * $dy : $dx * $dy}]
            }
        }
    }
}
proc core_box {box {grow 0.0}} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {max(0.0, [um [expr {[$box xMin] - [$core xMin]}]] - $grow)}] \
        [expr {max(0.0, [um [expr {[$box yMin] - [$core yMin]}]] - $grow)}] \
        [expr {[um [expr {[$box xMax] - [$core xMin]}]] + $grow}] \
        [expr {[um [expr {[$box yMax] - [$core yMin]}]] + $grow}]]
}
array set occupied {}
array set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        add_box blocked {*}[core_box [$inst getBBox] $halo]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]] && [$inst isPlaced]} {
        add_box occupied {*}[core_box [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        add_box blocked {*}[core_box [$blockage getBBox]]
    }
}
set worst 0.0
set worst_at ""
set dense 0
set windows 0
for {set column 0} {$column < $columns - 1} {incr column} {
    for {set row 0} {$row < $bin_rows - 1} {incr row} {
        set used 0.0
        set free 0.0
        foreach {dc dr} {0 0 1 0 0 1 1 1} {
            set key [expr {$column + $dc}],[expr {$row + $dr}]
            set width [expr {min($bin, $core_width - ($column + $dc) * $bin)}]
            set height [expr {min($bin, $core_height - ($row + $dr) * $bin)}]
            set area [expr {$width * $height - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
            set free [expr {$free + max(0.0, $area)}]
            set used [expr {$used + ([info exists occupied($key)] ? $occupied($key) : 0.0)}]
        }
        if {$free < $window * $window / 4} {
            continue
        }
        incr windows
        set density [expr {100 * $used / $free}]
        if {$density > $density_limit} {
            incr dense
        }
        if {$density > $worst} {
            set worst $density
            set worst_at [format "x %.0f to %.0f, y %.0f to %.0f um" [expr {$column * $bin}] [expr {$column * $bin + $window}] \
                [expr {$row * $bin}] [expr {$row * $bin + $window}]]
        }
    }
}
puts [format "local density: worst %.1f%% at %s, %d of %d windows over %.0f%%" $worst $worst_at $dense $windows $density_limit]
if {$windows == 0} {
    fail "no window of placeable area found"
} elseif {$dense > 0} {
    fail [format "%d windows of %.0f um above %.0f%% cell area, worst %.1f%%" $dense $window $density_limit $worst]
}

# Reach of the clock tree
# Every register and macro clock pin lies within reach_limit of the clk_core
# pin, measured along x and y.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
lassign [list [[$clock_pin getBBox] xMin] [[$clock_pin getBBox] yMin]] clock_x clock_y
set farthest 0.0
set farthest_pin ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {$pin eq "NULL" || ![regexp {^(SDFH|DFF|ICG|fakeram)} $master]} {
        continue
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set x [lindex [$inst getLocation] 0]
        set y [lindex [$inst getLocation] 1]
    }
    set distance [um [expr {abs($x - $clock_x) + abs($y - $clock_y)}]]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_pin [$inst getName]
    }
}
puts [format "clock reach: farthest sink %.1f um from the clk_core pin (%s), limit %.0f um" $farthest $farthest_pin $reach_limit]
if {$farthest > $reach_limit} {
    fail [format "clock sink %s lies %.1f um from the clk_core pin, beyond %.0f um" $farthest_pin $farthest $reach_limit]
}

# Pin sides
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name on [[$box getTechLayer] getName], not M9"
                }
            }
        }
        continue
    }
    if {[string match fft_* $name]} {
        set side north
    } elseif {[string match llr_* $name]} {
        set side south
    } else {
        set side west
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        fail "$name is not placed"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set found inside
    if {[$box yMax] >= [$die yMax]} {
        set found north
    } elseif {[$box yMin] <= [$die yMin]} {
        set found south
    } elseif {[$box xMin] <= [$die xMin]} {
        set found west
    } elseif {[$box xMax] >= [$die xMax]} {
        set found east
    }
    if {$found ne $side} {
        fail "$name is on the $found edge, not $side"
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[regexp {M(\d)} $layer -> level] && $level > 7} {
            fail "$name is on $layer, above M7"
        }
    }
    incr pin_count
}
puts "$pin_count signal pins checked"

# Supplies
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "$name has no block pin"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Routing layers in the flow's settings (the routed wires are sign-off's)
set settings [read [open flow/config.mk]]
set limits [read [open signoff/usrx.limits.toml]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {MAX_ROUTING_LAYER\s*=\s*(\w+)} $settings -> max_layer
regexp {MIN_ROUTING_LAYER\s*=\s*(\w+)} $settings -> min_layer
if {$max_layer ne $top_layer} {
    fail "flow routes signals up to $max_layer, the limit is $top_layer"
}
puts "signal layers $min_layer to $max_layer"

# Scan enables
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set expected [expr {[string match u_clocking.u_*_gate_*.u_icg* [$inst getName]] ? "test_mode" : "scan_en"}]
        if {[source_port [$inst findITerm SE]] ne $expected} {
            fail "[$inst getName] SE is not on $expected"
        }
    } elseif {[string match DFF* $master]} {
        fail "[$inst getName] is a $master without scan"
    }
    if {[string match SDFH* $master]} {
        lappend flops $inst
    }
}

# Scan chains
set visited {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ends_on_port 0
    while {1} {
        lassign [scan_loads $net] inputs ports
        if {"scan_out\[$chain\]" in $ports} {
            set ends_on_port 1
        }
        if {[llength $inputs] != 1} {
            if {[llength $inputs] > 1} {
                fail "chain $chain forks after [expr {$last eq {} ? {its scan input} : [$last getName]}]"
            }
            break
        }
        set next [lindex $inputs 0]
        if {[dict exists $visited [$next getName]]} {
            fail "chain $chain meets [$next getName] twice"
            break
        }
        dict set visited [$next getName] $chain
        set on_pclk [expr {[source_port [$next findITerm CLK]] eq "pclk"}]
        if {$on_pclk != ($chain == 0)} {
            fail "chain $chain holds [$next getName], clocked by [source_port [$next findITerm CLK]]"
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ends_on_port} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *stage_first* [$last getName]]} {
        fail "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    if {$length > $chain_limit} {
        fail "chain $chain holds $length flops, above $chain_limit"
    }
    puts "chain $chain: $length flops"
    incr stitched $length
}
foreach inst $flops {
    if {![dict exists $visited [$inst getName]]} {
        fail "[$inst getName] is on no chain"
    }
}
puts "$stitched of [llength $flops] scan flops on $chain_count chains"

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
