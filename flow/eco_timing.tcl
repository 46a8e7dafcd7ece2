# Timing ECO on the routed block, one corner a session
# The flow's "run" target calls this once a phase: the SRAM clock branches,
# threshold-voltage swaps with only the fast corner loaded and then with only
# the slow one, repair with only the slow corner, repair with only the fast
# one, then routing. With both corners in one session the divided clocks take
# the slow latency up to their gates, and hold repair would then pad paths
# that miss at neither corner.
source $::env(SCRIPTS_DIR)/load.tcl

set phase $::env(USRX_ECO_PHASE)
set inputs [dict create branch 6_0_routed vt_fast 6_0_branch vt_slow 6_0_vt_fast slow 6_0_vt_slow fast 6_0_slow \
    route 6_0_fast]
set input [dict get $inputs $phase]
load_design $input.odb 6_0_routed.sdc

# Routing of the changed nets
# The repair phases leave the nets they changed without wires. Global route
# runs on the whole block here, since its incremental mode stops on a net of
# a loaded database that has guides but no wire (GRT-0703 after the branch
# phase); detailed route then keeps every net that still has its wire and
# routes the others. The router visits the whole block and takes the full
# route's memory (43.6 GB) whatever its thread count, so it runs in a session
# of its own that can be started again alone.
# The detailed router runs its own pin access, so the global router goes
# without one (it cost another 9 minutes).
if {$phase eq "route"} {
    # Pins without access
    # The router can stop on a pin of an unchanged net that has no access
    # point left (DRT-1231, scan enable pins of map registers in the clean
    # run of 9efbe5b). The Makefile then runs this phase again with every
    # such pin listed, and their nets are routed anew.
    if {[info exists ::env(USRX_ECO_REWIRE_FILE)] && $::env(USRX_ECO_REWIRE_FILE) ne ""} {
        set pins [open $::env(USRX_ECO_REWIRE_FILE)]
        foreach name [split [string trim [read $pins]] "\n"] {
            set slash [string last / $name]
            set inst [[ord::get_db_block] findInst [string range $name 0 $slash-1]]
            if {$inst eq "NULL" || [$inst findITerm [string range $name $slash+1 end]] eq "NULL"} {
                error "ECO route: pin $name not found"
            }
            set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "ECO route: net [$net getName] of $name routed anew"
        }
        close $pins
    }

    # Wide-wire nets routed anew on their own guides
    # The detailed router reads a kept wire at its layer's default width and
    # drops the path's rule, so a kept 160 nm clock wire looked 32 nm wide and
    # the clean run of 9b9cd7d got new M6 wires on the track beside it (four
    # shorts at sign-off, none seen by the router). Routed in this session,
    # the rule's nets keep their width and spacing, as in the main route.
    # They keep the main global route's guides too: on this session's new
    # guides the clean run of 5feb1d2 moved 1.3 mm of them from the wide M6
    # and M7 wires to narrow M3 to M5 and read 24.6 ps more clk_core
    # insertion at SS, 20.9 ps more skew.
    # A rule that keeps the default widths, such as the tree builder's
    # spacing rule, leaves its nets' wires in place.
    set wide_rules {}
    foreach rule [[ord::get_db_block] getNonDefaultRules] {
        foreach layer [[ord::get_db_tech] getLayers] {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
                lappend wide_rules [$rule getName]
                break
            }
        }
    }
    puts "ECO route: rules wider than the layers' default width: [llength $wide_rules] ($wide_rules)"

    set wide_guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $wide_rules [$rule getName]] < 0} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
        }
        if {$guides eq {}} {
            error "ECO route: wide-wire net [$net getName] has no guides to keep"
        }
        dict set wide_guides [$net getName] $guides
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: [dict size $wide_guides] nets on a wide rule routed anew on their own guides"

    set open 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    puts "ECO route: $open nets to route"
    if {$open == 0} {
        filler_placement $::env(FILL_CELLS)
        global_connect
        write_db $::env(RESULTS_DIR)/6_1_fill.odb
        exit
    }
    source $::env(FASTROUTE_TCL)
    set access_args ""
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    dict for {name guides} $wide_guides {
        set net [[ord::get_db_block] findNet $name]
        $net clearGuides
        foreach guide $guides {
            odb::dbGuide_create $net {*}$guide
        }
    }
    set route_args $access_args
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args

    # Steps of the router
    # The stock schedule's second and third iterations reroute every net that
    # has no kept wire, and the second visited the whole block again (25
    # minutes) with 446 markers to mend. The first step here is the stock
    # first iteration, which routes the nets without wires and keeps the rest.
    # Each later step mends markers with the stock schedule's later costs
    # (route shape 8, marker 32), over the parts around them once there are
    # at most 100. Ripup mode 3 is the incremental one, 0 the markers only.
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    puts "ECO route: step 0 left [drt::detailed_route_num_drvs] violations"
    set step 1
    foreach offset {-2 -5 0 -1 -2 -3 -4 -5 -6 0 -1 -2 -3 -4 -5 -6} {
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
        drt::step_dr 7 $offset 8 8 32 16 0.95 0 0
        puts "ECO route: step $step left [drt::detailed_route_num_drvs] violations"
        incr step
    }
    drt::step_end
    set violations [drt::detailed_route_num_drvs]
    if {$violations != 0} {
        error "ECO route: $violations violations left after $step steps"
    }
    check_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

