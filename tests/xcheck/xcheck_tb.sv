`timescale 1ns/1ps

module xcheck_tb;
  import khanka_pkg::*;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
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
  logic        fs_req_ready = 1'b0;
  logic [7:0]  fs_req_tile_x;
  logic [7:0]  fs_req_tile_y;
  logic        fs_data_valid = 1'b0;
  logic        fs_data_ready;
  logic [63:0] fs_data = '0;
  logic        px_valid;
  logic        px_ready = 1'b0;
  logic [29:0] px_data;
  logic        px_line_end;
  logic        px_field_end;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  // core clock from +period_ns
  real period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "xcheck: no +period_ns");
    $display("xcheck: clk period %.4f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #10 cfg_clk = ~cfg_clk;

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
    .fs_req_ready  (fs_req_ready),
    .fs_req_tile_x (fs_req_tile_x),
    .fs_req_tile_y (fs_req_tile_y),
    .fs_data_valid (fs_data_valid),
    .fs_data_ready (fs_data_ready),
    .fs_data       (fs_data),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_line_end   (px_line_end),
    .px_field_end  (px_field_end),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // pseudo-random stream
  logic [31:0] lfsr = 32'h1234_5678;

  function automatic bit coin();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // control outputs after reset
  bit checking = 1'b0;
  int core_checks = 0;
  int cfg_checks = 0;
  int unknown = 0;

  always @(negedge clk)
    if (checking) begin
      core_checks++;
      if ($isunknown({fs_req_valid, fs_data_ready, px_valid, px_line_end, px_field_end})) begin
        unknown++;
        $error("xcheck: unknown control output at %0t: fs_req_valid %b fs_data_ready %b px_valid %b px_line_end %b px_field_end %b",
               $realtime, fs_req_valid, fs_data_ready, px_valid, px_line_end, px_field_end);
      end
    end

  always @(negedge cfg_clk)
    if (checking) begin
      cfg_checks++;
      if ($isunknown(cfg_ack)) begin
        unknown++;
        $error("xcheck: unknown cfg_ack at %0t", $realtime);
      end
    end

  // register port
  task automatic reg_transfer(bit write, logic [11:0] addr, logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 200);
  endtask

  // frame store and keyer
  string undriven = "";
  int wait_cycles = -1;
  int beat = 32;
  int pixels = 0;
  logic [7:0] tile_x;
  logic [7:0] tile_y;

  always @(posedge clk) begin
    if (fs_data_valid === 1'b1 && fs_data_ready === 1'b1)
      beat++;
    if (fs_req_valid === 1'b1 && fs_req_ready === 1'b1) begin
      tile_x = fs_req_tile_x;
      tile_y = fs_req_tile_y;
      wait_cycles = 12;
      beat = 0;
    end
    if (px_valid === 1'b1 && px_ready === 1'b1)
      pixels++;
    if (wait_cycles > 0)
      wait_cycles--;
    #0.5;
    fs_data_valid = wait_cycles == 0 && beat < 32;
    fs_data = {tile_x, tile_y, 16'(beat), tile_y, tile_x, 16'(beat + 1)};
    fs_req_ready = undriven == "fs_req_ready" ? 1'bx : coin();
    px_ready = undriven == "px_ready" && checking ? 1'bx : coin();
  end

  task automatic wait_pixels(int count);
    int waited;
    waited = 0;
    while (pixels < count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (pixels < count)
      $error("xcheck: %0d of %0d pixels left the port", pixels, count);
  endtask

  initial begin
    void'($value$plusargs("undriven=%s", undriven));
    if (undriven == "test_mode")
      test_mode = 1'bx;

    // both resets from an unknown state
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #2;
    checking = 1'b1;
    #100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // one field with fills and back-pressure
    reg_transfer(1'b1, ADDR_PROGRAM, 32'h0009_0002);
    reg_transfer(1'b1, ADDR_MIRROR + 0, 32'h0000_4000);
    reg_transfer(1'b1, ADDR_MIRROR + 2, 32'hFB00_0000);
    reg_transfer(1'b1, ADDR_MIRROR + 5, 32'h0000_4000);
    reg_transfer(1'b1, ADDR_MIRROR + 6, 32'hFC00_0000);
    reg_transfer(1'b1, ADDR_OUT_SIZE, 32'h0008_0010);
    reg_transfer(1'b1, ADDR_SRC_LAST, 32'h0027_0031);
    reg_transfer(1'b1, ADDR_START_X, 32'h000C_8000);
    reg_transfer(1'b1, ADDR_START_Y, 32'h000A_4000);
    reg_transfer(1'b1, ADDR_STEP_XX, 32'h0001_8000);
    reg_transfer(1'b1, ADDR_STEP_YY, 32'h0001_4000);
    reg_transfer(1'b1, ADDR_CONTROL, 32'h1);
    @(posedge clk);
    #0.5;
    field_start = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    field_start = 1'b0;
    wait_pixels(128);
    reg_transfer(1'b0, ADDR_STATUS, 32'h0);

    // each reset alone in mid-field
    reg_transfer(1'b1, ADDR_CONTROL, 32'h1);
    @(posedge clk);
    #0.5;
    field_start = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    field_start = 1'b0;
    wait_pixels(150);
    #1.3;
    cfg_rst_n = 1'b0;
    #60;
    cfg_rst_n = 1'b1;
    wait_pixels(256);
    pixels = 0;
    reg_transfer(1'b1, ADDR_START_Y, 32'h000B_0000);
    @(posedge clk);
    #0.5;
    field_start = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    field_start = 1'b0;
    repeat (300) @(posedge clk);
    #2.1;
    rst_n = 1'b0;
    #(4.0 * period_ns);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    reg_transfer(1'b0, ADDR_ID, 32'h0);

    $display("xcheck: %0d clk and %0d cfg_clk samples, %0d unknown", core_checks, cfg_checks, unknown);
    if (core_checks < 1000 || cfg_checks < 100)
      $error("xcheck: too few samples");
    $finish;
  end

endmodule
