--- a/rtl/output_writer.v
+++ b/rtl/output_writer.v
@@ -5,6 +5,9 @@
 // static pair goes from C5 into the word register, so it is pushed in C6. The
 // latency probe's mark still comes in C9, through a three-stage delay, so that
 // the performance counters read the same in every mode.
+// From release 2.1 every Y and C sample of the word is limited to 4..1019,
+// since the serial interfaces that the output feeds reserve 0 to 3 and 1020
+// to 1023 for timing references.
 module output_writer (
     input  wire        clk,
     input  wire        rst_n,
@@ -42,6 +45,8 @@
     wire        data_clk;
     wire [39:0] medians;
     wire [39:0] pass_pair;
+    wire [39:0] selected;
+    wire [39:0] limited;
     reg  [2:0]  probe_delay;
 
     genvar k;
@@ -75,6 +80,21 @@
         end
     end
 
+    // Sample limit
+    // Codes 0 to 3 and 1020 to 1023 are reserved for timing references, so
+    // each of the four samples of the selected word (Y0, Cb, Y1, Cr) is
+    // limited to 4..1019. Only its low three bits can change.
+    assign selected = c8_valid ? ((mode == MODE_CONVERT) ? medians : static_first) : pass_pair;
+
+    generate
+        for (k = 0; k < 4; k = k + 1) begin : g_limit
+            wire [9:0] sample;
+            assign sample = selected[10*k+9:10*k];
+            assign limited[10*k+9:10*k] = (sample < 10'd4)    ? 10'd4 :
+                                          (sample > 10'd1019) ? 10'd1019 : sample;
+        end
+    endgenerate
+
     // Word register
     // A pair that is still in C8 after a change out of convert mode goes
     // first. In legal operation the pipeline is empty at a mode change.
@@ -89,12 +109,11 @@
         if (c8_valid) begin
             out_fifo_data[41] <= c8_line_start;
             out_fifo_data[40] <= c8_frame_start;
-            out_fifo_data[39:0] <= (mode == MODE_CONVERT) ? medians : static_first;
         end else begin
             out_fifo_data[41] <= c5_line_start;
             out_fifo_data[40] <= c5_frame_start;
-            out_fifo_data[39:0] <= pass_pair;
         end
+        out_fifo_data[39:0] <= limited;
     end
 
 endmodule
