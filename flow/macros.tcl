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

# Estimate table, upright near the middle
# The pins are on the west edge at R0, facing the estimator beside it. The
# table stands 2.16 um above the core edge so that its halo stays inside.
set table_x [expr {$core_width / 2 - 10}]
place_sram $estimate_table $table_x 2.16 R0

# User table, north row beside the estimator
# MY turns its pins east, across the estimator's 28 um channel to the table.
set north_y [expr {$core_height - [master_height $user_table]}]
set user_x [expr {$table_x - 28 - [master_width $user_table]}]
place_sram $user_table $user_x $north_y MY

# Symbol buffers, north row in channel order
# Each pair faces a 20 um channel (MY pins east, R0 pins west) that holds the
# gather registers and the first read-mux stage. The first half of the
# channels stands west of the user table, the second half east of the table.
set buffer_width [master_width [lindex $symbol_buffers 0 1]]
set buffer_height [master_height [lindex $symbol_buffers 0 1]]
set pair_width [expr {2 * $buffer_width + 20}]
set pair_gap 10
set pair_count [expr {([llength $symbol_buffers] + 1) / 2}]
set west_pairs [expr {($pair_count + 1) / 2}]
set north_y [expr {$core_height - $buffer_height}]
set west_x [expr {$user_x - 12 - $west_pairs * $pair_width - ($west_pairs - 1) * $pair_gap}]
set east_x [expr {$table_x + [master_width $estimate_table] + 12}]
set channel_mouths {}
foreach {left right} $symbol_buffers {
    set pair [expr {[lindex $left 0] / 2}]
    if {$pair < $west_pairs} {
        set x [expr {$west_x + $pair * ($pair_width + $pair_gap)}]
    } else {
        set x [expr {$east_x + ($pair - $west_pairs) * ($pair_width + $pair_gap)}]
    }
    place_sram [lindex $left 1] $x $north_y MY
    if {$right ne ""} {
        place_sram [lindex $right 1] [expr {$x + $buffer_width + 20}] $north_y R0
    }
    lappend channel_mouths [list [expr {$x + $buffer_width}] [expr {$x + $buffer_width + 20}]]
}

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
