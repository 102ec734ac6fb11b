--- a/tb/mci_tb.sv
+++ b/tb/mci_tb.sv
@@ -26,6 +26,8 @@
 
   localparam logic [9:0] BLACK_Y = 10'd64;
   localparam logic [9:0] BLACK_C = 10'd512;
+  localparam logic [9:0] SAMPLE_MIN = 10'd4;
+  localparam logic [9:0] SAMPLE_MAX = 10'd1019;
 
   localparam real VIDEO_PERIOD = 20.0;
   localparam real SPI_HALF = 40.0;
@@ -84,9 +86,14 @@
   logic [95:0] segments [0:SEGMENT_DEPTH-1];
   logic [19:0] pixels [0:PIXEL_DEPTH-1];
 
+  string cases = "build/eco1/src/tests/cases/";
   string test = "workload";
+  string then_test = "";
+  string failed_tests = "";
   real core_period = 9.615;
   int errors = 0;
+  int case_errors = 0;
+  int case_number = 0;
   int reported = 0;
   int report_limit = 16;
   bit show_reads = 1'b0;
@@ -97,6 +104,7 @@
 
   task automatic fail(input string message);
     errors++;
+    case_errors++;
     last_error_cycle = vcycle;
     if (reported < report_limit) begin
       reported++;
@@ -309,18 +317,13 @@
     endcase
   endtask
 
-  initial begin
+  // Case files, loaded before video cycle 0 of the case
+  task automatic load_case(input string name);
     string folder;
-    logic [159:0] command;
     int index;
     int stream;
-
-    if (!$value$plusargs("test=%s", test)) begin
-      test = "workload";
-    end
-    void'($value$plusargs("report_limit=%d", report_limit));
-    show_reads = $test$plusargs("show_reads");
-    folder = {"tests/cases/", test, "/"};
+    test = name;
+    folder = {cases, name, "/"};
     $readmemh({folder, "commands.hex"}, commands);
     $readmemh({folder, "bursts.hex"}, bursts);
     $readmemh({folder, "samples.hex"}, samples);
@@ -345,7 +348,21 @@
       end
     end
     end_cycle = int'(commands[index][159:128]);
+
+    clear_checker();
+    reported = 0;
+    case_errors = 0;
+    case_number++;
+    finished = 1'b0;
     loaded = 1'b1;
+    fork
+      watch(case_number, end_cycle);
+    join_none
+  endtask
+
+  task automatic run_case();
+    logic [159:0] command;
+    int index;
 
     // Power-on reset at the minimum length, released between edges
     @(tick);
@@ -367,19 +384,59 @@
       run_command(command);
       index++;
     end
-    finish_run();
-  end
+    close_case();
+  endtask
+
+  // Power-on again for a second case. Driving and checking stop at the first
+  // case's end, and rst_n falls 9 ns before the new cycle 0, as it does at 1 ns.
+  task automatic restart();
+    loaded = 1'b0;
+    @(tick);
+    #(VIDEO_PERIOD - 9.0);
+    rst_n = 1'b0;
+    spi_cs_n = 1'b1;
+    spi_mosi = 1'b0;
+    clk_spi = 1'b0;
+    vin_prev = '0;
+    vin_prev_ctl = 1'b0;
+    vin_next = '0;
+    vin_next_ctl = 1'b0;
+    vin_vec = '0;
+    vin_vec_ctl = 1'b0;
+    vcycle = -1;
+  endtask
 
-  // Watchdog
   initial begin
-    wait (loaded);
-    #((real'(end_cycle) + 4000.0) * VIDEO_PERIOD);
-    $display("ERROR watchdog: cycle %0d reached without the end of test %s", vcycle, test);
-    $display("BENCH FAIL watchdog");
-    $error("watchdog");
-    $finish;
+    string name;
+    if (!$value$plusargs("test=%s", name)) begin
+      name = "workload";
+    end
+    void'($value$plusargs("cases=%s", cases));
+    void'($value$plusargs("then=%s", then_test));
+    void'($value$plusargs("report_limit=%d", report_limit));
+    show_reads = $test$plusargs("show_reads");
+
+    load_case(name);
+    run_case();
+    if (then_test != "") begin
+      restart();
+      load_case(then_test);
+      run_case();
+    end
+    finish_run();
   end
 
