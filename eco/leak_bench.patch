# ============================================================================
# leak_bench.patch  Testbench loops, watched reads and lists of runs
# ============================================================================

diff --git a/tb/garda_tb.sv b/tb/garda_tb.sv
index 057074d..1f7b7a5 100644
--- a/tb/garda_tb.sv
+++ b/tb/garda_tb.sv
@@ -45,6 +45,8 @@
   localparam logic [7:0] OP_CHECK_FILL   = 8'h0A;
   localparam logic [7:0] OP_WATCHED      = 8'h0B;
   localparam logic [7:0] OP_READ_COUNT   = 8'h0C;
+  localparam logic [7:0] OP_LOOP         = 8'h0D;
+  localparam logic [7:0] OP_READ_WATCHED = 8'h0E;
   localparam logic [7:0] OP_WRITE_SERVED = 8'h0F;
   localparam logic [7:0] OP_WRITE_KEPT   = 8'h10;
 
@@ -55,6 +57,9 @@
   localparam logic [3:0]  RESP_ANY    = 4'hF;
   localparam logic [31:0] MASK_ALL    = 32'hFFFFFFFF;
 
+  // word 0 of a vector to the last weight write-back of its frame
+  localparam int UPDATE_END = 18;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -137,8 +142,11 @@
   // Run state
   // ==========================================================================
 
+  string test_list;
   string test_name;
   string case_dir;
+  int    case_number;
+  int    case_total;
   real   period_ns;
   real   ingress_delay;
   real   master_delay;
@@ -195,6 +203,15 @@
   int     watch_slot;
   int     alt_index;
 
+  // stimulus lines played more than once, and the egress lines they give
+  int     loop_first;
+  int     loop_length;
+  int     loop_left;
+  int     loop_plays;
+  int     loop_egress_first;
+  int     loop_egress_length;
+  int     egress_total;
+
   // running totals for counter reads
   int     words_upto   [STIM_DEPTH];
   int     spectra_upto [STIM_DEPTH];
@@ -217,6 +234,9 @@
   // ==========================================================================
 
   function automatic void fail(input string message);
+    if (case_total > 1) begin
+      message = {test_name, ": ", message};
+    end
     if (error_count == 0) begin
       first_error = message;
     end
@@ -359,6 +379,27 @@
     end
   endtask
 
+  // Egress line of an index in the played order. The lines of the loop are
+  // given once, for its first play, and move on by its length at each play.
+  function automatic logic [91:0] egress_line(input int index);
+    logic [91:0] line;
+    int          shift;
+
+    shift = 0;
+    if (loop_plays > 1 && index >= loop_egress_first) begin
+      if (index < loop_egress_first + loop_plays * loop_egress_length) begin
+        shift = (index - loop_egress_first) / loop_egress_length;
+        index = loop_egress_first + (index - loop_egress_first) % loop_egress_length;
+      end else begin
+        shift = loop_plays - 1;
+        index = index - shift * loop_egress_length;
+      end
+    end
+    line = egress_mem[index + 1];
+    line[91:68] = line[91:68] + 24'(shift * loop_length);
+    return line;
+  endfunction
+
   task automatic check_egress();
     logic [91:0] expected;
     int          expected_cycle;
@@ -367,8 +408,8 @@
 
     expected = '0;
     due      = 1'b0;
-    if (ingress_running && egress_index < egress_count) begin
-      expected       = egress_mem[egress_index + 1];
+    if (ingress_running && egress_index < egress_total) begin
+      expected       = egress_line(egress_index);
       expected_cycle = int'(expected[91:68]);
       due            = expected_cycle == stim_cycle;
     end
@@ -487,6 +528,10 @@
         if (stim_index < stim_count) begin
           line = stim_mem[stim_index + 1];
           stim_index++;
+          if (loop_left > 1 && stim_index == loop_first + loop_length) begin
+            stim_index = loop_first;
+            loop_left--;
+          end
           axi_aresetn = line[87];
           rst_n       = line[86];
           test_mode   = line[85];
@@ -497,7 +542,9 @@
           ref_data    = line[79:64];
           in_data     = line[63:0];
           spectra_total += int'(line[82] && line[81]);
-          spectra_upto[stim_cycle] = spectra_total;
+          if (stim_cycle < STIM_DEPTH) begin
+            spectra_upto[stim_cycle] = spectra_total;
+          end
           if (line[83]) begin
             marks.push_back(stim_cycle);
             mark_total++;
@@ -827,6 +874,43 @@
     end
   endtask
 
