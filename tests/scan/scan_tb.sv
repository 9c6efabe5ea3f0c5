`timescale 1ns/1ps

module scan_tb;
  localparam int Chains = 8;
  localparam int ExtraBits = 256;
  localparam int MaxLength = 4096;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        fs_req_valid;
  logic [7:0]  fs_req_tile_x;
  logic [7:0]  fs_req_tile_y;
  logic        fs_data_ready;
  logic        px_valid;
  logic [29:0] px_data;
  logic        px_line_end;
  logic        px_field_end;

  // shift mode at 25 MHz on both clocks
  always #20 clk = ~clk;
  always #20 cfg_clk = ~cfg_clk;

  // Both resets stay released, because test_mode takes them straight past the
  // synchronizers to every flop.
  khanka_dve dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .field_start   (1'b0),
    .fs_req_valid  (fs_req_valid),
    .fs_req_ready  (1'b0),
    .fs_req_tile_x (fs_req_tile_x),
    .fs_req_tile_y (fs_req_tile_y),
    .fs_data_valid (1'b0),
    .fs_data_ready (fs_data_ready),
    .fs_data       (64'd0),
    .px_valid      (px_valid),
    .px_ready      (1'b0),
    .px_data       (px_data),
    .px_line_end   (px_line_end),
    .px_field_end  (px_field_end),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [Chains];
  int cycles;
  bit sent [Chains][];
  logic seen [Chains][];
  logic [31:0] lfsr [Chains];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // the lag at which the output repeats the input, or 0
  function automatic int measured_length(int chain);
    for (int lag = 1; lag <= cycles; lag++) begin
      bit match;
      match = 1'b1;
      for (int k = lag; k <= cycles && match; k++)
        if (seen[chain][k] !== logic'(sent[chain][k - lag + 1])) match = 1'b0;
      if (match) return lag;
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int failures;
    int errors;
    int first_error;

    // expected lengths
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: no +scan_length%0d given", chain);
      if (length[chain] < 1 || length[chain] > MaxLength)
        $fatal(1, "scan: chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + ExtraBits;
    for (int chain = 0; chain < Chains; chain++) begin
      sent[chain] = new[cycles + 1];
      seen[chain] = new[cycles + 1];
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
    end

    // Each bit is driven at a falling edge and taken at the next rising edge
    // (cycle k), and scan_out is read a quarter period after that edge.
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][k] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge clk);
      #10;
      for (int chain = 0; chain < Chains; chain++) seen[chain][k] = scan_out[chain];
    end

    // after cycle k the chain's last flop holds the bit sent at cycle k - length + 1
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      errors = 0;
      first_error = 0;
      for (int k = length[chain]; k <= cycles; k++) begin
        if (seen[chain][k] !== logic'(sent[chain][k - length[chain] + 1])) begin
          if (errors == 0) first_error = k;
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan: chain %0d length %0d, %0d bits arrived intact", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        failures++;
        $error("scan: chain %0d expected length %0d, measured %0d, %0d of %0d bits wrong from cycle %0d",
               chain, length[chain], measured_length(chain), errors, cycles - length[chain] + 1, first_error);
      end
    end

    if (failures == 0) $display("scan: PASS, %0d chains, %0d shift cycles", Chains, cycles);
    else $fatal(1, "scan: FAIL, %0d of %0d chains", failures, Chains);
    $finish;
  end
endmodule
