# Functional mode
set core_period 1000
set half_period 2000
set qtr_period 4000
set apb_period 10000
set half_edges {1 2 5}
set qtr_edges {1 2 9}

# Outside shift the core chains' ends only show the last flop of a chain,
# which nothing reads, so their ports get a tenth of the period.
set scan_share 0.1

# The flow sets USRX_SCAN_FREE and reads this file with both test pins free,
# so that its repair also sees the shift paths through the scan inputs.
if {![info exists ::env(USRX_SCAN_FREE)]} {
    # test_mode is high only in the scan modes, where it opens every divider gate.
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is high only while the chains shift.
    set_case_analysis 0 [get_ports scan_en]
}

source sdc/usrx_common.sdc
