`timescale 1ns/1ps

// The first field after power-up takes only integer source points of one row and column parity,
// so a single bank is read and the other three, at bilinear weight 0, keep a word never read on
// their outputs. Every pixel must equal its source pixel and no pixel output may be unknown.
module x_weight_top;
  import khanka_pkg::*;

  localparam int COLUMNS = 3;
  localparam int LINES = 3;
  localparam int TILE_X = 4;
  localparam int TILE_Y = 5;

  // clocks
  real period_ns = 0.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "x_weight_top: no +period_ns");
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

  longint cycle = 0;
  int errors = 0;

  always @(negedge clk)
    cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("x_weight_top: FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // source image and frame store beats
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

  // bilinear pixel at (x, y) in sixteenths of a source pixel
  function automatic logic [29:0] reference_pixel(int x, int y);
    logic [29:0] out;
    int fx, fy;
    logic [29:0] p00, p01, p10, p11;
    fx = x % 16;
    fy = y % 16;
    p00 = source_word(x / 16, y / 16)[29:0];
    p01 = source_word(x / 16 + 1, y / 16)[29:0];
    p10 = source_word(x / 16, y / 16 + 1)[29:0];
    p11 = source_word(x / 16 + 1, y / 16 + 1)[29:0];
    for (int c = 0; c < 3; c++)
      out[10 * c +: 10] = 10'(((16 - fx) * (16 - fy) * int'(p00[10 * c +: 10]) + fx * (16 - fy) * int'(p01[10 * c +: 10])
                               + (16 - fx) * fy * int'(p10[10 * c +: 10]) + fx * fy * int'(p11[10 * c +: 10]) + 128) >> 8);
    return out;
  endfunction

  // frame store, fs_req_ready held at 1
  logic [15:0] tiles [$];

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
  bit checking = 1'b0;
  logic [31:0] pixels [$];
  int unknown = 0;

  always @(negedge clk)
    if (checking) begin
      if ($isunknown(px_valid) || (px_valid === 1'b1 && $isunknown({px_field_end, px_line_end, px_data}))) begin
        unknown++;
        fail($sformatf("unknown pixel output: px_valid %b px_data %h px_line_end %b px_field_end %b",
                       px_valid, px_data, px_line_end, px_field_end));
      end
      if (px_valid === 1'b1)
        pixels.push_back({px_field_end, px_line_end, px_data});
    end

  // reads of each bank, and pixels whose other banks held unknown words at the horizontal pass
  int bank = -1;
  int reads [4] = '{0, 0, 0, 0};
  int unread_unknown = 0;

  always @(negedge clk)
    if (checking) begin
      for (int b = 0; b < 4; b++)
        if (dut.rd_enable[b] !== 1'b0)
          reads[b]++;
      if (bank >= 0 && dut.u_resampler.capture_valid === 1'b1 && dut.u_cache_ctrl.pipe_en === 1'b1) begin
        bit others_unknown;
        others_unknown = 1'b1;
        for (int b = 0; b < 4; b++)
          if (b != bank && !$isunknown(dut.rd_data[32 * b +: 30]))
            others_unknown = 1'b0;
        if (others_unknown)
          unread_unknown++;
      end
    end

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
        $fatal(1, "x_weight_top: no cfg_ack for the write of %h", addr);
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
      #100;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      repeat (4) cfg_edge();
    end
  endtask

  initial begin
    int x, y;
    int waited;

    if (!$value$plusargs("bank=%d", bank) || bank < 0 || bank > 3)
      $fatal(1, "x_weight_top: +bank must be 0, 1, 2 or 3");
    $display("x_weight_top: bank %0d, clk period %.4f ns", bank, period_ns);

    #1;
    reset_both();
    checking = 1'b1;

    // integer points of the bank's column and row parity, every tap inside one tile
    x = TILE_X * 8 + bank % 2;
    y = TILE_Y * 8 + bank / 2;
    reg_write(ADDR_PROGRAM, 32'h0);
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 3; k++)
        reg_write(ADDR_MIRROR + 12'(4 * m + k), 32'h0);
    reg_write(ADDR_OUT_SIZE, {4'h0, 12'(LINES), 4'h0, 12'(COLUMNS)});
    reg_write(ADDR_SRC_LAST, 32'h00FF_00FF);
    reg_write(ADDR_START_X, 32'(x) * 32'h1_0000);
    reg_write(ADDR_START_Y, 32'(y) * 32'h1_0000);
    reg_write(ADDR_STEP_XX, 32'h2_0000);
    reg_write(ADDR_STEP_YX, 32'h0);
    reg_write(ADDR_STEP_XY, 32'h0);
    reg_write(ADDR_STEP_YY, 32'h2_0000);
    reg_write(ADDR_CONTROL, 32'h1);

    @(posedge clk);
    #0.5;
    field_start = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    field_start = 1'b0;

    waited = 0;
    while (pixels.size() < COLUMNS * LINES && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);

    // pixels against the reference
    if (pixels.size() == 0 || pixels.size() != COLUMNS * LINES)
      fail($sformatf("%0d pixels, expected %0d", pixels.size(), COLUMNS * LINES));
    for (int i = 0; i < pixels.size() && i < COLUMNS * LINES; i++) begin
      logic [31:0] want;
      want[29:0] = reference_pixel(16 * (x + 2 * (i % COLUMNS)), 16 * (y + 2 * (i / COLUMNS)));
      want[30] = i % COLUMNS == COLUMNS - 1;
      want[31] = i == COLUMNS * LINES - 1;
      if (pixels[i] !== want)
        fail($sformatf("pixel %0d is %h, expected %h", i, pixels[i], want));
    end

    // case made: one fill, one bank read, the others unknown
    if (tiles.size() != 1 || tiles[0] !== 16'(TILE_X * 256 + TILE_Y))
      fail($sformatf("%0d tile requests, expected only (%0d, %0d)", tiles.size(), TILE_X, TILE_Y));
    for (int b = 0; b < 4; b++)
      if ((b == bank) != (reads[b] > 0))
        fail($sformatf("bank %0d read in %0d cycles", b, reads[b]));
    if (unread_unknown != COLUMNS * LINES)
      fail($sformatf("%0d of %0d pixels met unknown words on the other banks", unread_unknown, COLUMNS * LINES));

    $display("x_weight_top: %0d pixels, %0d unknown outputs, %0d reads of bank %0d, %0d pixels beside unknown banks",
             pixels.size(), unknown, reads[bank], bank, unread_unknown);
    if (errors == 0)
      $display("x_weight_top: PASS, bank %0d", bank);
    else
      $error("x_weight_top: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (100000) @(posedge clk);
    fail("watchdog");
    $error("x_weight_top: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
