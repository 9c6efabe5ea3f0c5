--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -55,6 +55,7 @@
   logic start_pending;
   logic field_active;
   logic start_commit;
+  logic overrun;
 
   // address decode
   logic mirror_space;
@@ -112,10 +113,12 @@
   // status registers
   logic commit_set;
   logic refused_clear;
+  logic overrun_clear;
   logic refuse;
 
   assign commit_set    = control_write && reg_wdata[0];
   assign refused_clear = control_write && reg_wdata[1];
+  assign overrun_clear = control_write && reg_wdata[2];
   assign refuse        = shadow_write && commit_kept;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -125,10 +128,14 @@
       start_pending <= 1'b0;
       start_commit  <= 1'b0;
       field_active  <= 1'b0;
+      overrun       <= 1'b0;
     end else begin
       commit  <= commit_set || commit_kept;
       refused <= refuse || (refused && !refused_clear);
 
+      // a start event while a field is still active sets it, even against a clear
+      overrun <= (start_event && field_active) || (overrun && !overrun_clear);
+
       if (start_event) begin
         start_pending <= 1'b1;
         start_commit  <= commit_kept;
@@ -266,7 +273,7 @@
     end else begin
       case (reg_addr)
         ADDR_ID:       reg_rdata = ID_VALUE;
-        ADDR_STATUS:   reg_rdata = {28'h0, field_active, start_pending, refused, commit};
+        ADDR_STATUS:   reg_rdata = {27'h0, overrun, field_active, start_pending, refused, commit};
         ADDR_PROGRAM:  reg_rdata = {shadow_steps, 12'h000, shadow_length};
         ADDR_OUT_SIZE: reg_rdata = {4'h0, shadow_out_height, 4'h0, shadow_out_width};
         ADDR_SRC_LAST: reg_rdata = {5'h00, shadow_src_last_y, 5'h00, shadow_src_last_x};
--- a/rtl/khanka_pkg.sv
+++ b/rtl/khanka_pkg.sv
@@ -21,6 +21,6 @@
   localparam logic [11:0] ADDR_STEP_XY  = 12'h036;
   localparam logic [11:0] ADDR_STEP_YY  = 12'h037;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B44_5601;
+  localparam logic [31:0] ID_VALUE = 32'h4B44_5602;
 
 endpackage
