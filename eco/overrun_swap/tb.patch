--- a/tb/khanka_dve_tb.sv
+++ b/tb/khanka_dve_tb.sv
@@ -97,7 +97,7 @@
   localparam int PASS_EDGES = 4 * FOLD_STAGES + 1;  // each pass of the fold ring after the first
 
   // ID of this revision, kept apart from the package so that reading it is a check
-  localparam logic [31:0] EXPECTED_ID = 32'h4B44_5602;
+  localparam logic [31:0] EXPECTED_ID = 32'h4B44_5603;
 
   // random numbers
   logic [63:0] rng_state = 64'h9E3779B97F4A7C15;
@@ -1184,6 +1184,7 @@
     regset_t a, b, c, d, e;
     logic [31:0] value;
     Field f, g;
+    bit merged;
     logic [11:0] ignored [8] = '{ADDR_ID, ADDR_STATUS, 12'h003, 12'h011, 12'h023, 12'h038, 12'h7A5, 12'hFFF};
     logic [11:0] id_aliases [8] = '{12'h004, 12'h008, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800};
     logic [11:0] status_aliases [10] = '{12'h003, 12'h005, 12'h009, 12'h011, 12'h041, 12'h081, 12'h101, 12'h201, 12'h401, 12'h801};
@@ -1207,6 +1208,16 @@
       reg_expect(shadow_addr(i), value & reg_mask(shadow_addr(i)), "random value");
     end
 
