`ifndef READS_BENCH
`define READS_BENCH reads_tb.bench
`endif
`define READS_DUT `READS_BENCH.dut

module reads_check;

  // macro pins: a read is A_MEN and A_REN without A_WEN, a write A_MEN and A_WEN
  logic [3:0] bank_clock;
  logic [3:0] bank_read;
  logic [3:0] bank_write;
  logic [7:0] bank_address [4];

  assign bank_clock[0]   = `READS_DUT.u_tile_ram.u_bank0.u_macro.A_CLK;
  assign bank_read[0]    = `READS_DUT.u_tile_ram.u_bank0.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank0.u_macro.A_REN
                             & ~`READS_DUT.u_tile_ram.u_bank0.u_macro.A_WEN;
  assign bank_address[0] = `READS_DUT.u_tile_ram.u_bank0.u_macro.A_ADDR;
  assign bank_write[0]   = `READS_DUT.u_tile_ram.u_bank0.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank0.u_macro.A_WEN;

  assign bank_clock[1]   = `READS_DUT.u_tile_ram.u_bank1.u_macro.A_CLK;
  assign bank_read[1]    = `READS_DUT.u_tile_ram.u_bank1.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank1.u_macro.A_REN
                             & ~`READS_DUT.u_tile_ram.u_bank1.u_macro.A_WEN;
  assign bank_address[1] = `READS_DUT.u_tile_ram.u_bank1.u_macro.A_ADDR;
  assign bank_write[1]   = `READS_DUT.u_tile_ram.u_bank1.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank1.u_macro.A_WEN;

  assign bank_clock[2]   = `READS_DUT.u_tile_ram.u_bank2.u_macro.A_CLK;
  assign bank_read[2]    = `READS_DUT.u_tile_ram.u_bank2.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank2.u_macro.A_REN
                             & ~`READS_DUT.u_tile_ram.u_bank2.u_macro.A_WEN;
  assign bank_address[2] = `READS_DUT.u_tile_ram.u_bank2.u_macro.A_ADDR;
  assign bank_write[2]   = `READS_DUT.u_tile_ram.u_bank2.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank2.u_macro.A_WEN;

  assign bank_clock[3]   = `READS_DUT.u_tile_ram.u_bank3.u_macro.A_CLK;
  assign bank_read[3]    = `READS_DUT.u_tile_ram.u_bank3.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank3.u_macro.A_REN
                             & ~`READS_DUT.u_tile_ram.u_bank3.u_macro.A_WEN;
  assign bank_address[3] = `READS_DUT.u_tile_ram.u_bank3.u_macro.A_ADDR;
  assign bank_write[3]   = `READS_DUT.u_tile_ram.u_bank3.u_macro.A_MEN & `READS_DUT.u_tile_ram.u_bank3.u_macro.A_WEN;

  // lookup stage
  logic        pipe_en;
  logic        lk_valid;
  logic [31:0] lk_word;
  logic        lk_x0_odd;
  logic        lk_y0_odd;
  logic        lk_same_x;
  logic        lk_same_y;
  logic [3:0]  lk_fx;
  logic [3:0]  lk_fy;

  assign pipe_en   = `READS_DUT.pipe_en;
  assign lk_valid  = `READS_DUT.lk_valid;
  assign lk_word   = `READS_DUT.lk_word;
  assign lk_x0_odd = `READS_DUT.lk_x0_odd;
  assign lk_y0_odd = `READS_DUT.lk_y0_odd;
  assign lk_same_x = `READS_DUT.lk_same_x;
  assign lk_same_y = `READS_DUT.lk_same_y;
  assign lk_fx     = `READS_DUT.lk_fx;
  assign lk_fy     = `READS_DUT.lk_fy;

  // The checks start once the core reset has been low, since every register is unknown before
  // the bench's first reset.
  logic armed = 1'b0;

  always @(negedge `READS_DUT.core_rst_n)
    armed = 1'b1;

  // weight of the even column (row): the first tap's column takes 16 - f, or 16 alone when
  // both taps are the same, and the even one is the first one for an even x0 (y0)
  function automatic int even_weight(logic first_odd, logic same, logic [3:0] fraction);
    int first;
    first = same ? 16 : 16 - int'(fraction);
    return first_odd ? 16 - first : first;
  endfunction

  function automatic int bank_weight(int bank);
    int column;
    int row;
    column = even_weight(lk_x0_odd, lk_same_x, lk_fx);
    row = even_weight(lk_y0_odd, lk_same_y, lk_fy);
    if (bank % 2 == 1)
      column = 16 - column;
    if (bank / 2 == 1)
      row = 16 - row;
    return column * row;
  endfunction

  // counts
  longint lookups = 0;
  longint reads = 0;
  longint skipped = 0;
  longint unread_weight_zero = 0;
  longint failures = 0;
  longint row_cases [4] = '{default: 0};
  longint column_cases [4] = '{default: 0};
  longint one_bit_off [8] = '{default: 0};

  function automatic void fail(int bank, string reason);
    $display("reads: FAIL bank %0d, cycle %0d (%0t): %s", bank, `READS_BENCH.cycle, $realtime, reason);
    failures++;
  endfunction

  // every failure of one edge is printed before the run ends
  always @(negedge bank_clock[0])
    if (failures > 0) begin
      $error("reads: %0d failure(s)", failures);
      $finish;
    end

  logic lookup;

  assign lookup = pipe_en && lk_valid;

  always @(posedge bank_clock[0]) begin
    if (armed && lookup === 1'b1) begin
      lookups++;
      if (!lk_same_y && lk_fy == 4'd0)
        row_cases[lk_y0_odd]++;
      if (lk_same_y)
        row_cases[2 + lk_y0_odd]++;
      if (!lk_same_x && lk_fx == 4'd0)
        column_cases[lk_x0_odd]++;
      if (lk_same_x)
        column_cases[2 + lk_x0_odd]++;
    end
  end

  // one model per bank of the word on its outputs
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic       held_known = 1'b0;
    logic [7:0] held_word;

    always @(posedge bank_clock[b]) begin
      logic [7:0] word;
      int weight;
      logic held;

      if (armed) begin
        word = lk_word[8*b +: 8];
        held = held_known && held_word === word;

        if (lookup !== 1'b0 && lookup !== 1'b1) begin
          fail(b, $sformatf("lookup unknown (pipe_en %b, lk_valid %b)", pipe_en, lk_valid));
        end else if (bank_read[b] !== 1'b0 && bank_read[b] !== 1'b1) begin
          fail(b, "read access unknown");
        end else if (lookup) begin
          weight = bank_weight(b);
          if (weight != 0 && !held && !bank_read[b])
            fail(b, $sformatf("weight %0d and word %02h not held (outputs %s), but not read", weight, word,
                              held_known ? $sformatf("hold %02h", held_word) : "unknown"));
          if (weight == 0 && bank_read[b])
            fail(b, $sformatf("weight 0, but read (x0 odd %b, same x %b, fx %0d, y0 odd %b, same y %b, fy %0d)",
                              lk_x0_odd, lk_same_x, lk_fx, lk_y0_odd, lk_same_y, lk_fy));
          if (weight != 0 && held && bank_read[b])
            fail(b, $sformatf("word %02h held since the last read, but read again", word));
          if (bank_read[b] && bank_address[b] !== word)
            fail(b, $sformatf("read at word %02h, the lookup asks for %02h", bank_address[b], word));
          if (weight != 0 && held && !bank_read[b])
            skipped++;
          if (weight == 0 && !bank_read[b])
            unread_weight_zero++;
          if (weight != 0 && held_known && $onehot(held_word ^ word))
            one_bit_off[$clog2(held_word ^ word)]++;
        end else if (bank_read[b]) begin
          fail(b, $sformatf("read outside a lookup (pipe_en %b, lk_valid %b)", pipe_en, lk_valid));
        end
      end

      // the outputs change only at a read, and a fill write leaves them unknown
      if (bank_read[b] === 1'b1) begin
        reads++;
        held_known = !$isunknown(bank_address[b]);
        held_word = bank_address[b];
      end
      if (bank_write[b] !== 1'b0)
        held_known = 1'b0;
    end
  end

  final begin
    if (!armed) begin
      $display("reads: FAIL, the core reset was never seen, so nothing was checked");
      $error("reads: nothing checked");
    end else if (failures == 0) begin
      $display("reads: weight 0 and not read %0d; rows with fy 0 at even y0 %0d, odd y0 %0d, repeated at even %0d, odd %0d; columns with fx 0 at even x0 %0d, odd x0 %0d, repeated at even %0d, odd %0d",
               unread_weight_zero, row_cases[0], row_cases[1], row_cases[2], row_cases[3],
               column_cases[0], column_cases[1], column_cases[2], column_cases[3]);
      $display("reads: held word one bit off the lookup's, by bit 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
               one_bit_off[0], one_bit_off[1], one_bit_off[2], one_bit_off[3],
               one_bit_off[4], one_bit_off[5], one_bit_off[6], one_bit_off[7]);
      $display("reads: PASS, %0d lookups, %0d reads, %0d reads skipped", lookups, reads, skipped);
    end
  end

endmodule
