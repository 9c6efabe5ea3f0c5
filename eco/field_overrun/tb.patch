--- a/tb/khanka_dve_tb.sv
+++ b/tb/khanka_dve_tb.sv
@@ -96,6 +96,9 @@
   localparam int SWAP_TO_VALID = 53;      // to the edge that raises px_valid with the first pixel, at the earliest
   localparam int PASS_EDGES = 4 * FOLD_STAGES + 1;  // each pass of the fold ring after the first
 
+  // ID of this revision, kept apart from the package so that reading it is a check
+  localparam logic [31:0] EXPECTED_ID = 32'h4B44_5602;
+
   // random numbers
   logic [63:0] rng_state = 64'h9E3779B97F4A7C15;
 
@@ -560,6 +563,7 @@
   logic field_start_sample = 1'b0;
   longint first_valid_edge = -1;
   longint swap_edge = -1;
+  longint control_edge = -1;
 
   bit trace_fill = 1'b0;
   initial trace_fill = $test$plusargs("trace_fill");
@@ -631,6 +635,8 @@
       // the design's swap, which no port shows, ends on the coming rising edge
       if (dut.u_cfg_regs.swap)
         swap_edge = cycle;
+      if (dut.u_cfg_regs.control_write)
+        control_edge = cycle;
 `endif
 
       // pixel port
@@ -817,6 +823,21 @@
     #1.0;
   endtask
 
+  // latest rising edges, to place a start event against a register write
+  longint rise_edge = 0;
+  real rise_time = 0.0;
+  real rise_period = 0.0;
+  real cfg_rise_time = 0.0;
+
+  always @(posedge clk) begin
+    rise_period = $realtime - rise_time;
+    rise_time = $realtime;
+    rise_edge = cycle;
+  end
+
+  always @(posedge cfg_clk)
+    cfg_rise_time = $realtime;
+
   int cfg_timeout = 400;
   int ack_hold_max = 0;
   int transfers = 0;
@@ -875,8 +896,8 @@
       fail($sformatf("%s: register %h reads %h, expected %h", what, addr, got, want));
   endtask
 
-  task automatic status_expect(logic [3:0] want, string what);
-    reg_expect(ADDR_STATUS, {28'h0, want}, $sformatf("STATUS %s", what));
+  task automatic status_expect(logic [4:0] want, string what);
+    reg_expect(ADDR_STATUS, {27'h0, want}, $sformatf("STATUS %s", what));
   endtask
 
   task automatic write_set(regset_t r);
@@ -965,7 +986,7 @@
   endtask
 
   task automatic expect_reset_values(string what);
-    reg_expect(ADDR_ID, ID_VALUE, what);
+    reg_expect(ADDR_ID, EXPECTED_ID, what);
     reg_expect(ADDR_STATUS, 32'h0, what);
     for (int i = 0; i < SHADOW_COUNT; i++)
       reg_expect(shadow_addr(i), 32'h0, what);
@@ -1164,6 +1185,8 @@
     logic [31:0] value;
     Field f, g;
     logic [11:0] ignored [8] = '{ADDR_ID, ADDR_STATUS, 12'h003, 12'h011, 12'h023, 12'h038, 12'h7A5, 12'hFFF};
+    logic [11:0] id_aliases [8] = '{12'h004, 12'h008, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800};
+    logic [11:0] status_aliases [10] = '{12'h003, 12'h005, 12'h009, 12'h011, 12'h041, 12'h081, 12'h101, 12'h201, 12'h401, 12'h801};
 
     // reset values and read-back
     expect_reset_values("after reset");
@@ -1176,7 +1199,7 @@
         reg_write(12'(addr), 32'hFFFF_FFFF);
     reg_write(12'h7A5, 32'hFFFF_FFFF);
     for (int addr = 0; addr < 64; addr++)
-      reg_expect(12'(addr), addr == int'(ADDR_ID) ? ID_VALUE : reg_mask(12'(addr)), "all ones");
+      reg_expect(12'(addr), addr == int'(ADDR_ID) ? EXPECTED_ID : reg_mask(12'(addr)), "all ones");
     reg_expect(12'h7A5, 32'h0, "unlisted after a write");
     for (int i = 0; i < SHADOW_COUNT; i++) begin
       value = rand32();
@@ -1190,50 +1213,56 @@
     write_set(a);
     for (int i = 0; i < SHADOW_COUNT; i++)
       reg_expect(shadow_addr(i), a[shadow_addr(i)], "set a");
-    status_expect(4'b0000, "before commit");
+    status_expect(5'b00000, "before commit");
     commit();
-    status_expect(4'b0001, "after commit");
+    status_expect(5'b00001, "after commit");
     foreach (ignored[i])
       reg_write(ignored[i], 32'hFFFF_FFFF);
-    status_expect(4'b0001, "after writes to ID, STATUS and unlisted addresses");
-    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
+    status_expect(5'b00001, "after writes to ID, STATUS and unlisted addresses");
+    reg_expect(ADDR_ID, EXPECTED_ID, "ID after a write");
     reg_expect(12'h7A5, 32'h0, "unlisted after a write");
+
+    // unlisted addresses one bit away from ID and STATUS read 0 while neither is 0
+    foreach (id_aliases[i])
+      reg_expect(id_aliases[i], 32'h0, "one bit away from ID");
+    foreach (status_aliases[i])
+      reg_expect(status_aliases[i], 32'h0, "one bit away from STATUS");
     reg_write(ADDR_START_X, ~a[ADDR_START_X]);
-    status_expect(4'b0011, "after a refused write");
+    status_expect(5'b00011, "after a refused write");
     reg_expect(ADDR_START_X, a[ADDR_START_X], "refused write");
     reg_write(ADDR_MIRROR + 14, 32'h1234_5678);
     reg_expect(ADDR_MIRROR + 14, a[ADDR_MIRROR + 14], "refused write");
     reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
     reg_write(ADDR_CONTROL, 32'h0);
-    status_expect(4'b0011, "after writing 0 to CONTROL");
+    status_expect(5'b00011, "after writing 0 to CONTROL");
     reg_write(ADDR_CONTROL, 32'h2);
-    status_expect(4'b0001, "after clearing REFUSED");
+    status_expect(5'b00001, "after clearing REFUSED");
 
     // CONTROL while COMMIT is 1 is carried out and never refused, and a 0 in bit 0 leaves COMMIT at 1
     reg_write(ADDR_CONTROL, 32'h1);
-    status_expect(4'b0001, "after a commit write while COMMIT is 1");
+    status_expect(5'b00001, "after a commit write while COMMIT is 1");
     reg_write(ADDR_CONTROL, 32'h0);
-    status_expect(4'b0001, "after writing 0 to CONTROL while COMMIT is 1");
+    status_expect(5'b00001, "after writing 0 to CONTROL while COMMIT is 1");
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFD);
-    status_expect(4'b0001, "after writing every CONTROL bit but bit 1 while COMMIT is 1");
+    status_expect(5'b00001, "after writing every CONTROL bit but bit 1 while COMMIT is 1");
     reg_expect(ADDR_START_X, a[ADDR_START_X], "shadow set after CONTROL writes");
     reg_write(ADDR_STEP_YY, 32'h0);
     reg_write(ADDR_CONTROL, 32'h3);
-    status_expect(4'b0001, "after commit and clear together");
+    status_expect(5'b00001, "after commit and clear together");
 
     // a committed start, then a held field with a second start
     keyer_hold = 1'b1;
     f = expect_field(a, "a");
     start_event();
     repeat (200) clk_edge();
-    status_expect(4'b1000, "during a held field");
+    status_expect(5'b01000, "during a held field");
     start_event();
-    status_expect(4'b1100, "with a start pending");
+    status_expect(5'b11100, "with a start pending");
     g = expect_field(a, "a repeated without commit");
     keyer_hold = 1'b0;
     wait_field(g);
     repeat (10) clk_edge();
-    status_expect(4'b0000, "after the repeated field");
+    status_expect(5'b10000, "after the repeated field");
 
     // delayed start: a commit after the start event waits for the next one
     b = variant(a, a, 1);
@@ -1245,16 +1274,16 @@
     repeat (50) clk_edge();
     start_event();
     commit();
-    status_expect(4'b1101, "commit after a pending start");
+    status_expect(5'b11101, "commit after a pending start");
     g = expect_field(a, "a again, commit came after the start event");
     keyer_hold = 1'b0;
     wait_field(g);
     repeat (10) clk_edge();
-    status_expect(4'b0001, "commit kept after the uncommitted swap");
+    status_expect(5'b10001, "commit kept after the uncommitted swap");
     f = expect_field(b, "b");
     start_event();
     wait_field(f);
-    status_expect(4'b0000, "after b");
+    status_expect(5'b10000, "after b");
 
     // a second start event merges and records COMMIT again
     c = variant(a, b, 2);
@@ -1267,12 +1296,12 @@
     start_event();
     commit();
     start_event();
-    status_expect(4'b1101, "merged start");
+    status_expect(5'b11101, "merged start");
     g = expect_field(c, "c from the merged start");
     keyer_hold = 1'b0;
     wait_field(g);
     repeat (10) clk_edge();
-    status_expect(4'b0000, "after c");
+    status_expect(5'b10000, "after c");
 
     // empty windows
     d = c;
@@ -1283,7 +1312,7 @@
     start_event();
     wait_commit_clear();
     repeat (10) clk_edge();
-    status_expect(4'b0000, "after an empty window");
+    status_expect(5'b10000, "after an empty window");
     d[ADDR_OUT_SIZE] = 32'h0000_0007;
     reg_write(ADDR_OUT_SIZE, d[ADDR_OUT_SIZE]);
     commit();
@@ -1291,7 +1320,7 @@
     wait_commit_clear();
     start_event();
     repeat (10) clk_edge();
-    status_expect(4'b0000, "after two empty windows");
+    status_expect(5'b10000, "after two empty windows");
     reg_write(ADDR_OUT_SIZE, c[ADDR_OUT_SIZE]);
     commit();
     f = expect_field(c, "c after empty windows");
@@ -1461,6 +1490,8 @@
   // cycle before it at rel -1 and in the cycle after it at rel 1. With late_commit 0 the first event recorded
   // COMMIT at 1, so the swap copies b. With late_commit 1 the commit came after the first event, which
   // recorded 0, so the swap keeps a unless the second event has merged with it and recorded COMMIT again.
+  // OVERRUN is cleared while the start is pending, so that the second event shows its own: set, except in
+  // the swap cycle, where FIELD_ACTIVE is 0.
   task automatic swap_event_case(regset_t base, int index, bit late_commit, int rel, output bit merged);
     regset_t a, b, changed;
     Field first, second, third;
@@ -1496,7 +1527,9 @@
     start_event();
     if (late_commit)
       commit();
-    status_expect(4'b1101, {label, ", start pending"});
+    status_expect(5'b11101, {label, ", start pending"});
+    reg_write(ADDR_CONTROL, 32'h4);
+    status_expect(5'b01101, {label, ", OVERRUN cleared"});
     if (merged) begin
       second = expect_field(b, {label, ", merged: b"});
     end else if (late_commit) begin
@@ -1541,7 +1574,7 @@
 `endif
 
     // the second field is held at the port while STATUS is read
