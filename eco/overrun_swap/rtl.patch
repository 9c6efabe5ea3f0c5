--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -133,8 +133,9 @@
       commit  <= commit_set || commit_kept;
       refused <= refuse || (refused && !refused_clear);
 
-      // a start event while a field is still active sets it, even against a clear
-      overrun <= (start_event && field_active) || (overrun && !overrun_clear);
+      // a start event while a field is still active, or while a start is
+      // pending (the swap cycle included), sets it, even against a clear
+      overrun <= (start_event && (field_active || start_pending)) || (overrun && !overrun_clear);
 
       if (start_event) begin
         start_pending <= 1'b1;
--- a/rtl/khanka_pkg.sv
+++ b/rtl/khanka_pkg.sv
@@ -21,6 +21,6 @@
   localparam logic [11:0] ADDR_STEP_XY  = 12'h036;
   localparam logic [11:0] ADDR_STEP_YY  = 12'h037;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B44_5602;
+  localparam logic [31:0] ID_VALUE = 32'h4B44_5603;
 
 endpackage
