name,figure,value
usrx,bench_throughput_msps,819.2
usrx,cell_area_um2,21357.9
usrx,core_area_um2,118694
usrx,die_area_um2,120559
usrx,excepted_endpoints,340
usrx,exceptions,12
usrx,hold_slack_ns,0.002059
usrx,max_delays_ns,11
usrx,period_ns,1
usrx,power_mw,83.0956
usrx,setup_slack_ns,0.0084
usrx,synth_cells,119762
usrx,timed_endpoints,137992
usrx,wire_length_um,1.07127e+06
