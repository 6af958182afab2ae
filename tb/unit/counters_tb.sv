// ===========================================================================
// counters_tb.sv : saturating counters of both levels, read back
// ===========================================================================

`timescale 1ns/1ps

module counters_tb;

  localparam logic [15:0] FULL_SCALE = 16'hFFFF;

  // Partition counters by register address, and the top's L1A_LOST
  localparam int PAIR_COUNTERS    = 8;
  localparam int PAIR_FIRST       = 8'h06;
  localparam int PAIR_CLEAR       = 8'h0E;
  localparam int TOP_EVENTS       = 8'h03;
  localparam int TOP_L1A_LOST     = 8'h04;
  localparam int TOP_CLEAR        = 8'h06;
  localparam int COUNTERS         = PAIR_COUNTERS + 1;
  localparam int LOST             = PAIR_COUNTERS;

  // Reads are taken once every source domain has been quiet this long
  localparam time QUIET           = 2us;
  localparam time WATCHDOG        = 5ms;

  // Values just short of the top, one per counter, so that every bit of
  // every counter is set at its own address before it saturates
  localparam int BELOW_TOP[COUNTERS] = '{16'hFFF1, 16'hFFF2, 16'hFFF3, 16'hFFF4, 16'hFFF5,
                                         16'hFFF6, 16'hFFF7, 16'hFFF8, 16'hFFF9};
  localparam int EVENTS_COUNTED   = 1000;

  string names[COUNTERS] = '{"HDR_ERR_A", "HDR_ERR_B", "RS_CORR_A", "RS_CORR_B", "RS_UNCORR_A",
                             "RS_UNCORR_B", "LOCKS_A", "LOCKS_B", "L1A_LOST"};

  logic clk_word   = 1'b0;
  logic clk_core   = 1'b0;
  logic clk_tx     = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_word_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n   = 1'b0;
  logic rst_ring_n = 1'b0;

  always #3.119 clk_word = ~clk_word;
  always #4.158 clk_core = ~clk_core;
  always #6.238 clk_tx   = ~clk_tx;
  always #25    clk_ring = ~clk_ring;

  // ==========================================================================
  // Partition: two links' counters behind the register file
  // ==========================================================================

  logic        header_error[2]     = '{default: 1'b0};
  logic        lock_acquired[2]    = '{default: 1'b0};
  logic        frame_decoded[2]    = '{default: 1'b0};
  logic [2:0]  rs_corrected[2]     = '{default: 3'd0};
  logic [2:0]  rs_uncorrectable[2] = '{default: 3'd0};
  logic [15:0] header_errors[2];
  logic [15:0] locks[2];
  logic [15:0] corrected[2];
  logic [15:0] uncorrectable[2];
  logic        clear_word;
  logic        clear_core;

  logic [7:0]  pair_address    = 8'd0;
  logic        pair_write      = 1'b0;
  logic [31:0] pair_write_data = 32'd0;
  logic [31:0] pair_read_data;
  logic        pair_known;
  logic [8:0]  latency_a;
  logic [8:0]  latency_b;
  logic [7:0]  link_ctrl;

  for (genvar link = 0; link < 2; link++) begin : g_link
    link_counters u_counters (
      .clk_word         (clk_word),
      .rst_word_n       (rst_word_n),
      .clear_word       (clear_word),
      .header_error     (header_error[link]),
      .lock_acquired    (lock_acquired[link]),
      .header_errors    (header_errors[link]),
      .locks            (locks[link]),
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .clear_core       (clear_core),
      .frame_decoded    (frame_decoded[link]),
      .rs_corrected     (rs_corrected[link]),
      .rs_uncorrectable (rs_uncorrectable[link]),
      .corrected        (corrected[link]),
      .uncorrectable    (uncorrectable[link])
    );
  end

  pair_regs u_pair_regs (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .reg_address     (pair_address),
    .reg_write       (pair_write),
    .reg_write_data  (pair_write_data),
    .reg_read_data   (pair_read_data),
    .reg_known       (pair_known),
    .status_a        (13'd0),
    .status_b        (13'd0),
    .header_errors_a (header_errors[0]),
    .header_errors_b (header_errors[1]),
    .locks_a         (locks[0]),
    .locks_b         (locks[1]),
    .clear_word      (clear_word),
    .corrected_a     (corrected[0]),
    .corrected_b     (corrected[1]),
    .uncorrectable_a (uncorrectable[0]),
    .uncorrectable_b (uncorrectable[1]),
    .latency_a       (latency_a),
    .latency_b       (latency_b),
    .clear_core      (clear_core),
    .link_ctrl       (link_ctrl)
  );

  // ==========================================================================
  // Top: the register set of the top's node
  // ==========================================================================

  logic        event_done    = 1'b0;
  logic [3:0]  l1a_lost      = 4'd0;
  logic [7:0]  top_address   = 8'd0;
  logic        top_write     = 1'b0;
  logic [31:0] top_write_data = 32'd0;
  logic [31:0] top_read_data;
  logic        top_known;
  logic [9:0]  busy_level;

  top_regs u_top_regs (
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .reg_address        (top_address),
    .reg_write          (top_write),
    .reg_write_data     (top_write_data),
    .reg_read_data      (top_read_data),
    .reg_known          (top_known),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .event_done         (event_done),
    .l1a_lost           (l1a_lost),
    .core_half          (1'b0),
    .readout_paused     (1'b0),
    .derandomizer_words (11'd0),
    .busy_level         (busy_level),
    .clk_tx             (clk_tx),
    .rst_tx_n           (rst_tx_n),
    .fc_busy            (1'b0),
    .last_event         (24'd0)
  );

  // ==========================================================================
  // Increment drivers
  // ==========================================================================

  // Increments still to be given to each counter, and to EVENTS
  int owed[COUNTERS] = '{default: 0};
  int events_owed    = 0;
  int core_cycle     = 0;

  function automatic logic [2:0] codewords(int count);
    return count >= 3 ? 3'b111 : count == 2 ? 3'b101 : count == 1 ? 3'b010 : 3'b000;
  endfunction

  // Word domain, one per cycle
  always @(negedge clk_word) begin
    for (int link = 0; link < 2; link++) begin
      header_error[link]  = owed[link] > 0;
      lock_acquired[link] = owed[6 + link] > 0;
      if (header_error[link])
        owed[link]--;
      if (lock_acquired[link])
        owed[6 + link]--;
    end
  end

  // Core domain, one to three codewords per decoded frame. Every fourth
  // cycle shows flags without a decoded frame, which must not count.
  always @(negedge clk_core) begin
    int step;
    int corrected_step;
    int uncorrectable_step;
    core_cycle++;
    step = 1 + core_cycle % 3;
    for (int link = 0; link < 2; link++) begin
      if (core_cycle % 4 == 0) begin
        frame_decoded[link]    = 1'b0;
        rs_corrected[link]     = 3'b111;
        rs_uncorrectable[link] = 3'b111;
      end else begin
        corrected_step         = owed[2 + link] < step ? owed[2 + link] : step;
        uncorrectable_step     = owed[4 + link] < step ? owed[4 + link] : step;
        frame_decoded[link]    = corrected_step > 0 || uncorrectable_step > 0;
        rs_corrected[link]     = codewords(corrected_step);
        rs_uncorrectable[link] = codewords(uncorrectable_step);
        owed[2 + link]        -= corrected_step;
        owed[4 + link]        -= uncorrectable_step;
      end
    end
    step          = 1 + core_cycle % 15;
    l1a_lost      = 4'(owed[LOST] < step ? owed[LOST] : step);
    owed[LOST]   -= int'(l1a_lost);
    event_done    = events_owed > 0;
    if (event_done)
      events_owed--;
  end

  // ==========================================================================
  // Register access and report
  // ==========================================================================

  int report;
  int passed = 0;
  int failed = 0;
  int previous[COUNTERS];
  bit decreased[COUNTERS] = '{default: 1'b0};
  bit dropped[COUNTERS]   = '{default: 1'b0};

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void item(string name, string figure, bit pass);
    $fdisplay(report, "%s %s %s", padded(name, 44), padded(figure, 58), pass ? "PASS" : "FAIL");
    if (pass)
      passed++;
    else
      failed++;
  endfunction

  // The read multiplexer is combinational, so the address is set a whole
  // ring cycle before the data is taken.
  task automatic read_register(bit top, int address, output logic [31:0] value);
    @(negedge clk_ring);
    if (top)
      top_address = 8'(address);
    else
      pair_address = 8'(address);
    @(negedge clk_ring);
    value = top ? top_read_data : pair_read_data;
  endtask

  task automatic write_register(bit top, int address, logic [31:0] value);
    @(negedge clk_ring);
    if (top) begin
      top_address    = 8'(address);
      top_write_data = value;
      top_write      = 1'b1;
    end else begin
      pair_address    = 8'(address);
      pair_write_data = value;
      pair_write      = 1'b1;
    end
    @(negedge clk_ring);
    top_write  = 1'b0;
    pair_write = 1'b0;
  endtask

  task automatic read_counter(int index, output logic [15:0] value);
    logic [31:0] data;
    if (index == LOST)
      read_register(1'b1, TOP_L1A_LOST, data);
    else
      read_register(1'b0, PAIR_FIRST + index, data);
    value = data[15:0];
  endtask

  // Every counter once, noting any fall since its last read. While
  // saturated, a read below the top counts as a drop.
  task automatic read_round(bit saturated);
    logic [15:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value);
      if (int'(value) < previous[index])
        decreased[index] = 1'b1;
      if (saturated && value != FULL_SCALE)
        dropped[index] = 1'b1;
      previous[index] = int'(value);
    end
  endtask

  function automatic bit counting();
    foreach (owed[index])
      if (owed[index] > 0)
        return 1'b1;
    return events_owed > 0;
  endfunction

  task automatic count_all(bit saturated);
    while (counting())
      read_round(saturated);
    #(QUIET);
  endtask

  task automatic check_all(string what, int expected[COUNTERS]);
    logic [15:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value);
      item($sformatf("%s %s", names[index], what), $sformatf("reads %h, expected %h", value,
           16'(expected[index])), value == 16'(expected[index]));
    end
  endtask

  task automatic check_events(string what, int expected);
    logic [31:0] value;
    read_register(1'b1, TOP_EVENTS, value);
    item($sformatf("EVENTS %s", what), $sformatf("reads %0d, expected %0d", value, expected),
         value == 32'(expected));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string file;
    int    expected[COUNTERS];
    if (!$value$plusargs("report=%s", file))
      file = "counters.rpt";
    report = $fopen(file, "w");
    previous = '{default: 0};

    #100;
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_ring_n = 1'b1;
    #(QUIET);

    // Up to a distinct value just below the top
    owed        = BELOW_TOP;
    events_owed = EVENTS_COUNTED;
    count_all(1'b0);
    check_all("counts to just below the top", BELOW_TOP);
    check_events("counts every built event", EVENTS_COUNTED);

    // Past the top, by steps that overshoot it
    owed = '{default: 40};
    count_all(1'b0);
    expected = '{default: FULL_SCALE};
    check_all("saturates", expected);

    // Many more counts while saturated
    owed = '{default: 300};
    count_all(1'b1);
    check_all("holds at its maximum", expected);
    foreach (names[index]) begin
      item($sformatf("%s never decreases", names[index]), "reads while counting",
           !decreased[index]);
      item($sformatf("%s stays at the top while counting", names[index]),
           "reads while saturated", !dropped[index]);
    end

    // A clear brings every counter back, and counting starts again
    write_register(1'b0, PAIR_CLEAR, 32'd1);
    write_register(1'b1, TOP_CLEAR, 32'd1);
    #(QUIET);
    expected = '{default: 0};
    check_all("cleared after saturation", expected);
    check_events("cleared", 0);
    previous = '{default: 0};
    owed     = '{default: 7};
    count_all(1'b0);
    expected = '{default: 7};
    check_all("counts again after the clear", expected);

    $fdisplay(report, "counters: %0d passed, %0d failed", passed, failed);
    $fclose(report);
    $display("counters: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("%0d counter items failed", failed);
    $finish;
  end

  // A run that stops short of its report fails
  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: counters still running at %0t", $time);
  end

endmodule
