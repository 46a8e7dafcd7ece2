set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set ::core_x [expr {double([$core xMin]) / $micron}]
set ::core_y [expr {double([$core yMin]) / $micron}]
set core_x $::core_x
set core_y $::core_y
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set ::micron $micron

# Sites are 0.054 um wide and rows 0.27 um high.
proc place_sram {inst x y orientation} {
    set x [expr {$::core_x + round($x / 0.054) * 0.054}]
    set y [expr {$::core_y + floor($y / 0.27) * 0.27}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "%-44s %-4s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

proc master_width {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / $::micron}]
}

proc master_height {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / $::micron}]
}

# Find the SRAMs
set symbol_buffers {}
set estimate_table ""
set user_table ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256"} {
        regexp {gen_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel
        lappend symbol_buffers [list $channel $inst]
    } elseif {$master eq "fakeram7_2048x39"} {
        set estimate_table $inst
    } elseif {$master eq "fakeram_256x128"} {
        set user_table $inst
    }
}
set symbol_buffers [lsort -integer -index 0 $symbol_buffers]
if {[llength $symbol_buffers] == 0 || $estimate_table eq "" || $user_table eq ""} {
    utl::error FLW 901 "SRAMs not found: [llength $symbol_buffers] symbol buffers, table '$estimate_table', user table '$user_table'"
}

# Symbol buffer pairs, north row from the west strip
# Each pair faces a 20 um channel (MY pins east, R0 pins west) that holds the
# gather registers and the first read-mux stage. The row is packed towards
# the clock entry, because every clock sink must lie within the tree's reach
# from the west edge.
set west_strip 24.0
set pair_gap 4.0
set channel_width 20.0
set column_width 28.0
set buffer_width [master_width [lindex $symbol_buffers 0 1]]
set buffer_height [master_height [lindex $symbol_buffers 0 1]]
set pair_width [expr {2 * $buffer_width + $channel_width}]
set north_y [expr {$core_height - $buffer_height}]
set table_width [master_width $estimate_table]

set x $west_strip
set channel_mouths {}
foreach {left right} $symbol_buffers {
    place_sram [lindex $left 1] $x $north_y MY
    if {$right ne ""} {
        place_sram [lindex $right 1] [expr {$x + $buffer_width + $channel_width}] $north_y R0
    }
    lappend channel_mouths [list [expr {$x + $buffer_width}] [expr {$x + $buffer_width + $channel_width}]]
    set x [expr {$x + $pair_width + $pair_gap}]
}

# Estimator column and estimate table at the east end
# The table stands upright at R0 with its pins facing west across a
# full-height column that holds the estimator. The user table stands in the
# south band at the column's west side, its pins (MY) facing east. At the
# east end the table's height closes no path between the symbol buffers and
# the output stage, which cross the band on every layer.
set column_x [expr {$x - $pair_gap}]
set table_x [expr {$column_x + $column_width}]
place_sram $estimate_table $table_x 2.16 R0
place_sram $user_table [expr {$column_x - [master_width $user_table]}] 2.16 MY
set x [expr {$table_x + $table_width + $pair_gap}]

# Keep-out east of the logic
# Cells stay west of the estimate table's east edge, within the clock tree's
# reach, through global placement. The east end of the core takes decap and
# filler.
set logic_end [expr {$x - $pair_gap + 4.0}]
odb::dbBlockage_create $block \
    [expr {round(($core_x + $logic_end) * $micron)}] [expr {round($core_y * $micron)}] \
    [expr {round(($core_x + $core_width) * $micron)}] [expr {round(($core_y + $core_height) * $micron)}]
puts [format "Logic keep-out east of x = %.2f um (core)" $logic_end]

# Channel mouths
# Soft blockages keep the global placer from packing the mouth of each pin
# channel, where the read and write buses turn south into the band below.
set mouth_bottom [expr {$north_y - 8}]
set mouth_top [expr {$north_y + 4}]
foreach mouth $channel_mouths {
    lassign $mouth left right
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($core_x + $left) * $micron)}] [expr {round(($core_y + $mouth_bottom) * $micron)}] \
        [expr {round(($core_x + $right) * $micron)}] [expr {round(($core_y + $mouth_top) * $micron)}]]
    $blockage setSoft
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
