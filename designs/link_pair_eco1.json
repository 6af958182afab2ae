{
  "top": "link_pair",
  "files": [
    "build/eco1/src/rtl/daq_pkg.sv",
    "build/eco1/src/rtl/gf16_pkg.sv",
    "build/eco1/src/rtl/config_load.sv",
    "build/eco1/src/rtl/descrambler58.sv",
    "build/eco1/src/rtl/downlink_tx.sv",
    "build/eco1/src/rtl/frame_aligner.sv",
    "build/eco1/src/rtl/header_search.sv",
    "build/eco1/src/rtl/latency_buffer.sv",
    "build/eco1/src/rtl/link_counters.sv",
    "build/eco1/src/rtl/link_pair.sv",
    "build/eco1/src/rtl/link_rx.sv",
    "build/eco1/src/rtl/pair_counter.sv",
    "build/eco1/src/rtl/pair_fc_capture.sv",
    "build/eco1/src/rtl/pair_regs.sv",
    "build/eco1/src/rtl/pulse_sync.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/ring_node.sv",
    "build/eco1/src/rtl/rs15_correct.sv",
    "build/eco1/src/rtl/rs15_syndrome.sv",
    "build/eco1/src/rtl/rs7_encode.sv",
    "build/eco1/src/rtl/scrambler36.sv",
    "build/eco1/src/rtl/secded_encode.sv",
    "build/eco1/src/rtl/sram_512x64.sv",
    "build/eco1/src/rtl/status_snapshot.sv",
    "build/eco1/src/rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_word", "period_ns": 6.237525, "target_ns": 6.237525},
    {"port": "clk_core", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "clk_tx", "period_ns": 12.47505, "target_ns": 12.47505},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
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
      "build/eco1/src/rtl/top_crc_pkg.sv",
      "build/eco1/src/rtl/bx_markers.sv",
      "build/eco1/src/rtl/capture_half.sv",
      "build/eco1/src/rtl/clock_gate.sv",
      "build/eco1/src/rtl/clock_mux_glitchfree.sv",
      "build/eco1/src/rtl/clock_root_gate.sv",
      "build/eco1/src/rtl/clock_test_mux.sv",
      "build/eco1/src/rtl/crc32_d64.sv",
      "build/eco1/src/rtl/daq_top.sv",
      "build/eco1/src/rtl/derandomizer.sv",
      "build/eco1/src/rtl/event_builder.sv",
      "build/eco1/src/rtl/fast_command.sv",
      "build/eco1/src/rtl/readout_stream.sv",
      "build/eco1/src/rtl/secded_decode.sv",
      "build/eco1/src/rtl/top_bx_phase.sv",
      "build/eco1/src/rtl/top_rate_control.sv",
      "build/eco1/src/rtl/top_regs.sv",
      "build/eco1/src/model/daq_model_pkg.sv",
      "build/eco1/src/tb/bench_pkg.sv",
      "build/eco1/src/tb/serializer_clock_mux.sv",
      "build/eco1/src/tb/link_source.sv",
      "build/eco1/src/tb/fast_command_source.sv",
      "build/eco1/src/tb/downlink_monitor.sv",
      "build/eco1/src/tb/readout_sink.sv",
      "build/eco1/src/tb/ring_master.sv",
      "build/eco1/src/tb/daq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_pair0",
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
  "model": "build/eco1/src/model/daq_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/link_pair/setup.tcl",
    "sdc": ["constraints/link_pair/flow.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
