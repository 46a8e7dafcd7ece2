# Hold repair after the tree, one corner a session
# The flow's "run" target calls this with CORNERS set to slow, then fast.
# With both corners in one session the divided clocks take the slow latency
# up to their gates, and hold repair would pad paths that miss at neither.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(USRX_REPAIR_INPUT) 4_cts.sdc

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(USRX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
# The platform's *xp* pattern bars the HB delay cells with the weak cells.
# A delay cell gives a hold path two to three times a BUFx2's delay in about
# the same area, so freeing them cuts the count of hold cells by the pin.
if {$::env(USRX_HOLD_DELAY_CELLS)} {
    unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
}

proc report_slack {label} {
    puts "Hold repair $label: setup endpoints [sta::endpoint_violation_count max], worst [sta::worst_slack_cmd max];\
        hold endpoints [sta::endpoint_violation_count min], worst [sta::worst_slack_cmd min]"
}
report_slack "$::env(CORNERS) before"

repair_timing -hold -hold_margin $::env(USRX_HOLD_MARGIN) -verbose
detailed_placement {*}$::env(USRX_DPL_ARGS)
check_placement -verbose
estimate_parasitics -placement
report_slack "$::env(CORNERS) after"

# Hold buffers come without supply connections
global_connect
write_db $::env(RESULTS_DIR)/$::env(USRX_REPAIR_OUTPUT)
