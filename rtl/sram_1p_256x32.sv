module sram_1p_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        test_active
);

  // Hazard: on its one port a read and a write in the same cycle would lose one of them. Action:
  // the cache control never issues both (a miss stalls the lookup until its line is filled), and
  // the assertion below stops a simulation that does, outside the test modes. Pin ties and their
  // reasons: specification, section Memory.
  logic [7:0] address;

  assign address = write_enable ? write_address : read_address;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable | read_enable),
    .A_WEN       (write_enable),
    .A_REN       (~write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000)
  );

  // a read and a write in one cycle would lose the read, or the write with a mutant's select
  always_ff @(posedge clk) begin
    if (!test_active) begin
      assert (!(write_enable && read_enable));
    end
  end

endmodule
