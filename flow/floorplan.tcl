set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08

# Cell and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Each DFFHQN becomes an SDFH after the floorplan, so its growth counts now.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + (double([$scan_master getWidth]) - [$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    }
}

# Outline
# The estimate table stands upright (166.6 um), so the core is at least
# USRX_CORE_HEIGHT_MIN tall, and 4:1 sets the width.
set target $::env(USRX_TARGET_UTILIZATION)
set needed [expr {($cell_area + $scan_area + $macro_area) / $target}]
set core_height [expr {max($::env(USRX_CORE_HEIGHT_MIN), sqrt($needed / 4.0))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {round(4 * $core_height / $site_width) * $site_width}]
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

set utilization [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.1f%% against %.0f%%" \
    $core_width $core_height $utilization [expr {100 * $target}]]
