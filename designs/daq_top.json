{
  "top": "daq_top",
  "files": [
    "rtl/daq_pkg.sv",
    "rtl/gf16_pkg.sv",
    "rtl/top_crc_pkg.sv",
    "rtl/bx_markers.sv",
    "rtl/capture_half.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/clock_root_gate.sv",
    "rtl/clock_test_mux.sv",
    "rtl/config_load.sv",
    "rtl/crc32_d64.sv",
    "rtl/daq_top.sv",
    "rtl/derandomizer.sv",
    "rtl/descrambler58.sv",
    "rtl/downlink_tx.sv",
    "rtl/event_builder.sv",
    "rtl/fast_command.sv",
    "rtl/frame_aligner.sv",
    "rtl/header_search.sv",
    "rtl/latency_buffer.sv",
    "rtl/link_counters.sv",
    "rtl/link_pair.sv",
    "rtl/link_rx.sv",
    "rtl/pair_counter.sv",
    "rtl/pair_fc_capture.sv",
    "rtl/pair_regs.sv",
    "rtl/pulse_sync.sv",
    "rtl/readout_stream.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_dual.sv",
    "rtl/ring_node.sv",
    "rtl/rs15_correct.sv",
    "rtl/rs15_syndrome.sv",
    "rtl/rs7_encode.sv",
    "rtl/scrambler36.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_512x64.sv",
    "rtl/status_snapshot.sv",
    "rtl/sync_bit.sv",
    "rtl/top_bx_phase.sv",
    "rtl/top_rate_control.sv",
    "rtl/top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_160", "period_ns": 6.237525, "target_ns": 6.237525},
    {"port": "clk_120", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "clk_80", "period_ns": 12.47505, "target_ns": 12.47505},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "test_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_word_n", "active": "low", "sync": false},
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "daq_top_tb",
    "files": [
      "build/bench/model/daq_model_pkg.sv",
      "build/bench/tb/bench_pkg.sv",
      "build/bench/tb/serializer_clock_mux.sv",
      "build/bench/tb/link_source.sv",
      "build/bench/tb/fast_command_source.sv",
      "build/bench/tb/downlink_monitor.sv",
      "build/bench/tb/readout_sink.sv",
      "build/bench/tb/ring_master.sv",
      "build/bench/tb/daq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=full",
      "+test=half",
      "+test=workload",
      "+test=rs_errors",
      "+test=backpressure",
      "+test=reset_word",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_ring",
      "+test=latency",
      "+test=ring",
      "+test=rate_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench/model/daq_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "link_pair"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/daq_top/setup.tcl",
    "sdc": ["constraints/daq_top/flow.sdc"]
  },
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
