diff --git a/rtl/rcd_pm.sv b/rtl/rcd_pm.sv
index 0f7de87..ba23ef0 100644
--- a/rtl/rcd_pm.sv
+++ b/rtl/rcd_pm.sv
@@ -84,17 +84,28 @@ module rcd_pm (
 
   // Both traceback banks read from word 31 down while the write bank counts
   // up. The bank two phases behind the write bank stays idle.
+  // The SRAM draws its clock power on every edge, whatever ce is, so each
+  // bank is clocked through a gate that opens only in the cycles where its
+  // ce is high: the idle bank, and all four in a core reset, get no edge.
   for (genvar b = 0; b < 4; b++) begin : g_bank
-    logic       bank_write;
-    logic       bank_enable;
-    logic [4:0] bank_addr;
+    logic        bank_write;
+    logic        bank_enable;
+    logic [4:0]  bank_addr;
+    logic        bank_clk;
 
     assign bank_write = core_rst_n && phase == 2'(b);
     assign bank_enable = core_rst_n && phase != 2'(b + 2);
     assign bank_addr = phase == 2'(b) ? address : ~address;
 
+    rcd_cg u_cg_bank (
+      .clk     (clk),
+      .en      (bank_enable),
+      .scan_en (scan_en),
+      .gclk    (bank_clk)
+    );
+
     rcd_ram u_ram (
-      .clk   (clk),
+      .clk   (bank_clk),
       .ce    (bank_enable),
       .we    (bank_write),
       .addr  (bank_addr),
