ECO of release 1.2: every use of an a priori LLR in the lane reads a value
of -16 as -15 (specification, A priori LLR of -16). make eco-sources applies
this patch to a copy of the RTL, the model and the bench under build/eco/src.

--- a/rtl/dmp_demap_engine.sv
+++ b/rtl/dmp_demap_engine.sv
@@ -39,6 +39,8 @@
   localparam logic signed [SUM_WIDTH-1:0] METRIC_MIN = SUM_WIDTH'(-(2 ** (METRIC_WIDTH - 1)));
   localparam logic signed [DIFFERENCE_WIDTH-1:0] LLR_MAX = DIFFERENCE_WIDTH'(LLR_LIMIT);
   localparam logic signed [DIFFERENCE_WIDTH-1:0] LLR_MIN = DIFFERENCE_WIDTH'(-LLR_LIMIT);
+  localparam logic [LLR_WIDTH-1:0] LLR_MINUS16 = LLR_WIDTH'(-16);
+  localparam logic [LLR_WIDTH-1:0] LLR_MINUS15 = LLR_WIDTH'(-15);
 
   logic signed [15:0]             product;
   logic signed [SAMPLE_WIDTH-1:0] scaled;
@@ -50,6 +52,7 @@
   logic [7:0]                     upper5;
   logic [7:0]                     upper7;
   logic signed [SUM_WIDTH-1:0]    multiple [AMPLITUDES];
+  logic [GROUP_WIDTH-1:0]         apriori_read;
   logic [GROUP_WIDTH-1:0]         apriori_used;
   logic signed [METRIC_WIDTH-1:0] metric [POINTS];
   logic [GROUP_WIDTH-1:0]         apriori_edge5;
@@ -85,8 +88,15 @@
   assign multiple[2] = SUM_WIDTH'($signed({scaled_edge5[7], upper5, scaled_edge5[1:0]}));
   assign multiple[3] = SUM_WIDTH'($signed({scaled_edge5[7], upper7, upper3[0], scaled_edge5[0]}));
 
+  // Read an a priori LLR of -16 as -15, once for every use below
+  for (genvar k = 0; k < 3; k++) begin : g_apriori_read
+    assign apriori_read[LLR_WIDTH*k +: LLR_WIDTH] = apriori[LLR_WIDTH*k +: LLR_WIDTH] == LLR_MINUS16
+                                                  ? LLR_MINUS15
+                                                  : apriori[LLR_WIDTH*k +: LLR_WIDTH];
+  end
+
   // Zero the a priori LLRs of a first pass
-  assign apriori_used = feedback ? apriori : '0;
+  assign apriori_used = feedback ? apriori_read : '0;
 
   // Delay the a priori LLRs to the extrinsic stage
   always_ff @(posedge stage_clk[5]) begin
diff --git a/model/dmp_model.sv b/model/dmp_model.sv
index 19e6719..b6d54e2 100644
--- a/model/dmp_model.sv
+++ b/model/dmp_model.sv
@@ -68,8 +68,9 @@ package dmp_model;
       energy[m] = ((amplitude * amplitude * s) >>> 5) + int'(prior[8*m +: 8]);
     end
 
+    // Read an a priori LLR of -16 as -15, for the metrics and the extrinsic LLRs alike
     for (int k = 0; k < 3; k++) begin