+  // Watchdog of one case
+  task automatic watch(input int number, input int cycles);
+    #((real'(cycles) + 4000.0) * VIDEO_PERIOD);
+    if (case_number == number && !finished) begin
+      $display("ERROR watchdog: cycle %0d reached without the end of test %s", vcycle, test);
+      $display("BENCH FAIL watchdog");
+      $error("watchdog");
+      $finish;
+    end
+  endtask
+
   // Output checker
   int segment_at = 0;
   int checked = 0;
@@ -389,6 +446,12 @@
   logic [19:0] even_got = '0;
   logic [19:0] even_expected = '0;
 
+  task automatic clear_checker();
+    segment_at = 0;
+    checked = 0;
+    cycle_sample = -1;
+  endtask
+
   always @(posedge clk_vid_out) begin
     #5.0;
     y_sample = vout_data;
@@ -429,6 +492,12 @@
       fail($sformatf("cycle %0d: unknown output %s", cycle, show(valid, y, c, fs)));
     end
 
+    // Codes 0 to 3 and 1020 to 1023 are never sent with valid high, whatever
+    // the segment, so samples that the model leaves unchecked are held too.
+    if (valid === 1'b1 && (y < SAMPLE_MIN || y > SAMPLE_MAX || c < SAMPLE_MIN || c > SAMPLE_MAX)) begin
+      fail($sformatf("cycle %0d: reserved code sent, %s", cycle, show(valid, y, c, fs)));
+    end
+
     while (1) begin
       segment = segments[segment_at];
       if (cycle < int'(segment[95:64]) + int'(segment[63:48]) || segment[95:64] == 32'hFFFFFFFF) begin
@@ -492,7 +561,7 @@
   endtask
 
   // Verdict
-  task automatic finish_run();
+  task automatic close_case();
     int expected_checks;
     finished = 1'b1;
     expected_checks = end_cycle - CHECK_FROM;
@@ -500,14 +569,22 @@
       fail($sformatf("only %0d output cycles were checked out of %0d; clk_vid_out does not run",
                      checked, expected_checks));
     end
-    if (errors == 0) begin
+    if (case_errors == 0) begin
       $display("test %s: %0d output cycles checked", test, checked);
-      $display("BENCH PASS");
     end
     else begin
-      $display("test %s: %0d errors in %0d output cycles, the last in cycle %0d", test, errors, checked,
+      $display("test %s: %0d errors in %0d output cycles, the last in cycle %0d", test, case_errors, checked,
                last_error_cycle);
-      $display("BENCH FAIL %s", test);
+      failed_tests = {failed_tests, " ", test};
+    end
+  endtask
+
+  task automatic finish_run();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end
+    else begin
+      $display("BENCH FAIL%s", failed_tests);
       $error("%0d errors", errors);
     end
     $finish;
--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=idle",
       "+test=passthrough",
       "+test=conflicts",
-      "+test=modes",
+      "+test=modes +then=reserved",
       "+test=overrun",
       "+test=resets",
       "+test=spi",
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -8,14 +8,24 @@
 
     python3 model/make_cases.py
 
-The testbench ``tb/mci_tb.sv`` reads the folder named by ``+test=NAME``. It
-drives the chip's pins only: the three source streams on ``clk_vid_in``
-(20 ns), the SPI slave in mode 0 at 12.5 MHz, ``clk_core`` at ``+period_ns``
-and ``rst_n``. It checks every output cycle against the model. A run prints
+The testbench ``tb/mci_tb.sv`` reads the folder named by ``+test=NAME`` under
+``build/eco1/src/tests/cases/``, where the release 2.1 copy of the sources
+keeps its cases, or under the folder that ``+cases=PATH/`` gives. It drives
+the chip's pins only: the three source streams on ``clk_vid_in`` (20 ns), the
+SPI slave in mode 0 at 12.5 MHz, ``clk_core`` at ``+period_ns`` and
+``rst_n``. It checks every output cycle against the model. A run prints
 ``BENCH PASS`` as its last line when every check passed, and otherwise the
 first mismatches, ``BENCH FAIL`` and an ``$error``. With ``+show_reads`` it
 also prints every register read.
 
+With ``+then=NAME`` a second case follows the first one's end command. The
+testbench stops driving and checking, lowers ``rst_n`` 9 ns before a rising
+edge of ``clk_vid_in``, which becomes cycle 0 of the second case, and runs
+that case as from power-on, with its own reset, streams, commands, checks and
+watchdog. ``BENCH PASS`` then covers both cases, and ``BENCH FAIL`` names the
+ones that failed. The bench runs ``reserved`` this way after ``modes``,
+because it is limited to twelve runs.
+
 Timing
 ------
 
