diff --git a/rtl/rcd.sv b/rtl/rcd.sv
index 46400d0..2a77761 100644
--- a/rtl/rcd.sv
+++ b/rtl/rcd.sv
@@ -74,6 +74,7 @@ module rcd #(
   // Decoded bits
   logic [1:0] bits;
   logic       bits_valid;
+  logic       sync_event;
   logic       bits_tag;
 
   // Register interface
@@ -217,7 +218,8 @@ module rcd #(
     .skip_cfg   (skip_cfg),
     .load_cfg   (load_descr),
     .nrz_data   (nrz_data),
-    .nrz_valid  (nrz_valid)
+    .nrz_valid  (nrz_valid),
+    .sync_event (sync_event)
   );
 
   rcd_axi u_axi (
@@ -287,6 +289,7 @@ module rcd #(
     .pair_event      (x_valid),
     .eq_sat_event    (eq_sat_event),
     .freq_sat_event  (freq_sat_event),
+    .sync_event      (sync_event),
     .freq            (freq)
   );
 
diff --git a/rtl/rcd_csr.sv b/rtl/rcd_csr.sv
index 71fd44e..3746183 100644
--- a/rtl/rcd_csr.sv
+++ b/rtl/rcd_csr.sv
@@ -39,6 +39,7 @@ module rcd_csr #(
   input  logic            pair_event,
   input  logic            eq_sat_event,
   input  logic            freq_sat_event,
+  input  logic            sync_event,
   input  logic [23:0]     freq
 );
 
@@ -56,7 +57,7 @@ module rcd_csr #(
   localparam logic [4:0] REF_BLOCK   = 5'h01;
 
   localparam logic [4:0]  TAP_COUNT = 5'(EQ_TAPS);
-  localparam logic [31:0] ID_VALUE  = {16'h5243, 8'(EQ_TAPS), 8'h02};
+  localparam logic [31:0] ID_VALUE  = {16'h5243, 8'(EQ_TAPS), 8'h03};
 
   // ==========================================================================
   // Write decode
@@ -366,6 +367,7 @@ module rcd_csr #(
 
   logic        eq_saturated;
   logic        freq_saturated;
+  logic        sync_found;
   logic        pairs_low_clk;
   logic        pairs_high_clk;
   logic [15:0] pairs_low;
@@ -377,9 +379,11 @@ module rcd_csr #(
     if (!core_rst_n) begin
       eq_saturated   <= 1'b0;
       freq_saturated <= 1'b0;
+      sync_found     <= 1'b0;
     end else begin
       eq_saturated   <= eq_sat_event | (eq_saturated & !clear_pulse);
       freq_saturated <= freq_sat_event | (freq_saturated & !clear_pulse);
+      sync_found     <= sync_event | (sync_found & !clear_pulse);
     end
   end
 
@@ -452,7 +456,7 @@ module rcd_csr #(
 
   // Status reads as zero in every core reset cycle, because the registers
   // take their reset values only at the edge that ends the first one.
-  assign status_read = core_rst_n ? {30'b0, freq_saturated, eq_saturated} : 32'b0;
+  assign status_read = core_rst_n ? {29'b0, sync_found, freq_saturated, eq_saturated} : 32'b0;
   assign freq_read   = core_rst_n ? {{8{freq[23]}}, freq} : 32'b0;
   assign pairs_read  = core_rst_n ? {pairs_high, pairs_low} : 32'b0;
 
diff --git a/rtl/rcd_descr.sv b/rtl/rcd_descr.sv
index 1d829d0..c318c42 100644
--- a/rtl/rcd_descr.sv
+++ b/rtl/rcd_descr.sv
@@ -14,7 +14,8 @@ module rcd_descr (
   input  logic [3:0]  skip_cfg,
   input  logic        load_cfg,
   output logic [1:0]  nrz_data,
-  output logic        nrz_valid
+  output logic        nrz_valid,
+  output logic        sync_event
 );
 
   // --------------------------------------------------------------------------
@@ -69,6 +70,7 @@ module rcd_descr (
   assign match_early = searching && !bits_tag && seen_early && ({window, bits[0]} == mark);
   assign match_late = searching && !bits_tag && seen_late && ({window[13:0], bits[0], bits[1]} == mark) && !match_early;
   assign search_enable = bits_valid || !core_rst_n;
+  assign sync_event = bits_valid && (match_early || match_late);
 
   rcd_cg u_cg_search (
     .clk     (clk),
