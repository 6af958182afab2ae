name,figure,value
daq_top,bench_event_cycles,18
daq_top,cell_area_um2,456140
daq_top,core_area_um2,7.43588e+06
daq_top,die_area_um2,7.48177e+06
daq_top,excepted_endpoints,876
daq_top,exceptions,27
daq_top,hold_slack_ns,0.082748
daq_top,max_delays_ns,67.0293
daq_top,period_ns,6.23752
daq_top,power_mw,179.592
daq_top,setup_slack_ns,0.527613
daq_top,synth_cells,12039
daq_top,timed_endpoints,39228
daq_top,wire_length_um,2.58504e+06
daq_top_eco1,bench_event_cycles,18
daq_top_eco1,cell_area_um2,484779
daq_top_eco1,core_area_um2,7.43588e+06
daq_top_eco1,die_area_um2,7.48177e+06
daq_top_eco1,excepted_endpoints,812
daq_top_eco1,exceptions,27
daq_top_eco1,hold_slack_ns,0.043629
daq_top_eco1,max_delays_ns,67.0293
daq_top_eco1,period_ns,6.23752
daq_top_eco1,power_mw,251.026
daq_top_eco1,setup_slack_ns,0.22693
daq_top_eco1,synth_cells,12745
daq_top_eco1,timed_endpoints,37200
daq_top_eco1,wire_length_um,2.57913e+06
link_pair,bench_event_cycles,18
link_pair,cell_area_um2,369285
link_pair,core_area_um2,1.31077e+06
link_pair,die_area_um2,1.32379e+06
link_pair,excepted_endpoints,920
link_pair,exceptions,15
link_pair,hold_slack_ns,0.051678
link_pair,max_delays_ns,29.5243
link_pair,period_ns,6.23752
link_pair,power_mw,37.1082
link_pair,setup_slack_ns,0.057609
link_pair,synth_cells,13970
link_pair,timed_endpoints,30510
link_pair,wire_length_um,1.59645e+06
link_pair_eco1,bench_event_cycles,18
link_pair_eco1,cell_area_um2,380434
link_pair_eco1,core_area_um2,1.31077e+06
link_pair_eco1,die_area_um2,1.32379e+06
link_pair_eco1,excepted_endpoints,880
link_pair_eco1,exceptions,15
link_pair_eco1,hold_slack_ns,0.057233
link_pair_eco1,max_delays_ns,29.5243
link_pair_eco1,period_ns,6.23752
link_pair_eco1,power_mw,53.9866
link_pair_eco1,setup_slack_ns,0.072653
link_pair_eco1,synth_cells,16559
link_pair_eco1,timed_endpoints,29453
link_pair_eco1,wire_length_um,1.80287e+06
