diff -ru a/rtl/acq_live_out.sv b/rtl/acq_live_out.sv
--- a/rtl/acq_live_out.sv
+++ b/rtl/acq_live_out.sv
@@ -21,6 +21,7 @@
 
   input  logic [15:0] lock_threshold,
   input  logic [7:0]  lock_window,
+  input  logic [7:0]  lock_hysteresis,
   output logic        live_lock,
   output logic [15:0] lock_metric,
 
@@ -89,6 +90,8 @@
   logic               block_done;
   logic signed [26:0] block_sum;
   logic signed [26:0] block_mean;
+  logic signed [16:0] lock_floor;
+  logic signed [16:0] lock_level;
 
   function automatic logic [11:0] magnitude(input logic [11:0] value);
     return value[11] ? 12'(-value) : value;
@@ -99,6 +102,11 @@
   assign metric_sum_next = metric_sum + 27'(symbol_metric);
   assign block_mean      = block_sum >>> window;
 
+  // A held lock is judged against the threshold less the hysteresis, in 17
+  // bits so that the lower level never wraps.
+  assign lock_floor = 17'($signed(lock_threshold)) - $signed({9'd0, lock_hysteresis});
+  assign lock_level = live_lock ? lock_floor : 17'($signed(lock_threshold));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mid_level     <= '0;
@@ -145,7 +153,7 @@
         end else begin
           lock_metric <= block_mean[15:0];
         end
-        live_lock <= (block_mean >= 27'($signed(lock_threshold)));
+        live_lock <= (block_mean >= 27'(lock_level));
       end
     end
   end
diff -ru a/rtl/acq_regfile.sv b/rtl/acq_regfile.sv
--- a/rtl/acq_regfile.sv
+++ b/rtl/acq_regfile.sv
@@ -34,6 +34,7 @@
   output logic        live_freq_load,
   output logic [15:0] lock_threshold,
   output logic [7:0]  lock_window,
+  output logic [7:0]  lock_hysteresis,
   output logic        seed_load,
   output logic [31:0] seed_step,
   output logic [5:0]  seed_set,
@@ -379,7 +380,7 @@
       SEL_LIVE_STEP:      read_value = live_step;
       SEL_LIVE_GAIN:      read_value = {16'd0, fll_ki_shift, fll_shift, ki_shift, kp_shift};
       SEL_LIVE_FREQ:      read_value = {8'd0, live_freq};
-      SEL_LOCK_CFG:       read_value = {8'd0, lock_window, lock_threshold};
+      SEL_LOCK_CFG:       read_value = {lock_hysteresis, lock_window, lock_threshold};
       SEL_LIVE_MON:       read_value = {loop_integrator, lock_metric};
       SEL_SWEEP_COUNT:    read_value = {23'd0, cfg_count};
       SEL_SWEEP_STEP0:    read_value = cfg_step0;
@@ -519,6 +520,7 @@
       live_freq_load <= 1'b0;
       lock_threshold <= '0;
       lock_window    <= '0;
+      lock_hysteresis <= '0;
       cfg_count      <= '0;
       cfg_step0      <= '0;
       cfg_step_inc   <= '0;
@@ -565,8 +567,9 @@
             live_freq_load <= 1'b1;
           end
           SEL_LOCK_CFG: begin
-            lock_threshold <= access_wdata[15:0];
-            lock_window    <= access_wdata[23:16];
+            lock_threshold  <= access_wdata[15:0];
+            lock_window     <= access_wdata[23:16];
+            lock_hysteresis <= access_wdata[31:24];
           end
           SEL_SWEEP_COUNT:    cfg_count <= access_wdata[8:0];
           SEL_SWEEP_STEP0:    cfg_step0 <= access_wdata;
diff -ru a/rtl/hilsar_acq.sv b/rtl/hilsar_acq.sv
--- a/rtl/hilsar_acq.sv
+++ b/rtl/hilsar_acq.sv
@@ -113,6 +113,7 @@
   logic        live_freq_load;
   logic [15:0] lock_threshold;
   logic [7:0]  lock_window;
+  logic [7:0]  lock_hysteresis;
   logic        seed_load;
   logic [31:0] seed_step;
   logic [5:0]  seed_set;
@@ -223,6 +224,7 @@
     .live_freq_load     (live_freq_load),
     .lock_threshold     (lock_threshold),
     .lock_window        (lock_window),
+    .lock_hysteresis    (lock_hysteresis),
     .seed_load          (seed_load),
     .seed_step          (seed_step),
     .seed_set           (seed_set),
@@ -496,6 +498,7 @@
     .out_strobe       (out_strobe),
     .lock_threshold   (lock_threshold),
     .lock_window      (lock_window),
+    .lock_hysteresis  (lock_hysteresis),
     .live_lock        (live_lock),
     .lock_metric      (lock_metric),
     .step_write       (step_write),
