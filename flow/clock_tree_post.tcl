# Clock tree completion, sourced after clock_tree_synthesis

set block [ord::get_db_block]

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
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$iterm getInst] findITerm Y]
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

foreach entry $::usrx_srams {
    lassign $entry inst root_net
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set leaf [nearest_leaf $root_net $x $y]
    if {$leaf eq ""} {
        set leaf $root_net
    }
    $clock_pin connect $leaf
    puts "SRAM [$inst getName] on leaf [$leaf getName]"
}

# Timing repair against the built tree
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before setup and hold repair. Clock tree
# trials leave the repair out.
set ::clock_tree_built 1
read_sdc $::env(USRX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains in clock arrival order
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

if {$::env(USRX_CTS_REPAIR)} {
    # A cloned gate group shares one enable net, which needs buffering first.
    repair_design_helper
    repair_timing_helper
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_connect
