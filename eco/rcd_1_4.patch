diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2dcc65b..38d5f42 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -37,8 +37,8 @@ STATUS = 0x020
 FREQ = 0x024
 PAIRS = 0x028
 
-# ID with the revision of release 1.3, and the STATUS bit of the sync flag
-ID_VALUE = 0x52430003 | EQ_TAPS << 8
+# ID with the revision of release 1.4, and the STATUS bit of the sync flag
+ID_VALUE = 0x52430004 | EQ_TAPS << 8
 SYNC_FOUND = 1 << 2
 
 
diff --git a/model/rcd_model.py b/model/rcd_model.py
index efe5d2b..f023898 100644
--- a/model/rcd_model.py
+++ b/model/rcd_model.py
@@ -118,7 +118,7 @@ class Axi:
         name, index, _ = target
         regs = self.regs
         if name == "id":
-            value = 0x52430003 | (self.eq_taps << 8)
+            value = 0x52430004 | (self.eq_taps << 8)
         elif name == "ctrl":
             value = regs["loop_enable"] << 1
         elif name == "slicer":
diff --git a/rtl/rcd_csr.sv b/rtl/rcd_csr.sv
index 3746183..cd82018 100644
--- a/rtl/rcd_csr.sv
+++ b/rtl/rcd_csr.sv
@@ -57,7 +57,9 @@ module rcd_csr #(
   localparam logic [4:0] REF_BLOCK   = 5'h01;
 
   localparam logic [4:0]  TAP_COUNT = 5'(EQ_TAPS);
-  localparam logic [31:0] ID_VALUE  = {16'h5243, 8'(EQ_TAPS), 8'h03};
+  // ID[7:0] is the revision: 4 from release 1.4 (revision B of the 1.0 GHz
+  // grade)
+  localparam logic [31:0] ID_VALUE  = {16'h5243, 8'(EQ_TAPS), 8'h04};
 
   // ==========================================================================
   // Write decode
diff --git a/tests/cases/axi_reset.exp b/tests/cases/axi_reset.exp
index 09e4db7..695f017 100644
--- a/tests/cases/axi_reset.exp
+++ b/tests/cases/axi_reset.exp
@@ -586,10 +586,10 @@ e47ce88000000010
 e57ce88000000010
 e47cc00000000010
 e47cc00000000010
-e67ce08052430e03
-e57ce08052430e03
-e67cc00052430e03
-e57cc00052430e03
+e67ce08052430e04
+e57ce08052430e04
+e67cc00052430e04
+e57cc00052430e04
 e77ce08000000000
 e47ce08000000000
 e47cc00000000000
@@ -2002,10 +2002,10 @@ e612e00000000005
 e412e00000000005
 e412000000000005
 e612000000000005
-e512e88052430e03
-e712e88052430e03
-e412c00052430e03
-e512c00052430e03
+e512e88052430e04
+e712e88052430e04
+e412c00052430e04
+e512c00052430e04
 e612e08000000000
 e712e08000000000
 e613c00000000000
@@ -2902,10 +2902,10 @@ e000e0000000041a
 e000e0000000041a
 e000c0000000041a
 e000c0000000041a
-e000e08052430e03
-e000e08052430e03
-e000c00052430e03
-e000c00052430e03
+e000e08052430e04
+e000e08052430e04
+e000c00052430e04
+e000c00052430e04
 e000e08000000000
 e000e08000000000
 e000c00000000000
@@ -3442,10 +3442,10 @@ e000e00000000000
 e000e00000000000
 e000c00000000000
 e000c00000000000
-e000e08052430e03
-e000e08052430e03
-e000c00052430e03
-e000c00052430e03
+e000e08052430e04
+e000e08052430e04
+e000c00052430e04
+e000c00052430e04
 e000e08000000002
 e000e08000000002
 e000c00000000002
@@ -4032,10 +4032,10 @@ e000e2a000000000
 e000e2a000000000
 e000c22000000000
 e000c22000000000
-e000e28052430e03
-e000e28052430e03
-e000c20052430e03
-e000c20052430e03
+e000e28052430e04
+e000e28052430e04
+e000c20052430e04
+e000c20052430e04
 e000e28000000000
 e000e28000000000
 e000c20000000000
diff --git a/tests/cases/sync_found.exp b/tests/cases/sync_found.exp
index 3ce3b52..b9b076c 100644
--- a/tests/cases/sync_found.exp
+++ b/tests/cases/sync_found.exp
@@ -3232,10 +3232,10 @@ e000e88000000000
 e000e88000000000
 e000c00000000000
 e000c00000000000
-e000e08052430e03
-e000e08052430e03
-e000c00052430e03
-e000c00052430e03
+e000e08052430e04
+e000e08052430e04
+e000c00052430e04
+e000c00052430e04
 e000e08000002c2c
 e000e08000002c2c
 e000c00000002c2c
@@ -3250,180 +3250,180 @@ e000e08000000000
 e000e08000000000
 e000c00000000000
 e000c00000000000
-e000e08052430e03
-e000e08052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e000e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e700e00052430e03
-e400e00052430e03
-e400e00052430e03
-e500e00052430e03
-e700e00052430e03
-e700e00052430e03
-e600e00052430e03
-e400e00052430e03
-e500e00052430e03
-e700c00052430e03
-e700c00052430e03
+e000e08052430e04
+e000e08052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e000e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e700e00052430e04
+e400e00052430e04
+e400e00052430e04
+e500e00052430e04
+e700e00052430e04
+e700e00052430e04
+e600e00052430e04
+e400e00052430e04
+e500e00052430e04
+e700c00052430e04
+e700c00052430e04
 e600e08000000004
 e500e08000000004
 e500e00000000004
@@ -3968,10 +3968,10 @@ e400e08000000004
 e600e08000000004
 e700c00000000004
 e600c00000000004
-e400e08052430e03
-e600e08052430e03
-e500c00052430e03
-e700c00052430e03
+e400e08052430e04
+e600e08052430e04
+e500c00052430e04
+e700c00052430e04
 e400e08000000000
 e400e08000000000
 e500e00000000000
