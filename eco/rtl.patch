# ==============================================================================
# rtl.patch           Revision A1 RTL, row-noise clamp and RN_SATURATED
# ==============================================================================

diff --git a/rtl/cdfe.sv b/rtl/cdfe.sv
index ccb9d1d..8e1a24a 100644
--- a/rtl/cdfe.sv
+++ b/rtl/cdfe.sv
@@ -285,6 +285,7 @@ module cdfe (
   logic [31:0] black_long;
   logic [31:0] black_short;
   logic [15:0] row_noise;
+  logic        noise_saturated;
 
   cdfe_estimator u_estimator (
     .clk                 (pix_clk),
@@ -307,6 +308,7 @@ module cdfe (
     .lane_corrected      (lane_corrected),
     .noise_broadcast     (noise_broadcast),
     .black_broadcast     (black_broadcast),
+    .noise_saturated     (noise_saturated),
     .black_long          (black_long),
     .black_short         (black_short),
     .row_noise           (row_noise)
@@ -383,6 +385,7 @@ module cdfe (
     .row_config             (row_config),
     .long_missing           (long_missing_row),
     .row_error              (row_error),
+    .noise_saturated        (noise_saturated),
     .black_long             (black_long),
     .black_short            (black_short),
     .row_noise              (row_noise),
diff --git a/rtl/cdfe_estimator.sv b/rtl/cdfe_estimator.sv
index 8eea717..ce7a67a 100644
--- a/rtl/cdfe_estimator.sv
+++ b/rtl/cdfe_estimator.sv
@@ -33,6 +33,7 @@ module cdfe_estimator (
   // Lane group broadcast, group 0 for lanes 0 to 3
   output logic [1:0][12:0]        noise_broadcast,
   output logic [1:0][16:0]        black_broadcast,
+  output logic                    noise_saturated,
 
   // Register reads
   output logic [31:0]             black_long,
@@ -219,8 +220,8 @@ module cdfe_estimator (
     noise_sum <= (ob_first_sum ? 19'sd0 : noise_sum) + 19'(clip_sum);
   end
 
-  // Mean register and the lane group broadcast registers. Revision A1
-  // places its clamp on the wire between them, so nothing else goes there.
+  // Mean register and the lane group broadcast registers, with the clamp
+  // between them. ROW_NOISE reads the mean before the clamp.
   logic signed [12:0] noise_mean;
   logic signed [18:0] noise_rounded;
   logic               ob_last_mean;
@@ -247,6 +248,18 @@ module cdfe_estimator (
 
   assign row_noise = {{3{noise_mean[12]}}, noise_mean};
 
+  // Clamp to +-256 codes
+  logic signed [12:0] noise_clamped;
+  logic               noise_over;
+  logic               noise_under;
+
+  assign noise_over      = (noise_mean > 13'sd256);
+  assign noise_under     = (noise_mean < -13'sd256);
+  assign noise_clamped   = noise_over  ? 13'sd256 :
+                           noise_under ? -13'sd256 :
+                                         noise_mean;
+  assign noise_saturated = ob_last_mean & (noise_over | noise_under);
+
   cdfe_clock_gate u_broadcast_gate (
     .clk       (clk),
     .enable    (ob_last_mean),
@@ -255,8 +268,8 @@ module cdfe_estimator (
   );
 
   always_ff @(posedge broadcast_clk) begin
-    noise_broadcast[0] <= noise_mean;
-    noise_broadcast[1] <= noise_mean;
+    noise_broadcast[0] <= noise_clamped;
+    noise_broadcast[1] <= noise_clamped;
     black_broadcast[0] <= black_row;
     black_broadcast[1] <= black_row;
   end
diff --git a/rtl/cdfe_pix_ctrl.sv b/rtl/cdfe_pix_ctrl.sv
index ad39436..bead932 100644
--- a/rtl/cdfe_pix_ctrl.sv
+++ b/rtl/cdfe_pix_ctrl.sv
@@ -12,6 +12,7 @@ module cdfe_pix_ctrl (
   output cdfe_pkg::config_t row_config,
   input  logic              long_missing,
   input  logic              row_error,
+  input  logic              noise_saturated,
   input  logic [31:0]       black_long,
   input  logic [31:0]       black_short,
   input  logic [15:0]       row_noise,
@@ -248,6 +249,7 @@ module cdfe_pix_ctrl (
 
   logic long_missing_flag;
   logic row_error_flag;
+  logic noise_saturated_flag;
   logic long_live;
   logic short_live;
 
@@ -264,8 +266,17 @@ module cdfe_pix_ctrl (
     end
   end
 
-  // Bit 2 stays 0 until the respin adds its flag
-  assign status_word = {26'd0, short_live, long_live, 1'b0, 1'b0, row_error_flag, long_missing_flag};
+  // Row-noise saturation
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      noise_saturated_flag <= 1'b0;
+    end else begin
+      noise_saturated_flag <= noise_saturated |
+                              (noise_saturated_flag & ~(status_clear_strobe & command_write_data[2]));
+    end
+  end
+
+  assign status_word = {26'd0, short_live, long_live, 1'b0, noise_saturated_flag, row_error_flag, long_missing_flag};
 
   // ==========================================================================
   // Commit
