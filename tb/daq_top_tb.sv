// ===========================================================================
// daq_top_tb.sv : self-checking top-level testbench of daq_top
// ===========================================================================

`timescale 1ns/1ps

module daq_top_tb;

  import daq_model_pkg::*;
  import bench_pkg::*;

  logic         clk_160;
  logic         clk_120;
  logic         clk_80;
  logic         ring_clk;
  logic         test_clk;
  logic         rate_half;
  logic         rst_word_n;
  logic         rst_core_n;
  logic         rst_tx_n;
  logic         rst_ring_n;
  logic [7:0]   scan_out;
  logic [255:0] phy_rx_data;
  logic [7:0]   phy_bitslip;
  logic [255:0] phy_tx_data;
  logic [63:0]  ro_data;
  logic         ro_valid;
  logic         ro_last;
  logic         ro_ready;
  logic         ro_rate_half;
  logic [15:0]  fc_data;
  logic         fc_strobe;
  logic         fc_busy;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         test_mode    = 1'b0;
  logic         plls_running = 1'b1;
  logic         ring_running = 1'b1;
  logic         master_clk;

  // Top register addresses
  localparam int TOP_BUSY_LEVEL = 8'h01;
  localparam int TOP_L1A_COUNT  = 8'h02;
  localparam int TOP_EVENTS     = 8'h03;
  localparam int TOP_L1A_LOST   = 8'h04;
  localparam int TOP_STATUS     = 8'h05;
  localparam int TOP_CLEAR      = 8'h06;

  // Partition register addresses, link a (link b is one above)
  localparam int PAIR_LINK_CTRL = 8'h01;
  localparam int PAIR_LATENCY   = 8'h02;
  localparam int PAIR_STATUS    = 8'h04;
  localparam int PAIR_HDR_ERR   = 8'h06;
  localparam int PAIR_RS_CORR   = 8'h08;
  localparam int PAIR_RS_UNCORR = 8'h0A;
  localparam int PAIR_LOCKS     = 8'h0C;
  localparam int PAIR_CLEAR     = 8'h0E;

  // Rounds of 15 good headers and a bad one after a word reset, and the
  // time allowed for a bitslip burst after each reset of the offset sweep
  localparam int SEARCH_ROUNDS = 10;
  localparam int SWEEP_BX      = 40;

  // Paced latency loads across breaks: ring cycles from one load to the
  // next, the L1A spacing, and BX from a break to the next round's writes
  localparam int PACE_CYCLES      = 10;
  localparam int PACE_L1A_BX      = 7;
  localparam int CORE_LEAD_BX     = 80;
  localparam int TRANSMIT_LEAD_BX = 10;

  // Load sweep of one link after a core reset: ring cycles from one move
  // to the current latency to the next, and the number of moves
  localparam int SWEEP_CYCLES = 17;
  localparam int SWEEP_MOVES  = 12;

  // Header and decoy placed after a word reset on link 0: the header's
  // block offset, and the decoy's distance behind its first bit
  localparam int HEADER_OFFSET = 64;
  localparam int DECOY_BITS    = 95;

  // Rate change bounds in BX: ro_rate_half after rate_half, and the first
  // word after ro_rate_half
  localparam int SWITCH_BX = 4;
  localparam int RESUME_BX = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  daq_top dut (
    .clk_160        (clk_160),
    .clk_120        (clk_120),
    .clk_80         (clk_80),
    .ring_clk       (ring_clk),
    .test_clk       (test_clk),
    .rate_half      (rate_half),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .phy_rx_data    (phy_rx_data),
    .phy_bitslip    (phy_bitslip),
    .phy_tx_data    (phy_tx_data),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_last        (ro_last),
    .ro_ready       (ro_ready),
    .ro_rate_half   (ro_rate_half),
    .fc_data        (fc_data),
    .fc_strobe      (fc_strobe),
    .fc_busy        (fc_busy),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  for (genvar link = 0; link < 8; link++) begin : g_link
    link_source #(
      .LINK (link)
    ) u_source (
      .clk_160    (clk_160),
      .clk_80     (clk_80),
      .rst_word_n (rst_word_n),
      .bitslip    (phy_bitslip[link]),
      .word       (phy_rx_data[32 * link +: 32])
    );
  end

  fast_command_source u_fast_commands (
    .clk_80    (clk_80),
    .rst_tx_n  (rst_tx_n),
    .fc_busy   (fc_busy),
    .fc_data   (fc_data),
    .fc_strobe (fc_strobe)
  );

  downlink_monitor u_downlink (
    .clk_80      (clk_80),
    .rst_tx_n    (rst_tx_n),
    .phy_tx_data (phy_tx_data)
  );

  readout_sink u_readout (
    .clk_120      (clk_120),
    .clk_80       (clk_80),
    .rst_core_n   (rst_core_n),
    .ro_rate_half (ro_rate_half),
    .ro_valid     (ro_valid),
    .ro_last      (ro_last),
    .ro_data      (ro_data),
    .ro_ready     (ro_ready)
  );

  // The master follows the ring root, which test_mode moves to test_clk
  assign master_clk = test_mode ? test_clk : ring_clk;

  ring_master u_ring (
    .ring_clk       (master_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every edge is placed from the common origin, never from the last edge,
  // so the PLL clocks rise together at every BX boundary.
  initial begin
    longint previous_ps;
    longint next_ps;
    clk_160     = 1'b0;
    previous_ps = 0;
    for (longint toggle = 0; ; toggle++) begin
      next_ps = toggle_ps(toggle, 8);
      #((next_ps - previous_ps) * 1ps);
      clk_160     = plls_running ? ~clk_160 : 1'b0;
      previous_ps = next_ps;
    end
  end

  initial begin
    longint previous_ps;
    longint next_ps;
    clk_120     = 1'b0;
    previous_ps = 0;
    for (longint toggle = 0; ; toggle++) begin
      next_ps = toggle_ps(toggle, 6);
      #((next_ps - previous_ps) * 1ps);
      clk_120     = plls_running ? ~clk_120 : 1'b0;
      previous_ps = next_ps;
    end
  end

  initial begin
    longint previous_ps;
    longint next_ps;
    clk_80      = 1'b0;
    previous_ps = 0;
    for (longint toggle = 0; ; toggle++) begin
      next_ps = toggle_ps(toggle, 4);
      #((next_ps - previous_ps) * 1ps);
      clk_80      = plls_running ? ~clk_80 : 1'b0;
      previous_ps = next_ps;
    end
  end

  // The ring clock starts at an odd offset, so it drifts against the BX.
  initial begin
    ring_clk = 1'b0;
    #7.313;
    forever begin
      ring_clk = ring_running;
      #25;
      ring_clk = 1'b0;
      #25;
    end
  end

  initial begin
    test_clk = 1'b0;
    forever #20 test_clk = ~test_clk;
  end

  // ==========================================================================
  // Reset-state monitors
  // ==========================================================================

  function automatic void check_bitslip();
    if (!outputs_judged)
      return;
    if (rst_word_n == 1'b0 ||
        (word_release_ps.size() > 0 && now_ps() < word_release_ps[$] + 8 * 24950))
      check("resets", phy_bitslip == '0,
            $sformatf("phy_bitslip %b during or just after a word reset", phy_bitslip));
  endfunction

  always @(negedge clk_160)
    if (!phy_half)
      check_bitslip();

  always @(negedge clk_80) begin
    if (phy_half)
      check_bitslip();
    if (outputs_judged && rst_tx_n == 1'b0)
      check("resets", fc_busy === 1'b1, "fc_busy low during a transmit reset");
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_bx(longint bx);
    while (bx_now() < bx)
      @(posedge clk_80);
  endtask

  task automatic wait_boundary();
    @(posedge clk_80);
    while (phase_now(2) != 0)
      @(posedge clk_80);
  endtask

  task automatic ring_write(int hop, int address, logic [31:0] data);
    void'(ring_post(1'b1, hop, address, data));
  endtask

  task automatic ring_sync();
    while (ring_outstanding > 0 || ring_queue.size() > 0)
      @(posedge master_clk);
  endtask

  task automatic ring_read(int hop, int address, output logic [31:0] data);
    int id;
    id = ring_post(1'b0, hop, address, 0);
    while (!ring_done.exists(id))
      @(posedge master_clk);
    data = ring_read_data[id];
  endtask

  // Reads of one address on every partition, link a and b
  task automatic read_links(int address, output logic [31:0] values[8]);
    int ids[8];
    for (int link = 0; link < 8; link++)
      ids[link] = ring_post(1'b0, link / 2 + 1, address + link % 2, 0);
    ring_sync();
    for (int link = 0; link < 8; link++)
      values[link] = ring_read_data[ids[link]];
  endtask

  task automatic program_latencies(int values[8]);
    for (int link = 0; link < 8; link++)
      ring_write(link / 2 + 1, PAIR_LATENCY + link % 2, values[link]);
  endtask

  task automatic program_controls();
    for (int pair = 0; pair < 4; pair++)
      ring_write(pair + 1, PAIR_LINK_CTRL, random_range(0, 255));
  endtask

  function automatic void random_latencies(int low, int high, output int values[8]);
    foreach (values[link])
      values[link] = random_range(low, high);
  endfunction

  // Defaults come from reads made before any write.
  task automatic read_defaults();
    logic [31:0] values[8];
    logic [31:0] value;
    int          ids[4];
    read_links(PAIR_LATENCY, values);
    foreach (values[link])
      default_latency[link] = int'(values[link][8:0]);
    for (int pair = 0; pair < 4; pair++)
      ids[pair] = ring_post(1'b0, pair + 1, PAIR_LINK_CTRL, 0);
    ring_sync();
    for (int pair = 0; pair < 4; pair++)
      default_control[pair] = int'(ring_read_data[ids[pair]][7:0]);
    ring_read(0, TOP_BUSY_LEVEL, value);
    check("registers", value[9:0] == 10'(BUSY_LEVEL_DEFAULT),
          $sformatf("BUSY_LEVEL reads %0d after reset", value[9:0]));
    for (int link = 0; link < 8; link++)
      setting_default(link, default_latency[link]);
    for (int pair = 0; pair < 4; pair++)
      setting_default(CONTROL_LOG + pair, default_control[pair]);
  endtask

  task automatic check_defaults_read_back();
    logic [31:0] values[8];
    logic [31:0] value;
    read_links(PAIR_LATENCY, values);
    foreach (values[link])
      check("registers", values[link][8:0] == 9'(default_latency[link]),
            $sformatf("LATENCY of link %0d reads %0d, default %0d", link, values[link][8:0],
                      default_latency[link]));
    for (int pair = 0; pair < 4; pair++) begin
      ring_read(pair + 1, PAIR_LINK_CTRL, value);
      check("registers", value[7:0] == 8'(default_control[pair]),
            $sformatf("LINK_CTRL of partition %0d reads %h, default %h", pair, value[7:0],
                      default_control[pair]));
    end
    ring_read(0, TOP_BUSY_LEVEL, value);
    check("registers", value[9:0] == 10'(BUSY_LEVEL_DEFAULT),
          $sformatf("BUSY_LEVEL reads %0d, default %0d", value[9:0], BUSY_LEVEL_DEFAULT));
  endtask

  // The offset's bit position is the length of the burst that followed the
  // last restart, or 0 when the header was already in place.
  task automatic check_link_status(bit half);
    logic [31:0] values[8];
    int          slips;
    read_links(PAIR_STATUS, values);
    foreach (values[link]) begin
      slips = last_burst_bx[link] > last_restart_bx[link] ? last_slips[link] : 0;
      check("registers", values[link][0] && !values[link][1] && !values[link][2] &&
                         values[link][12] == half,
            $sformatf("STATUS of link %0d reads %h in steady %s-rate traffic", link,
                      values[link], half ? "half" : "full"));
      check("registers", values[link][7:3] == 5'(slips) && !(half && values[link][9]),
            $sformatf("STATUS of link %0d reads offset %0d after %0d slips at %s rate", link,
                      values[link][9:3], slips, half ? "half" : "full"));
      check("registers", values[link][11:10] == 2'(last_frame_phase[link]),
            $sformatf("STATUS of link %0d reads word phase %0d, frames end in phase %0d", link,
                      values[link][11:10], last_frame_phase[link]));
    end
  endtask

  task automatic check_counter(int link, int address, int expected, string name);
    logic [31:0] value;
    ring_read(link / 2 + 1, address + link % 2, value);
    check("counters", value[15:0] == 16'(expected),
          $sformatf("%s of link %0d reads %0d, expected %0d", name, link, value[15:0], expected));
  endtask

  task automatic clear_partitions();
    for (int pair = 0; pair < 4; pair++)
      ring_write(pair + 1, PAIR_CLEAR, 1);
    ring_sync();
  endtask

  task automatic check_counters_cleared(string when);
    int          addresses[4];
    string       names[4];
    logic [31:0] values[8];
    addresses = '{PAIR_HDR_ERR, PAIR_RS_CORR, PAIR_RS_UNCORR, PAIR_LOCKS};
    names     = '{"HDR_ERR", "RS_CORR", "RS_UNCORR", "LOCKS"};
    foreach (addresses[i]) begin
      read_links(addresses[i], values);
      foreach (values[link])
        check("counters", values[link] == 0,
              $sformatf("%s of link %0d reads %0d %s", names[i], link, values[link], when));
    end
  endtask

  // ==========================================================================
  // Run skeleton
  // ==========================================================================

  // The resets fall 1 ns in, so that they make an edge from any start
  // state. Outputs are judged only once the clocks have run after the
  // release, because in a two-state start a synchronized reset that starts
  // low makes no edge, and the muxed clocks are stopped in reset.
  task automatic power_up();
    longint release_bx;
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_ring_n = 1'b1;
    rate_half  = initial_half;
    #1;
    rst_word_n = 1'b0;
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_ring_n = 1'b0;
    #599.3;
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_ring_n = 1'b1;
    word_release_ps.push_back(now_ps());
    core_release_ps.push_back(now_ps());
    tx_release_ps.push_back(now_ps());
    ring_release_ps.push_back(now_ps());
    release_bx = bx_now();
    for (int link = 0; link < 8; link++) begin
      forbid_valid(link, -1000000, release_bx + 12);
      allow_invalid(link, -1000000, release_bx + RELOCK_BX);
    end
    #200;
    outputs_judged = 1'b1;
  endtask

  // Starts once the configuration has settled, so every L1A sees one value
  task automatic start_traffic(int percent, int ready);
    ring_sync();
    wait_bx(bx_now() + 45);
    request_bc0 = 1'b1;
    request_ec0 = 1'b1;
    wait_bx(bx_now() + 3);
    l1a_percent       = percent;
    ready_percent     = ready;
    l1a_enable        = 1'b1;
    busy_check_enable = 1'b1;
  endtask

  // Waits until every L1A that can't be lost has its event and the stream
  // has been idle for a while.
  task automatic drain();
    longint limit;
    longint idle_since;
    int     last_words;
    bit     open;
    l1a_enable    = 1'b0;
    over_burst    = 0;
    ready_percent = 100;
    foreach (fault_default[link])
      fault_default[link] = FAULT_NONE;
    limit      = bx_now() + 800;
    idle_since = bx_now();
    last_words = words_transferred;
    while (bx_now() < limit) begin
      wait_bx(bx_now() + 1);
      if (words_transferred != last_words) begin
        last_words = words_transferred;
        idle_since = bx_now();
      end
      open = 1'b0;
      foreach (l1a_pending[i])
        if (!l1a_pending[i].loss_allowed && !l1a_pending[i].drop_allowed)
          open = 1'b1;
      if (!open && bx_now() > idle_since + 40)
        break;
    end
    check_all_delivered();
    wait_bx(bx_now() + 50);
  endtask

  task automatic final_registers(bit events_counted, bit losses_counted, int events_base);
    logic [31:0] value;
    if (l1a_last_number >= 0) begin
      ring_read(0, TOP_L1A_COUNT, value);
      check("registers", value[23:0] == 24'(l1a_last_number),
            $sformatf("L1A_COUNT reads %0d, last L1A %0d", value[23:0], l1a_last_number));
    end
    if (events_counted) begin
      ring_read(0, TOP_EVENTS, value);
      check("registers", value == 32'(events_received - events_base),
            $sformatf("EVENTS reads %0d, %0d received", value, events_received - events_base));
    end
    if (losses_counted) begin
      ring_read(0, TOP_L1A_LOST, value);
      check("registers", value[15:0] == 16'(lost_seen),
            $sformatf("L1A_LOST reads %0d, %0d lost", value[15:0], lost_seen));
    end
  endtask

  task automatic finish();
    bit passed;
    bench_done = 1'b1;
    passed = summary();
    $display("BENCH %s", passed ? "PASS" : "FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full or half rate traffic with random latencies and readout stalls
  task automatic run_traffic(bit half);
    int          latencies[8];
    logic [31:0] value;
    required_groups.push_back("lock");
    random_latencies(0, 500, latencies);
    program_latencies(latencies);
    program_controls();
    start_traffic(12, 70);

    // the core runs at the rate of rate_half
    check("rate", ro_rate_half == half,
          $sformatf("ro_rate_half %b in steady %s-rate traffic", ro_rate_half,
                    half ? "half" : "full"));
    ring_read(0, TOP_STATUS, value);
    check("registers", value[0] == half && !value[2],
          $sformatf("TOP_STATUS reads %h in steady %s-rate traffic", value,
                    half ? "half" : "full"));

    // Words without their strobe, one alone and two in a row. The transmit
    // phase runs on, so BX numbers, bx_count and the downlinks carry on.
    wait_bx(bx_now() + 100);
    strobe_dropped[bx_now() + 10] = 1'b1;
    strobe_dropped[bx_now() + 30] = 1'b1;
    strobe_dropped[bx_now() + 31] = 1'b1;

    wait_bx(bx_now() + 600);
    request_ec0 = 1'b1;
    wait_bx(bx_now() + 200);
    request_bc0 = 1'b1;
    wait_bx(bx_now() + 500);

    check_link_status(half);
    for (int link = 0; link < 8; link++)
      check_counter(link, PAIR_LOCKS, 1, "LOCKS");
    drain();
    final_registers(1'b1, 1'b1, 0);
    for (int phase = 0; phase < (half ? 2 : 4); phase++)
      check("lock", phase_seen[phase], $sformatf("no valid entry came from lock phase %0d", phase));
  endtask

  // One L1A every 6 BX, readout always ready
  task automatic run_workload();
    int     latencies[8];
    int     first;
    int     last;
    longint span;
    int     cycles_per_event;
    required_groups.push_back("workload");
    random_latencies(0, 500, latencies);
    program_latencies(latencies);
    program_controls();
    l1a_period = 6;
    start_traffic(0, 100);
    wait_bx(bx_now() + 1300);
    drain();
    final_registers(1'b1, 1'b1, 0);

    // from the tenth event on, ro_last to ro_last
    first = 10;
    last  = last_cycles.size() - 1;
    check("workload", last - first >= 100,
          $sformatf("only %0d events measured", last - first));
    if (last > first) begin
      span = last_cycles[last] - last_cycles[first];
      cycles_per_event = int'((span + (last - first) - 1) / (last - first));
      $display("FIGURE event_cycles %0d", cycles_per_event);
    end
  endtask

  task automatic run_rs_errors();
    int     latencies[8];
    longint clear_bx;
    longint end_bx;
    int     header_before[4];
    fault_t short_runs[8];
    required_groups.push_back("counters");
    random_latencies(10, 200, latencies);
    program_latencies(latencies);
    program_controls();
    start_traffic(10, 80);
    wait_bx(bx_now() + 100);

    // counters from a clean start
    clear_bx = bx_now();
    clear_partitions();
    wait_bx(bx_now() + 50);

    // correctable errors in every codeword
    foreach (fault_default[link])
      fault_default[link] = FAULT_CORRECTABLE;
    wait_bx(bx_now() + 150);
    foreach (fault_default[link])
      fault_default[link] = FAULT_NONE;
    wait_bx(bx_now() + 20);

    // uncorrectable codewords and single header errors on every link
    for (int link = 0; link < 8; link++)
      repeat (6) begin
        repeat (link % 3)
          fault_plan[link].push_back(FAULT_NONE);
        fault_plan[link].push_back(FAULT_UNCORRECTABLE);
        fault_plan[link].push_back(FAULT_NONE);
        fault_plan[link].push_back(FAULT_HEADER);
        repeat (3 - link % 3)
          fault_plan[link].push_back(FAULT_NONE);
      end
    wait_bx(bx_now() + 120);

    end_bx = bx_now();
    for (int link = 0; link < 8; link++) begin
      check_counter(link, PAIR_RS_CORR, count_codewords(link, 1'b0, clear_bx, end_bx),
                    "RS_CORR");
      check_counter(link, PAIR_RS_UNCORR, count_codewords(link, 1'b1, clear_bx, end_bx),
                    "RS_UNCORR");
      check_counter(link, PAIR_HDR_ERR, count_header_errors(link, clear_bx, end_bx), "HDR_ERR");
      check_counter(link, PAIR_LOCKS, 0, "LOCKS");
    end

    // Four header errors in a row unlock links 0 and 3, which must lock
    // again. Runs of two and three keep link 1 locked, so the two links of
    // partition 0 end with different counts.
    short_runs = '{FAULT_HEADER, FAULT_HEADER, FAULT_NONE, FAULT_NONE, FAULT_NONE,
                   FAULT_HEADER, FAULT_HEADER, FAULT_HEADER};
    for (int link = 0; link < 4; link++)
      header_before[link] = count_header_errors(link, clear_bx, end_bx);
    repeat (4) begin
      fault_plan[0].push_back(FAULT_HEADER);
      fault_plan[3].push_back(FAULT_HEADER);
    end
    foreach (short_runs[i])
      fault_plan[1].push_back(short_runs[i]);
    wait_bx(bx_now() + 200);
    check_counter(0, PAIR_HDR_ERR, header_before[0] + 4, "HDR_ERR");
    check_counter(1, PAIR_HDR_ERR, header_before[1] + 5, "HDR_ERR");
    check_counter(2, PAIR_HDR_ERR, header_before[2], "HDR_ERR");
    check_counter(3, PAIR_HDR_ERR, header_before[3] + 4, "HDR_ERR");
    check_counter(0, PAIR_LOCKS, 1, "LOCKS");
    check_counter(1, PAIR_LOCKS, 0, "LOCKS");
    check_counter(2, PAIR_LOCKS, 0, "LOCKS");
    check_counter(3, PAIR_LOCKS, 1, "LOCKS");
    check_link_status(1'b0);
    wait_bx(bx_now() + 200);
    drain();
    final_registers(1'b1, 1'b1, 0);

    // every counter of every partition, in the word and core domains
    clear_partitions();
    wait_bx(bx_now() + 100);
    check_counters_cleared("after CLEAR");
  endtask

  // Readout stopped, L1As at the rule's limit until the fill nears the level,
  // then one every 20 BX, so that only the derandomizer can raise fc_busy
  // as the level is crossed
  task automatic fill_past_level(int level);
    longint      limit;
    logic [31:0] value;
    ready_percent = 0;
    l1a_period    = 0;
    l1a_percent   = 100;
    limit = bx_now() + 1200;
    while (busy_run < 40 && bx_now() < limit) begin
      if (18 * l1a_taken - words_transferred > level - 60)
        l1a_period = 20;
      wait_bx(bx_now() + 1);
    end
    check("busy", busy_run >= 40,
          $sformatf("fc_busy did not stay high with the readout stopped (level %0d)", level));
    l1a_period = 0;
    l1a_percent = 30;
    wait_bx(bx_now() + 60);
    ring_read(0, TOP_STATUS, value);
    check("registers", value[1] && value[13:3] > 11'(level) && value[13:3] <= 11'd1024,
          $sformatf("TOP_STATUS %h with the derandomizer filled past level %0d", value, level));
  endtask

  task automatic run_backpressure();
    int latencies[8];
    required_groups.push_back("busy");
    random_latencies(0, 300, latencies);
    program_latencies(latencies);
    program_controls();
    start_traffic(100, 60);
    wait_bx(bx_now() + 200);
    l1a_percent = 30;
    wait_bx(bx_now() + 200);

    // a lower level first, then the default
    ring_write(0, TOP_BUSY_LEVEL, 600);
    ring_sync();
    wait_bx(bx_now() + 45);
    fill_past_level(600);
    ring_write(0, TOP_BUSY_LEVEL, BUSY_LEVEL_DEFAULT);
    ring_sync();
    wait_bx(bx_now() + 45);
    fill_past_level(BUSY_LEVEL_DEFAULT);

    // a burst beyond the accepted rule while busy
    busy_check_enable = 1'b0;
    over_burst        = 8;
    wait_bx(bx_now() + 30);
    ready_percent = 100;
    wait_bx(bx_now() + 400);
    drain();
    check("l1a", lost_seen > 0, "the burst beyond the accepted rule lost no L1A");
    final_registers(1'b1, 1'b1, 0);
  endtask

  task automatic word_reset(int hold_bx, int rounds, output longint release_bx);
    longint reset_bx;
    #3.7;
    rst_word_n = 1'b0;
    reset_bx   = bx_now();
    wait_bx(bx_now() + hold_bx);
    @(posedge clk_160);
    #0.5;
    rst_word_n = 1'b1;
    word_release_ps.push_back(now_ps());
    release_bx = bx_now();
    for (int link = 0; link < 8; link++) begin
      forbid_valid(link, reset_bx + 1, release_bx + 16 * rounds + LOCK_HEADERS);
      allow_invalid(link, reset_bx - 1, release_bx + 16 * rounds + RELOCK_BX);
    end
  endtask

  // Every header error keeps the search from reaching 16 matches, so no
  // link may lock until the rounds end. The lock after them is broken by a
  // header error in a confirm frame, and only the lock after that counts.
  // Then the PHY puts the header at each offset of the frame in turn, on
  // every link, and each must lock there.
  task automatic run_reset_word();
    int          latencies[8];
    int          latency;
    longint      release_bx;
    int          bursts[8];
    int          target;
    bit          waiting;
    longint      latest_end;
    longint      earliest_end;
    logic [31:0] values[8];
    required_groups.push_back("resets");
    latency   = random_range(20, 120);
    latencies = '{default: latency};
    program_latencies(latencies);
    program_controls();
    start_traffic(12, 80);
    wait_bx(bx_now() + 400);

    foreach (search_rounds_request[link]) begin
      search_rounds_request[link] = SEARCH_ROUNDS;
      confirm_miss_request[link]  = 1'b1;
    end
    word_reset(3, SEARCH_ROUNDS, release_bx);

    // still searching while the rounds last
    wait_bx(release_bx + 45);
    read_links(PAIR_STATUS, values);
    foreach (values[link])
      check("lock", values[link][1] && !values[link][0] && !values[link][2],
            $sformatf("STATUS of link %0d reads %h during rounds of 15 good headers", link,
                      values[link]));

    wait_bx(release_bx + 16 * SEARCH_ROUNDS + 2 * RELOCK_BX);
    check_link_status(1'b0);
    for (int link = 0; link < 8; link++) begin
      check_counter(link, PAIR_LOCKS, 1, "LOCKS");
      check_counter(link, PAIR_HDR_ERR, 0, "HDR_ERR");
    end

    // Offset sweep, without L1As. Every frame ends in a 1, so the offset
    // below the header's matches its first bit and must still be dropped.
    l1a_enable = 1'b0;
    read_links(PAIR_STATUS, values);
    foreach (values[link])
      reported_offset[link] = int'(values[link][9:3]);
    tail_set = '{default: 1'b1};
    wait_bx(bx_now() + 2);
    for (int step = 0; step < 128; step++) begin
      foreach (offset_target[link])
        offset_target[link] = (step + 16 * link + 1) % 128;
      bursts = bursts_seen;
      word_reset(1, 0, release_bx);

      // Link 0 needs no slip in the last step. L1As read its first frames
      // after the reset, which stay invalid until 16 headers have matched.
      if (step == 127)
        for (int frame = 8; frame <= LOCK_HEADERS; frame += 4)
          forced_word[release_bx + frame + latency] = {3'b100, 29'(random32())};

      do begin
        wait_bx(bx_now() + 1);
        waiting = 1'b0;
        for (int link = 0; link < 8; link++)
          if ((step + 16 * link + 1) % 32 != 0 && bursts_seen[link] == bursts[link])
            waiting = 1'b1;
      end while (waiting && bx_now() < release_bx + SWEEP_BX);
      for (int link = 0; link < 8; link++) begin
        target = (step + 16 * link + 1) % 128;
        if (target % 32 != 0)
          check("lock", bursts_seen[link] > bursts[link],
                $sformatf("link %0d did not lock at offset %0d within %0d BX of a word reset",
                          link, target, SWEEP_BX));
      end
    end

    // the last offsets as reported
    tail_set = '{default: 1'b0};
    wait_bx(bx_now() + RELOCK_BX);
    read_links(PAIR_STATUS, values);
    foreach (values[link])
      check("lock", values[link][0] && values[link][9:3] == 7'((127 + 16 * link + 1) % 128),
            $sformatf("STATUS of link %0d reads %h after the PHY put the header at offset %0d",
                      link, values[link], (127 + 16 * link + 1) % 128));

    // Confirm miss with the header in the last word of the block, then a
    // round of 15 good headers and a bad one after the restart. The search
    // sees the first header after the miss, and it must still wait for 16
    // matches after the round.
    foreach (offset_target[link]) begin
      offset_target[link]         = 100 + link;
      confirm_miss_request[link]  = 1'b1;
      restart_round_request[link] = 1'b1;
    end
    word_reset(1, 0, release_bx);
    do begin
      wait_bx(bx_now() + 1);
      waiting = 1'b0;
      foreach (round_end_bx[link])
        if (round_end_bx[link] < release_bx)
          waiting = 1'b1;
    end while (waiting && bx_now() < release_bx + 2 * RELOCK_BX);
    check("lock", !waiting,
          $sformatf("no round after a confirm miss within %0d BX of a word reset", 2 * RELOCK_BX));

    // L1As every 6 BX read the frames after the bad header on every link
    latest_end   = round_end_bx[0];
    earliest_end = round_end_bx[0];
    foreach (round_end_bx[link]) begin
      if (round_end_bx[link] > latest_end)
        latest_end = round_end_bx[link];
      if (round_end_bx[link] < earliest_end)
        earliest_end = round_end_bx[link];
    end
    check("lock", latest_end - earliest_end <= 6,
          $sformatf("rounds end %0d BX apart", latest_end - earliest_end));
    for (longint source = latest_end + 1; source <= earliest_end + LOCK_HEADERS + CONFIRM_HEADERS;
         source += 6)
      forced_word[source + latency] = {3'b100, 29'(random32())};

    // the relock after the slip is at the start of the last word
    wait_bx(latest_end + RELOCK_BX + 10);
    read_links(PAIR_STATUS, values);
    foreach (values[link])
      check("lock", values[link][0] && values[link][9:3] == 7'd96,
            $sformatf("STATUS of link %0d reads %h after a round that followed a confirm miss",
                      link, values[link]));
    for (int link = 0; link < 8; link++) begin
      check_counter(link, PAIR_LOCKS, 1, "LOCKS");
      check_counter(link, PAIR_HDR_ERR, 0, "HDR_ERR");
    end
    l1a_enable = 1'b1;
    wait_bx(bx_now() + 200);
    drain();
    final_registers(1'b1, 1'b1, 0);
  endtask

  // ro_ready stays high across the reset, so the port is offered a transfer
  // in the first cycle after the reset input rises. The input rises at a
  // random instant of the given core phase, which decides the BX in which
  // the domain leaves reset.
  task automatic core_reset(int release_phase, int latency);
    longint reset_bx;
    longint release_bx;
    longint leave_bx;
    longint last_invalid;
    bit     half;
    int     period;
    ready_percent = 100;
    #2.9;
    rst_core_n = 1'b0;
    reset_bx   = bx_now();
    flush_pending();
    drop_window       = 1'b1;
    lost_flag_free    = 1'b1;
    busy_check_enable = 1'b0;
    wait_bx(bx_now() + 3);
    wait_boundary();
    half   = rate_at(bx_now());
    period = half ? 12475 : 8317;
    #((release_phase * period + random_range(300, period - 300)) * 1ps);
    rst_core_n = 1'b1;
    core_release_ps.push_back(now_ps());
    release_bx = bx_now();

    // out of reset at the second core edge, and the entry of BX leave_bx + 2
    // (leave_bx + 1 at half rate) is the first one valid again
    repeat (2)
      if (half)
        @(posedge clk_80);
      else
        @(posedge clk_120);
    leave_bx     = bx_now();
    last_invalid = leave_bx + (half ? 0 : 1);
    invalidate(reset_bx, release_bx + 1);
    core_restarts.push_back(make_span(reset_bx, last_invalid));
    for (int link = 0; link < 8; link++)
      allow_invalid(link, reset_bx - 4, last_invalid);

    // L1As on the last entry left invalid and the first valid one. No other
    // L1A comes in the 12 BX before them, which keeps the pair within the
    // accepted rule.
    wait_bx(release_bx + 3);
    drop_window   = 1'b0;
    ready_percent = 80;
    wait_bx(last_invalid + latency - 12);
    quiet_words = 1'b1;
    forced_word[last_invalid + latency]     = {3'b100, 29'(random32())};
    forced_word[last_invalid + latency + 1] = {3'b100, 29'(random32())};
    wait_bx(last_invalid + latency + 2);
    quiet_words = 1'b0;
  endtask

  // The latencies must come back after each reset whatever the number of
  // writes behind it, so partitions 0 and 2 have an odd number before the
  // first reset and an even one before the second, and 1 and 3 the reverse.
  task automatic run_reset_core();
    int latencies[8];
    int latency;
    required_groups.push_back("resets");
    read_defaults();
    latency   = random_range(20, 120);
    latencies = '{default: latency};
    if (latency == default_latency[0])
      latencies = '{default: latency + 1};
    program_latencies(latencies);
    for (int pair = 0; pair < 4; pair += 2)
      ring_write(pair + 1, PAIR_LATENCY, latencies[2 * pair]);
    program_controls();
    start_traffic(12, 80);
    wait_bx(bx_now() + 400);

    // released in core phase 1 and then in phase 0, the two ends of the
    // range of the first valid entry
    core_reset(1, latencies[0]);
    wait_bx(bx_now() + 300);
    for (int pair = 0; pair < 4; pair++)
      ring_write(pair + 1, PAIR_LATENCY + 1, latencies[2 * pair + 1]);
    ring_sync();
    wait_bx(bx_now() + 60);
    core_reset(0, latencies[0]);

    wait_bx(bx_now() + 400);
    drain();
    final_registers(1'b0, 1'b0, 0);
  endtask

  // Word m arrives while the domain is still in reset and must be ignored
  // whole, and word m+1 is the first one taken. A short pulse falls between
  // two transmit edges, and the reset cuts the word in progress instead.
  // With no edge inside that pulse the domain leaves reset at the third edge
  // after the fall, at edge 1 of BX m+1, so word m+2 is the first taken.
  // bx_count restarts in the BX in which the domain leaves reset, m+1 in
  // both cases.
  task automatic transmit_reset(bit short_pulse);
    longint reset_bx;
    longint release_bx;
    longint first_bx;

    // no L1A, BC0 or EC0 in the words that the reset cuts
    quiet_words = 1'b1;
    wait_bx(bx_now() + 4);
    if (short_pulse) begin
      release_bx = bx_now() + 2;
      forced_word[release_bx + 1] = {3'b100, 29'(random32())};
      forced_word[release_bx + 2] = {3'b110, 29'(random32())};
      wait_bx(release_bx);
      #0.2;
    end else begin
      wait_boundary();
      #3;
    end
    rst_tx_n = 1'b0;
    reset_bx = bx_now();
    for (longint bx = reset_bx - 2; bx <= reset_bx; bx++)
      fc_taken_at[bx] = 1'b0;
    next_number = 0;
    note_bx_reference(reset_bx, 1'b0);
    if (short_pulse) begin
      #3;
    end else begin
      wait_bx(bx_now() + 4);
      release_bx = bx_now() + 2;
      forced_word[release_bx]     = {3'b100, 29'(random32())};
      forced_word[release_bx + 1] = {3'b110, 29'(random32())};
      wait_bx(release_bx);
      #0.5;
    end
    rst_tx_n = 1'b1;
    tx_release_ps.push_back(now_ps());
    first_bx = release_bx + (short_pulse ? 2 : 1);
    new_count_epoch(release_bx, release_bx + 1);
    invalidate(reset_bx, first_bx);
    for (int link = 0; link < 8; link++)
      allow_invalid(link, reset_bx - 4, first_bx + 3);
    wait_bx(first_bx + 3);
    quiet_words = 1'b0;
  endtask

  task automatic run_reset_tx();
    int latencies[8];
    int latency;
    required_groups.push_back("resets");
    latency   = random_range(20, 120);
    latencies = '{default: latency};
    program_latencies(latencies);
    program_controls();
    start_traffic(12, 80);
    wait_bx(bx_now() + 400);

    // LINK_CTRL written once on partitions 0 and 2 and twice on 1 and 3
    // before the first reset, and once more on each before the second
    for (int pair = 1; pair < 4; pair += 2)
      ring_write(pair + 1, PAIR_LINK_CTRL, random_range(0, 255));
    ring_sync();
    wait_bx(bx_now() + 45);
    transmit_reset(1'b0);
    wait_bx(bx_now() + 300);
    program_controls();
    ring_sync();
    wait_bx(bx_now() + 45);
    transmit_reset(1'b1);
    wait_bx(bx_now() + 300);
    drain();
    final_registers(1'b1, 1'b1, 0);
  endtask

  task automatic run_reset_ring();
    int     latencies[8];
    int     latency;
    longint reset_ps;
    longint release_ps;
    required_groups.push_back("resets");
    read_defaults();
    latency   = random_range(20, 120);
    latencies = '{default: latency};
    if (latency == default_latency[0])
      latencies = '{default: latency + 1};
    program_latencies(latencies);
    program_controls();

    // odd numbers of writes on partitions 1 and 3, even ones on 0 and 2
    for (int pair = 0; pair < 4; pair++)
      ring_write(pair + 1, pair % 2 ? PAIR_LATENCY : PAIR_LINK_CTRL, pair % 2 ? latency :
                 random_range(0, 255));
    ring_write(0, TOP_BUSY_LEVEL, 800);
    start_traffic(12, 80);
    wait_bx(bx_now() + 400);

    // a packet sent in reset and one starting in the first cycle after the
    // reset input rises must both vanish
    ring_sync();
    @(posedge ring_clk);
    #2;
    rst_ring_n = 1'b0;
    reset_ps = now_ps();
    note_ring_reset(reset_ps);
    repeat (2)
      @(posedge ring_clk);
    ring_post_raw(1'b1, 1, PAIR_LATENCY, 123);
    repeat (10)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_post_raw(1'b1, 2, PAIR_LATENCY + 1, 321);
    @(posedge ring_clk);
    #2;
    rst_ring_n = 1'b1;
    release_ps = now_ps();
    ring_release_ps.push_back(release_ps);
    note_ring_release(release_ps);
    repeat (12)
      @(posedge ring_clk);

    check_defaults_read_back();

    // the counters are cleared once within 1 us, and no link locks again
    wait_bx(bx_now() + 45);
    for (int link = 0; link < 8; link++)
      check_counter(link, PAIR_LOCKS, 0, "LOCKS");
    wait_bx(bx_now() + 100);
    latency   = random_range(20, 120);
    latencies = '{default: latency};
    program_latencies(latencies);
    wait_bx(bx_now() + 300);
    drain();
    final_registers(1'b0, 1'b0, 0);
  endtask

  // The latency_break rounds come first, while the entries from before
  // power-up are still in the buffers. Their core reset clears the top's
  // counters, so CLEAR restarts them before the swaps.
  task automatic run_latency();
    int          latencies[8];
    logic [31:0] values[8];
    int          events_base;
    read_defaults();
    latency_break();
    final_registers(1'b0, 1'b0, 0);

    // top counters from zero
    l1a_period = 0;
    ring_write(0, TOP_CLEAR, 1);
    ring_sync();
    wait_bx(bx_now() + 10);
    events_base = events_received;
    lost_seen   = 0;

    foreach (latencies[link])
      latencies[link] = link % 2 == 0 ? 0 : 500;
    program_latencies(latencies);
    program_controls();
    start_traffic(12, 80);
    wait_bx(bx_now() + 900);

    // swapped, with 511 on the even links, which stores 500
    foreach (latencies[link])
      latencies[link] = link % 2 == 0 ? 511 : 0;
    program_latencies(latencies);
    ring_sync();
    read_links(PAIR_LATENCY, values);
    foreach (values[link])
      check("registers", values[link][8:0] == (link % 2 == 0 ? 9'd500 : 9'd0),
            $sformatf("LATENCY of link %0d reads %0d after the swap", link, values[link][8:0]));
    wait_bx(bx_now() + 700);
    drain();
    final_registers(1'b1, 1'b1, events_base);
  endtask

  // Every configuration register reads back its last written value, and
  // nothing in the bits outside its field
  task automatic check_read_back();
    logic [31:0] values[8];
    logic [31:0] value;
    read_links(PAIR_LATENCY, values);
    foreach (values[link])
      check("ring", values[link] == 32'(setting_now(link)),
            $sformatf("LATENCY of link %0d reads %h, written %0d", link, values[link],
                      setting_now(link)));
    for (int pair = 0; pair < 4; pair++) begin
      ring_read(pair + 1, PAIR_LINK_CTRL, value);
      check("ring", value == 32'(setting_now(CONTROL_LOG + pair)),
            $sformatf("LINK_CTRL of partition %0d reads %h, written %h", pair, value,
                      setting_now(CONTROL_LOG + pair)));
    end
    ring_read(0, TOP_BUSY_LEVEL, value);
    check("ring", value == 32'(setting_now(BUSY_LOG)),
          $sformatf("BUSY_LEVEL reads %h, written %0d", value, setting_now(BUSY_LOG)));
  endtask

  // Junk written to read-only registers leaves them as they were, and CLEAR
  // reads as 0. Before the first L1A, with every link locked once and no
  // faults, the values are known except for STATUS, which is read first.
  task automatic check_read_only();
    int          addresses[$];
    int          expected[$];
    int          ids[$];
    int          status;
    logic [31:0] value;
    for (int hop = 0; hop <= 4; hop++) begin
      if (hop == 0) begin
        addresses = '{8'h00, TOP_L1A_COUNT, TOP_EVENTS, TOP_L1A_LOST, TOP_STATUS, TOP_CLEAR};
        expected  = '{32'h4454_0100, 0, 0, 0, 0, 0};
      end else begin
        status = PAIR_STATUS + hop % 2;
        ring_read(hop, status, value);
        addresses = '{8'h00, status, PAIR_LOCKS + (hop + 1) % 2,
                      (hop % 2 ? PAIR_HDR_ERR : PAIR_RS_CORR) + hop / 3,
                      PAIR_RS_UNCORR + hop % 2, PAIR_CLEAR};
        expected  = '{32'h4C50_0100, value, 1, 0, 0, 0};
      end
      for (int i = 0; i < addresses.size() - 1; i++)
        ring_write(hop, addresses[i], random32());
      ids = {};
      foreach (addresses[i])
        ids.push_back(ring_post(1'b0, hop, addresses[i], 0));
      ring_sync();
      foreach (addresses[i])
        check("registers", ring_read_data[ids[i]] == 32'(expected[i]),
              $sformatf("hop %0d address %h reads %h after a write, expected %h", hop,
                        addresses[i], ring_read_data[ids[i]], expected[i]));
    end
  endtask

  // Links whose phy_tx_data shows a frame's high word (header 4'b1001) at
  // one of the next falling edges of test_clk
  task automatic downlink_headers(int edges, output bit seen[8]);
    seen = '{default: 1'b0};
    repeat (edges) begin
      @(negedge test_clk);
      for (int link = 0; link < 8; link++)
        if (phy_tx_data[32 * link + 28 +: 4] == 4'b1001)
          seen[link] = 1'b1;
    end
  endtask

  // In test_mode the reset ports reach the registers without their
  // synchronizers. A transmit reset stops every downlink and raises fc_busy
  // at once, and the frames come back within a BX of its release, one high
  // word every two transmit cycles.
  task automatic test_transmit_reset();
    bit seen[8];
    downlink_headers(2, seen);
    foreach (seen[link])
      check("resets", seen[link],
            $sformatf("link %0d sends no downlink frame on the test clock", link));

    @(negedge test_clk);
    rst_tx_n = 1'b0;
    #1;
    check("resets", phy_tx_data == '0 && fc_busy === 1'b1,
          $sformatf("phy_tx_data %h, fc_busy %b as a transmit reset falls in test_mode",
                    phy_tx_data, fc_busy));
    repeat (3) begin
      @(negedge test_clk);
      check("resets", phy_tx_data == '0 && fc_busy === 1'b1,
            $sformatf("phy_tx_data %h, fc_busy %b during a transmit reset in test_mode",
                      phy_tx_data, fc_busy));
    end

    rst_tx_n = 1'b1;
    downlink_headers(2, seen);
    foreach (seen[link])
      check("resets", seen[link],
            $sformatf("link %0d sends no downlink frame within a BX of a test_mode transmit reset",
                      link));
  endtask

  // Scan mode without shift: every root runs from test_clk while the PLL
  // clocks and ring_clk stand still and the PHY sends zeros. The ring still
  // answers, and a CLEAR reaches the word and core domains, whose counters
  // then read 0. Before the CLEAR, the word domain has run on the test clock
  // out of reset, so every locked link has missed four headers and searches,
  // and the core domains have kept their counts.
  task automatic test_clock_phase();
    logic [31:0] value;
    logic [31:0] values[8];
    logic [31:0] header_errors[8];
    logic [31:0] events;
    logic [31:0] corrected;
    ring_sync();
    ring_read(0, TOP_EVENTS, value);
    check("registers", value != 0, "EVENTS reads 0 before the test clock phase");
    events = value;
    ring_read(1, PAIR_RS_CORR, value);
    check("counters", value != 0, "RS_CORR of link 0 reads 0 before the test clock phase");
    corrected = value;
    read_links(PAIR_HDR_ERR, header_errors);

    plls_running = 1'b0;
    ring_running = 1'b0;
    phy_stopped  = 1'b1;
    #100;
    @(negedge test_clk);
    test_mode = 1'b1;

    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, 8'h00, value);
      check("ring", value == 32'h4C50_0100,
            $sformatf("ID of hop %0d reads %h on the test clock", hop, value));
    end

    // counters and status from the test clock
    #(US_PS * 1ps);
    read_links(PAIR_HDR_ERR, values);
    foreach (values[link])
      check("counters", values[link] == header_errors[link] + 4,
            $sformatf("HDR_ERR of link %0d reads %0d on the test clock, %0d before", link,
                      values[link], header_errors[link]));
    read_links(PAIR_STATUS, values);
    foreach (values[link])
      check("lock", values[link][2:0] == 3'b010,
            $sformatf("STATUS of link %0d reads %h with the PHY sending zeros on the test clock",
                      link, values[link]));
    ring_read(1, PAIR_RS_CORR, value);
    check("counters", value >= corrected,
          $sformatf("RS_CORR of link 0 reads %0d on the test clock, %0d before", value,
                    corrected));
    ring_read(0, TOP_EVENTS, value);
    check("registers", value >= events,
          $sformatf("EVENTS reads %0d on the test clock, %0d before", value, events));

    ring_write(0, TOP_CLEAR, 1);
    for (int pair = 0; pair < 4; pair++)
      ring_write(pair + 1, PAIR_CLEAR, 1);
    ring_sync();
    #(US_PS * 1ps);
    ring_read(0, TOP_EVENTS, value);
    check("registers", value == 0,
          $sformatf("EVENTS reads %0d after CLEAR on the test clock", value));
    check_counters_cleared("after CLEAR on the test clock");
    test_transmit_reset();
  endtask

  task automatic run_ring();
    int          latencies[8];
    logic [31:0] value;
    logic [31:0] previous;
    longint      sent_ps;
    int          ids[$];
    int          lower;
    int          upper;
    int          events_base;
    required_groups.push_back("counters");

    // identity and unknown addresses on every node
    ring_read(0, 8'h00, value);
    check("ring", value == 32'h4454_0100, $sformatf("top ID reads %h", value));
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, 8'h00, value);
      check("ring", value == 32'h4C50_0100, $sformatf("ID of hop %0d reads %h", hop, value));
      ring_read(hop, 8'h0F, value);
      ring_write(hop, 8'hF3, 32'h1234_5678);
    end
    ring_read(0, 8'h07, value);
    ring_write(0, 8'h80, 32'h0000_0001);
    ring_read(5, 8'h00, value);
    ring_read(7, 8'h00, value);
    read_defaults();

    // writes and reads on every node
    random_latencies(0, 300, latencies);
    program_latencies(latencies);
    program_controls();
    ring_write(0, TOP_BUSY_LEVEL, 700);
    ring_sync();
    check_read_back();

    // bits outside a field neither act nor read back
    for (int link = 0; link < 8; link++)
      ring_write(link / 2 + 1, PAIR_LATENCY + link % 2,
                 {23'(random32() | 1), 9'(random_range(0, 500))});
    for (int pair = 0; pair < 4; pair++)
      ring_write(pair + 1, PAIR_LINK_CTRL, {24'(random32() | 1), 8'(random32())});
    ring_write(0, TOP_BUSY_LEVEL, {22'(random32() | 1), 10'(random_range(600, 900))});
    ring_sync();
    check_read_back();
    program_latencies(latencies);
    ring_write(0, TOP_BUSY_LEVEL, BUSY_LEVEL_DEFAULT);
    ring_sync();
    check_read_only();
    start_traffic(12, 80);
    wait_bx(bx_now() + 150);
    check_link_status(1'b0);
    ring_read(0, TOP_STATUS, value);
    check("registers", !value[0] && value[13:3] <= 11'd1024,
          $sformatf("TOP_STATUS reads %h at full rate", value));

    // latency and control writes while L1As arrive
    repeat (3) begin
      random_latencies(0, 300, latencies);
      program_latencies(latencies);
      program_controls();
      wait_bx(bx_now() + 120);
    end

    // counter reads while link 0 counts corrected codewords
    clear_partitions();
    wait_bx(bx_now() + 50);
    check_counter(0, PAIR_RS_CORR, 0, "RS_CORR");
    fault_default[0] = FAULT_CORRECTABLE;
    previous = 0;
    repeat (8) begin
      wait_bx(bx_now() + random_range(5, 30));
      sent_ps = now_ps();
      ring_read(1, PAIR_RS_CORR, value);
      lower = count_codewords(0, 1'b0, 0, bx_at(sent_ps - US_PS) - 4);
      upper = count_codewords(0, 1'b0, 0, bx_now());
      check("counters", value[15:0] >= previous[15:0] && value[15:0] >= 16'(lower) &&
                        value[15:0] <= 16'(upper),
            $sformatf("RS_CORR of link 0 reads %0d, previous %0d, range %0d..%0d", value[15:0],
                      previous[15:0], lower, upper));
      previous = value;
    end
    fault_default[0] = FAULT_NONE;

    // the top's counters restart on CLEAR
    l1a_enable = 1'b0;
    wait_bx(bx_now() + 80);
    ring_write(0, TOP_CLEAR, 1);
    ring_sync();
    events_base = events_received;
    wait_bx(bx_now() + 50);
    ring_read(0, TOP_EVENTS, value);
    check("registers", value == 0, $sformatf("EVENTS reads %0d after CLEAR", value));
    ring_read(0, TOP_L1A_LOST, value);
    check("registers", value[15:0] == 0, $sformatf("L1A_LOST reads %0d after CLEAR", value[15:0]));
    l1a_enable = 1'b1;
    wait_bx(bx_now() + 300);
    drain();
    final_registers(1'b1, 1'b1, events_base);
    test_clock_phase();
  endtask

  // rate_half is asynchronous, so it changes at a random instant of the BX
  task automatic switch_rate(bit half, bit backlog);
    longint      toggle_bx;
    longint      resume_ps;
    logic [31:0] value;
    int          bursts[8];
    #(random_range(100, 24800) * 1ps);
    bursts    = bursts_seen;
    rate_half = half;
    toggle_bx = bx_now();
    rate_toggle_bx.push_back(toggle_bx);
    invalidate(toggle_bx, toggle_bx + 16);
    for (int link = 0; link < 8; link++) begin
      forbid_valid(link, toggle_bx + 4, toggle_bx + 16);
      allow_invalid(link, toggle_bx - 8, toggle_bx + RELOCK_BX);
    end

    // the PHY follows the word clock at the next boundary
    wait_boundary();
    #2;
    phy_half = half;

    // With ro_ready high, ro_rate_half follows within the switch-over budget,
    // and the stream resumes 8 BX after the core mux has switched, which
    // takes up to about one BX.
    while (ro_rate_half != half && bx_now() < toggle_bx + SWITCH_BX)
      @(posedge clk_80);
    check("rate", ro_rate_half == half,
          $sformatf("ro_rate_half %b %0d BX after rate_half became %b", ro_rate_half, SWITCH_BX,
                    half));
    if (backlog) begin
      resume_ps = now_ps() + RESUME_BX * 24950;
      while (!ro_valid && now_ps() < resume_ps)
        @(posedge clk_80);
      check("rate", ro_valid,
            $sformatf("no word %0d BX after ro_rate_half became %b, with events waiting",
                      RESUME_BX, half));
    end
    ready_percent = 85;
    l1a_enable    = 1'b1;

    // the front ends restart at a new bit position, so every link slips
    // before it locks again
    wait_bx(toggle_bx + RELOCK_BX);
    foreach (bursts[link])
      check("lock", bursts_seen[link] > bursts[link],
            $sformatf("link %0d has not slipped %0d BX after rate_half became %b", link,
                      RELOCK_BX, half));

    wait_bx(toggle_bx + 150);
    check("rate", ro_rate_half == half,
          $sformatf("ro_rate_half %b 150 BX after rate_half became %b", ro_rate_half, half));
    ring_read(0, TOP_STATUS, value);
    check("registers", value[0] == half,
          $sformatf("TOP_STATUS %h after rate_half became %b", value, half));
    check_link_status(half);
  endtask

  // Events pile up in the derandomizer, so that words wait across the switch
  task automatic hold_readout();
    ready_percent = 0;
    wait_bx(bx_now() + 40);
    ready_percent = 100;
  endtask

  // The stream runs dry, and one L1A comes so late that its event is built
  // during the pause. rate_half changes lead BX after the L1A.
  task automatic late_event(int lead);
    l1a_enable = 1'b0;
    wait_bx(bx_now() + 60);
    forced_word[bx_now() + 2] = {3'b100, 29'(random32())};
    wait_bx(bx_now() + 2 + lead);
  endtask

  task automatic run_rate_switch();
    int latencies[8];
    required_groups.push_back("rate");
    random_latencies(0, 150, latencies);
    program_latencies(latencies);
    program_controls();
    start_traffic(10, 85);
    wait_bx(bx_now() + 300);
    hold_readout();
    switch_rate(1'b1, 1'b1);
    wait_bx(bx_now() + 100);
    late_event(7);
    switch_rate(1'b0, 1'b0);
    wait_bx(bx_now() + 100);

    // the stream is still idle when the core sees the change, and the
    // event is finished well inside the pause
    late_event(10);
    switch_rate(1'b1, 1'b0);
    wait_bx(bx_now() + 100);
    hold_readout();
    switch_rate(1'b0, 1'b1);
    wait_bx(bx_now() + 100);
    drain();
    final_registers(1'b1, 1'b1, 0);
  endtask

  // The LATENCY writes reach their partitions PACE_CYCLES ring cycles apart,
  // so the loads lie 20 BX apart, which is 6 mod 7. With one L1A every 7 BX,
  // some link then has an L1A whose read set-up and read straddle its load,
  // wherever the 1 us window puts the loads. A one-BX step in the spacing,
  // from the ring clock's drift, leaves that so, because eight loads meet
  // seven phases.
  task automatic paced_latencies(int values[8]);
    ring_sync();
    @(negedge master_clk);
    for (int link = 0; link < 8; link++) begin
      ring_write(link / 2 + 1, PAIR_LATENCY + link % 2, values[link]);

      // a cycle less before a partition one hop further on
      if (link < 7)
        repeat (PACE_CYCLES - (link + 1) / 2 + link / 2)
          @(negedge master_clk);
    end
    ring_sync();
    wait_bx(bx_now() + 45);
  endtask

  // Core reset alone for about 4 BX, falling just after a BX boundary as in
  // core_reset, with no L1As of its own
  task automatic core_break(output longint leave_bx);
    longint reset_bx;
    longint release_bx;
    wait_boundary();
    #2.9;
    rst_core_n = 1'b0;
    reset_bx   = bx_now();
    flush_pending();
    drop_window       = 1'b1;
    lost_flag_free    = 1'b1;
    busy_check_enable = 1'b0;
    wait_bx(bx_now() + 3);
    wait_boundary();
    #(random_range(300, 24650) * 1ps);
    rst_core_n = 1'b1;
    core_release_ps.push_back(now_ps());
    release_bx = bx_now();
    repeat (2)
      @(posedge clk_120);
    leave_bx = bx_now();
    invalidate(reset_bx, release_bx + 1);
    core_restarts.push_back(make_span(reset_bx, leave_bx + 1));
    for (int link = 0; link < 8; link++)
      allow_invalid(link, reset_bx - 4, leave_bx + 1);
    wait_bx(release_bx + 3);
    drop_window = 1'b0;
  endtask

  // After each break, LATENCY writes move every link from a latency whose
  // entries have not been rewritten since the break to one whose entries
  // have. The breaks are power-up, a core reset and a transmit reset, and
  // each round's new latencies are the next round's old ones. A link's
  // latencies grow by 20 BX per link, as its load time does.
  task automatic latency_break();
    int     latencies[8];
    longint leave_bx;
    required_groups.push_back("resets");
    latencies = '{default: 500};
    program_latencies(latencies);
    l1a_period = PACE_L1A_BX;
    start_traffic(0, 100);

    // never written since power-up
    foreach (latencies[link])
      latencies[link] = random_range(158, 174) + 20 * link;
    paced_latencies(latencies);

    // written before a core reset
    core_break(leave_bx);
    wait_bx(leave_bx + CORE_LEAD_BX);
    foreach (latencies[link])
      latencies[link] = random_range(73, 81) + 20 * link;
    paced_latencies(latencies);

    // written before a transmit reset
    transmit_reset(1'b0);
    wait_bx(bx_now() + TRANSMIT_LEAD_BX);
    foreach (latencies[link])
      latencies[link] = random_range(0, 6);
    paced_latencies(latencies);

    // The partition's own sign-off sees u_pair0 alone, so its two links
    // each get every L1A phase.
    latency_sweep(0);
    latency_sweep(1);
    drain();
  endtask

  // One link moves back and forth between LATENCY 500, whose entries date
  // from before a core reset, and 0, whose entries are current. The moves
  // to 0 lie SWEEP_CYCLES ring cycles apart, 34.07 BX or 0.93 BX short of
  // five L1A periods, so their loads step back through the L1A phases and
  // some load falls between the address set-up and the read of an L1A. All
  // moves end well inside the 500 BX that the old entries stay stale.
  task automatic latency_sweep(int link);
    longint leave_bx;
    int     hop;
    int     address;
    hop     = link / 2 + 1;
    address = PAIR_LATENCY + link % 2;
    ring_write(hop, address, 500);
    ring_sync();
    wait_bx(bx_now() + 45);
    core_break(leave_bx);

    @(negedge master_clk);
    repeat (SWEEP_MOVES) begin
      ring_write(hop, address, 0);
      repeat (SWEEP_CYCLES / 2)
        @(negedge master_clk);
      ring_write(hop, address, 500);
      repeat (SWEEP_CYCLES - SWEEP_CYCLES / 2)
        @(negedge master_clk);
    end
    ring_sync();
    wait_bx(bx_now() + 45);
  endtask

  // Link 0's header is placed at block offset HEADER_OFFSET by a word reset,
  // and every frame carries a decoy 2'b10 DECOY_BITS behind the header's
  // first bit. Both candidates match every frame received after the reset,
  // so the search must lock on the lower offset, the decoy's.
  task automatic header_restart();
    int          latencies[8];
    int          bursts;
    int          lock_offset;
    int          slips;
    longint      release_bx;
    longint      decoy_end_bx;
    logic [31:0] value;
    required_groups.push_back("lock");
    latencies = '{default: random_range(0, 20)};
    program_latencies(latencies);

    // block counter phase from the first lock
    ring_read(1, PAIR_STATUS, value);
    check("lock", value[0], $sformatf("STATUS of link 0 reads %h before the word reset", value));
    reported_offset[0] = int'(value[9:3]);

    // the decoy is in every frame from a few BX before the reset
    decoy_position[0] = DECOY_BITS;
    offset_target[0]  = HEADER_OFFSET;
    lock_offset       = (HEADER_OFFSET + DECOY_BITS) % 128;
    wait_bx(bx_now() + 4);
    bursts = bursts_seen[0];
    word_reset(1, 0, release_bx);
    while (bursts_seen[0] == bursts && bx_now() < release_bx + SWEEP_BX)
      wait_bx(bx_now() + 1);
    slips = bursts_seen[0] > bursts ? last_slips[0] : 0;
    check("lock", slips == lock_offset % 32,
          $sformatf("link 0 slipped %0d bits within %0d BX of a word reset, expected %0d", slips,
                    SWEEP_BX, lock_offset % 32));

    // past the confirm frames
    wait_bx(bx_now() + 6);
    ring_read(1, PAIR_STATUS, value);
    check("lock", value[0] && value[9:3] == 7'(lock_offset),
          $sformatf("STATUS of link 0 reads %h (offset %0d), expected a lock on the decoy at %0d",
                    value, value[9:3], lock_offset));

    // Without the decoy a link locked on it misses four headers and relocks
    // on the header. Its entries until then are not read, since the L1As
    // come later and their latencies are short.
    decoy_position[0] = -1;
    decoy_end_bx      = bx_now();
    if (value[9:3] == 7'(lock_offset)) begin
      last_restart_bx[0] = decoy_end_bx;
      allow_invalid(0, decoy_end_bx, decoy_end_bx + RELOCK_BX);
      bursts = bursts_seen[0];
      while (bursts_seen[0] == bursts && bx_now() < decoy_end_bx + RELOCK_BX)
        wait_bx(bx_now() + 1);
      check("lock", bursts_seen[0] > bursts,
            $sformatf("link 0 has not slipped %0d BX after the decoy ended", RELOCK_BX));
    end

    start_traffic(12, 80);
    wait_bx(bx_now() + 60);
    drain();
    ring_read(1, PAIR_STATUS, value);
    slips = last_burst_bx[0] > last_restart_bx[0] ? last_slips[0] : 0;
    check("lock", value[0] && value[7:3] == 5'(slips),
          $sformatf("STATUS of link 0 reads %h after %0d slips", value, slips));
    final_registers(1'b1, 1'b1, 0);
  endtask

  // A word reset pulse that falls 0.5 ns after a word edge and rises before
  // the next, at full rate
  task automatic word_short_reset(int pulse_ps, int block_word, output longint release_bx);
    longint reset_bx;
    do begin
      @(posedge clk_160);
      #0.5;
    end while (sent_block_word[0] != block_word);
    rst_word_n = 1'b0;
    reset_bx   = bx_now();
    #(pulse_ps * 1ps);
    rst_word_n = 1'b1;
    word_release_ps.push_back(now_ps());
    release_bx = bx_now();
    for (int link = 0; link < 8; link++) begin
      forbid_valid(link, reset_bx + 1, release_bx + LOCK_HEADERS);
      allow_invalid(link, reset_bx - 1, release_bx + RELOCK_BX);
    end
  endtask

  // A short word reset with a decoy 2'b10 in every frame of link 0, and
  // the header placed by the reset. Both candidates match every frame
  // received after it, so the search must lock on the lower offset, which
  // STATUS shows, and its bit position tells which candidate was taken.
  //
  // The pulse falls as the last word of a block is sent. A search that
  // checked at once would take the block received before the reset, with
  // its oldest word cleared, on a block counter one word ahead of the one
  // that the release restarts. Counted that way, one candidate sits where
  // the header was before the reset, after its slips, and the other in the
  // oldest word, so such a check keeps the one and drops the other, and
  // the one kept is the higher.
  task automatic header_short_reset(bit header_kept, int low_offset);
    int          bursts;
    int          kept_offset;
    int          header_early;
    int          decoy_bits;
    int          header_offset;
    int          decoy_offset;
    int          lock_offset;
    int          taken;
    int          other;
    int          slips;
    longint      release_bx;
    longint      decoy_end_bx;
    logic [31:0] value;

    // block counter phase from the current lock
    ring_read(1, PAIR_STATUS, value);
    check("lock", value[0], $sformatf("STATUS of link 0 reads %h before the word reset", value));
    reported_offset[0] = int'(value[9:3]);

    // the placement needs a lock outside the block's first word
    kept_offset = int'(value[9:8]) * 32;
    check("lock", kept_offset > 0,
          $sformatf("STATUS of link 0 reads offset %0d before a short word reset, below 32",
                    value[9:3]));
    if (kept_offset == 0)
      return;
    header_early  = header_kept ? kept_offset : low_offset;
    decoy_bits    = header_kept ? (low_offset - kept_offset + 128) % 128
                                : (kept_offset - low_offset + 128) % 128;
    header_offset = (header_early + 96) % 128;
    decoy_offset  = (header_offset + decoy_bits) % 128;
    lock_offset   = decoy_offset < header_offset ? decoy_offset : header_offset;
    decoy_position[0] = decoy_bits;
    offset_target[0]  = header_offset;
    wait_bx(bx_now() + 4);
    bursts = bursts_seen[0];
    word_short_reset(3000, 3, release_bx);
    while (bursts_seen[0] == bursts && bx_now() < release_bx + SWEEP_BX)
      wait_bx(bx_now() + 1);
    slips = bursts_seen[0] > bursts ? last_slips[0] : 0;
    check("lock", slips == lock_offset % 32,
          $sformatf("link 0 slipped %0d bits within %0d BX of a short word reset, expected %0d",
                    slips, SWEEP_BX, lock_offset % 32));

    // past the confirm frames
    wait_bx(bx_now() + 6);
    ring_read(1, PAIR_STATUS, value);
    taken = int'(value[9:3]);
    other = taken % 32 == header_offset % 32 ? (taken + decoy_bits) % 128
                                             : (taken - decoy_bits + 128) % 128;
    check("lock", value[0] && taken == lock_offset && taken < other,
          {$sformatf("STATUS of link 0 reads %h (offset %0d) after a short word reset, ",
                     value, taken),
           $sformatf("with candidates at %0d and %0d, expected a lock at %0d", taken, other,
                     lock_offset)});

    // A link locked on the decoy misses four headers without it and
    // relocks on the header.
    decoy_position[0] = -1;
    decoy_end_bx      = bx_now();
    if (taken % 32 != header_offset % 32) begin
      last_restart_bx[0] = decoy_end_bx;
      allow_invalid(0, decoy_end_bx, decoy_end_bx + RELOCK_BX);
      bursts = bursts_seen[0];
      while (bursts_seen[0] == bursts && bx_now() < decoy_end_bx + RELOCK_BX)
        wait_bx(bx_now() + 1);
      check("lock", bursts_seen[0] > bursts,
            $sformatf("link 0 has not slipped %0d BX after the decoy ended", RELOCK_BX));
    end
    wait_bx(bx_now() + 6);
  endtask

  // A core reset pulse that falls 0.5 ns after the core edge of the given
  // phase and rises before the next edge, at full rate. The domain leaves
  // reset at the third edge after the fall. As it falls, the L1As of BX
  // r-3 and r-2 wait in the L1A queue and the event of BX r-15 in the
  // builder or the stream, and none of them may build an event. The L1As
  // of BX r+3 and r+9 must. Spare L1As in front set the queue's read
  // pointer at the fall to the given value, because a stale pointer that
  // meets the cleared copy of the write pointer does no harm.
  task automatic core_short_reset(int pulse_ps, int edge_phase, int pointer);
    longint reset_bx;
    longint release_bx;
    longint leave_bx;
    longint first_bx;
    int     spare;
    int     offsets[5];

    // L1A pattern around the reset in BX reset_bx
    l1a_enable  = 1'b0;
    quiet_words = 1'b1;
    spare    = ((pointer - 2 - l1a_taken) % 8 + 8) % 8;
    first_bx = bx_now() + 4;
    for (int i = 0; i < spare; i++)
      forced_word[first_bx + 6 * i] = {3'b100, 29'(random32())};
    reset_bx = first_bx + 6 * spare + 15;
    offsets  = '{-15, -3, -2, 3, 9};
    foreach (offsets[i])
      forced_word[reset_bx + offsets[i]] = {3'b100, 29'(random32())};

    // the event of BX r-15 waits in the stream
    wait_bx(reset_bx - 12);
    ready_percent = 30;

    wait_bx(reset_bx);
    while (phase_now(3) != edge_phase)
      @(posedge clk_120);
    #0.5;
    rst_core_n = 1'b0;
    flush_pending();
    busy_check_enable = 1'b0;
    #(pulse_ps * 1ps);
    rst_core_n = 1'b1;
    core_release_ps.push_back(now_ps());
    release_bx = bx_now();

    repeat (3)
      @(posedge clk_120);
    leave_bx = bx_now();
    invalidate(reset_bx, release_bx + 1);
    core_restarts.push_back(make_span(reset_bx, leave_bx + 1));
    for (int link = 0; link < 8; link++)
      allow_invalid(link, reset_bx - 4, leave_bx + 1);
    ready_percent = 80;
    wait_bx(reset_bx + 10);
    quiet_words = 1'b0;
  endtask

  // A 3.1 ns and a 1.0 ns pulse, at two read pointers
  task automatic core_short_resets();
    core_short_reset(3100, 1, 3);
    wait_bx(bx_now() + 40);
    core_short_reset(1000, 0, 2);
    drain();
    final_registers(1'b0, 1'b0, 0);
  endtask

  // L1As in the two words before a transmit reset, so that their events are
  // captured while it lasts, with every link invalid. No rate change comes
  // near them, so word 0 bit 11 must give the core's rate.
  task automatic transmit_reset_capture();
    longint first_bx;
    l1a_enable = 1'b0;
    first_bx   = bx_now() + 2;
    forced_word[first_bx]     = {3'b100, 29'(random32())};
    forced_word[first_bx + 1] = {3'b100, 29'(random32())};
    void_event_at[first_bx]     = 1'b1;
    void_event_at[first_bx + 1] = 1'b1;
    transmit_reset(1'b0);
    drain();
    final_registers(1'b1, 1'b1, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full";
    seed = 1;
    foreach (test_name[i])
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    init_settings();

    initial_half      = test_name == "half";
    phy_half          = initial_half;
    phase_rotation    = random_range(0, 3);
    outputs_judged    = 1'b0;
    bench_done        = 1'b0;
    l1a_enable        = 1'b0;
    l1a_period        = 0;
    over_burst        = 0;
    busy_check_enable = 1'b0;
    ready_percent     = 100;
    foreach (fault_default[link])
      fault_default[link] = FAULT_NONE;
    required_groups = '{"entries", "events", "stream", "l1a", "downlink", "ring"};
    sources_armed = 1'b1;

    // a confirm miss in the first lock of every link
    if (test_name == "rs_errors")
      foreach (confirm_miss_request[link])
        confirm_miss_request[link] = 1'b1;

    power_up();
    case (test_name)
      "full":         run_traffic(1'b0);
      "half": begin
        run_traffic(1'b1);
        transmit_reset_capture();
      end
      "workload":     run_workload();
      "rs_errors":    run_rs_errors();
      "backpressure": run_backpressure();
      "reset_word": begin
        run_reset_word();
        header_restart();
        header_short_reset(1'b0, 7);
        header_short_reset(1'b1, 5);
      end
      "reset_core": begin
        run_reset_core();
        core_short_resets();
      end
      "reset_tx": begin
        run_reset_tx();
        transmit_reset_capture();
      end
      "reset_ring":   run_reset_ring();
      "latency":      run_latency();
      "ring":         run_ring();
      "rate_switch":  run_rate_switch();
      default:        check_fail("events", $sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // Watchdog in simulated time
  initial begin
    #250us;
    if (!bench_done) begin
      $display("ERROR watchdog: run %s still going at %0t ns", test_name, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
