--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -193,6 +193,24 @@
   // BX whose entry stays invalid once the domain has left reset
   span_t core_restarts[$];
 
+  // Entries first to last after a lone core reset, read on every link. The
+  // reset input rose in BX rise (core phase phase) and the domain left reset
+  // in BX leave. Bit 3 * link + BX - first of read marks an entry read, and
+  // next_valid the links whose entry of BX leave + 1 was valid.
+  typedef struct {
+    longint      rise;
+    int          phase;
+    bit          half;
+    longint      leave;
+    longint      first;
+    longint      last;
+    logic [23:0] read;
+    logic [7:0]  next_valid;
+  } restart_read_t;
+
+  restart_read_t restart_reads[$];
+  string         restart_first_error = "";
+
   // Faults for the next frames of each link, then the standing fault
   fault_t fault_plan[8][$];
   fault_t fault_default[8] = '{default: FAULT_NONE};
@@ -596,6 +614,116 @@
                       9'(source_bx - count_origin[count_epoch(source_bx)]), frame.payload);
   endfunction
 
+  function automatic void note_restart_reads(longint rise, int phase, bit half, longint leave,
+                                             longint first, longint last);
+    restart_read_t reads;
+    reads.rise       = rise;
+    reads.phase      = phase;
+    reads.half       = half;
+    reads.leave      = leave;
+    reads.first      = first;
+    reads.last       = last;
+    reads.read       = '0;
+    reads.next_valid = '0;
+    restart_reads.push_back(reads);
+  endfunction
+
+  // Differing bits as ranges, the highest first
+  function automatic string bit_ranges(payload_t mask);
+    string text;
+    int    top;
+    text = "";
+    top  = -1;
+    for (int b = 101; b >= -1; b--) begin
+      if (b >= 0 && mask[b]) begin
+        if (top < 0)
+          top = b;
+      end else if (top >= 0) begin
+        text = {text, text == "" ? "" : ",",
+                top == b + 1 ? $sformatf("%0d", top) : $sformatf("%0d..%0d", top, b + 1)};
+        top  = -1;
+      end
+    end
+    return text;
+  endfunction
+
+  function automatic void restart_fail(string message);
+    check_fail("resets", message);
+    if (restart_first_error == "")
+      restart_first_error = message;
+  endfunction
+
+  // Payload of every valid entry read after a lone core reset, bit by bit
+  function automatic void check_restart_read(int link, longint l1a_bx, int latencies[$],
+                                             entry_t observed);
+    longint        source_bx;
+    restart_read_t reads;
+    expectation_t  expectation;
+    entry_t        expected;
+    payload_t      difference;
+    payload_t      read_field;
+    payload_t      expected_field;
+    int            width;
+    int            high;
+    int            low;
+    string         place;
+    if (latencies.size() != 1 || latencies[0] < 0)
+      return;
+    source_bx = l1a_bx - latencies[0];
+    foreach (restart_reads[i]) begin
+      reads = restart_reads[i];
+      if (source_bx < reads.first || source_bx > reads.last || l1a_bx <= reads.leave)
+        continue;
+      reads.read[3 * link + int'(source_bx - reads.first)] = 1'b1;
+      if (source_bx == reads.leave + 1 && observed[113])
+        reads.next_valid[link] = 1'b1;
+      restart_reads[i] = reads;
+
+      // the address is the BX count mod 512
+      width = reads.half ? HALF_Q_BITS : FULL_Q_BITS;
+      place = $sformatf("link %0d BX %0d (%0d mod 512), %s rate, ", link, source_bx,
+                        ((source_bx - count_origin[count_epoch(source_bx)]) % 512 + 512) % 512,
+                        reads.half ? "half" : "full");
+      if (reads.phase < 0)
+        place = {place, $sformatf("%0d BX after the rate change", source_bx - reads.rise)};
+      else
+        place = {place, $sformatf("r+%0d, reset input rising in core phase %0d of BX %0d",
+                                  source_bx - reads.leave, reads.phase, reads.rise)};
+
+      expectation = entry_expectation(link, source_bx, l1a_bx);
+      expected    = frame_at[link].exists(source_bx) ? expected_entry(link, source_bx) : '0;
+      if (observed[113] && expectation == EXPECT_INVALID) begin
+        restart_fail({place, $sformatf(": valid where it must be invalid, payload %0d'h%0h",
+                                       width, observed[101:0])});
+      end else if (observed[113]) begin
+        difference = observed[101:0] ^ expected[101:0];
+        if (difference == '0) begin
+          check_pass("resets");
+        end else begin
+          high = 101;
+          while (!difference[high])
+            high--;
+          low = 0;
+          while (!difference[low])
+            low++;
+          read_field     = (payload_t'(observed[101:0]) >> low) & ~('1 << (high - low + 1));
+          expected_field = (payload_t'(expected[101:0]) >> low) & ~('1 << (high - low + 1));
+          restart_fail({place,
+                        $sformatf(": payload bits %s differ, bits %0d..%0d read %0d'h%0h",
+                                  bit_ranges(difference), high, low, high - low + 1, read_field),
+                        $sformatf(" expected %0d'h%0h, payload read %0d'h%0h expected %0d'h%0h",
+                                  high - low + 1, expected_field, width, observed[101:0], width,
+                                  expected[101:0])});
+        end
+      end else if (expectation == EXPECT_VALID) begin
+        restart_fail({place, $sformatf(": must be valid, read invalid, expected payload %0d'h%0h",
+                                       width, expected[101:0])});
+      end else begin
+        check_pass("resets");
+      end
+    end
+  endfunction
+
   function automatic string describe_entry(entry_t entry);
     if (entry == '0)
       return "invalid";
@@ -681,6 +809,7 @@
     else
       check_fail("entries", $sformatf("event %0d (L1A BX %0d) link %0d, latency %p: %s", number,
                                       l1a_bx, link, latencies, reason));
+    check_restart_read(link, l1a_bx, latencies, observed);
     return entry_to_rd_data(observed);
   endfunction
 
--- a/tb/daq_top_tb.sv
+++ b/tb/daq_top_tb.sv
@@ -68,6 +68,11 @@
   localparam int SWITCH_BX = 4;
   localparam int RESUME_BX = 10;
 
+  // Quiet BX before forced L1As, and the latency added for a second read
+  // after a core reset at half rate
+  localparam int QUIET_BX     = 20;
+  localparam int LATENCY_STEP = 300;
+
   // ==========================================================================
   // Design
   // ==========================================================================
@@ -496,6 +501,8 @@
     bench_done = 1'b1;
     passed = summary();
     $display("BENCH %s", passed ? "PASS" : "FAIL");
+    if (restart_first_error != "")
+      $error("first wrong entry after a core reset: %s", restart_first_error);
     $finish;
   endtask
 
@@ -870,10 +877,27 @@
     final_registers(1'b1, 1'b1, 0);
   endtask
 
+  // L1As in the words of count BX from first_bx. No other L1A comes in the
+  // QUIET_BX before them, which keeps a pair within the accepted rule at
+  // both rates.
+  task automatic forced_l1as(longint first_bx, int count);
+    check("resets", bx_now() <= first_bx - QUIET_BX,
+          $sformatf("L1As for BX %0d placed at BX %0d, too late for a quiet run", first_bx,
+                    bx_now()));
+    wait_bx(first_bx - QUIET_BX);
+    quiet_words = 1'b1;
+    for (int i = 0; i < count; i++)
+      forced_word[first_bx + i] = {3'b100, 29'(random32())};
+    wait_bx(first_bx + count);
+    quiet_words = 1'b0;
+  endtask
+
   // ro_ready stays high across the reset, so the port is offered a transfer
   // in the first cycle after the reset input rises. The input rises at a
   // random instant of the given core phase, which decides the BX in which
-  // the domain leaves reset.
+  // the domain leaves reset. The reset falls just after a BX boundary,
+  // because one that falls between the readout sink's sample and its edge
+  // lets a word of the cut event through.
   task automatic core_reset(int release_phase, int latency);
     longint reset_bx;
     longint release_bx;
@@ -881,7 +905,9 @@
     longint last_invalid;
     bit     half;
     int     period;
+    int     latencies[8];
     ready_percent = 100;
+    wait_boundary();
     #2.9;
     rst_core_n = 1'b0;
     reset_bx   = bx_now();
@@ -900,7 +926,7 @@
     release_bx = bx_now();
 
     // out of reset at the second core edge, and the entry of BX leave_bx + 2
-    // (leave_bx + 1 at half rate) is the first one valid again
+    // is the first one that must be valid again
     repeat (2)
       if (half)
         @(posedge clk_80);
@@ -912,30 +938,99 @@
     core_restarts.push_back(make_span(reset_bx, last_invalid));
     for (int link = 0; link < 8; link++)
       allow_invalid(link, reset_bx - 4, last_invalid);
+    note_restart_reads(release_bx, release_phase, half, leave_bx, last_invalid, leave_bx + 2);
+
+    // At half rate the entry of BX leave_bx + 1 is valid only when the
+    // frames of the two BX before it reached the descrambler after the
+    // reset. For lock phase 1 and an input rising in phase 0 they always
+    // do. Otherwise it depends on the parity of the transfer toggle, which
+    // the bench can't see.
+    if (half) begin
+      wait_bx(leave_bx + 2);
+      for (int link = 0; link < 8; link++)
+        if (release_phase != 0 || !frame_at[link].exists(leave_bx + 1) ||
+            frame_at[link][leave_bx + 1].phase != 1)
+          allow_invalid(link, leave_bx + 1, leave_bx + 1);
+    end
 
-    // L1As on the last entry left invalid and the first valid one. No other
-    // L1A comes in the 12 BX before them, which keeps the pair within the
-    // accepted rule.
+    // L1As on the entries of BX leave_bx + 1 and + 2
     wait_bx(release_bx + 3);
     drop_window   = 1'b0;
     ready_percent = 80;
-    wait_bx(last_invalid + latency - 12);
-    quiet_words = 1'b1;
-    forced_word[last_invalid + latency]     = {3'b100, 29'(random32())};
-    forced_word[last_invalid + latency + 1] = {3'b100, 29'(random32())};
-    wait_bx(last_invalid + latency + 2);
-    quiet_words = 1'b0;
+    forced_l1as(leave_bx + 1 + latency, 2);
+
+    // A third L1A so soon would break the accepted rule at half rate, so the
+    // entry of BX leave_bx is read at a longer latency, and the latency
+    // then restored. Each write waits until the read slots of the L1As
+    // before it have passed, so that they read at one known latency.
+    if (half) begin
+      wait_bx(bx_now() + 6);
+      latencies = '{default: latency + LATENCY_STEP};
+      program_latencies(latencies);
+      ring_sync();
+      wait_bx(bx_now() + 45);
+      forced_l1as(leave_bx + latency + LATENCY_STEP, 1);
+      wait_bx(bx_now() + 6);
+      latencies = '{default: latency};
+      program_latencies(latencies);
+      ring_sync();
+      wait_bx(bx_now() + 45);
+    end
+  endtask
+
+  // rate_half falls without the waits and checks of switch_rate, so that a
+  // core reset can end while the core clock settles at full rate
+  task automatic fall_to_full_rate(output longint toggle_bx);
+    #(random_range(100, 24800) * 1ps);
+    rate_half = 1'b0;
+    toggle_bx = bx_now();
+    rate_toggle_bx.push_back(toggle_bx);
+    invalidate(toggle_bx, toggle_bx + 16);
+    for (int link = 0; link < 8; link++) begin
+      forbid_valid(link, toggle_bx + 4, toggle_bx + 16);
+      allow_invalid(link, toggle_bx - 8, toggle_bx + RELOCK_BX);
+    end
+    wait_boundary();
+    #2;
+    phy_half = 1'b0;
+  endtask
+
+  // Every entry of every case was read on every link. A case that reads
+  // BX r+1 at half rate lists the links on which that entry was valid.
+  task automatic report_restart_reads();
+    string         links;
+    string         state;
+    restart_read_t reads;
+    foreach (restart_reads[i]) begin
+      reads = restart_reads[i];
+      check("resets", reads.read == {8{3'((1 << (reads.last - reads.first + 1)) - 1)}},
+            $sformatf("entries of BX %0d to %0d after the core reset of BX %0d read as %b",
+                      reads.first, reads.last, reads.rise, reads.read));
+      if (!reads.half)
+        continue;
+      links = "";
+      for (int link = 0; link < 8; link++) begin
+        state = reads.next_valid[link] ? "valid" : "invalid";
+        links = {links, $sformatf(" %0d:%s(k=%0d)", link, state,
+                                  frame_at[link][reads.leave + 1].phase)};
+      end
+      $display("NOTE core reset at half rate, input rising in phase %0d of BX %0d, r = %0d: %s",
+               reads.phase, reads.rise, reads.leave, {"entry r+1", links});
+    end
   endtask
 
   // The latencies must come back after each reset whatever the number of
   // writes behind it, so partitions 0 and 2 have an odd number before the
   // first reset and an even one before the second, and 1 and 3 the reverse.
+  // The input rises in each core phase at both rates.
   task automatic run_reset_core();
-    int latencies[8];
-    int latency;
+    int     latencies[8];
+    int     latency;
+    int     phases[$];
+    longint toggle_bx;
     required_groups.push_back("resets");
     read_defaults();
-    latency   = random_range(20, 120);
+    latency   = random_range(30, 120);
     latencies = '{default: latency};
     if (latency == default_latency[0])
       latencies = '{default: latency + 1};
@@ -944,20 +1039,37 @@
       ring_write(pair + 1, PAIR_LATENCY, latencies[2 * pair]);
     program_controls();
     start_traffic(12, 80);
-    wait_bx(bx_now() + 400);
+    wait_bx(bx_now() + 200);
 
-    // released in core phase 1 and then in phase 0, the two ends of the
-    // range of the first valid entry
-    core_reset(1, latencies[0]);
-    wait_bx(bx_now() + 300);
-    for (int pair = 0; pair < 4; pair++)
-      ring_write(pair + 1, PAIR_LATENCY + 1, latencies[2 * pair + 1]);
-    ring_sync();
-    wait_bx(bx_now() + 60);
-    core_reset(0, latencies[0]);
+    // Three resets at full rate and two at half rate, and last one that ends
+    // while the core clock settles at full rate again. The links relock
+    // then, so the first entries that must be valid again lie at the end of
+    // the relock time, and these are read as well.
+    phases = '{1, 0, 2, 0, 1, random_range(0, 2)};
+    foreach (phases[step]) begin
+      if (step == 1) begin
+        for (int pair = 0; pair < 4; pair++)
+          ring_write(pair + 1, PAIR_LATENCY + 1, latencies[2 * pair + 1]);
+        ring_sync();
+        wait_bx(bx_now() + 60);
+      end
+      if (step == 3)
+        switch_rate(1'b1, 1'b0);
+      if (step == 5)
+        fall_to_full_rate(toggle_bx);
+      core_reset(phases[step], latencies[0]);
+      if (step == 5) begin
+        check("rate", ro_rate_half == 1'b0,
+              $sformatf("ro_rate_half %b after rate_half fell and a core reset", ro_rate_half));
+        note_restart_reads(toggle_bx, -1, 1'b0, toggle_bx, toggle_bx + RELOCK_BX + 1,
+                           toggle_bx + RELOCK_BX + 2);
+        forced_l1as(toggle_bx + RELOCK_BX + 1 + latencies[0], 2);
+      end
+      wait_bx(bx_now() + 60);
+    end
 
-    wait_bx(bx_now() + 400);
     drain();
+    report_restart_reads();
     final_registers(1'b0, 1'b0, 0);
   endtask
 
