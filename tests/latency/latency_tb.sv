`timescale 1ns/1ps

module latency_tb;
  import khanka_pkg::*;

  localparam int FILL_LATENCY = 40;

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
  logic        fs_req_ready = 1'b1;
  logic [7:0]  fs_req_tile_x;
  logic [7:0]  fs_req_tile_y;
  logic        fs_data_valid = 1'b0;
  logic        fs_data_ready;
  logic [63:0] fs_data = '0;
  logic        px_valid;
  logic        px_ready = 1'b1;
  logic [29:0] px_data;
  logic        px_line_end;
  logic        px_field_end;
  logic [7:0]  scan_out;

  // core clock from +period_ns
  real period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "latency: no +period_ns");
    $display("latency: clk period %.4f ns", period_ns);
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // register writes
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (cfg_ack !== 1'b0);
  endtask

  // frame store with a fixed latency
  int wait_cycles = -1;
  int beat = 0;
  logic [7:0] tile_x;
  logic [7:0] tile_y;

  function automatic logic [31:0] source_word(int x, int y);
    return {2'b00, 10'(x * 7 + y), 10'(x + 3 * y), 10'(x ^ y)};
  endfunction

  always @(posedge clk) begin
    if (fs_data_valid && fs_data_ready)
      beat++;
    if (fs_req_valid && fs_req_ready) begin
      tile_x = fs_req_tile_x;
      tile_y = fs_req_tile_y;
      wait_cycles = FILL_LATENCY;
      beat = 0;
    end
    if (wait_cycles > 0)
      wait_cycles--;
    #0.5;
    fs_data_valid = wait_cycles == 0 && beat < 32;
    fs_data = {source_word(tile_x * 8 + 2 * (beat % 4) + 1, tile_y * 8 + beat / 4),
               source_word(tile_x * 8 + 2 * (beat % 4), tile_y * 8 + beat / 4)};
  end

  // load edges of the last fold stage's output register and of the output port register
  longint cycle = 0;
  longint fold_edges [$];
  longint port_edges [$];
  longint fill_done_cycle = -1;
  bit fold_enable;
  bit port_enable;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (rst_n) begin
      if (fold_enable && dut.u_fold_unit.out_valid === 1'b1)
        fold_edges.push_back(cycle);
      if (port_enable)
        port_edges.push_back(cycle);
      if (fs_data_valid && fs_data_ready && beat == 31)
        fill_done_cycle = cycle + 1;
    end
    fold_enable = dut.u_fold_unit.pipe_en === 1'b1;
    port_enable = dut.u_out_buf.port_load === 1'b1 && dut.u_out_buf.empty === 1'b0;
  end

  int limit = 7;

  initial begin
    int worst;
    int measured;
    int pixels;

    void'($value$plusargs("limit=%d", limit));
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // FOLD_STAGES steps round the centre of tile (5, 5), 64x2 pixels
    reg_write(ADDR_PROGRAM, 32'h0024_0000 | FOLD_STAGES);
    reg_write(ADDR_MIRROR + 0, 32'h0000_dd6c);
    reg_write(ADDR_MIRROR + 1, 32'h0000_ca25);
    reg_write(ADDR_MIRROR + 2, 32'h00f6_6db6);
    reg_write(ADDR_MIRROR + 4, 32'h0000_3fee);
    reg_write(ADDR_MIRROR + 5, 32'h0000_fcfb);
    reg_write(ADDR_MIRROR + 6, 32'hff60_6731);
    reg_write(ADDR_MIRROR + 8, 32'h0000_e2a7);
    reg_write(ADDR_MIRROR + 9, 32'h0000_38e0);
    reg_write(ADDR_MIRROR + 10, 32'hffbb_2b19);
    reg_write(ADDR_OUT_SIZE, 32'h0002_0040);
    reg_write(ADDR_SRC_LAST, 32'h00ff_00ff);
    reg_write(ADDR_START_X, 32'h0029_0000);
    reg_write(ADDR_START_Y, 32'h002b_0000);
    reg_write(ADDR_STEP_XX, 32'h0000_0b58);
    reg_write(ADDR_STEP_YX, 32'hffff_fe00);
    reg_write(ADDR_STEP_XY, 32'h0000_0200);
    reg_write(ADDR_STEP_YY, 32'h0000_0b58);
    reg_write(ADDR_CONTROL, 32'h1);

    @(posedge clk);
    #0.5;
    field_start = 1'b1;
    @(posedge clk);
    #0.5;
    field_start = 1'b0;

    pixels = 0;
    fork
      begin
        while (pixels < 128) begin
          @(posedge clk);
          if (px_valid === 1'b1 && px_ready)
            pixels++;
        end
      end
      begin
        repeat (5000) @(posedge clk);
        $error("latency: timeout with %0d of 128 pixels", pixels);
      end
    join_any
    disable fork;

    // pixels folded after the fill see no stall
    worst = 0;
    measured = 0;
    if (fold_edges.size() != 128 || port_edges.size() != 128)
      $error("latency: %0d fold outputs and %0d port loads for 128 pixels", fold_edges.size(), port_edges.size());
    for (int k = 0; k < fold_edges.size() && k < port_edges.size(); k++) begin
      if (fill_done_cycle < 0 || fold_edges[k] <= fill_done_cycle + 2)
        continue;
      measured++;
      if (port_edges[k] - fold_edges[k] > worst)
        worst = int'(port_edges[k] - fold_edges[k]);
    end
    if (measured < 64)
      $error("latency: only %0d pixels measured", measured);
    $display("latency: %0d pixels by %.1f ns", pixels, $realtime);
    $display("hit latency %0d cycles over %0d pixels, limit %0d", worst, measured, limit);
    if (worst > limit)
      $error("latency: hit latency %0d cycles is above %0d", worst, limit);
    $finish;
  end

endmodule
