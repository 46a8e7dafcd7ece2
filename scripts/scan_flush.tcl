# Netlist and traced scan chains of a placed or final usrx database
read_db $::env(SCAN_FLUSH_DB)
set block [ord::get_db_block]
set work_dir $::env(SCAN_FLUSH_DIR)

write_verilog $work_dir/usrx.v

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return none
        }
    }
    return none
}

# Trace each chain back from its scan_out port
# Every cell met on the way is a scan flop (SI to QN, one inversion), a buffer,
# an inverter or a lockup latch. Anything else ends the trace as a break.
set problems {}
set chains {}
array set on_chain {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend outputs [list $index $bterm]
    }
}
foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set cells {}
    set inversions 0
    set scan_in ""
    while {$scan_in eq ""} {
        if {$net eq "NULL"} {
            lappend problems "chain $index: unconnected scan path after [llength $cells] cells"
            break
        }
        set ports [$net getBTerms]
        set port_names {}
        foreach port $ports {
            if {[$port getIoType] eq "INPUT"} {
                lappend port_names [$port getName]
            }
        }
        if {[llength $port_names] > 0} {
            set scan_in [lindex $port_names 0]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            lappend problems "chain $index: net [$net getName] has no driver"
            break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[info exists on_chain($name)]} {
            lappend problems "chain $index: $name already on chain $on_chain($name)"
            break
        }
        if {[string match SDFH* $master]} {
            set on_chain($name) $index
            lappend cells [list flop $name [clock_port [$inst findITerm CLK]]]
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(DLL|DHL)} $master]} {
            set on_chain($name) $index
            lappend cells [list latch $name [clock_port [$inst findITerm CLK]]]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            lappend problems "chain $index: scan path runs into $name ($master)"
            break
        }
    }
    if {![string match {scan_in\[*\]} $scan_in]} {
        if {$scan_in ne ""} {
            lappend problems "chain $index: starts at port $scan_in"
        }
        set scan_in none
    }
    lappend chains [list $index $scan_in [$bterm getName] [lreverse $cells] $inversions]
}

# Clock mixing and chain ends
foreach chain $chains {
    lassign $chain index scan_in scan_out cells inversions
    set previous ""
    set latched 0
    set last ""
    foreach cell $cells {
        lassign $cell kind name clock
        if {$kind eq "latch"} {
            set latched 1
            continue
        }
        if {$previous ne "" && $clock ne $previous && !$latched} {
            lappend problems "chain $index: $name on $clock follows a flop on $previous without a lockup latch"
        }
        set previous $clock
        set latched 0
        set last $name
    }
    if {$last eq ""} {
        lappend problems "chain $index: no scan flops"
    } elseif {[string match *stage_first* $last]} {
        lappend problems "chain $index: ends on the synchronizer stage $last"
    }
}

# Scan flops left off every chain
set missing 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists on_chain([$inst getName])]} {
        if {$missing == 0} {
            lappend problems "[$inst getName] is on no scan chain"
        }
        incr missing
    }
}
if {$missing > 1} {
    lappend problems "[expr {$missing - 1}] more scan flops are on no scan chain"
}

# Chain description
set file [open $work_dir/chains.txt w]
foreach chain $chains {
    lassign $chain index scan_in scan_out cells inversions
    set length 0
    set clocks {}
    foreach cell $cells {
        if {[lindex $cell 0] eq "flop"} {
            incr length
        }
        lappend clocks [lindex $cell 2]
    }
    puts $file "chain $index $scan_in $scan_out $length $inversions [join [lsort -unique $clocks] ,]"
    foreach cell $cells {
        puts $file [join $cell " "]
    }
}
close $file

set file [open $work_dir/problems.txt w]
foreach problem $problems {
    puts $file $problem
}
close $file
puts "Scan trace: [llength $chains] chains, [array size on_chain] cells, [llength $problems] problems"
