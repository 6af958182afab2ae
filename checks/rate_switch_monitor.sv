// ===========================================================================
// rate_switch_monitor.sv : rate-mux pulses and link relock in the netlist
// ===========================================================================

// A finer precision than the cells' keeps the annotated delays to 0.1 ps.
`timescale 1ns/100fs

module rate_switch_monitor;

  import daq_model_pkg::*;
  import bench_pkg::*;

  localparam real BX_NS         = 1000.0 / 40.08;
  localparam real PULSE_LIMIT   = 3.1;
  localparam real DISTORTION_PS = 10.0;
  localparam real RELOCK_LIMIT  = 64.0;

  // An enable counts as steady this long after it last changed
  localparam real STEADY_NS = 30.0;

  // ==========================================================================
  // Clock ports
  // ==========================================================================

  // The testbench drives and samples the ports on its own clocks, which the
  // RTL's registers see at once. The routed registers see the port clocks a
  // tree latency later, and the PHY and the serializer stand for trees of
  // the same latency. The block's PLL clock ports therefore run ahead of the
  // testbench's clocks by the block's mean clock latency (+lead_ps).
  longint     lead_ps;
  logic [2:0] lead_clocks;

  initial begin
    if (!$value$plusargs("lead_ps=%d", lead_ps))
      lead_ps = 0;
  end

  // Edges as the testbench places them, each from the common origin
  task automatic lead_clock(int index, int toggles_per_bx);
    longint previous_ps;
    longint next_ps;
    lead_clocks[index] = 1'b0;
    previous_ps = 0;
    #0;
    for (longint toggle = 0; ; toggle++) begin
      next_ps = toggle_ps(toggle, toggles_per_bx) - lead_ps;
      #((next_ps - previous_ps) * 1ps);
      lead_clocks[index] = daq_top_tb.plls_running ? ~lead_clocks[index] : 1'b0;
      previous_ps = next_ps;
    end
  endtask

  initial lead_clock(0, 8);
  initial lead_clock(1, 6);
  initial lead_clock(2, 4);

  initial begin
    force daq_top_tb.dut.clk_160 = lead_clocks[0];
    force daq_top_tb.dut.clk_120 = lead_clocks[1];
    force daq_top_tb.dut.clk_80  = lead_clocks[2];
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Mux index 0 is the word mux, 1 the core mux. Each gate takes its clock
  // on pin A and its enable on pin B.
  wire [1:0] mux_out;
  wire [1:0] mux_in_a;
  wire [1:0] mux_in_b;
  wire [1:0] mux_enable_a;
  wire [1:0] mux_enable_b;

  assign mux_out[0]      = daq_top_tb.dut.\u_word_mux.gate_out .Y;
  assign mux_in_a[0]     = daq_top_tb.dut.\u_word_mux.gate_a .A;
  assign mux_in_b[0]     = daq_top_tb.dut.\u_word_mux.gate_b .A;
  assign mux_enable_a[0] = daq_top_tb.dut.\u_word_mux.gate_a .B;
  assign mux_enable_b[0] = daq_top_tb.dut.\u_word_mux.gate_b .B;

  assign mux_out[1]      = daq_top_tb.dut.\u_core_mux.gate_out .Y;
  assign mux_in_a[1]     = daq_top_tb.dut.\u_core_mux.gate_a .A;
  assign mux_in_b[1]     = daq_top_tb.dut.\u_core_mux.gate_b .A;
  assign mux_enable_a[1] = daq_top_tb.dut.\u_core_mux.gate_a .B;
  assign mux_enable_b[1] = daq_top_tb.dut.\u_core_mux.gate_b .B;

  // Port side of the upper SRAM of every link (link 2K is u_pairK's link a)
  wire [7:0]  entry_clock;
  wire [7:0]  entry_enable;
  wire [7:0]  entry_write;
  wire [63:0] entry_code [8];

  assign entry_clock[0]  = daq_top_tb.dut.u_pair0.\u_link_a.u_buffer.u_sram0.u_macro .A_CLK;
  assign entry_clock[1]  = daq_top_tb.dut.u_pair0.\u_link_b.u_buffer.u_sram0.u_macro .A_CLK;
  assign entry_clock[2]  = daq_top_tb.dut.u_pair1.\u_link_a.u_buffer.u_sram0.u_macro .A_CLK;
  assign entry_clock[3]  = daq_top_tb.dut.u_pair1.\u_link_b.u_buffer.u_sram0.u_macro .A_CLK;
  assign entry_clock[4]  = daq_top_tb.dut.u_pair2.\u_link_a.u_buffer.u_sram0.u_macro .A_CLK;
  assign entry_clock[5]  = daq_top_tb.dut.u_pair2.\u_link_b.u_buffer.u_sram0.u_macro .A_CLK;
  assign entry_clock[6]  = daq_top_tb.dut.u_pair3.\u_link_a.u_buffer.u_sram0.u_macro .A_CLK;
  assign entry_clock[7]  = daq_top_tb.dut.u_pair3.\u_link_b.u_buffer.u_sram0.u_macro .A_CLK;

  assign entry_enable[0] = daq_top_tb.dut.u_pair0.\u_link_a.u_buffer.u_sram0.u_macro .A_MEN;
  assign entry_enable[1] = daq_top_tb.dut.u_pair0.\u_link_b.u_buffer.u_sram0.u_macro .A_MEN;
  assign entry_enable[2] = daq_top_tb.dut.u_pair1.\u_link_a.u_buffer.u_sram0.u_macro .A_MEN;
  assign entry_enable[3] = daq_top_tb.dut.u_pair1.\u_link_b.u_buffer.u_sram0.u_macro .A_MEN;
  assign entry_enable[4] = daq_top_tb.dut.u_pair2.\u_link_a.u_buffer.u_sram0.u_macro .A_MEN;
  assign entry_enable[5] = daq_top_tb.dut.u_pair2.\u_link_b.u_buffer.u_sram0.u_macro .A_MEN;
  assign entry_enable[6] = daq_top_tb.dut.u_pair3.\u_link_a.u_buffer.u_sram0.u_macro .A_MEN;
  assign entry_enable[7] = daq_top_tb.dut.u_pair3.\u_link_b.u_buffer.u_sram0.u_macro .A_MEN;

  assign entry_write[0]  = daq_top_tb.dut.u_pair0.\u_link_a.u_buffer.u_sram0.u_macro .A_WEN;
  assign entry_write[1]  = daq_top_tb.dut.u_pair0.\u_link_b.u_buffer.u_sram0.u_macro .A_WEN;
  assign entry_write[2]  = daq_top_tb.dut.u_pair1.\u_link_a.u_buffer.u_sram0.u_macro .A_WEN;
  assign entry_write[3]  = daq_top_tb.dut.u_pair1.\u_link_b.u_buffer.u_sram0.u_macro .A_WEN;
  assign entry_write[4]  = daq_top_tb.dut.u_pair2.\u_link_a.u_buffer.u_sram0.u_macro .A_WEN;
  assign entry_write[5]  = daq_top_tb.dut.u_pair2.\u_link_b.u_buffer.u_sram0.u_macro .A_WEN;
  assign entry_write[6]  = daq_top_tb.dut.u_pair3.\u_link_a.u_buffer.u_sram0.u_macro .A_WEN;
  assign entry_write[7]  = daq_top_tb.dut.u_pair3.\u_link_b.u_buffer.u_sram0.u_macro .A_WEN;

  assign entry_code[0]   = daq_top_tb.dut.u_pair0.\u_link_a.u_buffer.u_sram0.u_macro .A_DIN;
  assign entry_code[1]   = daq_top_tb.dut.u_pair0.\u_link_b.u_buffer.u_sram0.u_macro .A_DIN;
  assign entry_code[2]   = daq_top_tb.dut.u_pair1.\u_link_a.u_buffer.u_sram0.u_macro .A_DIN;
  assign entry_code[3]   = daq_top_tb.dut.u_pair1.\u_link_b.u_buffer.u_sram0.u_macro .A_DIN;
  assign entry_code[4]   = daq_top_tb.dut.u_pair2.\u_link_a.u_buffer.u_sram0.u_macro .A_DIN;
  assign entry_code[5]   = daq_top_tb.dut.u_pair2.\u_link_b.u_buffer.u_sram0.u_macro .A_DIN;
  assign entry_code[6]   = daq_top_tb.dut.u_pair3.\u_link_a.u_buffer.u_sram0.u_macro .A_DIN;
  assign entry_code[7]   = daq_top_tb.dut.u_pair3.\u_link_b.u_buffer.u_sram0.u_macro .A_DIN;

  // ==========================================================================
  // Mux output pulses
  // ==========================================================================

  // Every pulse counts from the output's first known value, which the
  // reset at power-up sets
  bit  known [2]           = '{default: 1'b0};
  real last_edge_ns [2]    = '{default: -1.0};
  real min_high_ns [2]     = '{default: 1.0e9};
  real min_low_ns [2]      = '{default: 1.0e9};
  int  pulses [2]          = '{default: 0};
  int  short_pulses [2]    = '{default: 0};
  int  unknown_edges [2]   = '{default: 0};

  function automatic void output_edge(int mux, logic value);
    real now_ns;
    real width;
    now_ns = $realtime;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (known[mux])
        unknown_edges[mux]++;
      last_edge_ns[mux] = -1.0;
      return;
    end
    known[mux] = 1'b1;
    if (last_edge_ns[mux] >= 0.0) begin
      width = now_ns - last_edge_ns[mux];
      pulses[mux]++;
      if (value == 1'b0 && width < min_high_ns[mux])
        min_high_ns[mux] = width;
      if (value == 1'b1 && width < min_low_ns[mux])
        min_low_ns[mux] = width;
      if (width < PULSE_LIMIT)
        short_pulses[mux]++;
    end
    last_edge_ns[mux] = now_ns;
  endfunction

  // ==========================================================================
  // Duty-cycle distortion in steady selection
  // ==========================================================================

  // Side 0 is input a (clk_160 or clk_120), side 1 input b (clk_80). The
  // change of a pulse width from the selected mux input to the output is
  // kept as its extremes, high and low pulses alike.
  real input_rise_ns [2][2]  = '{default: '{default: -1.0}};
  real input_fall_ns [2][2]  = '{default: '{default: -1.0}};
  real input_high_ns [2][2]  = '{default: '{default: 0.0}};
  real input_low_ns [2][2]   = '{default: '{default: 0.0}};
  real output_rise_ns [2]    = '{default: -1.0};
  real output_fall_ns [2]    = '{default: -1.0};
  real enable_change_ns [2]  = '{default: 0.0};
  real shift_min_ps [2][2]   = '{default: '{default: 1.0e9}};
  real shift_max_ps [2][2]   = '{default: '{default: -1.0e9}};
  real output_high_ns [2][2] = '{default: '{default: 0.0}};
  real steady_high_ns [2][2] = '{default: '{default: 0.0}};
  int  steady_pulses [2][2]  = '{default: '{default: 0}};

  function automatic void input_edge(int mux, int side, logic value);
    if (value === 1'b1) begin
      if (input_fall_ns[mux][side] >= 0.0)
        input_low_ns[mux][side] = $realtime - input_fall_ns[mux][side];
      input_rise_ns[mux][side] = $realtime;
    end else if (value === 1'b0) begin
      if (input_rise_ns[mux][side] >= 0.0)
        input_high_ns[mux][side] = $realtime - input_rise_ns[mux][side];
      input_fall_ns[mux][side] = $realtime;
    end
  endfunction

  function automatic int selected_side(int mux);
    if (mux_enable_a[mux] === 1'b1 && mux_enable_b[mux] === 1'b0)
      return 0;
    if (mux_enable_a[mux] === 1'b0 && mux_enable_b[mux] === 1'b1)
      return 1;
    return -1;
  endfunction

  function automatic void note_shift(int mux, int side, real shift_ps);
    if (shift_ps < shift_min_ps[mux][side])
      shift_min_ps[mux][side] = shift_ps;
    if (shift_ps > shift_max_ps[mux][side])
      shift_max_ps[mux][side] = shift_ps;
  endfunction

  // A pulse counts when the same side was selected from before the input
  // edge that started it
  function automatic void distortion_edge(int mux, logic value);
    int  side;
    real start_ns;
    side = selected_side(mux);
    if (value === 1'b1) begin
      start_ns = output_fall_ns[mux];
      if (side >= 0 && start_ns >= 0.0 && input_fall_ns[mux][side] >= 0.0
          && start_ns > enable_change_ns[mux] + STEADY_NS)
        note_shift(mux, side, 1000.0 * ($realtime - start_ns - input_low_ns[mux][side]));
      output_rise_ns[mux] = $realtime;
    end else if (value === 1'b0) begin
      start_ns = output_rise_ns[mux];
      if (side >= 0 && start_ns >= 0.0 && start_ns > enable_change_ns[mux] + STEADY_NS) begin
        note_shift(mux, side, 1000.0 * ($realtime - start_ns - input_high_ns[mux][side]));
        output_high_ns[mux][side] += $realtime - start_ns;
        steady_high_ns[mux][side] += input_high_ns[mux][side];
        steady_pulses[mux][side]++;
      end
      output_fall_ns[mux] = $realtime;
    end
  endfunction

  for (genvar mux = 0; mux < 2; mux++) begin : g_mux
    always @(mux_in_a[mux])
      input_edge(mux, 0, mux_in_a[mux]);

    always @(mux_in_b[mux])
      input_edge(mux, 1, mux_in_b[mux]);

    always @(mux_enable_a[mux] or mux_enable_b[mux])
      enable_change_ns[mux] = $realtime;

    always @(mux_out[mux]) begin
      output_edge(mux, mux_out[mux]);
      distortion_edge(mux, mux_out[mux]);
    end
  end

  // ==========================================================================
  // Relock after each rate change
  // ==========================================================================

  // A link has relocked at the first write of a clean entry of the new rate
  // that no other kind of entry follows before the next change.
  real switch_ns        = -1.0;
  bit  switch_half      = 1'b0;
  int  switches         = 0;
  real clean_since_ns [8];
  real worst_relock_bx [8] = '{default: 0.0};
  int  never_relocked [8]  = '{default: 0};
  int  relocks [8]         = '{default: 0};

  function automatic void close_switch();
    real relock_bx;
    if (switch_ns < 0.0)
      return;
    foreach (clean_since_ns[link]) begin
      if (clean_since_ns[link] < 0.0) begin
        never_relocked[link]++;
      end else begin
        relock_bx = (clean_since_ns[link] - switch_ns) / BX_NS;
        relocks[link]++;
        if (relock_bx > worst_relock_bx[link])
          worst_relock_bx[link] = relock_bx;
      end
    end
  endfunction

  always @(daq_top_tb.rate_half) begin
    if (outputs_judged) begin
      close_switch();
      switch_ns   = $realtime;
      switch_half = daq_top_tb.rate_half;
      switches++;
      foreach (clean_since_ns[link])
        clean_since_ns[link] = -1.0;
    end
  end

  function automatic bit clean_entry(logic [63:0] code, bit half);
    logic [56:0] upper;
    bit          corrected;
    bit          uncorrectable;
    if ($isunknown(code))
      return 1'b0;
    secded_decode(code, upper, corrected, uncorrectable);
    // E[113] valid, E[112] half, E[111] header error, E[107:105] RS
    // uncorrectable
    return !corrected && !uncorrectable && upper[56] && upper[55] == half && !upper[54]
           && upper[50:48] == 3'b000;
  endfunction

  for (genvar link = 0; link < 8; link++) begin : g_link
    always @(posedge entry_clock[link]) begin
      if (switch_ns >= 0.0 && entry_enable[link] === 1'b1 && entry_write[link] === 1'b1) begin
        if (!clean_entry(entry_code[link], switch_half))
          clean_since_ns[link] = -1.0;
        else if (clean_since_ns[link] < 0.0)
          clean_since_ns[link] = $realtime;
      end
    end
  end

  // ==========================================================================
  // Events and readout across the switches
  // ==========================================================================

  // Counts when the first change is made, so that the events after it are
  // judged on their own
  int events_before  = -1;
  int entry_errors   = 0;
  int event_errors   = 0;

  function automatic int errors_of(string group);
    return group_errors.exists(group) ? group_errors[group] : 0;
  endfunction

  always @(daq_top_tb.rate_half)
    if (outputs_judged && events_before < 0) begin
      events_before = events_received;
      entry_errors  = errors_of("entries");
      event_errors  = errors_of("events");
    end

  // ==========================================================================
  // Report
  // ==========================================================================

  int    report;
  int    failures = 0;
  string label;

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void item(string name, string figure, bit passed);
    $fdisplay(report, "%s %s %s", padded({label, " ", name}, 44), padded(figure, 58),
              passed ? "PASS" : "FAIL");
    if (!passed)
      failures++;
  endfunction

  final begin
    string names [2];
    string inputs [2][2];
    int    port_edges [2][2];
    string file;
    real   distortion;
    int    events_after;
    int    stream_errors;

    names      = '{"u_word_mux", "u_core_mux"};
    inputs     = '{'{"clk_160", "clk_80"}, '{"clk_120", "clk_80"}};
    port_edges = '{'{4, 2}, '{3, 2}};
    if (!$value$plusargs("report=%s", file))
      file = "rate_switch.rpt";
    if (!$value$plusargs("label=%s", label))
      label = "netlist";
    report = $fopen(file, "w");
    close_switch();

    // Pulses at both outputs
    foreach (names[mux])
      if (pulses[mux] == 0)
        item({names[mux], " pulses"}, "no pulse seen", 1'b0);
      else
        item({names[mux], " pulses"},
             $sformatf("min high %.4f, low %.4f ns, %0d of %0d under %.1f ns%s", min_high_ns[mux],
                       min_low_ns[mux], short_pulses[mux], pulses[mux], PULSE_LIMIT,
                       unknown_edges[mux] > 0 ? $sformatf(", %0d unknown", unknown_edges[mux]) : ""),
             short_pulses[mux] == 0 && unknown_edges[mux] == 0);

    // Distortion on each selection
    foreach (names[mux])
      for (int side = 0; side < 2; side++) begin
        if (steady_pulses[mux][side] == 0) begin
          item($sformatf("%s distortion on %s", names[mux], inputs[mux][side]), "no steady pulse seen",
               1'b0);
          continue;
        end
        distortion = shift_max_ps[mux][side] > -shift_min_ps[mux][side] ? shift_max_ps[mux][side]
                                                                          : -shift_min_ps[mux][side];
        item($sformatf("%s distortion on %s", names[mux], inputs[mux][side]),
             $sformatf("%.1f ps, high %.4f out, %.4f in, %.4f ns port (limit %.0f ps)", distortion,
                       output_high_ns[mux][side] / steady_pulses[mux][side],
                       steady_high_ns[mux][side] / steady_pulses[mux][side],
                       BX_NS / (2 * port_edges[mux][side]), DISTORTION_PS),
             distortion <= DISTORTION_PS);
      end

    // Relock of every link
    foreach (worst_relock_bx[link]) begin
      if (switches == 0)
        item($sformatf("relock of link %0d", link), "no rate change made", 1'b0);
      else if (never_relocked[link] > 0)
        item($sformatf("relock of link %0d", link),
             $sformatf("no clean run after %0d of %0d changes", never_relocked[link], switches), 1'b0);
      else
        item($sformatf("relock of link %0d", link),
             $sformatf("%.1f BX, worst of %0d changes (limit %.0f)", worst_relock_bx[link], relocks[link],
                       RELOCK_LIMIT),
             worst_relock_bx[link] <= RELOCK_LIMIT);
    end

    // Frames in the events after the first change
    events_after = events_before < 0 ? 0 : events_received - events_before;
    item("events after the changes",
         $sformatf("%0d events, %0d entry and %0d event errors", events_after,
                   errors_of("entries") - entry_errors, errors_of("events") - event_errors),
         events_after > 0 && errors_of("entries") == entry_errors && errors_of("events") == event_errors);

    // Every word once
    stream_errors = errors_of("stream") + errors_of("l1a") + errors_of("rate");
    item("readout words",
         $sformatf("%0d words in %0d events, %0d stream, L1A and rate errors", words_transferred,
                   events_received, stream_errors),
         events_received > 0 && words_transferred == 18 * events_received && stream_errors == 0);

    // The bench's own verdict
    item("testbench",
         bench_done ? $sformatf("finished, %0d errors, clock ports %.3f ns ahead", total_errors, lead_ps / 1000.0)
                    : "did not finish",
         bench_done && total_errors == 0);

    $fclose(report);
  end

endmodule
