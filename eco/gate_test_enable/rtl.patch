diff -ruN a/rtl/addr_gen.sv b/rtl/addr_gen.sv
--- a/rtl/addr_gen.sv
+++ b/rtl/addr_gen.sv
@@ -1,7 +1,7 @@
 module addr_gen (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        pipe_en,
   input  logic        hold,
   input  logic        field_go,
@@ -35,7 +35,7 @@
   clock_gate u_cg_walk (
     .clk         (clk),
     .enable      (walk_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_walk)
   );
 
@@ -101,7 +101,7 @@
   clock_gate u_cg_issue (
     .clk         (clk),
     .enable      (advance),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_issue)
   );
 
diff -ruN a/rtl/cache_ctrl.sv b/rtl/cache_ctrl.sv
--- a/rtl/cache_ctrl.sv
+++ b/rtl/cache_ctrl.sv
@@ -1,7 +1,7 @@
 module cache_ctrl (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        tag_clear,
   input  logic        lk_valid,
   input  logic [3:0]  lk_bank_used,
@@ -150,7 +150,7 @@
   // the data register takes only valid beats, which are the only ones written
   logic clk_beat;
 
-  clock_gate u_cg_beat (.clk(clk), .enable(fs_data_valid), .test_enable(test_mode), .gated_clk(clk_beat));
+  clock_gate u_cg_beat (.clk(clk), .enable(fs_data_valid), .test_enable(scan_en), .gated_clk(clk_beat));
 
   always_ff @(posedge clk_beat or negedge rst_n) begin
     if (!rst_n) begin
@@ -239,7 +239,7 @@
   for (genvar l = 0; l < 16; l++) begin : gen_tag
     logic clk_tag;
 
-    clock_gate u_cg_tag (.clk(clk), .enable(fill_done && fill_line == 4'(l)), .test_enable(test_mode),
+    clock_gate u_cg_tag (.clk(clk), .enable(fill_done && fill_line == 4'(l)), .test_enable(scan_en),
                          .gated_clk(clk_tag));
 
     always_ff @(posedge clk_tag or negedge rst_n) begin
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -3,7 +3,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
 
   input  logic         reg_access,
   input  logic         reg_write,
@@ -169,15 +169,15 @@
   logic clk_step_xy;
   logic clk_step_yy;
 
-  clock_gate u_cg_program (.clk(clk), .enable(shadow_load && reg_addr == ADDR_PROGRAM), .test_enable(test_mode), .gated_clk(clk_program));
-  clock_gate u_cg_out_size (.clk(clk), .enable(shadow_load && reg_addr == ADDR_OUT_SIZE), .test_enable(test_mode), .gated_clk(clk_out_size));
-  clock_gate u_cg_src_last (.clk(clk), .enable(shadow_load && reg_addr == ADDR_SRC_LAST), .test_enable(test_mode), .gated_clk(clk_src_last));
-  clock_gate u_cg_start_x (.clk(clk), .enable(shadow_load && reg_addr == ADDR_START_X), .test_enable(test_mode), .gated_clk(clk_start_x));
-  clock_gate u_cg_start_y (.clk(clk), .enable(shadow_load && reg_addr == ADDR_START_Y), .test_enable(test_mode), .gated_clk(clk_start_y));
-  clock_gate u_cg_step_xx (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_XX), .test_enable(test_mode), .gated_clk(clk_step_xx));
-  clock_gate u_cg_step_yx (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_YX), .test_enable(test_mode), .gated_clk(clk_step_yx));
-  clock_gate u_cg_step_xy (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_XY), .test_enable(test_mode), .gated_clk(clk_step_xy));
-  clock_gate u_cg_step_yy (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_YY), .test_enable(test_mode), .gated_clk(clk_step_yy));
+  clock_gate u_cg_program (.clk(clk), .enable(shadow_load && reg_addr == ADDR_PROGRAM), .test_enable(scan_en), .gated_clk(clk_program));
+  clock_gate u_cg_out_size (.clk(clk), .enable(shadow_load && reg_addr == ADDR_OUT_SIZE), .test_enable(scan_en), .gated_clk(clk_out_size));
+  clock_gate u_cg_src_last (.clk(clk), .enable(shadow_load && reg_addr == ADDR_SRC_LAST), .test_enable(scan_en), .gated_clk(clk_src_last));
+  clock_gate u_cg_start_x (.clk(clk), .enable(shadow_load && reg_addr == ADDR_START_X), .test_enable(scan_en), .gated_clk(clk_start_x));
+  clock_gate u_cg_start_y (.clk(clk), .enable(shadow_load && reg_addr == ADDR_START_Y), .test_enable(scan_en), .gated_clk(clk_start_y));
+  clock_gate u_cg_step_xx (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_XX), .test_enable(scan_en), .gated_clk(clk_step_xx));
+  clock_gate u_cg_step_yx (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_YX), .test_enable(scan_en), .gated_clk(clk_step_yx));
+  clock_gate u_cg_step_xy (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_XY), .test_enable(scan_en), .gated_clk(clk_step_xy));
+  clock_gate u_cg_step_yy (.clk(clk), .enable(shadow_load && reg_addr == ADDR_STEP_YY), .test_enable(scan_en), .gated_clk(clk_step_yy));
 
   always_ff @(posedge clk_program or negedge rst_n) begin
     if (!rst_n) begin
