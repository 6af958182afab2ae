name,figure,value
daq_top,bench_event_cycles,18
daq_top,cell_area_um2,477454
daq_top,core_area_um2,7.43588e+06
daq_top,die_area_um2,7.48177e+06
daq_top,excepted_endpoints,812
daq_top,exceptions,27
daq_top,hold_slack_ns,0.099718
daq_top,max_delays_ns,67.0293
daq_top,period_ns,6.23752
daq_top,power_mw,250.512
daq_top,setup_slack_ns,0.089818
daq_top,synth_cells,12745
daq_top,timed_endpoints,37200
daq_top,wire_length_um,2.53687e+06
link_pair,bench_event_cycles,18
link_pair,cell_area_um2,379074
link_pair,core_area_um2,1.31077e+06
link_pair,die_area_um2,1.32379e+06
link_pair,excepted_endpoints,880
link_pair,exceptions,15
link_pair,hold_slack_ns,0.097969
link_pair,max_delays_ns,27.0293
link_pair,period_ns,6.23752
link_pair,power_mw,53.8368
link_pair,setup_slack_ns,0.161025
link_pair,synth_cells,16602
link_pair,timed_endpoints,29417
link_pair,wire_length_um,1.79259e+06