set block [ord::get_db_block]
proc report_slack {label} {
    puts "ECO $label: setup endpoints [sta::endpoint_violation_count max], worst [sta::worst_slack_cmd max];\
        hold endpoints [sta::endpoint_violation_count min], worst [sta::worst_slack_cmd min]"
}

# Legalisation and rewiring of the changes
# Only new and resized cells move. Nets of new, moved or resized cells lose
# their wires; the route phase routes them again. A cell that only changed its
# threshold-voltage flavour keeps its footprint and pins, so it counts as
# unchanged.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

proc eco_commit {phase before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        if {[footprint [lindex [dict get $before $name] 1]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] location master
            if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
                continue
            }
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
}

# Cell positions and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# SRAM clock branches that the clock tree step left long
# A phase of its own, without timing: the global router of a later session
# then takes the new nets' routes from the database like any other's.
if {$phase eq "branch"} {
    source [file join [file dirname [info script]] sram_branch.tcl]
    set split [sram_branch_repeat $::env(USRX_SRAM_BRANCH_SPACING) BUFx12f_ASAP7_75t_L]
    puts "ECO branch: [llength $split] SRAM clock branches repeated"
    foreach net $split {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    eco_commit $phase $before
    write_db $::env(RESULTS_DIR)/6_0_branch.odb
    exit
}

# Extraction of the routed nets only
# A net without its routed wire (one that this ECO rewired or that an earlier
# phase touched) is left out of the extraction and keeps its placement
# estimate; so is a net that the repair changes later.
proc routed_spef {spef out} {
    set unrouted [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            dict set unrouted [$net getName] 1
        }
    }
    set in [open $spef r]
    set to [open $out w]
    set names [dict create]
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$skip} {
            if {[string match "\*END*" $line]} {
                set skip 0
            }
            continue
        }
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
            dict set names "*$index" [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET (\S+) } $line -> token]} {
            set name [expr {[dict exists $names $token] ? [dict get $names $token] : [string map {\\ ""} $token]}]
            if {[dict exists $unrouted $name]} {
                set skip 1
                incr dropped
                continue
            }
        }
        puts $to $line
    }
    close $in
    close $to
    puts "ECO $::phase: [dict size $unrouted] nets without wires, $dropped left out of the extraction"
}

# Port budgets follow the built tree, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(USRX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
routed_spef $::env(RESULTS_DIR)/6_0_routed.spef $::env(RESULTS_DIR)/6_0_${phase}_routed.spef
read_spef $::env(RESULTS_DIR)/6_0_${phase}_routed.spef

# Port budgets from the routed clock arrivals
# The SDC's port budgets take a reference register at the mean clock
# arrival when they are read. Read before the extraction, they took one
# 14.5 ps early at SS, so fft_i[8] read +11.5 ps of setup here and -3.0 ps
# at sign-off (clean run of commit d72e2d9). The SDC is read again on the
# extracted arrivals, then the SPEF, since the SDC's loads undo it.
read_sdc $::env(USRX_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_0_${phase}_routed.spef
report_slack "$phase before"

# Repair with the flow's cell choice
# The database keeps no dont-use list, so the session sets it again, with the
# hold sessions' delay cells free.
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(USRX_HOLD_DELAY_CELLS)} {
    unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
}

