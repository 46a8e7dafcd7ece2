# Routing of the timing ECO's changed nets
# The detailed router visits every worker of the block even when a few
# hundred nets lack wires, which took 53 minutes and the full route's memory.
# In a scratch database read from the ECO's DEF, every net that keeps its
# wires becomes a special net whose shapes are fixed, so only the changed
# nets are routed. Their wiring is spliced into the ECO's DEF afterwards
# (flow/def_splice.py), and the fill phase reads that DEF back.
source $::env(SCRIPTS_DIR)/util.tcl
set phase $::env(USRX_ECO_PHASE)
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

if {$phase eq "check"} {
    source [file join [file dirname [info script]] eco_check.tcl]
    exit
}

if {$phase eq "route"} {
    # Pass 1 reads the ECO's DEF, pass 2 the first pass's (which leaves the
    # nets to route again without wiring), and each later pass the spliced
    # DEF with the nets that the check named stripped of their wiring.
    set pass $::env(USRX_ECO_PASS)
    read_def $::env(USRX_ECO_INPUT)
    set block [ord::get_db_block]
    if {[info exists ::env(USRX_ECO_RELEASE)] && $::env(USRX_ECO_RELEASE) ne ""} {
        set file [open $::env(USRX_ECO_RELEASE) r]
        set names [split [string trim [read $file]] "\n"]
        close $file
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                error "ECO route: net $name to route again is not a wired net"
            }
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO route: [llength $names] nets to route again from the check"
    }

    # Held nets as fixed special wiring
    # A net read from a DEF is special only if it came from SPECIALNETS, so
    # every other net with a wire is held.
    set held 0
    set boxes 0
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWirePathItr_begin $path_itr $wire
        while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr boxes
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    set open 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    puts "ECO route: $held nets held as $boxes fixed shapes, $open nets to route"
    if {$open == 0} {
        error "ECO route: no net to route"
    }

    # Routing pass
    # A held wire can block a new pin's access, and the router cannot move it:
    # three such shorts on M2 stayed from the 7th iteration to the 15th. The
    # held nets named in the markers left after a pass lose their wiring, and
    # the next pass, a session of its own, routes them. A second global route
    # in the same session gave guides that miss their pins (DRT-0218). Global
    # route allows congestion, since the fixed shapes take much of its
    # capacity.
    source $::env(FASTROUTE_TCL)
    set route_args ""
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    set drc_report $::env(REPORTS_DIR)/6_eco_drc_$pass.rpt
    file delete $drc_report $results/6_0_route_$pass.clean
    global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(USRX_ECO_ITERATIONS) {*}$route_args
    set report [open $drc_report r]
    set markers [read $report]
    close $report
    set violations [regexp -all -line {^violation type:} $markers]
    puts "ECO route: pass $pass left $violations violations"
    if {$violations > 0} {
        set released {}
        foreach {match name} [regexp -all -inline -line {net:(\S+)} $markers] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $released} {
                $net destroySWires
                $net clearSpecial
                lappend released $name
            }
        }
        puts "ECO route: pass $pass released [llength $released] held nets: [lrange $released 0 9]"
        if {[llength $released] == 0} {
            error "ECO route: $violations violations left"
        }
    }
    write_def $results/6_0_route_$pass.def
    if {$violations == 0} {
        close [open $results/6_0_route_$pass.clean w]
    }
    exit
}

# Fill of the spliced database
# Supply connections are database objects that a DEF does not carry.
read_def $results/6_0_patched.def
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
write_db $results/6_1_fill.odb
