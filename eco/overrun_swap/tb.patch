--- a/tb/khanka_dve_tb.sv
+++ b/tb/khanka_dve_tb.sv
@@ -97,7 +97,7 @@
   localparam int PASS_EDGES = 4 * FOLD_STAGES + 1;  // each pass of the fold ring after the first
 
   // ID of this revision, kept apart from the package so that reading it is a check
-  localparam logic [31:0] EXPECTED_ID = 32'h4B44_5602;
+  localparam logic [31:0] EXPECTED_ID = 32'h4B44_5603;
 
   // random numbers
   logic [63:0] rng_state = 64'h9E3779B97F4A7C15;
@@ -1490,12 +1490,16 @@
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
+  task automatic swap_event_case(regset_t base, int index, bit late_commit, int rel, bit clear, output bit merged);
     regset_t a, b, changed;
     Field first, second, third;
-    longint last_edge, event_edge, settled;
+    longint last_edge, event_edge, settled, write_edge, edges_before;
+    real take_time;
     string label;
 
     // strings chosen by if, since Verilator pads the literals of a ?: to one width
@@ -1503,6 +1507,8 @@
       label = $sformatf("swap event race, late commit, event at %0d from the swap cycle", rel);
     else
       label = $sformatf("swap event race, copying swap, event at %0d from the swap cycle", rel);
+    if (clear)
+      label = {label, ", clearing write in the cycle of the event"};
     merged = rel < 0;
     a = variant(base, base, 200 + index);
     a[ADDR_OUT_SIZE] = 32'h0004_0006;
@@ -1544,14 +1550,29 @@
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
@@ -1562,6 +1583,8 @@
           $sformatf("%s: last pixel left at %0d, not %0d", label, first.last_cycle, last_edge));
     check(start_cycle == event_edge, $sformatf("%s: event sampled on edge %0d, not %0d", label, start_cycle, event_edge));
 `ifdef KHANKA_STATE_CHECKS
+    if (clear)
+      check(control_edge == write_edge, $sformatf("%s: write acted on edge %0d, not %0d", label, control_edge, write_edge));
     // the swap, START_PENDING and the recorded commit once both the swap and the event have acted
     check(swap_edge == last_edge + LAST_PIXEL_TO_SWAP,
           $sformatf("%s: swap ended on edge %0d, %0d after the last pixel, not %0d", label, swap_edge,
@@ -1574,7 +1597,7 @@
 `endif
 
     // the second field is held at the port while STATUS is read
-    status_expect({rel != 0, merged ? 4'b1000 : (late_commit ? 4'b1101 : 4'b1100)}, {label, ", during the second field"});
+    status_expect({1'b1, merged ? 4'b1000 : (late_commit ? 4'b1101 : 4'b1100)}, {label, ", during the second field"});
     // an uncommitted change that only a wrongly recorded commit would copy
     if (!late_commit)
       reg_write(ADDR_START_X, changed[ADDR_START_X]);
@@ -1584,7 +1607,7 @@
       wait_field(third);
     wait_idle();
     repeat (20) clk_edge();
-    status_expect({rel != 0, 4'b0000}, {label, ", at the end"});
+    status_expect(5'b10000, {label, ", at the end"});
     if (!late_commit)
       reg_write(ADDR_START_X, b[ADDR_START_X]);
     if (merged)
@@ -1600,11 +1623,11 @@
     // a sweep round the copying swap, then the cycle before, of and after the swap with a late commit
     outcomes = '{0, 0};
     for (int i = 0; i < 16; i++) begin
-      swap_event_case(base, i, 1'b0, i - 6, merged);
+      swap_event_case(base, i, 1'b0, i - 6, 1'b0, merged);
       outcomes[merged ? 0 : 1]++;
     end
     for (int i = 0; i < 3; i++)
-      swap_event_case(base, 16 + i, 1'b1, i - 1, merged);
+      swap_event_case(base, 16 + i, 1'b1, i - 1, 1'b0, merged);
     $display("swap event races: merged %0d times, repeated the field %0d times, then 3 with a late commit",
              outcomes[0], outcomes[1]);
   endtask
@@ -1734,9 +1757,11 @@
     status_expect(5'b00000, "after the held fields");
 
     // first 1 of field_start on edges t, t + 1 and t + 2, where t takes the last pixel of a field with a
-    // start pending
-    for (int rel = -1; rel <= 1; rel++)
-      swap_event_case(base, 40 + rel, 1'b0, rel, merged);
+    // start pending, alone and with a clearing write in the cycle of the event
+    for (int rel = -1; rel <= 1; rel++) begin
+      swap_event_case(base, 40 + rel, 1'b0, rel, 1'b0, merged);
+      swap_event_case(base, 43 + rel, 1'b0, rel, 1'b1, merged);
+    end
 
     // clearing write one cycle before, in and one cycle after the cycle of an overrun, three times each
     for (int i = 0; i < 9; i++)
