--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -171,6 +171,7 @@
     int              count;
     bit              restart;
     bit              round_end;
+    bit              first_locked;
   } frame_record_t;
 
   typedef struct {
@@ -211,6 +212,21 @@
   restart_read_t restart_reads[$];
   string         restart_first_error = "";
 
+  // Entries first to last of one link after a word reset alone in BX reset.
+  // The link's first valid entry must be that of BX locked, and bit BX -
+  // first of read marks an entry read.
+  typedef struct {
+    int         link;
+    longint     reset;
+    longint     locked;
+    longint     first;
+    longint     last;
+    logic [3:0] read;
+  } relock_read_t;
+
+  relock_read_t relock_reads[$];
+  string        relock_first_error = "";
+
   // Faults for the next frames of each link, then the standing fault
   fault_t fault_plan[8][$];
   fault_t fault_default[8] = '{default: FAULT_NONE};
@@ -231,6 +247,10 @@
   longint last_burst_bx[8]   = '{default: -1};
   longint last_restart_bx[8] = '{default: -1};
 
+  // BX of the frame that follows the four confirm frames after the last
+  // bitslip burst, which is the first one valid when no header is missed
+  longint first_locked_bx[8] = '{default: -1};
+
   // Word phase of the last word of the latest frame, per link
   int     last_frame_phase[8] = '{default: 0};
 
@@ -647,6 +667,29 @@
     return text;
   endfunction
 
+  // Differing payload bits, the span from the highest to the lowest of them
+  // as read and as expected, and both payloads whole
+  function automatic string payload_difference(payload_t read, payload_t expected, int width);
+    payload_t difference;
+    payload_t read_field;
+    payload_t expected_field;
+    int       high;
+    int       low;
+    difference = read ^ expected;
+    high = 101;
+    while (!difference[high])
+      high--;
+    low = 0;
+    while (!difference[low])
+      low++;
+    read_field     = (read >> low) & ~('1 << (high - low + 1));
+    expected_field = (expected >> low) & ~('1 << (high - low + 1));
+    return {$sformatf(": payload bits %s differ, bits %0d..%0d read %0d'h%0h",
+                      bit_ranges(difference), high, low, high - low + 1, read_field),
+            $sformatf(" expected %0d'h%0h, payload read %0d'h%0h expected %0d'h%0h",
+                      high - low + 1, expected_field, width, read, width, expected)};
+  endfunction
+
   function automatic void restart_fail(string message);
     check_fail("resets", message);
     if (restart_first_error == "")
@@ -660,12 +703,7 @@
     restart_read_t reads;
     expectation_t  expectation;
     entry_t        expected;
-    payload_t      difference;
-    payload_t      read_field;
-    payload_t      expected_field;
     int            width;
-    int            high;
-    int            low;
     string         place;
     if (latencies.size() != 1 || latencies[0] < 0)
       return;
@@ -696,25 +734,10 @@
         restart_fail({place, $sformatf(": valid where it must be invalid, payload %0d'h%0h",
                                        width, observed[101:0])});
       end else if (observed[113]) begin
-        difference = observed[101:0] ^ expected[101:0];
-        if (difference == '0) begin
+        if (observed[101:0] == expected[101:0])
           check_pass("resets");
-        end else begin
-          high = 101;
-          while (!difference[high])
-            high--;
-          low = 0;
-          while (!difference[low])
-            low++;
-          read_field     = (payload_t'(observed[101:0]) >> low) & ~('1 << (high - low + 1));
-          expected_field = (payload_t'(expected[101:0]) >> low) & ~('1 << (high - low + 1));
-          restart_fail({place,
-                        $sformatf(": payload bits %s differ, bits %0d..%0d read %0d'h%0h",
-                                  bit_ranges(difference), high, low, high - low + 1, read_field),
-                        $sformatf(" expected %0d'h%0h, payload read %0d'h%0h expected %0d'h%0h",
-                                  high - low + 1, expected_field, width, observed[101:0], width,
-                                  expected[101:0])});
-        end
+        else
+          restart_fail({place, payload_difference(observed[101:0], expected[101:0], width)});
       end else if (expectation == EXPECT_VALID) begin
         restart_fail({place, $sformatf(": must be valid, read invalid, expected payload %0d'h%0h",
                                        width, expected[101:0])});
@@ -724,6 +747,74 @@
     end
   endfunction
 
+  function automatic void note_relock_reads(int link, longint reset, longint locked, longint first,
+                                            longint last);
+    relock_read_t reads;
+    reads.link   = link;
+    reads.reset  = reset;
+    reads.locked = locked;
+    reads.first  = first;
+    reads.last   = last;
+    reads.read   = '0;
+    relock_reads.push_back(reads);
+  endfunction
+
+  function automatic void relock_fail(string message);
+    check_fail("resets", message);
+    if (relock_first_error == "")
+      relock_first_error = message;
+  endfunction
+
+  // Entries around a relock after a word reset alone. The confirm frames
+  // are written invalid, and from the first valid entry on every payload
+  // must be the model's, whose descrambler has seen every frame on the line.
+  function automatic void check_relock_read(int link, longint l1a_bx, int latencies[$],
+                                            entry_t observed);
+    longint       source_bx;
+    relock_read_t reads;
+    entry_t       expected;
+    int           width;
+    string        place;
+    if (latencies.size() != 1 || latencies[0] < 0)
+      return;
+    source_bx = l1a_bx - latencies[0];
+    foreach (relock_reads[i]) begin
+      reads = relock_reads[i];
+      if (reads.link != link || source_bx < reads.first || source_bx > reads.last)
+        continue;
+      reads.read[int'(source_bx - reads.first)] = 1'b1;
+      relock_reads[i] = reads;
+
+      if (frame_at[link].exists(source_bx)) begin
+        width    = frame_at[link][source_bx].half ? HALF_Q_BITS : FULL_Q_BITS;
+        expected = expected_entry(link, source_bx);
+      end else begin
+        width    = FULL_Q_BITS;
+        expected = '0;
+      end
+      place = $sformatf("link %0d BX %0d (%0d mod 512), ", link, source_bx,
+                        ((source_bx - count_origin[count_epoch(source_bx)]) % 512 + 512) % 512);
+      if (source_bx == reads.locked)
+        place = {place, "first valid entry"};
+      else
+        place = {place, $sformatf("%0d BX %s the first valid entry",
+                                  source_bx > reads.locked ? source_bx - reads.locked
+                                                           : reads.locked - source_bx,
+                                  source_bx > reads.locked ? "after" : "before")};
+      place = {place, $sformatf(" of the relock after the word reset of BX %0d", reads.reset)};
+      if (source_bx < reads.locked && observed[113])
+        relock_fail({place, $sformatf(": valid before the confirm frames ended, payload %0d'h%0h",
+                                      width, observed[101:0])});
+      else if (source_bx >= reads.locked && !observed[113])
+        relock_fail({place, $sformatf(": must be valid, read invalid, expected payload %0d'h%0h",
+                                      width, expected[101:0])});
+      else if (observed[113] && observed[101:0] != expected[101:0])
+        relock_fail({place, payload_difference(observed[101:0], expected[101:0], width)});
+      else
+        check_pass("resets");
+    end
+  endfunction
+
   function automatic string describe_entry(entry_t entry);
     if (entry == '0)
       return "invalid";
@@ -810,6 +901,7 @@
       check_fail("entries", $sformatf("event %0d (L1A BX %0d) link %0d, latency %p: %s", number,
                                       l1a_bx, link, latencies, reason));
     check_restart_read(link, l1a_bx, latencies, observed);
+    check_relock_read(link, l1a_bx, latencies, observed);
     return entry_to_rd_data(observed);
   endfunction
 
--- a/tb/link_source.sv
+++ b/tb/link_source.sv
@@ -43,6 +43,7 @@
   header_t       headers[$];
   longint        fault_at[$];
   longint        restart_at[$];
+  longint        locked_at[$];
   int            good_headers;
   bit            last_half;
   bit            previous_half;
@@ -160,12 +161,19 @@
 
     // faults
     fault = fault_plan[LINK].size() > 0 ? fault_plan[LINK].pop_front() : fault_default[LINK];
-    record.restart   = 1'b0;
-    record.round_end = 1'b0;
+    record.restart      = 1'b0;
+    record.round_end    = 1'b0;
+    record.first_locked = 1'b0;
     while (fault_at.size() > 0 && fault_at[0] < produced)
       void'(fault_at.pop_front());
     while (restart_at.size() > 0 && restart_at[0] < produced)
       void'(restart_at.pop_front());
+    while (locked_at.size() > 0 && locked_at[0] < produced)
+      void'(locked_at.pop_front());
+    if (locked_at.size() > 0 && locked_at[0] == produced) begin
+      void'(locked_at.pop_front());
+      record.first_locked = 1'b1;
+    end
     if (fault_at.size() > 0 && fault_at[0] == produced) begin
       void'(fault_at.pop_front());
       fault            = FAULT_HEADER;
@@ -317,8 +325,11 @@
     end
 
     // The first header after the last slip has taken effect opens the
-    // confirm frames. The third one gets a header error when asked, and a
-    // round may follow the restart that it causes.
+    // confirm frames, and the frame after the fourth is the first valid one.
+    // The third gets a header error when asked, and a round may follow the
+    // restart that it causes.
+    if (edges == confirm_edge)
+      locked_at.push_back(next_header(consumed) + CONFIRM_HEADERS * frame_bits());
     if (edges == confirm_edge && confirm_miss_request[LINK]) begin
       confirm_miss_request[LINK] = 1'b0;
       restart_at.push_back(next_header(consumed) + 2 * frame_bits());
@@ -378,6 +389,8 @@
           allow_invalid(LINK, bx, bx + RELOCK_BX);
           last_restart_bx[LINK] = bx;
         end
+        if (record.first_locked)
+          first_locked_bx[LINK] = bx;
         if (record.restart) begin
           forbid_valid(LINK, bx, bx + LOCK_HEADERS);
           allow_invalid(LINK, bx - 1, bx + RELOCK_BX);
--- a/tb/daq_top_tb.sv
+++ b/tb/daq_top_tb.sv
@@ -73,6 +73,10 @@
   localparam int QUIET_BX     = 20;
   localparam int LATENCY_STEP = 300;
 
+  // BX from a ring write of every link's latency to the L1As that read
+  // at the new latencies
+  localparam int LATENCY_LEAD_BX = 220;
+
   // ==========================================================================
   // Design
   // ==========================================================================
@@ -503,6 +507,8 @@
     $display("BENCH %s", passed ? "PASS" : "FAIL");
     if (restart_first_error != "")
       $error("first wrong entry after a core reset: %s", restart_first_error);
+    if (relock_first_error != "")
+      $error("first wrong entry after a relock: %s", relock_first_error);
     $finish;
   endtask
 
@@ -873,10 +879,80 @@
     end
     l1a_enable = 1'b1;
     wait_bx(bx_now() + 200);
+    word_reset_relock();
     drain();
+    report_relock_reads();
     final_registers(1'b1, 1'b1, 0);
   endtask
 
+  // A word reset alone while L1As arrive. The descrambler keeps its history
+  // across it, and only the four confirm frames of the relock can refill
+  // it. The entry of each link's last confirm frame, its first valid entry
+  // and the two after them are read, two at a time at per-link latencies.
+  task automatic word_reset_relock();
+    longint reset_bx;
+    longint release_bx;
+    longint read_bx;
+    longint first[8];
+    int     latencies[8];
+    bit     waiting;
+
+    reset_bx        = bx_now();
+    first_locked_bx = '{default: -1};
+    word_reset(2, 0, release_bx);
+
+    // bitslip bursts and confirm frames of every link
+    do begin
+      wait_bx(bx_now() + 1);
+      waiting = 1'b0;
+      foreach (first_locked_bx[link])
+        if (first_locked_bx[link] < release_bx)
+          waiting = 1'b1;
+    end while (waiting && bx_now() < release_bx + RELOCK_BX);
+    check("lock", !waiting,
+          $sformatf("a link has not slipped and confirmed %0d BX after a word reset", RELOCK_BX));
+    if (waiting)
+      return;
+    foreach (first[link]) begin
+      first[link] = first_locked_bx[link] - 1;
+      note_relock_reads(link, reset_bx, first_locked_bx[link], first[link], first[link] + 3);
+    end
+
+    // two entries per latency setting
+    for (int pair = 0; pair < 2; pair++) begin
+      read_bx = bx_now() + LATENCY_LEAD_BX;
+      foreach (latencies[link])
+        latencies[link] = int'(read_bx - first[link] - 2 * pair);
+      program_latencies(latencies);
+      ring_sync();
+      foreach (latencies[link])
+        check("resets", setting_steady(link, bx_start_ps(read_bx)),
+              $sformatf("latency of link %0d not settled for the L1As of BX %0d", link, read_bx));
+      forced_l1as(read_bx, 2);
+
+      // the read slots pass before the next write
+      wait_bx(bx_now() + 6);
+    end
+  endtask
+
+  // Every entry around each link's relock was read
+  task automatic report_relock_reads();
+    string        links;
+    relock_read_t reads;
+    links = "";
+    foreach (relock_reads[i]) begin
+      reads = relock_reads[i];
+      check("resets", reads.read == '1,
+            $sformatf("entries of link %0d of BX %0d to %0d around the relock read as %b",
+                      reads.link, reads.first, reads.last, reads.read));
+      links = {links, $sformatf(" %0d:%0d(+%0d)", reads.link, reads.locked,
+                                reads.locked - reads.reset)};
+    end
+    if (relock_reads.size() > 0)
+      $display("NOTE first valid entries after the word reset of BX %0d:%s", relock_reads[0].reset,
+               links);
+  endtask
+
   // L1As in the words of count BX from first_bx. No other L1A comes in the
   // QUIET_BX before them, which keeps a pair within the accepted rule at
   // both rates.
