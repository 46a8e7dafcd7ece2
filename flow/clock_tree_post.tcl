# Clock tree completion, sourced after clock_tree_synthesis

set block [ord::get_db_block]

# Timing repair against the built tree
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before setup and hold repair. Clock tree
# trials leave the repair out.
set ::clock_tree_built 1
read_sdc $::env(USRX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap balance
# Each tap's tree is balanced in itself, but a tap nearer the port sees the
# trunk earlier. A BUFx2 ahead of a tap buffer adds about 30 ps at SS, so the
# earliest tap takes one at a time until the taps' mean register arrivals at
# SS lie within one such stage.
proc tap_of {iterm} {
    for {set level 0} {$level < 16} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[string match clk_core_tap_* [$net getName]]} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [[$driver getInst] findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc tap_means {} {
    set sums [dict create]
    set counts [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock eq "pclk"} {
            continue
        }
        dict for {pin corners} $pins {
            set tap [tap_of [sta::sta_to_db_pin $pin]]
            if {$tap eq "" || ![dict exists $corners slow]} {
                continue
            }
            set sum [expr {[dict exists $sums $tap] ? [dict get $sums $tap] : 0.0}]
            dict set sums $tap [expr {$sum + [dict get $corners slow]}]
            dict incr counts $tap
        }
    }
    return [dict map {tap sum} $sums {expr {1e12 * $sum / [dict get $counts $tap]}}]
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delays 0
for {set round 0} {$::env(USRX_CLOCK_TAPS) > 1 && $round < 8} {incr round} {
    set means [tap_means]
    if {[dict size $means] < 2} {
        break
    }
    set order [lsort -real -stride 2 -index 1 $means]
    lassign $order early early_mean
    set late_mean [lindex $order end]
    puts [format "Tap means at SS: %s" [join [dict values [dict map {tap mean} $means {format "%s %.1f ps" $tap $mean}]] ", "]]
    if {$late_mean - $early_mean < 15.0} {
        break
    }
    set tap_buffer [[[$block findNet $early] getFirstOutput] getInst]
    set input [$tap_buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "clock_tap_delay_$delays"]
    set delay_net [odb::dbNet_create $block "clock_tap_delay_net_$delays"]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    $delay setLocation {*}[$tap_buffer getLocation]
    $delay setPlacementStatus PLACED
    incr delays
    estimate_parasitics -placement
}
if {$::env(USRX_CLOCK_TAPS) > 1} {
    puts "Tap delay buffers: $delays"
}

# SRAM clock advance
# Each SRAM's write inputs come from registers on the same tree level, and
# its typical-only view asks about 50 ps of hold (55 ps with the early
# derate) where a register's clock to output at FF is about 15 ps. With the
# SRAM clocked level with its registers, nearly every write pin missed hold
# by 30 to 42 ps at FF and took five or six hold buffers in the pin channel.
# The SRAM's leaf driver therefore takes its clock from an earlier point of
# the same tree: the nearest ancestor net whose arrival at SS is at least
# USRX_SRAM_ADVANCE ps, plus the estimated delay of the branch from there,
# ahead of the driver's own input. A BUFx12f at that ancestor's driver
# carries the branch to the leaf driver, with repeaters along it (see the
# branch procedure), so the ancestor's other sinks see one more input pin and
# nothing else. Write setup keeps over 300 ps at SS and read setup gains the
# same.
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}
proc output_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}
source [file join [file dirname [info script]] sram_branch.tcl]
set advance $::env(USRX_SRAM_ADVANCE)
set branch_spacing $::env(USRX_SRAM_BRANCH_SPACING)
set micron [$block getDbUnitsPerMicron]
set advance_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set advanced {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterm [$inst findITerm clk]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
    }
    set leaf [[[$clock_iterm getNet] getFirstOutput] getInst]
    set input [clock_input $leaf]
    set feed [$input getNet]
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver eq "NULL"} {
        continue
    }
    set feed_arrival [output_arrival $feed_driver]
    set before [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    set chosen $feed_driver
    set net $feed
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set chosen $driver
        set gained [expr {$feed_arrival - [output_arrival $driver]}]
        lassign [$driver getAvgXY] found x0 y0
        lassign [$input getAvgXY] found x1 y1
        set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}]
        if {$gained >= $advance + [sram_branch_delay $length $branch_spacing] || [$net getName] eq "clk_core_root"} {
            break
        }
        set above [clock_input [$driver getInst]]
        if {$above eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [$above getNet]
    }
    if {$chosen eq $feed_driver} {
        continue
    }
    set index [llength $advanced]
    set buffer [odb::dbInst_create $block $advance_master "sram_clock_advance_$index"]
    set branch [odb::dbNet_create $block "sram_clock_advance_net_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$chosen getNet]
    [$buffer findITerm Y] connect $branch
    $input disconnect
    $input connect $branch
    $buffer setLocation {*}[[$chosen getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend advanced [list $inst $before]
}
puts "SRAM clock branches repeated: [llength [sram_branch_repeat $branch_spacing [$advance_master getName]]]"
global_connect
estimate_parasitics -placement
foreach entry $advanced {
    lassign $entry inst before
    puts [format "SRAM clock advance %s: %.1f ps to %.1f ps at SS" [$inst getName] $before \
        [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]]
}

# Scan chains in clock arrival order
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Slew and setup repair
# Hold is repaired afterwards in sessions of one corner each.
if {$::env(USRX_CTS_REPAIR)} {
    # A cloned gate group shares one enable net, which needs buffering first.
    repair_design_helper
    repair_timing_helper -setup
    detailed_placement {*}$::env(USRX_DPL_ARGS)
    check_placement -verbose
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_connect
