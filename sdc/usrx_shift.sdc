# Scan shift mode, every clock at 100 MHz
set core_period 10000
set half_period 10000
set qtr_period 10000
set apb_period 10000
set half_edges {1 2 3}
set qtr_edges {1 2 3}
set scan_share 0.4

# test_mode holds every divider gate open, so clk_half and clk_qtr pass each
# clk_core pulse and share its waveform.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan inputs of every flop and opens the power-saving gates.
set_case_analysis 1 [get_ports scan_en]

source sdc/usrx_common.sdc
