# Timing ECO on the routed block, one corner a session
# The flow's "run" target calls this three times: repair with only the slow
# corner loaded, repair with only the fast one, then routing. With both
# corners in one session the divided clocks take the slow latency up to their
# gates, and hold repair would then pad paths that miss at neither corner.
source $::env(SCRIPTS_DIR)/load.tcl

set phase $::env(USRX_ECO_PHASE)
set inputs [dict create slow 6_0_routed fast 6_0_slow route 6_0_fast]
set input [dict get $inputs $phase]
load_design $input.odb 6_0_routed.sdc

# Routing of the changed nets, as in the flow's detailed route stage
# The router takes about 30 GB here whatever its thread count, so it runs in
# a session of its own that can be started again alone.
if {$phase eq "route"} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    check_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

# Port budgets follow the built tree, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(USRX_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_0_routed.spef

set block [ord::get_db_block]
proc report_slack {label} {
    puts "ECO $label: setup endpoints [sta::endpoint_violation_count max], worst [sta::worst_slack_cmd max];\
        hold endpoints [sta::endpoint_violation_count min], worst [sta::worst_slack_cmd min]"
}
report_slack "$phase before"

# Cell positions and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$phase eq "slow"} {
    repair_design
    repair_timing -setup -setup_margin $::env(USRX_ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(USRX_ECO_HOLD_MARGIN) -verbose
# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, moved or resized cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO $phase: [dict size $touched] nets to route again"
global_route -end_incremental
report_slack "$phase after, global route parasitics"

write_db $::env(RESULTS_DIR)/6_0_$phase.odb