-      la[k] = int'($signed(apriori[5*k +: 5]));
+      la[k] = limit_llr(int'($signed(apriori[5*k +: 5])));
       best[k][0] = -(1 << 30);
       best[k][1] = -(1 << 30);
     end
diff --git a/tb/dmp_slice_tb.sv b/tb/dmp_slice_tb.sv
index 3a3a53a..8b49980 100644
--- a/tb/dmp_slice_tb.sv
+++ b/tb/dmp_slice_tb.sv
@@ -24,6 +24,9 @@ module dmp_slice_tb;
   // First FRAMES value with bit 15 set
   localparam int FRAMES_TOP = 32768;
 
+  // A priori beat with all 48 LLRs at -16
+  localparam logic [239:0] APRIORI_MINUS16 = {48{5'b10000}};
+
   // Ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -191,6 +194,11 @@ module dmp_slice_tb;
   logic [244:0] hold_value = '0;
   int out_frames_seen = 0;
   int feedback_frames_seen = 0;
+  int minus16_planned = 0;
+  int minus16_driven = 0;
+  int minus16_burst = 0;
+  int minus16_fed_back = 0;
+  int minus16_burst_fed_back = 0;
 
   // Equalizer source
   bit eq_run = 1'b0;
@@ -221,6 +229,7 @@ module dmp_slice_tb;
   bit apr_withhold_all = 1'b0;
   bit apr_pause = 1'b0;
   int apr_skip_next = 0;
+  bit apr_burst_next = 1'b0;
   int apr_stray_next = 0;
   int apr_extra_sof_next = 0;
   int apr_pause_next = 0;
@@ -263,6 +272,15 @@ module dmp_slice_tb;
     return value[239:0];
   endfunction
 
+  function automatic int count_minus16(logic [239:0] beat);
+    int count;
+    count = 0;
+    for (int i = 0; i < 48; i++) begin
+      if (beat[5*i +: 5] == 5'b10000) count++;
+    end
+    return count;
+  endfunction
+
   function automatic tables_t random_tables();
     tables_t value;
     value.nscale = $urandom;
@@ -399,6 +417,10 @@ module dmp_slice_tb;
       apr_slot.count++;
       if (apr_slot.count == FRAME_BEATS) begin
         apr_slot.done_cycle = cycle;
+        foreach (apr_slot.beats[t]) begin
+          minus16_driven += count_minus16(apr_slot.beats[t]);
+          if (apr_slot.beats[t] == APRIORI_MINUS16) minus16_burst += 48;
+        end
         if (apr_slot.owner != null && apr_slot.owner.waiting) pending.push_back(apr_slot);
         else count_discarded();
         apr_slot = null;
@@ -427,6 +449,15 @@ module dmp_slice_tb;
     apr_extra_sof_next = 0;
     apr_pause_next = 0;
     for (int t = 0; t < FRAME_BEATS; t++) job.data[t] = random_beat();
+
+    // Drive every LLR of a burst frame at -16. Its random beats are drawn all the same, so that the
+    // burst leaves the rest of the run as it was.
+    if (apr_burst_next) begin
+      for (int t = 0; t < FRAME_BEATS; t++) job.data[t] = APRIORI_MINUS16;
+      minus16_planned += 48 * FRAME_BEATS;
+      $display("  decoder returns frame %0d with every a priori LLR at -16", number);
+      apr_burst_next = 1'b0;
+    end
     returns.push_back(job);
   endfunction
 
@@ -489,6 +520,10 @@ module dmp_slice_tb;
       out_fp = apr.owner;
       out_fp.waiting = 1'b0;
       drop_pending_of(out_fp);
+      foreach (apr.beats[t]) begin
+        minus16_fed_back += count_minus16(apr.beats[t]);
+        if (apr.beats[t] == APRIORI_MINUS16) minus16_burst_fed_back += 48;
+      end
       foreach (out_fp.table_match[i]) begin
         expected_frame candidate;
         candidate = new();
@@ -1293,6 +1328,7 @@ module dmp_slice_tb;
     logic [31:0] data;
     apr_latency_min = 150;
     apr_latency_max = 500;
+    apr_burst_next = 1'b1;
     eq_frames_left = -1;
     eq_run = 1'b1;
     for (int i = 0; i < 24; i++) begin
@@ -1777,6 +1813,12 @@ module dmp_slice_tb;
     $display("  %0d output frames checked, %0d of them feedback passes, %0d cycles", out_frames_seen,
              feedback_frames_seen, cycle);
     if (feedback_frames_seen == 0) fail("no feedback pass was seen");
+    $display("  %0d a priori LLRs of -16 driven (%0d in the burst) and %0d fed back (%0d in the burst)",
+             minus16_driven, minus16_burst, minus16_fed_back, minus16_burst_fed_back);
+    if (minus16_burst_fed_back != minus16_planned) begin
+      fail($sformatf("%0d a priori LLRs of the burst at -16 fed back, expected %0d", minus16_burst_fed_back,
+                     minus16_planned));
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
