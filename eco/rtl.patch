--- a/rtl/ted.sv
+++ b/rtl/ted.sv
@@ -61,6 +61,7 @@
   logic        clk_core;
 
   logic        shadow_enable;
+  logic        shadow_freeze;
   logic [6:0]  shadow_start;
   logic [6:0]  shadow_size;
   logic [4:0]  shadow_kp;
@@ -86,6 +87,7 @@
   logic [23:0] status_phase;
 
   logic        hold_enable;
+  logic        hold_freeze;
   logic [3:0]  hold_ring_max;
   logic [31:0] hold_spectra;
   logic [15:0] hold_dropped;
@@ -112,6 +114,7 @@
     .apb_pready     (apb_pready),
     .apb_pslverr    (apb_pslverr),
     .shadow_enable  (shadow_enable),
+    .shadow_freeze  (shadow_freeze),
     .shadow_start   (shadow_start),
     .shadow_size    (shadow_size),
     .shadow_kp      (shadow_kp),
@@ -123,6 +126,7 @@
     .snapshot_ready (snapshot_ready),
     .core_in_reset  (core_in_reset),
     .hold_enable    (hold_enable),
+    .hold_freeze    (hold_freeze),
     .hold_ring_max  (hold_ring_max),
     .hold_spectra   (hold_spectra),
     .hold_dropped   (hold_dropped),
@@ -137,6 +141,7 @@
     .apb_rst         (apb_rst),
     .scan_en         (scan_en),
     .shadow_enable   (shadow_enable),
+    .shadow_freeze   (shadow_freeze),
     .shadow_start    (shadow_start),
     .shadow_size     (shadow_size),
     .shadow_kp       (shadow_kp),
@@ -159,6 +164,7 @@
     .status_zero     (status_zero),
     .status_phase    (status_phase),
     .hold_enable     (hold_enable),
+    .hold_freeze     (hold_freeze),
     .hold_ring_max   (hold_ring_max),
     .hold_spectra    (hold_spectra),
     .hold_dropped    (hold_dropped),
--- a/rtl/ted_apb.sv
+++ b/rtl/ted_apb.sv
@@ -24,6 +24,7 @@
 
   // Shadow configuration
   output logic        shadow_enable,
+  output logic        shadow_freeze,
   output logic [6:0]  shadow_start,
   output logic [6:0]  shadow_size,
   output logic [4:0]  shadow_kp,
@@ -39,6 +40,7 @@
 
   // Snapshot from the core
   input  logic        hold_enable,
+  input  logic        hold_freeze,
   input  logic [3:0]  hold_ring_max,
   input  logic [31:0] hold_spectra,
   input  logic [15:0] hold_dropped,
@@ -152,6 +154,7 @@
   always_ff @(posedge shadow_clk) begin
     if (apb_rst) begin
       shadow_enable <= 1'b0;
+      shadow_freeze <= 1'b0;
       shadow_start  <= 7'd0;
       shadow_size   <= 7'd64;
       shadow_kp     <= 5'd2;
@@ -159,6 +162,7 @@
     end else if (shadow_load) begin
       if (sel_ctrl) begin
         shadow_enable <= apb_pwdata[0];
+        shadow_freeze <= apb_pwdata[1];
       end
       if (sel_window) begin
         shadow_start <= apb_pwdata[6:0];
@@ -195,6 +199,7 @@
 
   logic        copy_clk;
   logic        copy_enable;
+  logic        copy_freeze;
   logic [3:0]  copy_ring_max;
   logic [31:0] copy_spectra;
   logic [15:0] copy_dropped;
@@ -213,6 +218,7 @@
   always_ff @(posedge copy_clk) begin
     if (apb_rst) begin
       copy_enable   <= 1'b0;
+      copy_freeze   <= 1'b0;
       copy_ring_max <= 4'd0;
       copy_spectra  <= 32'd0;
       copy_dropped  <= 16'd0;
@@ -220,6 +226,7 @@
       copy_phase    <= 24'd0;
     end else if (snapshot_ready) begin
       copy_enable   <= hold_enable;
+      copy_freeze   <= hold_freeze;
       copy_ring_max <= hold_ring_max;
       copy_spectra  <= hold_spectra;
       copy_dropped  <= hold_dropped;