@@ -246,11 +246,11 @@
     logic clk_mirror_c;
 
     clock_gate u_cg_mirror_a (.clk(clk), .enable(shadow_load && reg_addr == ADDR_MIRROR + 12'(4 * m)),
-                              .test_enable(test_mode), .gated_clk(clk_mirror_a));
+                              .test_enable(scan_en), .gated_clk(clk_mirror_a));
     clock_gate u_cg_mirror_b (.clk(clk), .enable(shadow_load && reg_addr == ADDR_MIRROR + 12'(4 * m + 1)),
-                              .test_enable(test_mode), .gated_clk(clk_mirror_b));
+                              .test_enable(scan_en), .gated_clk(clk_mirror_b));
     clock_gate u_cg_mirror_c (.clk(clk), .enable(shadow_load && reg_addr == ADDR_MIRROR + 12'(4 * m + 2)),
-                              .test_enable(test_mode), .gated_clk(clk_mirror_c));
+                              .test_enable(scan_en), .gated_clk(clk_mirror_c));
 
     always_ff @(posedge clk_mirror_a or negedge rst_n) begin
       if (!rst_n) shadow_mirror_a[16*m +: 16] <= '0;
@@ -271,7 +271,7 @@
   // active set, clocked only by the swap that copies the shadow set
   logic clk_active;
 
-  clock_gate u_cg_active (.clk(clk), .enable(swap_copy), .test_enable(test_mode), .gated_clk(clk_active));
+  clock_gate u_cg_active (.clk(clk), .enable(swap_copy), .test_enable(scan_en), .gated_clk(clk_active));
 
   always_ff @(posedge clk_active or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/fold_stage.sv b/rtl/fold_stage.sv
--- a/rtl/fold_stage.sv
+++ b/rtl/fold_stage.sv
@@ -5,7 +5,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 test_mode,
+  input  logic                 scan_en,
   input  logic                 pipe_en,
 
   input  logic [3:0]           length,
@@ -45,7 +45,7 @@
   clock_gate u_cg_stage (
     .clk         (clk),
     .enable      (pipe_en),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_stage)
   );
 
diff -ruN a/rtl/fold_unit.sv b/rtl/fold_unit.sv
--- a/rtl/fold_unit.sv
+++ b/rtl/fold_unit.sv
@@ -3,7 +3,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
   input  logic         pipe_en,
 
   input  logic [3:0]   length,
@@ -50,7 +50,7 @@
   clock_gate u_cg_entry (
     .clk         (clk),
     .enable      (pipe_en),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_entry)
   );
 