# Threshold-voltage swaps
# A swap between the LVT, RVT and SLVT flavours of a cell keeps its footprint
# and pins, so it needs no routing. At FF every cell that drives a point of a
# path short of the hold margin, launching registers included, takes the RVT
# flavour, in up to six rounds. At SS a swap on a path short of the setup
# margin is taken back, setup takes faster flavours on the paths that still
# miss, and hold gets the same rounds as at FF, less any swap that would
# leave the cell's setup slack short of the setup margin. The repair phases
# after mend what is left.
#
# A path's pins begin at the clock source, through the clock tree to the
# launching register, so the clock network's buffers, gates and dividers are
# kept out: a slower flavour there delays every register behind it (the
# clean run of commit 1c32993 swapped them and read 515.7 ps of clk_core
# insertion at SS against 422.6 before the ECO).
proc data_driver {pin} {
    return [expr {![$pin is_top_level_port] && [$pin is_driver] && ![sta::is_clock $pin]}]
}

proc slower_swaps {margin {setup_margin ""}} {
    set swaps {}
    for {set round 1} {$round <= 6} {incr round} {
        # Paths go stale once timing is updated, so the drivers are gathered
        # first
        set drivers [dict create]
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                if {[data_driver $pin]} {
                    dict set drivers [get_full_name $pin] 1
                }
            }
        }
        set count 0
        foreach driver [dict keys $drivers] {
            set inst [sta::sta_to_db_inst [[get_pins $driver] instance]]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
                continue
            }
            set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
            if {$slower eq "NULL"} {
                continue
            }
            $inst swapMaster $slower
            if {$setup_margin ne "" && [get_property [get_pins $driver] slack_max] < $setup_margin} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            lappend swaps [list [$inst getName] $master]
            incr count
        }
        puts "ECO $::phase: hold round $round, $count cells swapped"
        if {$count == 0} {
            break
        }
    }
    return $swaps
}

# repair_timing's own swap move stops on the SPEF's parasitics once cells
# have changed (EST-0104), so setup takes faster flavours the same way.
proc faster_swaps {margin} {
    for {set round 1} {$round <= 6} {incr round} {
        set count 0
        foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                if {![data_driver $pin]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour]} {
                    continue
                }
                set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
                if {$faster eq "NULL"} {
                    continue
                }
                $inst swapMaster $faster
                incr count
            }
        }
        puts "ECO $::phase: setup round $round, $count cells swapped"
        if {$count == 0} {
            break
        }
    }
}

if {$phase eq "vt_fast"} {
    set swaps [slower_swaps $::env(USRX_ECO_HOLD_MARGIN)]
    set file [open $::env(RESULTS_DIR)/6_0_vt_swaps.txt w]
    foreach swap $swaps {
        puts $file $swap
    }
    close $file
    report_slack "$phase after [llength $swaps] swaps"
    write_db $::env(RESULTS_DIR)/6_0_$phase.odb
    exit
}

if {$phase eq "vt_slow"} {
    set originals [dict create]
    set file [open $::env(RESULTS_DIR)/6_0_vt_swaps.txt r]
    while {[gets $file line] >= 0} {
        dict set originals {*}$line
    }
    close $file
    set reverted 0
    for {set round 1} {$round <= 6} {incr round} {
        set count 0
        foreach path_end [find_timing_paths -path_delay max -slack_max $::env(USRX_ECO_SETUP_MARGIN) -group_path_count 5000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                if {![data_driver $pin]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                set name [$inst getName]
                if {[dict exists $originals $name]} {
                    $inst swapMaster [[ord::get_db] findMaster [dict get $originals $name]]
                    dict unset originals $name
                    incr count
                }
            }
        }
        incr reverted $count
        if {$count == 0} {
            break
        }
    }
    report_slack "$phase with the FF swaps, $reverted taken back"
    faster_swaps $::env(USRX_ECO_SETUP_MARGIN)
    set swaps [slower_swaps $::env(USRX_ECO_HOLD_MARGIN) $::env(USRX_ECO_SETUP_MARGIN)]
    report_slack "$phase after [llength $swaps] hold swaps"
    write_db $::env(RESULTS_DIR)/6_0_$phase.odb
    exit
}

if {$phase eq "slow"} {
    repair_design
    repair_timing -setup -setup_margin $::env(USRX_ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(USRX_ECO_HOLD_MARGIN) -verbose
eco_commit $phase $before
report_slack "$phase after, placement estimates of the changed nets"

write_db $::env(RESULTS_DIR)/6_0_$phase.odb