+  // A word whose last update before the read may have come before or after
+  // a watched write of a partition control. The update of a vector whose
+  // frame ended before the write was accepted has the old value, and that
+  // of a vector whose word 0 follows the response has the new one.
+  task automatic check_watched_read(input logic [15:0] addr, input logic [31:0] data,
+                                    input logic [31:0] new_value, input logic [31:0] old_value,
+                                    input logic [31:0] read_data, input logic [1:0] resp,
+                                    input bit dropped);
+    int watch;
+    int word_zero;
+    bit must_old;
+    bit must_new;
+
+    watch     = int'(data[31:24]);
+    word_zero = int'(data[23:0]);
+    must_old  = watch_accept[watch] < 0 || word_zero + UPDATE_END < watch_accept[watch];
+    must_new  = watch_answer[watch] >= 0 && word_zero > watch_answer[watch];
+    if (verbose) begin
+      $display("read %04h after watched write %0d (accepted %0d, answered %0d, word 0 at %0d): %08h, old %08h new %08h",
+               addr, watch, watch_accept[watch], watch_answer[watch], word_zero, read_data, old_value, new_value);
+    end
+    if (dropped || resp != 2'b00) begin
+      fail($sformatf("read of %04h answered %0d", addr, resp));
+    end else if (read_data === new_value && !must_old) begin
+    end else if (read_data === old_value && !must_new) begin
+    end else if (read_data === new_value) begin
+      fail($sformatf("read of %04h gave %08h, updated by vector at %0d with the value of write %0d accepted in %0d",
+                     addr, read_data, word_zero, watch, watch_accept[watch]));
+    end else if (read_data === old_value) begin
+      fail($sformatf("read of %04h gave %08h, updated by vector at %0d without write %0d answered in %0d, expected %08h",
+                     addr, read_data, word_zero, watch, watch_answer[watch], new_value));
+    end else begin
+      fail($sformatf("read of %04h gave %08h, expected %08h before write %0d or %08h after it",
+                     addr, read_data, old_value, watch, new_value));
+    end
+  endtask
+
   // ==========================================================================
   // Fill pattern
   // ==========================================================================
@@ -1093,6 +1177,26 @@
           check_count(addr, read_data, resp, accept, stim_cycle - 1);
         end
 
+        OP_LOOP: begin
+          if (ingress_running || loop_plays != 0 || data == 0 || want == 0 || int'(mask[15:0]) == 0) begin
+            abort_run($sformatf("loop in line %0d set during the ingress, twice or empty", index));
+          end
+          loop_first         = int'(addr);
+          loop_length        = int'(data);
+          loop_plays         = int'(want);
+          loop_left          = loop_plays;
+          loop_egress_first  = int'(mask[31:16]);
+          loop_egress_length = int'(mask[15:0]);
+          egress_total       = egress_count + (loop_plays - 1) * loop_egress_length;
+          cycle_limit        += longint'(loop_plays - 1) * loop_length;
+        end
+
+        OP_READ_WATCHED: begin
+          axi_read(addr, aw_delay, ready_delay, read_data, resp, dropped, touched, accept);
+          note_access("read", addr, read_data, resp, dropped, touched, accept);
+          check_watched_read(addr, data, want, mask, read_data, resp, dropped);
+        end
+
         // M cycles over the latency of the write before it
         OP_WRITE_SERVED: begin
           reference = write_latency;
@@ -1136,7 +1240,11 @@
     return total;
   endfunction
 
+  // A list of runs shares one simulation, so the figures come from its first
+  // run and the others print their values as plain lines.
   task automatic report_figures();
+    string prefix;
+
     if (mark_total == 0) begin
       return;
     end
@@ -1146,79 +1254,48 @@
     if (latency_differs) begin
       fail("vector latency is not the same for every vector");
     end
+    prefix = case_number == 0 ? "FIGURE" : {"run ", test_name, ":"};
     if (egress_seen > 1 && mark_total > 1) begin
-      $display("FIGURE vector_cycles %0.3f",
+      $display("%s vector_cycles %0.3f", prefix,
                real'(egress_last_cycle - egress_first_cycle) / real'(egress_seen - 1));
       $display("ingress interval %0.3f cycles over %0d vectors",
                real'(mark_last_cycle - mark_first_cycle) / real'(mark_total - 1), mark_total);
     end
-    $display("FIGURE latency_cycles %0d", latency_first);
-    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
-    $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
+    $display("%s latency_cycles %0d", prefix, latency_first);
+    $display("%s traffic_start_ns %0.1f", prefix, traffic_start_ns);
+    $display("%s traffic_end_ns %0.1f", prefix, traffic_end_ns);
   endtask
 
-  initial begin
-    clk             = 1'b0;
-    axi_aclk        = 1'b0;
-    rst_n           = 1'b1;
-    axi_aresetn     = 1'b1;
-    in_valid        = 1'b0;
-    in_sos          = 1'b0;
-    in_data         = 64'h0;
-    ref_valid       = 1'b0;
-    ref_data        = 16'h0;
-    s_axi_awvalid   = 1'b0;
-    s_axi_awaddr    = 16'h0;
-    s_axi_wvalid    = 1'b0;
-    s_axi_wdata     = 32'h0;
-    s_axi_wstrb     = 4'h0;
-    s_axi_bready    = 1'b0;
-    s_axi_arvalid   = 1'b0;
-    s_axi_araddr    = 16'h0;
-    s_axi_rready    = 1'b0;
-    scan_en         = 1'b0;
-    test_mode       = 1'b0;
-    scan_in         = 21'h0;
-    core_sync_core  = 3'b111;
-    core_sync_first = 1'b1;
-    core_sync_axi   = 2'b11;
-    axi_sync_axi    = 2'b11;
-    axi_sync_core   = 3'b111;
-    core_reset_seen = 1'b0;
-    outstanding     = 0;
-    last_answer_cycle = 0;
-    write_latency   = 0;
-    prompt_access   = 1'b0;
-    prompt_count    = 0;
-    alt_index       = 0;
-    watch_slot      = -1;
-    words_total     = 0;
-    spectra_total   = 0;
+  task automatic clear_case();
+    outstanding        = 0;
+    last_answer_cycle  = 0;
+    write_latency      = 0;
+    prompt_access      = 1'b0;
+    alt_index          = 0;
+    watch_slot         = -1;
+    words_total        = 0;
+    spectra_total      = 0;
     for (int watch = 0; watch < WATCH_DEPTH; watch++) begin
       watch_accept[watch] = -1;
       watch_answer[watch] = -1;
       watch_new[watch]    = 1'b0;
     end
-    clk_cycles      = 0;
-    ingress_origin  = 0;
-    verbose         = $test$plusargs("verbose");
-    access_total    = 0;
-    access_cut      = 0;
-    access_dropped  = 0;
-    cycle_limit     = 64'd1000000;
-    error_count     = 0;
-    first_error     = "";
-    ingress_running = 1'b0;
-    ingress_done    = 1'b0;
-    stim_index      = 0;
-    stim_cycle      = -1;
-    egress_armed    = 1'b0;
-    egress_index    = 0;
-    skip_check      = 1'b0;
-    latency_first   = 0;
-    latency_differs = 1'b0;
-    latency_count   = 0;
-    egress_seen     = 0;
+    shadow_new.delete();
+    shadow_old.delete();
+    shadow_sure.delete();
+    ingress_origin     = 0;
+    ingress_running    = 1'b0;
+    ingress_done       = 1'b0;
+    stim_index         = 0;
+    stim_cycle         = -1;
+    egress_armed       = 1'b0;
+    egress_index       = 0;
+    skip_check         = 1'b0;
+    marks.delete();
+    latency_first      = 0;
+    latency_differs    = 1'b0;
+    latency_count      = 0;
+    egress_seen        = 0;
     egress_first_cycle = 0;
     egress_last_cycle  = 0;
     mark_first_cycle   = 0;
@@ -1226,18 +1303,20 @@
     mark_total         = 0;
     traffic_start_ns   = 0.0;
     traffic_end_ns     = 0.0;
+    loop_first         = 0;
+    loop_length        = 0;
+    loop_left          = 0;
+    loop_plays         = 0;
+    loop_egress_first  = 0;
+    loop_egress_length = 0;
+  endtask
 
-    // plusargs
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    if (!$value$plusargs("period_ns=%f", period_ns)) begin
-      period_ns = 7.518;
-    end
-    ingress_delay = period_ns * 0.1;
-    master_delay  = period_ns * 0.2;
-    sample_delay  = period_ns * 1.5 - master_delay;
-    case_dir      = {"tests/cases/", test_name, "/"};
+  task automatic run_case();
+    int errors_before;
+
+    errors_before = error_count;
+    clear_case();
+    case_dir = {"tests/cases/", test_name, "/"};
     $display("run %s, clk period %0.3f ns", test_name, period_ns);
 
     // case files, each led by its line count
@@ -1251,6 +1330,7 @@
     $readmemh({case_dir, "alternatives.hex"}, alt_mem);
     stim_count   = int'(stim_mem[0]);
     egress_count = int'(egress_mem[0]);
+    egress_total = egress_count;
     op_count     = int'(op_mem[0]);
     alt_count    = int'(alt_mem[0]);
     if (op_count == 0 || op_count >= OP_DEPTH || stim_count >= STIM_DEPTH || egress_count >= EGRESS_DEPTH ||
@@ -1258,16 +1338,14 @@
       $display("BENCH FAIL case files of %s missing or too long", test_name);
       $finish;
     end
-    cycle_limit = 2000 + longint'(stim_count) + access_budget();
-
-    fork
-      run_clocks();
-      drive_ingress();
-      watch_ports();
-    join_none
+    cycle_limit = clk_cycles + 2000 + longint'(stim_count) + access_budget();
 
     // both resets, then the case
+    if (case_number > 0) begin
+      @(posedge clk);
+    end
     #(ingress_delay);
+    test_mode   = 1'b0;
     rst_n       = 1'b0;
     axi_aresetn = 1'b0;
     repeat (16) @(posedge clk);
@@ -1284,10 +1362,98 @@
       axi_next();
     end
     repeat (8) @(posedge clk);
-    if (egress_index != egress_count) begin
-      fail($sformatf("%0d of %0d egress words seen", egress_index, egress_count));
+    if (egress_index != egress_total) begin
+      fail($sformatf("%0d of %0d egress words seen", egress_index, egress_total));
     end
     report_figures();
+    egress_armed    = 1'b0;
+    ingress_running = 1'b0;
+    if (case_total > 1) begin
+      $display("run %s: %0d errors", test_name, error_count - errors_before);
+    end
+  endtask
+
+  initial begin
+    string names [$];
+    int    start;
+
+    clk             = 1'b0;
+    axi_aclk        = 1'b0;
+    rst_n           = 1'b1;
+    axi_aresetn     = 1'b1;
+    in_valid        = 1'b0;
+    in_sos          = 1'b0;
+    in_data         = 64'h0;
+    ref_valid       = 1'b0;
+    ref_data        = 16'h0;
+    s_axi_awvalid   = 1'b0;
+    s_axi_awaddr    = 16'h0;
+    s_axi_wvalid    = 1'b0;
+    s_axi_wdata     = 32'h0;
+    s_axi_wstrb     = 4'h0;
+    s_axi_bready    = 1'b0;
+    s_axi_arvalid   = 1'b0;
+    s_axi_araddr    = 16'h0;
+    s_axi_rready    = 1'b0;
+    scan_en         = 1'b0;
+    test_mode       = 1'b0;
+    scan_in         = 21'h0;
+    core_sync_core  = 3'b111;
+    core_sync_first = 1'b1;
+    core_sync_axi   = 2'b11;
+    axi_sync_axi    = 2'b11;
+    axi_sync_core   = 3'b111;
+    core_reset_seen = 1'b0;
+    prompt_count    = 0;
+    clk_cycles      = 0;
+    verbose         = $test$plusargs("verbose");
+    access_total    = 0;
+    access_cut      = 0;
+    access_dropped  = 0;
+    cycle_limit     = 64'd1000000;
+    error_count     = 0;
+    first_error     = "";
+    case_number     = 0;
+    case_total      = 0;
+    clear_case();
+
+    // plusargs; +test takes one run or several, separated by commas
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "workload";
+    end
+    if (!$value$plusargs("period_ns=%f", period_ns)) begin
+      period_ns = 7.518;
+    end
+    ingress_delay = period_ns * 0.1;
+    master_delay  = period_ns * 0.2;
+    sample_delay  = period_ns * 1.5 - master_delay;
+
+    start = 0;
+    for (int index = 0; index <= test_list.len(); index++) begin
+      if (index == test_list.len() || test_list[index] == ",") begin
+        if (index > start) begin
+          names.push_back(test_list.substr(start, index - 1));
+        end
+        start = index + 1;
+      end
+    end
+    case_total = names.size();
+    if (case_total == 0) begin
+      $display("BENCH FAIL no run named in +test=%s", test_list);
+      $finish;
+    end
+
+    fork
+      run_clocks();
+      drive_ingress();
+      watch_ports();
+    join_none
+
+    foreach (names[index]) begin
+      case_number = index;
+      test_name   = names[index];
+      run_case();
+    end
     finish_run();
   end
 
