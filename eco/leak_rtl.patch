diff --git a/rtl/part/garda_lane.sv b/rtl/part/garda_lane.sv
index 2380e97..0f76353 100644
--- a/rtl/part/garda_lane.sv
+++ b/rtl/part/garda_lane.sv
@@ -12,6 +12,8 @@ module garda_lane (
     input  logic [31:0] weight,
     input  logic [47:0] coefficient,
     input  logic [3:0]  step,
+    input  logic        leak,
+    input  logic [11:0] threshold,
 
     // Schedule
     input  logic        estimate_issue,
@@ -63,6 +65,48 @@ module garda_lane (
         return saturate_16(23'(total >>> 1));
     endfunction
 
+    // Leak of one weight component w as {run, low}: with LEAK set, w moves
+    // toward zero by (|w| + t) >> 12, which is 0 to 8 and never more than
+    // |w|. low is the new w[3:0], and run is the number of bits from bit 4 up
+    // that the carry or borrow into w[15:4] flips (0 to 12). Negative w is
+    // taken as its ones' complement with a carry in, which stays within 16
+    // bits at -32768.
+    function automatic logic [7:0] leak_step(input logic [15:0] w, input logic enable,
+                                             input logic [11:0] rounding);
+        logic        negative;
+        logic [15:0] magnitude;
+        logic [12:0] low;
+        logic [3:0]  amount;
+        logic [4:0]  nibble;
+        logic        flip;
+        logic [3:0]  run;
+        negative  = w[15];
+        magnitude = w ^ {16{negative}};
+        low       = {1'b0, magnitude[11:0]} + {1'b0, rounding} + {12'd0, negative};
+        amount    = {1'b0, magnitude[14:12]} + {3'd0, low[12]};
+        nibble    = {1'b0, w[3:0]} + {1'b0, amount ^ {4{~negative}}} + {4'd0, ~negative};
+        flip      = enable & (nibble[4] ^ ~negative);
+        run       = '0;
+        // A negative w steps up, so its carry runs on through ones, and a
+        // positive w's borrow runs on through zeros
+        for (int i = 4; i < 16; i++) begin
+            run  = run + 4'(flip);
+            flip = flip & (w[i] == negative);
+        end
+        return {run, enable ? nibble[3:0] : w[3:0]};
+    endfunction
+
+    // w with its registered leak applied: the new low bits, and bits 15:4
+    // flipped from bit 4 up over the run of the carry or borrow
+    function automatic logic [15:0] shrink(input logic [15:0] w, input logic [7:0] decay);
+        logic [15:0] result;
+        result[3:0] = decay[3:0];
+        for (int i = 4; i < 16; i++) begin
+            result[i] = w[i] ^ (decay[7:4] > 4'(i - 4));
+        end
+        return result;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Frame storage
     // ------------------------------------------------------------------------
@@ -152,8 +196,34 @@ module garda_lane (
     // ------------------------------------------------------------------------
     // Weight update
     // ------------------------------------------------------------------------
-    assign writeback_data = {update(w_queue[3][31:16], product_im[21:0]),
-                             update(w_queue[3][15:0], product_re[21:0])};
+    // The leak of entry 3 is registered as entry 3 is loaded from entry 2, so
+    // that only the flip of a run of bits lies ahead of the update adders.
+    // The threshold steps only at edge 1 of a frame, and entry 3 is loaded
+    // for the write-backs at edges 7 and 11 to 13 of that frame, so the
+    // registered leak always belongs to the threshold in use. LEAK is taken
+    // at the same edge, a few cycles ahead of the update, which the access
+    // rules of CTRL allow.
+    logic [7:0] leak_re;
+    logic [7:0] leak_im;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            leak_re <= '0;
+            leak_im <= '0;
+        end else if (weight_shift) begin
+            leak_re <= leak_step(w_queue[2][15:0], leak, threshold);
+            leak_im <= leak_step(w_queue[2][31:16], leak, threshold);
+        end
+    end
+
+    logic [15:0] decayed_re;
+    logic [15:0] decayed_im;
+
+    assign decayed_re = shrink(w_queue[3][15:0], leak_re);
+    assign decayed_im = shrink(w_queue[3][31:16], leak_im);
+
+    assign writeback_data = {update(decayed_im, product_im[21:0]),
+                             update(decayed_re, product_re[21:0])};
 
     // ------------------------------------------------------------------------
     // Beam accumulators
diff --git a/rtl/part/garda_part.sv b/rtl/part/garda_part.sv
index 4711016..4a84966 100644
--- a/rtl/part/garda_part.sv
+++ b/rtl/part/garda_part.sv
@@ -132,6 +132,7 @@ module garda_part #(
     logic        accumulate;
     logic        accumulate_shift;
     logic        burst;
+    logic [11:0] threshold;
 
     garda_sequencer u_sequencer (
         .clk                 (clk),
@@ -166,7 +167,8 @@ module garda_part #(
         .accumulate          (accumulate),
         .accumulate_first    (accumulate_first),
         .accumulate_shift    (accumulate_shift),
-        .burst               (burst)
+        .burst               (burst),
+        .threshold           (threshold)
     );
 
     // ------------------------------------------------------------------------
@@ -181,6 +183,7 @@ module garda_part #(
     logic [3:0]            config_strobe;
     logic                  config_half;
     logic [3:0]            step;
+    logic                  leak;
     logic [PAIRS-1:0][31:0] config_weight_word;
     logic [PAIRS-1:0][47:0] config_coefficient_word;
 
@@ -208,7 +211,8 @@ module garda_part #(
         .coefficient_word   (config_coefficient_word),
         .capture            (capture),
         .gate_enable        (cfg_gate_enable),
-        .step               (step)
+        .step               (step),
+        .leak               (leak)
     );
 
     // ------------------------------------------------------------------------
@@ -289,6 +293,8 @@ module garda_part #(
             .weight           (lane_weight[lane]),
             .coefficient      (lane_coefficient[lane]),
             .step             (step),
+            .leak             (leak),
+            .threshold        (threshold),
             .estimate_issue   (estimate_issue),
             .error_write      (error_write),
             .error_index      (error_index),
diff --git a/rtl/part/garda_part_cfg.sv b/rtl/part/garda_part_cfg.sv
index 5cb62a3..44dfdca 100644
--- a/rtl/part/garda_part_cfg.sv
+++ b/rtl/part/garda_part_cfg.sv
@@ -36,7 +36,8 @@ module garda_part_cfg (
     output logic             gate_enable,
 
     // Control register
-    output logic [3:0]       step
+    output logic [3:0]       step,
+    output logic             leak
 );
 
     typedef enum logic [2:0] {
@@ -187,6 +188,8 @@ module garda_part_cfg (
         end
     end
 
+    assign leak = reserved[0];
+
     // ------------------------------------------------------------------------
     // Read data and response beats
     // ------------------------------------------------------------------------
diff --git a/rtl/part/garda_sequencer.sv b/rtl/part/garda_sequencer.sv
index afd4113..e6a02db 100644
--- a/rtl/part/garda_sequencer.sv
+++ b/rtl/part/garda_sequencer.sv
@@ -47,7 +47,10 @@ module garda_sequencer (
     output logic        accumulate_shift,
 
     // Beam burst
-    output logic        burst
+    output logic        burst,
+
+    // Leak threshold
+    output logic [11:0] threshold
 );
 
     // ------------------------------------------------------------------------
@@ -155,4 +158,21 @@ module garda_sequencer (
     // ------------------------------------------------------------------------
     assign burst = token[23] | token[24];
 
+    // ------------------------------------------------------------------------
+    // Spectrum count
+    // ------------------------------------------------------------------------
+    // start opens the lane clock gate, so lane_clk ticks at the end of frame
+    // cycle 0 and the count is new from frame cycle 1 on.
+    logic [11:0] spectrum_count;
+
+    always_ff @(posedge lane_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            spectrum_count <= '0;
+        end else if (start && word_channel == 5'd0) begin
+            spectrum_count <= spectrum_count + 12'd1;
+        end
+    end
+
+    assign threshold = {<<{spectrum_count}};
+
 endmodule
