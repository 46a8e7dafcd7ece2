source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# Power-saving clock gates
# Only registers on the clk_core port are gated. The enables of every other
# register go back into logic first, because a gate on a divided clock would
# stand in series with a divider gate. The SE pin is tied low here and joined
# to scan_en after the floorplan.
select -set other_registers t:*DFFE* w:clk_core {%co:+[C]} %d
dffunmap -ce-only @other_registers
select -clear
clockgate -pos $::env(USRX_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 8
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(USRX_CLOCK_GATE)

# Flip-flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
