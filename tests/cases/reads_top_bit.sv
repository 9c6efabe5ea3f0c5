`timescale 1ns/1ps

// Two points of one field, 16 source pixels apart in y (then, in a second field, in x), taken in
// turn on every line. Both tiles stay in the cache, so each bank is read at a word and then at the
// word that differs from it in bit 7 (bit 5) alone, with no fill beat between the two reads.
module reads_top_bit;
  import khanka_pkg::*;

  localparam int LINES = 6;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "reads_top_bit: no +period_ns");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #10 cfg_clk = ~cfg_clk;

  // dut
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        field_start = 1'b0;
  logic        fs_req_valid;
  logic [7:0]  fs_req_tile_x;
  logic [7:0]  fs_req_tile_y;
  logic        fs_data_valid = 1'b0;
  logic        fs_data_ready;
  logic [63:0] fs_data = '0;
  logic        px_valid;
  logic [29:0] px_data;
  logic        px_line_end;
  logic        px_field_end;
  logic [7:0]  scan_out;

  khanka_dve dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .field_start   (field_start),
    .fs_req_valid  (fs_req_valid),
    .fs_req_ready  (1'b1),
    .fs_req_tile_x (fs_req_tile_x),
    .fs_req_tile_y (fs_req_tile_y),
    .fs_data_valid (fs_data_valid),
    .fs_data_ready (fs_data_ready),
    .fs_data       (fs_data),
    .px_valid      (px_valid),
    .px_ready      (1'b1),
    .px_data       (px_data),
    .px_line_end   (px_line_end),
    .px_field_end  (px_field_end),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  reads_check check ();

  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("reads_top_bit: FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // the reference model's source image, and the frame store's beats
  function automatic logic [31:0] source_word(int x, int y);
    logic [31:0] h;
    h = (32'(x) * 32'h9E3779B1) ^ (32'(y) * 32'h85EBCA77) ^ 32'h27D4EB2F;
    h ^= h >> 15;
    h = h * 32'h2C1B3C6D;
    h ^= h >> 13;
    return h;
  endfunction

  function automatic logic [63:0] beat_data(logic [7:0] tile_x, logic [7:0] tile_y, int beat);
    int x, y;
    x = int'(tile_x) * 8 + 2 * (beat % 4);
    y = int'(tile_y) * 8 + beat / 4;
    return {source_word(x + 1, y), source_word(x, y)};
  endfunction

  // pixel at (x + 1/2, y + 1/2), all four weights 64
  function automatic logic [29:0] centre_pixel(int x, int y);
    logic [29:0] out;
    logic [29:0] p [4];
    p[0] = source_word(x, y)[29:0];
    p[1] = source_word(x + 1, y)[29:0];
    p[2] = source_word(x, y + 1)[29:0];
    p[3] = source_word(x + 1, y + 1)[29:0];
    for (int component = 0; component < 3; component++) begin
      int sum;
      sum = 128;
      for (int i = 0; i < 4; i++)
        sum += 64 * int'(p[i][component * 10 +: 10]);
      out[component * 10 +: 10] = 10'(sum >>> 8);
    end
    return out;
  endfunction

  always @(negedge clk)
    cycle++;

  // frame store, fs_req_ready held at 1
  logic [15:0] tiles [$];
  logic [31:0] pixels [$];

  always begin
    logic [7:0] tile_x;
    logic [7:0] tile_y;
    do @(negedge clk); while (fs_req_valid !== 1'b1);
    tile_x = fs_req_tile_x;
    tile_y = fs_req_tile_y;
    tiles.push_back({tile_x, tile_y});
    repeat (4) @(posedge clk);
    for (int beat = 0; beat < 32;) begin
      #0.5;
      fs_data_valid = 1'b1;
      fs_data = beat_data(tile_x, tile_y, beat);
      @(negedge clk);
      if (fs_data_ready)
        beat++;
      @(posedge clk);
    end
    #0.5;
    fs_data_valid = 1'b0;
  end

  // pixel port, px_ready held at 1
  always @(negedge clk)
    if (rst_n && px_valid === 1'b1)
      pixels.push_back({px_field_end, px_line_end, px_data});

  // register port
  task automatic cfg_edge();
    @(posedge cfg_clk);
    #1.0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int waited;
    cfg_edge();
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    waited = 0;
    do begin
      cfg_edge();
      if (++waited > 400)
        $fatal(1, "reads_top_bit: no cfg_ack for the write of %h", addr);
    end while (!cfg_ack);
    cfg_req = 1'b0;
    while (cfg_ack)
      cfg_edge();
  endtask

  // Both resets are pulsed twice, because a reset synchronizer can start at 0, so that the first
  // fall of its input makes no edge for the registers behind a stopped clock gate.
  task automatic reset_both();
    for (int pulse = 0; pulse < 2; pulse++) begin
      #1;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #(100);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      repeat (4) cfg_edge();
    end
  endtask

  // one field of two columns and LINES lines: column 1 is the point of column 0 moved by step
  // (x_step, y_step) source pixels, and every line repeats the same two points
  task automatic run_field(string label, int x, int y, int x_step, int y_step, logic [15:0] want_tiles [2]);
    int first;
    int waited;
    reg_write(ADDR_PROGRAM, 32'h0);
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 3; k++)
        reg_write(ADDR_MIRROR + 12'(4 * m + k), 32'h0);
    reg_write(ADDR_OUT_SIZE, {4'h0, 12'(LINES), 4'h0, 12'd2});
    reg_write(ADDR_SRC_LAST, 32'h00FF_00FF);
    reg_write(ADDR_START_X, 32'(x) * 32'h1_0000 + 32'h8000);
    reg_write(ADDR_START_Y, 32'(y) * 32'h1_0000 + 32'h8000);
    reg_write(ADDR_STEP_XX, 32'(x_step) * 32'h1_0000);
    reg_write(ADDR_STEP_YX, 32'(y_step) * 32'h1_0000);
    reg_write(ADDR_STEP_XY, 32'h0);
    reg_write(ADDR_STEP_YY, 32'h0);
    reg_write(ADDR_CONTROL, 32'h1);

    first = pixels.size();
    tiles.delete();
    @(posedge clk);
    #0.5;
    field_start = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    field_start = 1'b0;

    waited = 0;
    while (pixels.size() < first + 2 * LINES && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);

    if (pixels.size() != first + 2 * LINES) begin
      fail($sformatf("%s: %0d pixels, expected %0d", label, pixels.size() - first, 2 * LINES));
      return;
    end
    for (int i = 0; i < 2 * LINES; i++) begin
      logic [31:0] want;
      want[29:0] = centre_pixel(x + (i % 2) * x_step, y + (i % 2) * y_step);
      want[30] = i % 2 == 1;
      want[31] = i == 2 * LINES - 1;
      if (pixels[first + i] !== want)
        fail($sformatf("%s: pixel %0d is %h, expected %h", label, i, pixels[first + i], want));
    end
    if (tiles.size() != 2 || tiles[0] !== want_tiles[0] || tiles[1] !== want_tiles[1])
      fail($sformatf("%s: %0d tile requests (first %h, second %h), expected exactly %h and %h", label,
                     tiles.size(), tiles.size() > 0 ? tiles[0] : 16'hxxxx, tiles.size() > 1 ? tiles[1] : 16'hxxxx,
                     want_tiles[0], want_tiles[1]));
  endtask

  initial begin
    longint bit5_before;
    longint bit7_before;
    #1;
    $display("reads_top_bit: clk period %.4f ns", period_ns);
    reset_both();

    // (36, 40) in tile (4, 5) and (36, 56) in tile (4, 7): word bit 7 is y[4]
    bit7_before = check.one_bit_off[7];
    run_field("bit 7", 36, 40, 0, 16, '{16'h0405, 16'h0407});

    // (36, 40) in tile (4, 5) and (52, 40) in tile (6, 5): word bit 5 is x[4]
    bit5_before = check.one_bit_off[5];
    run_field("bit 5", 36, 40, 16, 0, '{16'h0405, 16'h0605});

    // each bank, from the second point on, asks for the word one bit off the one it holds
    if (check.one_bit_off[7] - bit7_before < 4 * (2 * LINES - 2))
      fail($sformatf("bit 7: %0d lookups one bit off the held word, expected at least %0d",
                     check.one_bit_off[7] - bit7_before, 4 * (2 * LINES - 2)));
    if (check.one_bit_off[5] - bit5_before < 4 * (2 * LINES - 2))
      fail($sformatf("bit 5: %0d lookups one bit off the held word, expected at least %0d",
                     check.one_bit_off[5] - bit5_before, 4 * (2 * LINES - 2)));

    if (errors == 0)
      $display("reads_top_bit: PASS");
    $finish;
  end

  initial begin
    #(200000 * 7.0);
    fail("watchdog");
    $finish;
  end

endmodule
