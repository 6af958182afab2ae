--- a/rtl/descrambler58.sv
+++ b/rtl/descrambler58.sv
@@ -8,10 +8,12 @@
   input  logic         advance,
   input  logic         half,
   input  logic [101:0] scrambled,
-  output logic [101:0] payload
+  output logic [101:0] payload,
+  output logic         history_complete
 );
 
   logic [57:0]  previous;
+  logic [1:0]   history_state;
   logic [159:0] full_stream;
   logic [103:0] half_stream;
   logic [101:0] full_payload;
@@ -41,4 +43,17 @@
     end
   end
 
+  // History taken since the reset: 0 no frame held yet, 1 a frame held and
+  // no history, 2 one half-rate frame (46 bits), 3 at least 58 bits
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      history_state <= 2'd0;
+    end else if (advance && history_state != 2'd3) begin
+      history_state <= (history_state == 2'd1 && !half) ? 2'd3 : history_state + 2'd1;
+    end
+  end
+
+  // The frame that the next advance brings in finds 58 bits of history
+  assign history_complete = (history_state >= 2'd2) || (history_state == 2'd1 && !half);
+
 endmodule
--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -66,6 +66,7 @@
   logic         correct_fresh;
   logic [2:0]   correct_age;
   logic [101:0] payload;
+  logic         history_complete;
 
   logic [113:0] entry;
   logic [63:0]  write_upper;
@@ -183,6 +184,9 @@
 
   // The stage holds its frame until the next one. Fresh marks a frame not
   // yet written, and a load in the same cycle as the write slot keeps it.
+  // A frame loaded before the descrambler holds 58 bits of line history
+  // since the core reset is marked invalid, because part of its payload
+  // would not be recovered.
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       correct_payload      <= '0;
@@ -200,7 +204,7 @@
         correct_payload      <= located_payload;
         rs_corrected         <= located_corrected;
         rs_uncorrectable     <= located_uncorrectable;
-        correct_valid        <= syndrome_valid;
+        correct_valid        <= syndrome_valid && history_complete;
         correct_header_error <= syndrome_header_error;
         correct_half         <= syndrome_half;
         correct_fresh        <= 1'b1;
@@ -221,12 +225,13 @@
   // -------------------------------------------------------------------------
 
   descrambler58 u_descrambler (
-    .clk       (clk_core),
-    .rst_n     (rst_core_n),
-    .advance   (syndrome_new),
-    .half      (correct_half),
-    .scrambled (correct_payload),
-    .payload   (payload)
+    .clk              (clk_core),
+    .rst_n            (rst_core_n),
+    .advance          (syndrome_new),
+    .half             (correct_half),
+    .scrambled        (correct_payload),
+    .payload          (payload),
+    .history_complete (history_complete)
   );
 
   // A frame of the other rate is still in flight after a rate change, and