@@ -253,10 +260,11 @@
   always_comb begin
     read_data = 32'd0;
     if (sel_id) begin
-      read_data = {16'h7ED0, 8'h01, LANE_COUNT};
+      read_data = {16'h7ED0, 8'h02, LANE_COUNT};
     end
     if (sel_ctrl) begin
       read_data[0] = shadow_enable;
+      read_data[1] = shadow_freeze;
     end
     if (sel_window) begin
       read_data[6:0]   = shadow_start;
@@ -273,6 +281,7 @@
       read_data[0]    = copy_enable;
       read_data[1]    = core_reset_seen;
       read_data[2]    = commit_busy;
+      read_data[3]    = copy_freeze;
       read_data[11:8] = copy_ring_max;
     end
     if (sel_spectra) begin
--- a/rtl/ted_cdc.sv
+++ b/rtl/ted_cdc.sv
@@ -11,6 +11,7 @@
 
   // APB side
   input  logic        shadow_enable,
+  input  logic        shadow_freeze,
   input  logic [6:0]  shadow_start,
   input  logic [6:0]  shadow_size,
   input  logic [4:0]  shadow_kp,
@@ -39,6 +40,7 @@
 
   // Snapshot held for the APB side
   output logic        hold_enable,
+  output logic        hold_freeze,
   output logic [3:0]  hold_ring_max,
   output logic [31:0] hold_spectra,
   output logic [15:0] hold_dropped,
@@ -174,7 +176,11 @@
     end
   end
 
-  // Active configuration, taken from the held shadow registers
+  // Active configuration, taken from the held shadow registers. A frozen
+  // loop is coded as KI = 31, a gain that the commit never accepts, so the
+  // descriptor carries it to the loop filter with no extra bit.
+  localparam logic [4:0] KI_FROZEN = 5'd31;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_enable <= 1'b0;
@@ -187,7 +193,7 @@
       cfg_start  <= shadow_start;
       cfg_size   <= shadow_size;
       cfg_kp     <= shadow_kp;
-      cfg_ki     <= shadow_ki;
+      cfg_ki     <= shadow_freeze ? KI_FROZEN : shadow_ki;
     end
   end
 
@@ -264,6 +270,7 @@
   always_ff @(posedge hold_clk) begin
     if (snapshot_take) begin
       hold_enable   <= cfg_enable;
+      hold_freeze   <= cfg_ki == KI_FROZEN;
       hold_ring_max <= status_ring_max;
       hold_spectra  <= status_spectra;
       hold_dropped  <= status_dropped;
--- a/rtl/ted_loop.sv
+++ b/rtl/ted_loop.sv
@@ -21,6 +21,7 @@
   logic        clk_loop;
   logic        term_valid;
   logic        term_zero;
+  logic        term_freeze;
   logic [15:0] error;
   logic [31:0] error_wide;
   logic [4:0]  shift_p;
@@ -38,6 +39,10 @@
     .gated_clk   (clk_loop)
   );
 
+  // A spectrum that carries KI = 31 is frozen. It still gives its word, but
+  // the integrator and the phase keep their values.
+  localparam logic [4:0] KI_FROZEN = 5'd31;
+
   // Error and gain terms
   assign error      = -atan_phase;
   assign error_wide = {{16{error[15]}}, error};
@@ -53,9 +58,10 @@
   end
 
   always_ff @(posedge clk_loop) begin
-    term_p    <= error_wide << shift_p;
-    term_i    <= error_wide << shift_i;
-    term_zero <= atan_zero;
+    term_p      <= error_wide << shift_p;
+    term_i      <= error_wide << shift_i;
+    term_zero   <= atan_zero;
+    term_freeze <= atan_ki == KI_FROZEN;
   end
 
   // Integrator and output word
@@ -70,7 +76,7 @@
     end else begin
       tp_valid <= term_valid;
       zero_det <= term_valid & term_zero;
-      if (term_valid) begin
+      if (term_valid && !term_freeze) begin
         integ    <= integ_next;
         tp_phase <= 24'((integ + term_i + term_p) >> 8);
       end
