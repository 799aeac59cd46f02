--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -21,6 +21,7 @@
   input  logic [15:0] malformed_count,
   input  logic [7:0]  busy,
   input  logic [15:0] hop_count,
+  input  logic [31:0] band_power,
   input  logic        shadow_load,
 
   output logic        enable,
@@ -43,6 +44,8 @@
   localparam logic [7:0] MALFORMED_COUNT   = 8'h11;
   localparam logic [7:0] HOP_COUNT         = 8'h12;
   localparam logic [7:0] IDENTITY          = 8'h13;
+  localparam logic [7:0] BAND_POWER_LOW    = 8'h14;
+  localparam logic [7:0] BAND_POWER_HIGH   = 8'h15;
 
   localparam logic [15:0] DETECT_RESET      = 16'h00F0;
   localparam logic [15:0] RECENT_RESET      = 16'h001E;
@@ -143,6 +146,8 @@
       MALFORMED_COUNT:   reg_read_data = malformed_count;
       HOP_COUNT:         reg_read_data = hop_count;
       IDENTITY:          reg_read_data = IDENTITY_VALUE;
+      BAND_POWER_LOW:    reg_read_data = band_power[15:0];
+      BAND_POWER_HIGH:   reg_read_data = band_power[31:16];
       default:           reg_read_data = 16'h0000;
     endcase
   end
--- a/rtl/cotopaxi_unbd.sv
+++ b/rtl/cotopaxi_unbd.sv
@@ -95,6 +95,7 @@
   logic [15:0] track_max_symbols;
   logic [7:0]  busy;
   logic [15:0] hop_count;
+  logic [31:0] band_power;
 
   // ===========================================================================
   // Hop control
@@ -185,6 +186,7 @@
     .malformed_count   (malformed_count),
     .busy              (busy),
     .hop_count         (hop_count),
+    .band_power        (band_power),
     .shadow_load       (shadow_load),
     .enable            (enable),
     .detect_threshold  (detect_threshold),
@@ -366,6 +368,7 @@
     .quant_imag     (quant_imag),
     .product0       (product0),
     .product1       (product1),
+    .mean           (band_power),
     .hist_write     (hist_write),
     .hist_word      (hist_word),
     .hist_data      (hist_data)
--- a/rtl/quantizer.sv
+++ b/rtl/quantizer.sv
@@ -20,7 +20,8 @@
   output logic [15:0] quant_real,
   output logic [15:0] quant_imag,
   input  logic [31:0] product0,
-  input  logic [31:0] product1
+  input  logic [31:0] product1,
+  output logic [31:0] mean
 );
 
   // Bin n of the read order is read in step n and squared two steps later.
@@ -45,7 +46,6 @@
   logic [31:0] sum_low;
   logic        sum_carry;
   logic [9:0]  sum_high;
-  logic [31:0] mean;
   logic        mean_zero;
 
   logic [33:0] trial_a;
