name,figure,value
usrx,bench_throughput_msps,819.2
usrx,cell_area_um2,21840.4
usrx,core_area_um2,118694
usrx,die_area_um2,120559
usrx,excepted_endpoints,340
usrx,exceptions,12
usrx,hold_slack_ns,0.005004
usrx,max_delays_ns,11
usrx,period_ns,1
usrx,power_mw,84.4586
usrx,setup_slack_ns,0.005938
usrx,synth_cells,121368
usrx,timed_endpoints,139996
usrx,wire_length_um,1.11114e+06
