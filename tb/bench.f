model/daq_model_pkg.sv
tb/bench_pkg.sv
tb/serializer_clock_mux.sv
tb/link_source.sv
tb/fast_command_source.sv
tb/downlink_monitor.sv
tb/readout_sink.sv
tb/ring_master.sv
tb/daq_top_tb.sv
