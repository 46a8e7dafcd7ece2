set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drop a tie cell or buffer whose output no longer drives anything.
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        }
    }
    odb::dbInst_destroy $inst
    return 1
}

set scan_enable [port_net $block scan_en]

# Scan flops
# scan_replace fails on asap7, and swapMaster refuses masters with more pins,
# so each DFFHQN is rebuilt in place as the SDFH of the same drive and flavour.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Test enable of the power-saving gates
# Synthesis tied their SE low. The divider gates already have test_mode there.
set test_mode [port_net $block test_mode]
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $test_mode} {
        continue
    }
    if {$net ne "NULL"} {
        $test_enable disconnect
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            }
        }
    }
    $test_enable connect $scan_enable
    incr gates
}
set removed 0
foreach inst [lsort -unique $ties] {
    incr removed [remove_if_unloaded $inst]
}

puts "Scan swap: $swapped flops to SDFH, $gates clock gates on scan_en, $removed tie cells removed"
