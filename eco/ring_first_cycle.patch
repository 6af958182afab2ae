--- a/tb/daq_top_tb.sv
+++ b/tb/daq_top_tb.sv
@@ -1034,6 +1034,57 @@
     final_registers(1'b1, 1'b1, 0);
   endtask
 
+  // The ring domain leaves reset at the second edge after the input rises
+  // and the nodes see their idle cycle at the third, so a packet whose first
+  // byte is sampled at the fourth edge is the first one they must take.
+  task automatic ring_first_write();
+    longint      reset_ps;
+    longint      release_ps;
+    int          latency;
+    int          id;
+    logic [31:0] values[8];
+
+    latency = random_range(20, 120);
+    if (latency == default_latency[5])
+      latency++;
+
+    // reset with the ring idle
+    ring_sync();
+    @(posedge ring_clk);
+    #2;
+    rst_ring_n = 1'b0;
+    reset_ps = now_ps();
+    note_ring_reset(reset_ps);
+    repeat (3)
+      @(posedge ring_clk);
+    #2;
+    rst_ring_n = 1'b1;
+    release_ps = now_ps();
+    ring_release_ps.push_back(release_ps);
+    note_ring_release(release_ps);
+
+    // posted between the second and third edges, so the master sends the
+    // first byte right after the third
+    repeat (2)
+      @(posedge ring_clk);
+    @(negedge ring_clk);
+    id = ring_post(1'b1, 3, PAIR_LATENCY + 1, latency);
+    @(posedge ring_clk);
+    check("ring", !ring_in_valid, "ring input busy at the third edge after a ring reset");
+    @(posedge ring_clk);
+    check("ring", ring_in_valid && ring_in_data == 8'hB0,
+          $sformatf("ring input %b %h at the fourth edge after a ring reset, expected the write",
+                    ring_in_valid, ring_in_data));
+    while (!ring_done.exists(id))
+      @(posedge master_clk);
+
+    read_links(PAIR_LATENCY, values);
+    foreach (values[link])
+      check("registers", values[link][8:0] == 9'(link == 5 ? latency : default_latency[link]),
+            $sformatf("LATENCY of link %0d reads %0d after the first write out of ring reset",
+                      link, values[link][8:0]));
+  endtask
+
   task automatic run_reset_ring();
     int     latencies[8];
     int     latency;
@@ -1087,6 +1138,8 @@
     for (int link = 0; link < 8; link++)
       check_counter(link, PAIR_LOCKS, 0, "LOCKS");
     wait_bx(bx_now() + 100);
+    ring_first_write();
+    wait_bx(bx_now() + 100);
     latency   = random_range(20, 120);
     latencies = '{default: latency};
     program_latencies(latencies);
