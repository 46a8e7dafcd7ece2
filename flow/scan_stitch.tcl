set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count $::env(USRX_SCAN_CHAINS)

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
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
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# Serpentine order by location: bands of 10 um, alternating direction.
proc serpentine {flops micron} {
    set keyed {}
    foreach flop $flops {
        lassign [[lindex $flop 0] getLocation] x y
        set band [expr {$y / (10 * $micron)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Flops by clock family
set apb_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set first_stage [string match *stage_first* [$inst getName]]
    if {[clock_port [$inst findITerm CLK]] eq "pclk"} {
        lappend apb_flops [list $inst $first_stage]
    } else {
        lappend core_flops [list $inst $first_stage]
    }
}

# Chains
# Chain 0 takes the pclk flops. The core-family flops are cut by x into
# strips, one chain each, since the block is a long strip.
set chains [list [serpentine $apb_flops $micron]]
set core_chains [expr {$chain_count - 1}]
set by_x {}
foreach flop $core_flops {
    lappend by_x [list [lindex [[lindex $flop 0] getLocation] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set strip {}
    foreach entry [lrange $by_x $first $last] {
        lappend strip [lindex $entry 1]
    }
    lappend chains [serpentine $strip $micron]
}

# Stitch
# SDFH has only QN, so each chain inverts at every flop. A chain never ends on
# a synchronizer's first stage: the last flop that is not one moves to the end.
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set length [llength $flops]
    if {$length == 0} {
        utl::error FLW 911 "Scan chain $chain is empty"
    }
    if {[lindex $flops end 1]} {
        set safe [expr {$length - 1}]
        while {$safe >= 0 && [lindex $flops $safe 1]} {
            incr safe -1
        }
        if {$safe < 0} {
            utl::error FLW 913 "Scan chain $chain holds only synchronizer first stages"
        }
        set flops [concat [lreplace $flops $safe $safe] [list [lindex $flops $safe]]]
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
    }
    $bterm connect $previous
    set longest [expr {max($longest, $length)}]
    puts "Scan chain $chain: $length flops"
}
puts "Scan stitch: $chain_count chains, [llength $apb_flops] pclk flops, [llength $core_flops] core-family flops, longest $longest"
if {$longest > 1500} {
    utl::warn FLW 912 "A scan chain holds $longest flops, above 1500"
}