@@ -137,7 +137,7 @@
     ) u_stage (
       .clk           (clk),
       .rst_n         (rst_n),
-      .test_mode     (test_mode),
+      .scan_en       (scan_en),
       .pipe_en       (pipe_en),
       .length        (length),
       .steps         (steps),
diff -ruN a/rtl/khanka_dve.sv b/rtl/khanka_dve.sv
--- a/rtl/khanka_dve.sv
+++ b/rtl/khanka_dve.sv
@@ -101,7 +101,7 @@
   cfg_regs u_cfg_regs (
     .clk            (clk),
     .rst_n          (core_rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .reg_access     (reg_access),
     .reg_write      (reg_write),
     .reg_addr       (reg_addr),
@@ -142,7 +142,7 @@
   addr_gen u_addr_gen (
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .pipe_en      (pipe_en),
     .hold         (recirc_hold),
     .field_go     (field_go),
@@ -173,7 +173,7 @@
   ) u_fold_unit (
     .clk           (clk),
     .rst_n         (core_rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .pipe_en       (pipe_en),
     .length        (act_length),
     .steps         (act_steps),
@@ -211,7 +211,7 @@
   tap_gen u_tap_gen (
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .pipe_en      (pipe_en),
     .src_last_x   (act_src_last_x),
     .src_last_y   (act_src_last_y),
@@ -246,7 +246,7 @@
     .clk              (clk),
     .rst_n            (core_rst_n),
     .tag_clear        (swap),
-    .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .lk_valid         (lk_valid),
     .lk_bank_used     (lk_bank_used),
     .lk_x0_odd        (lk_x0_odd),
@@ -279,7 +279,7 @@
   tile_ram u_tile_ram (
     .clk       (clk),
     .rst_n     (core_rst_n),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .pipe_en   (pipe_en),
     .rd_enable (rd_enable),
     .rd_addr   (lk_word),
@@ -298,7 +298,7 @@
   resampler u_resampler (
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .pipe_en      (pipe_en),
     .lk_valid     (lk_valid),
     .lk_x0_odd    (lk_x0_odd),
@@ -320,7 +320,7 @@
   out_buf u_out_buf (
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .pipe_en      (pipe_en),
     .wr_valid     (wr_valid),
     .wr_pixel     (wr_pixel),
diff -ruN a/rtl/out_buf.sv b/rtl/out_buf.sv
--- a/rtl/out_buf.sv
+++ b/rtl/out_buf.sv
@@ -1,7 +1,7 @@
 module out_buf (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        pipe_en,
   input  logic        wr_valid,
   input  logic [29:0] wr_pixel,
@@ -64,7 +64,7 @@
   for (genvar i = 0; i < 8; i++) begin : gen_entry
     logic clk_entry;
 
-    clock_gate u_cg_entry (.clk(clk), .enable(!full && write_pointer[2:0] == 3'(i)), .test_enable(test_mode),
+    clock_gate u_cg_entry (.clk(clk), .enable(!full && write_pointer[2:0] == 3'(i)), .test_enable(scan_en),
                            .gated_clk(clk_entry));
 
     always_ff @(posedge clk_entry or negedge rst_n) begin
diff -ruN a/rtl/resampler.sv b/rtl/resampler.sv
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -1,7 +1,7 @@
 module resampler (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
   input  logic         pipe_en,
   input  logic         lk_valid,
   input  logic         lk_x0_odd,
@@ -23,9 +23,9 @@
   logic clk_even_row;
   logic clk_odd_row;
 
-  clock_gate u_cg_control (.clk(clk), .enable(pipe_en), .test_enable(test_mode), .gated_clk(clk_control));
-  clock_gate u_cg_even_row (.clk(clk), .enable(pipe_en), .test_enable(test_mode), .gated_clk(clk_even_row));
-  clock_gate u_cg_odd_row (.clk(clk), .enable(pipe_en), .test_enable(test_mode), .gated_clk(clk_odd_row));
+  clock_gate u_cg_control (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(clk_control));
+  clock_gate u_cg_even_row (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(clk_even_row));
+  clock_gate u_cg_odd_row (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(clk_odd_row));
 
   // sums of two neighbours weighted w and 16 - w
   // In the horizontal sum, 16 * odd + w * (even - odd) is 16 * odd at w = 0 and 16 * even at
diff -ruN a/rtl/tap_gen.sv b/rtl/tap_gen.sv
--- a/rtl/tap_gen.sv
+++ b/rtl/tap_gen.sv
@@ -1,7 +1,7 @@
 module tap_gen (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        pipe_en,
 
   input  logic [10:0] src_last_x,
@@ -112,7 +112,7 @@
   clock_gate u_cg_lookup (
     .clk         (clk),
     .enable      (pipe_en),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_lookup)
   );
 
diff -ruN a/rtl/tile_ram.sv b/rtl/tile_ram.sv
--- a/rtl/tile_ram.sv
+++ b/rtl/tile_ram.sv
@@ -1,7 +1,7 @@
 module tile_ram (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
   input  logic         pipe_en,
   input  logic [3:0]   rd_enable,
   input  logic [31:0]  rd_addr,
@@ -61,8 +61,8 @@
   logic clk_even_rows;
   logic clk_odd_rows;
 
-  clock_gate u_cg_even_rows (.clk(clk), .enable(pipe_en), .test_enable(test_mode), .gated_clk(clk_even_rows));
-  clock_gate u_cg_odd_rows (.clk(clk), .enable(pipe_en), .test_enable(test_mode), .gated_clk(clk_odd_rows));
+  clock_gate u_cg_even_rows (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(clk_even_rows));
+  clock_gate u_cg_odd_rows (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(clk_odd_rows));
 
   // A_DOUT goes straight into these, since the read leaves about 1 ns of wire
   logic [31:0] capture_bank0;
