# Delay of one clock trunk segment at SS
# Chains of LVT clock buffers at several spacings, with the wire estimated as
# M7 at double width (half the layer's resistance per micron, its capacitance
# unchanged, since double spacing takes back the extra area capacitance).
# Each chain is five buffers long and the third segment is reported, so that
# the slew entering it has settled.

set platform $::env(PLATFORM_DIR)
set work $::env(USRX_TRIAL_DIR)
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib $::env(USRX_SLOW_LIBS) {
    read_liberty $lib
}

set buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set spacings {50 100 150 200 250}
set stages 5

# Netlist
set netlist [open $work/trunk.v w]
puts $netlist "module trunk ("
set ports {}
foreach buffer $buffers {
    foreach spacing $spacings {
        lappend ports "input in_${spacing}_[lindex [split $buffer _] 0]"
    }
}
puts $netlist "  [join $ports ",\n  "]\n);"
foreach buffer $buffers {
    set short [lindex [split $buffer _] 0]
    foreach spacing $spacings {
        set previous in_${spacing}_$short
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net n_${spacing}_${short}_$stage
            puts $netlist "  wire $net;"
            puts $netlist "  $buffer b_${spacing}_${short}_$stage (.A($previous), .Y($net));"
            set previous $net
        }
    }
}
puts $netlist "endmodule"
close $netlist

read_verilog $work/trunk.v
link_design trunk

# One row per chain, buffers spaced along x
set row_pitch 4.32
set chains [expr {[llength $buffers] * [llength $spacings]}]
initialize_floorplan -die_area [list 0 0 [expr {$stages * 250 + 20}] [expr {$chains * $row_pitch + 10}]] \
    -core_area [list 5 5 [expr {$stages * 250 + 15}] [expr {$chains * $row_pitch + 5}]] -site asap7sc7p5t
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row 0
foreach buffer $buffers {
    set short [lindex [split $buffer _] 0]
    foreach spacing $spacings {
        set y [expr {round((5 + $row * $row_pitch) * $micron)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set inst [$block findInst b_${spacing}_${short}_$stage]
            $inst setLocation [expr {round((10 + $stage * $spacing) * $micron)}] $y
            $inst setPlacementStatus FIRM
        }
        incr row
    }
}

# Wire model and clock
set m7 [[ord::get_db_tech] findLayer M7]
set resistance [expr {1.25311e-02 / 2}]
set capacitance 1.47030e-01
set_wire_rc -resistance $resistance -capacitance $capacitance
create_clock -name trunk -period 1000
set_input_delay 0 -clock trunk [all_inputs]
set_input_transition 30 [all_inputs]
estimate_parasitics -placement

# Third segment of each chain
puts [format "%-22s %8s %10s %10s %10s" buffer spacing_um delay_ps ps_per_100um slew_ps]
foreach buffer $buffers {
    set short [lindex [split $buffer _] 0]
    foreach spacing $spacings {
        set from [get_pins b_${spacing}_${short}_2/A]
        set to [get_pins b_${spacing}_${short}_3/A]
        set delay [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
        set slew [get_property $to slew_max_rise]
        puts [format "%-22s %8d %10.1f %10.1f %10.1f" $buffer $spacing $delay [expr {100.0 * $delay / $spacing}] $slew]
    }
}