-    status_expect(merged ? 4'b1000 : (late_commit ? 4'b1101 : 4'b1100), {label, ", during the second field"});
+    status_expect({rel != 0, merged ? 4'b1000 : (late_commit ? 4'b1101 : 4'b1100)}, {label, ", during the second field"});
     // an uncommitted change that only a wrongly recorded commit would copy
     if (!late_commit)
       reg_write(ADDR_START_X, changed[ADDR_START_X]);
@@ -1551,7 +1584,7 @@
       wait_field(third);
     wait_idle();
     repeat (20) clk_edge();
-    status_expect(4'b0000, {label, ", at the end"});
+    status_expect({rel != 0, 4'b0000}, {label, ", at the end"});
     if (!late_commit)
       reg_write(ADDR_START_X, b[ADDR_START_X]);
     if (merged)
@@ -1576,6 +1609,159 @@
              outcomes[0], outcomes[1]);
   endtask
 
+  // A clearing write to CONTROL against a start event during a held field, the write acting offset cycles
+  // after the event. The port is left idle first, so the request is taken on the first cfg_clk edge after
+  // it rises. The write acts on the third clk edge after that one: two for the synchronizer, one for the
+  // access. It also writes COMMIT, and the event records COMMIT as it was before the write, so the field
+  // after the swap shows at the pixel port whether the write came first, and OVERRUN whether it came after.
+  task automatic clear_race_case(regset_t base, int index, int offset);
+    regset_t a, b;
+    Field first, second, third;
+    longint write_edge, event_edge, edges_before;
+    real take_time, take_phase;
+    string label;
+
+    if (offset < 0)
+      label = $sformatf("clear race %0d, write in the cycle before the event", index);
+    else if (offset == 0)
+      label = $sformatf("clear race %0d, write in the cycle of the event", index);
+    else
+      label = $sformatf("clear race %0d, write in the cycle after the event", index);
+    a = variant(base, base, 400 + index);
+    a[ADDR_OUT_SIZE] = 32'h0004_0006;
+    b = variant(base, a, 500 + index);
+    b[ADDR_OUT_SIZE] = 32'h0004_0006;
+
+    reg_write(ADDR_CONTROL, 32'h4);
+    write_set(a);
+    commit();
+    keyer_hold = 1'b1;
+    first = expect_field(a, {label, ", first field"});
+    start_event();
+    wait_commit_clear();
+    write_set(b);
+    status_expect(5'b01000, {label, ", first field held"});
+    second = expect_either(a, b, {label, ", second field"});
+
+    repeat (4) cfg_edge();
+    fork
+      reg_write(ADDR_CONTROL, 32'h5);
+      begin
+        @(posedge cfg_req);
+        take_time = cfg_rise_time + 20.0;
+        edges_before = longint'($floor((take_time - rise_time) / rise_period));
+        take_phase = take_time - rise_time - real'(edges_before) * rise_period;
+        write_edge = rise_edge + edges_before + 3;
+        event_edge = write_edge - 1 - offset;
+        while (cycle < event_edge - 1)
+          clk_edge();
+        field_start = 1'b1;
+        repeat (2) clk_edge();
+        field_start = 1'b0;
+      end
+    join
+    check(start_cycle == event_edge, $sformatf("%s: event sampled on edge %0d, not %0d", label, start_cycle, event_edge));
+`ifdef KHANKA_STATE_CHECKS
+    check(control_edge == write_edge, $sformatf("%s: write acted on edge %0d, not %0d", label, control_edge, write_edge));
+`endif
+    status_expect({offset <= 0, 4'b1101}, {label, ", after the write"});
+
+    keyer_hold = 1'b0;
+    wait_field(second);
+    if (offset < 0)
+      check(second.winner == 1, $sformatf("%s: the swap kept a, so the write came no earlier than the event", label));
+    else
+      check(second.winner == 0, $sformatf("%s: the swap copied b, so the write came before the event", label));
+    repeat (10) clk_edge();
+    status_expect({offset <= 0, 3'b000, offset >= 0}, {label, ", after the second field"});
+    if (offset >= 0) begin
+      third = expect_field(b, {label, ", b"});
+      start_event();
+      wait_field(third);
+      $display("%s: taken %.3f ns after a clk edge, a kept by the swap, OVERRUN %0d", label, take_phase,
+               offset == 0);
+    end else begin
+      $display("%s: taken %.3f ns after a clk edge, b copied by the swap, OVERRUN 1", label, take_phase);
+    end
+  endtask
+
+  task automatic test_overrun();
+    regset_t base, a;
+    Field f, g;
+    bit merged;
+
+    expect_reset_values("after reset");
+
+    // no field active: after rst_n the active window is empty, and a started field has none before it
+    start_event();
+    start_event();
+    repeat (10) clk_edge();
+    status_expect(5'b00000, "start events with an empty window");
+    read_case("program8a", base);
+    a = base;
+    a[ADDR_OUT_SIZE] = 32'h0004_0006;
+    write_set(a);
+    commit();
+    keyer_hold = 1'b1;
+    f = expect_field(a, "a held");
+    start_event();
+    repeat (20) clk_edge();
+    status_expect(5'b01000, "start event with no field active");
+
+    // a start event during a field sets OVERRUN, which only CONTROL bit 2 clears
+    start_event();
+    status_expect(5'b11100, "start event during a field");
+    reg_write(ADDR_CONTROL, 32'h0);
+    reg_write(ADDR_CONTROL, 32'h3);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFB);
+    status_expect(5'b11101, "after CONTROL writes without bit 2");
+
+    // clearing while COMMIT is 1 is carried out and never refused
+    reg_write(ADDR_CONTROL, 32'h4);
+    status_expect(5'b01101, "after clearing OVERRUN while COMMIT is 1");
+    reg_write(ADDR_START_X, ~a[ADDR_START_X]);
+    start_event();
+    status_expect(5'b11111, "after a refused write and a further start event");
+    reg_write(ADDR_CONTROL, 32'h4);
+    status_expect(5'b01111, "after clearing OVERRUN with REFUSED set");
+    reg_write(ADDR_CONTROL, 32'h2);
+    status_expect(5'b01101, "after clearing REFUSED");
+    reg_expect(ADDR_START_X, a[ADDR_START_X], "shadow set after the clearing writes");
+    g = expect_field(a, "a copied again");
+    keyer_hold = 1'b0;
+    wait_field(g);
+    repeat (10) clk_edge();
+    status_expect(5'b00000, "after the held fields");
+
+    // first 1 of field_start on edges t, t + 1 and t + 2, where t takes the last pixel of a field with a
+    // start pending
+    for (int rel = -1; rel <= 1; rel++)
+      swap_event_case(base, 40 + rel, 1'b0, rel, merged);
+
+    // clearing write one cycle before, in and one cycle after the cycle of an overrun, three times each
+    for (int i = 0; i < 9; i++)
+      clear_race_case(base, i, i % 3 - 1);
+
+    // cfg_rst_n alone leaves OVERRUN, rst_n clears it
+    write_set(a);
+    commit();
+    keyer_hold = 1'b1;
+    f = expect_field(a, "a held over the resets");
+    start_event();
+    repeat (20) clk_edge();
+    start_event();
+    status_expect(5'b11100, "start event before cfg_rst_n");
+    #(real'(rand_range(1, 19)));
+    cfg_reset(3.0);
+    cfg_edge();
+    status_expect(5'b11100, "after cfg_rst_n alone");
+    core_reset(4.0);
+    keyer_hold = 1'b0;
+    repeat (2) clk_edge();
+    expect_reset_values("after rst_n");
+    $display("overrun: start events round the end of a field, and clearing writes against overruns on exact edges");
+  endtask
+
   // resets
   task automatic traffic_field(string name, output Field f);
     regset_t r;
@@ -1699,14 +1885,14 @@
       end
     join
     repeat (20) clk_edge();
-    status_expect(4'b0001, "field_start held high through rst_n");
+    status_expect(5'b00001, "field_start held high through rst_n");
     field_start = 1'b0;
     repeat (2) clk_edge();
     field_start = 1'b1;
     repeat (2) clk_edge();
     field_start = 1'b0;
     repeat (20) clk_edge();
-    status_expect(4'b0000, "start event after field_start was sampled low");
+    status_expect(5'b00000, "start event after field_start was sampled low");
 
     // start events are not registered while rst_n is low
     fork
@@ -1729,10 +1915,10 @@
       end
     join
     repeat (20) clk_edge();
-    status_expect(4'b0001, "start events while rst_n is low");
+    status_expect(5'b00001, "start events while rst_n is low");
     start_event();
     repeat (20) clk_edge();
-    status_expect(4'b0000, "start event after the reset");
+    status_expect(5'b00000, "start event after the reset");
 
     // field_start rising at the first sampling edge after rst_n, the third rising edge after its rise, is no
     // event, since both samples reset to 1; one edge later it is one. No port tells them apart: after rst_n
@@ -1765,7 +1951,7 @@
       end
       field_start = 1'b0;
       repeat (4) clk_edge();
-      status_expect(4'b0000, $sformatf("field_start rising at sampling edge %0d after rst_n", 1 + later));
+      status_expect(5'b00000, $sformatf("field_start rising at sampling edge %0d after rst_n", 1 + later));
     end
 `ifdef KHANKA_STATE_CHECKS
     $display("resets: field_start rising at the first sampling edge after rst_n is no event, at the second it is one");
@@ -1788,7 +1974,7 @@
       end
     join
     repeat (20) clk_edge();
-    status_expect(4'b0000, "commit in flight over rst_n and a start event after it");
+    status_expect(5'b00000, "commit in flight over rst_n and a start event after it");
     run_case("edges_a", r);
 
     // cfg_rst_n alone in mid-traffic: the field goes on
@@ -1817,7 +2003,7 @@
         reg_write(ADDR_STEP_XY, 32'hCAFE_0001);
         reg_expect(ADDR_STEP_XY, 32'hCAFE_0001, "write in the first cycle after cfg_rst_n");
       end else begin
-        reg_expect(ADDR_ID, ID_VALUE, "read in the first cycle after cfg_rst_n");
+        reg_expect(ADDR_ID, EXPECTED_ID, "read in the first cycle after cfg_rst_n");
       end
     end
 
@@ -1991,7 +2177,13 @@
       "keyer": test_keyer();
       "fillready": test_fillready();
       "program8": test_program8();
-      "commit": test_commit();
+      "commit": begin
+        test_commit();
+        wait_idle();
+        keyer_hold = 1'b0;
+        reset_both();
+        test_overrun();
+      end
       "edges": test_edges();
       "resets": test_resets();
       "cdc": test_cdc();