+    // A start event on edges t, t + 1 and t + 2 round a swap that copies an empty window. These come ahead of
+    // the other empty windows, and rst_n follows each, so that a FIELD_ACTIVE left at 1 by an empty window
+    // fails its own case here instead of stalling the run.
+    read_case("program8a", e);
+    for (int rel = -1; rel <= 1; rel++) begin
+      swap_event_case(e, 50 + rel, 1'b0, rel, 1'b0, 1'b1, merged);
+      core_reset(4.0);
+      repeat (2) clk_edge();
+    end
+
     // commit, refused writes and clearing
     read_case("program8a", a);
     a[ADDR_OUT_SIZE] = 32'h0010_0018;
@@ -1490,12 +1501,20 @@
   // cycle before it at rel -1 and in the cycle after it at rel 1. With late_commit 0 the first event recorded
   // COMMIT at 1, so the swap copies b. With late_commit 1 the commit came after the first event, which
   // recorded 0, so the swap keeps a unless the second event has merged with it and recorded COMMIT again.
-  // OVERRUN is cleared while the start is pending, so that the second event shows its own: set, except in
-  // the swap cycle, where FIELD_ACTIVE is 0.
-  task automatic swap_event_case(regset_t base, int index, bit late_commit, int rel, output bit merged);
+  // OVERRUN is cleared while the start is pending, so that the second event shows its own. Every placement
+  // sets it: before the swap FIELD_ACTIVE is 1, in the swap cycle START_PENDING is 1 and after it the new
+  // field is active. With clear set, a write of CONTROL bit 2 acts on the edge after the one that first
+  // samples the event, in the cycle of the event, and loses to the set. The write is placed first and the
+  // last pixel after it, since a write can only be moved in steps of a cfg_clk cycle.
+  // With empty set, b has an empty window, so no field follows and FIELD_ACTIVE stays 0 after the swap. An
+  // event in the swap cycle still sets OVERRUN, one a cycle later finds no field active and no start pending
+  // and leaves it at 0, and both swap START_TO_SWAP edges after their first sample.
+  task automatic swap_event_case(regset_t base, int index, bit late_commit, int rel, bit clear, bit empty,
+                                 output bit merged);
     regset_t a, b, changed;
     Field first, second, third;
-    longint last_edge, event_edge, settled;
+    longint last_edge, event_edge, settled, write_edge, edges_before;
+    real take_time;
     string label;
 
     // strings chosen by if, since Verilator pads the literals of a ?: to one width
@@ -1503,14 +1522,20 @@
       label = $sformatf("swap event race, late commit, event at %0d from the swap cycle", rel);
     else
       label = $sformatf("swap event race, copying swap, event at %0d from the swap cycle", rel);
+    if (clear)
+      label = {label, ", clearing write in the cycle of the event"};
+    if (empty)
+      label = {label, ", empty window"};
     merged = rel < 0;
     a = variant(base, base, 200 + index);
     a[ADDR_OUT_SIZE] = 32'h0004_0006;
     b = variant(base, a, 300 + index);
     b[ADDR_OUT_SIZE] = 32'h0010_0018;
+    if (empty)
+      b[ADDR_OUT_SIZE] = index % 2 ? 32'h0000_0018 : 32'h0010_0000;
     changed = b;
     changed[ADDR_START_X] = b[ADDR_START_X] ^ 32'h0033_0000;
-    if (!first_pixel_differs(b, changed))
+    if (!empty && !first_pixel_differs(b, changed))
       $fatal(1, "bench error: %s: the uncommitted change keeps the first pixel", label);
 
     wait_commit_clear();
@@ -1530,28 +1555,45 @@
     status_expect(5'b11101, {label, ", start pending"});
     reg_write(ADDR_CONTROL, 32'h4);
     status_expect(5'b01101, {label, ", OVERRUN cleared"});
-    if (merged) begin
-      second = expect_field(b, {label, ", merged: b"});
-    end else if (late_commit) begin
-      second = expect_field(a, {label, ", a kept"});
-      third = expect_field(b, {label, ", b copied by the second event"});
-    end else begin
-      second = expect_field(b, {label, ", b copied"});
-      third = expect_field(b, {label, ", b kept by the second event"});
+    if (!empty) begin
+      if (merged) begin
+        second = expect_field(b, {label, ", merged: b"});
+      end else if (late_commit) begin
+        second = expect_field(a, {label, ", a kept"});
+        third = expect_field(b, {label, ", b copied by the second event"});
+      end else begin
+        second = expect_field(b, {label, ", b copied"});
+        third = expect_field(b, {label, ", b kept by the second event"});
+      end
     end
 
     // the last pixel of the first field waits at the port until edge last_edge
     while (!(current == first && pixel_index == first.pixels0.size() - 1 && px_valid))
       clk_edge();
     keyer_hold = 1'b1;
-    last_edge = cycle + 8;
+    if (clear) begin
+      // the port is idle, so the request raised after the next cfg_clk edge is taken on the one after
+      repeat (4) cfg_edge();
+      take_time = cfg_rise_time + 40.0;
+      edges_before = longint'($floor((take_time - rise_time) / rise_period));
+      write_edge = rise_edge + edges_before + 3;
+      last_edge = write_edge - LAST_PIXEL_TO_SWAP - rel;
+    end else begin
+      last_edge = cycle + 8;
+    end
     release_cycle = last_edge;
     event_edge = last_edge + LAST_PIXEL_TO_SWAP - 1 + rel;
-    while (cycle < event_edge - 1)
-      clk_edge();
-    field_start = 1'b1;
-    repeat (2) clk_edge();
-    field_start = 1'b0;
+    fork
+      if (clear)
+        reg_write(ADDR_CONTROL, 32'h4);
+      begin
+        while (cycle < event_edge - 1)
+          clk_edge();
+        field_start = 1'b1;
+        repeat (2) clk_edge();
+        field_start = 1'b0;
+      end
+    join
     settled = last_edge + LAST_PIXEL_TO_SWAP;
     if (event_edge + 1 > settled)
       settled = event_edge + 1;
@@ -1562,6 +1604,8 @@
           $sformatf("%s: last pixel left at %0d, not %0d", label, first.last_cycle, last_edge));
     check(start_cycle == event_edge, $sformatf("%s: event sampled on edge %0d, not %0d", label, start_cycle, event_edge));
 `ifdef KHANKA_STATE_CHECKS
+    if (clear)
+      check(control_edge == write_edge, $sformatf("%s: write acted on edge %0d, not %0d", label, control_edge, write_edge));
     // the swap, START_PENDING and the recorded commit once both the swap and the event have acted
     check(swap_edge == last_edge + LAST_PIXEL_TO_SWAP,
           $sformatf("%s: swap ended on edge %0d, %0d after the last pixel, not %0d", label, swap_edge,
@@ -1573,21 +1617,40 @@
                     !merged && late_commit));
 `endif
 
-    // the second field is held at the port while STATUS is read
-    status_expect({rel != 0, merged ? 4'b1000 : (late_commit ? 4'b1101 : 4'b1100)}, {label, ", during the second field"});
-    // an uncommitted change that only a wrongly recorded commit would copy
-    if (!late_commit)
-      reg_write(ADDR_START_X, changed[ADDR_START_X]);
+    // own swap of an event that missed the empty one
+    if (empty && !merged) begin
+      while (cycle < event_edge + START_TO_SWAP)
+        clk_edge();
+`ifdef KHANKA_STATE_CHECKS
+      check(swap_edge == event_edge + START_TO_SWAP,
+            $sformatf("%s: own swap ended on edge %0d, %0d after the event, not %0d", label, swap_edge,
+                      swap_edge - event_edge, START_TO_SWAP));
+`endif
+    end
+
+    if (empty) begin
+      status_expect({rel <= 0, 4'b0000}, {label, ", after the swaps"});
+    end else begin
+      // the second field is held at the port while STATUS is read
+      status_expect({1'b1, merged ? 4'b1000 : (late_commit ? 4'b1101 : 4'b1100)}, {label, ", during the second field"});
+      // an uncommitted change that only a wrongly recorded commit would copy
+      if (!late_commit)
+        reg_write(ADDR_START_X, changed[ADDR_START_X]);
+    end
     keyer_hold = 1'b0;
-    wait_field(second);
-    if (!merged)
-      wait_field(third);
+    if (!empty) begin
+      wait_field(second);
+      if (!merged)
+        wait_field(third);
+    end
     wait_idle();
     repeat (20) clk_edge();
-    status_expect({rel != 0, 4'b0000}, {label, ", at the end"});
-    if (!late_commit)
+    status_expect({!empty || rel <= 0, 4'b0000}, {label, ", at the end"});
+    if (!late_commit && !empty)
       reg_write(ADDR_START_X, b[ADDR_START_X]);
-    if (merged)
+    if (empty)
+      $display("%s: no field after the swaps, OVERRUN %0d", label, rel <= 0);
+    else if (merged)
       $display("%s: merged, one field", label);
     else
       $display("%s: START_PENDING again, a further field", label);
@@ -1600,11 +1663,11 @@
     // a sweep round the copying swap, then the cycle before, of and after the swap with a late commit
     outcomes = '{0, 0};
     for (int i = 0; i < 16; i++) begin
-      swap_event_case(base, i, 1'b0, i - 6, merged);
+      swap_event_case(base, i, 1'b0, i - 6, 1'b0, 1'b0, merged);
       outcomes[merged ? 0 : 1]++;
     end
     for (int i = 0; i < 3; i++)
-      swap_event_case(base, 16 + i, 1'b1, i - 1, merged);
+      swap_event_case(base, 16 + i, 1'b1, i - 1, 1'b0, 1'b0, merged);
     $display("swap event races: merged %0d times, repeated the field %0d times, then 3 with a late commit",
              outcomes[0], outcomes[1]);
   endtask
@@ -1734,9 +1797,11 @@
     status_expect(5'b00000, "after the held fields");
 
     // first 1 of field_start on edges t, t + 1 and t + 2, where t takes the last pixel of a field with a
-    // start pending
-    for (int rel = -1; rel <= 1; rel++)
-      swap_event_case(base, 40 + rel, 1'b0, rel, merged);
+    // start pending, alone and with a clearing write in the cycle of the event
+    for (int rel = -1; rel <= 1; rel++) begin
+      swap_event_case(base, 40 + rel, 1'b0, rel, 1'b0, 1'b0, merged);
+      swap_event_case(base, 43 + rel, 1'b0, rel, 1'b1, 1'b0, merged);
+    end
 
     // clearing write one cycle before, in and one cycle after the cycle of an overrun, three times each
     for (int i = 0; i < 9; i++)
