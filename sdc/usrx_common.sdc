# Shared constraints of usrx, in ps and fF; the mode file sets the periods first
source /opt/signoff/sdc.tcl

## clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

## clk_half
# The divider gates are ICG cells on clk_core, so clk_half is a branch of the
# clk_core tree and is declared on the gate outputs with the port as source.
# The clock tree may clone a gate per leaf, and u_icg* takes the clones too.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges $half_edges \
    [get_pins {u_clocking.u_half_gate_estimator.u_icg*/GCLK u_clocking.u_half_gate_estimate_table.u_icg/GCLK u_clocking.u_half_gate_user_table.u_icg/GCLK}]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

## clk_qtr
# Same construction as clk_half, with one gate for the LLR output stage.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges $qtr_edges \
    [get_pins u_clocking.u_qtr_gate_output.u_icg*/GCLK]
set_clock_uncertainty -setup [expr {0.03 * $qtr_period}] [get_clocks clk_qtr]
set_clock_uncertainty -hold 10 [get_clocks clk_qtr]

## pclk
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

## Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they take 10% either way.
foreach sram {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

## Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Signal ports only: after the clock tree the supply ports are ports too.
set_load 4 [concat [all_inputs] [all_outputs]]

## FFT input and divider alignment, clk_core
set core_reference [at_mean_arrival clk_core]
set core_inputs [get_ports {fft_* div_sync}]
set_input_delay {*}$core_reference -max 400 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 400 [get_ports div_phase*]
set_output_delay {*}$core_reference -min 0 [get_ports div_phase*]

## LLR output, clk_qtr
set qtr_reference [at_mean_arrival clk_qtr]
set llr_outputs [get_ports -filter "direction == output" llr_*]
set_output_delay {*}$qtr_reference -max 1600 $llr_outputs
set_output_delay {*}$qtr_reference -min 0 $llr_outputs
set_input_delay {*}$qtr_reference -max 2000 [get_ports llr_ready]
set_input_delay {*}$qtr_reference -min 0 [get_ports llr_ready]

## APB, pclk
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

## Scan chains
# Chain 0 holds the pclk flops and every other chain the core-family flops.
set scan_core_inputs {}
foreach port [get_ports {scan_in[*]}] {
    if {[get_name $port] ne {scan_in[0]}} {
        lappend scan_core_inputs $port
    }
}
set scan_core_outputs {}
foreach port [get_ports {scan_out[*]}] {
    if {[get_name $port] ne {scan_out[0]}} {
        lappend scan_core_outputs $port
    }
}
set_input_delay {*}$core_reference -max [expr {$scan_share * $core_period}] $scan_core_inputs
set_input_delay {*}$core_reference -min 0 $scan_core_inputs
set_output_delay {*}$core_reference -max [expr {$scan_share * $core_period}] $scan_core_outputs
set_output_delay {*}$core_reference -min 0 $scan_core_outputs
set_input_delay {*}$apb_reference -max [expr {0.4 * $apb_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_reference -max [expr {0.4 * $apb_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[0]}]

## Resets
# core_rst_n is asynchronous to everything and enters only the clk_core reset
# synchronizer, so it gets a bound of one core period instead of a clocked budget.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Hold against an asynchronous pin has no meaning; the synchronizer takes the metastability.
set_false_path -hold -from [get_ports core_rst_n]

# presetn is asynchronous and enters only the pclk reset synchronizer, bounded likewise.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $core_period
# No hold relation exists for an asynchronous pin.
set_false_path -hold -from [get_ports presetn]

## APB crossing, pclk and core
# Request and acknowledge pass two-stage synchronizers, and the address and data
# beside them are held stable until the far side has seen the handshake, so every
# path between the domains is bounded to one core period rather than timed
# against an arbitrary phase of two unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_core clk_half clk_qtr}] $core_period
# The same bound applies to the acknowledge and the read data going back.
set_max_delay -ignore_clock_latency -from [get_clocks {clk_core clk_half clk_qtr}] -to [get_clocks pclk] $core_period

# Between the two asynchronous clocks there is no hold relation to keep: the
# synchronizer first stages take any phase, and the data beside them is
# already stable when sampled. The hold side is therefore dropped between the
# clocks, while the bounds above keep the setup side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_half clk_qtr}]
# The same holds for the acknowledge and read data going back to pclk.
set_false_path -hold -from [get_clocks {clk_core clk_half clk_qtr}] -to [get_clocks pclk]
