module sram_1p_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // One port for the fill's writes and the lookup's reads, which never meet in a cycle: a miss
  // stalls the pipeline in the cycle of its tag compare, and the line stays invalid until its
  // last beat is written. read_data holds while read_enable is 0 and across writes.
  //
  // A_WEN is the write enable and A_MEN the write enable or the read enable, so the read
  // enable, on the stall path, passes one OR gate. A_REN is the complement of the write enable:
  // it is low on every write, so a fill never writes through to A_DOUT, whose last read word the
  // capture registers may still have to take after the fill, and it comes from registers, so the
  // stall path reaches A_MEN alone. The address is the fill's while the write enable is high.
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
    assert (!(write_enable && read_enable));
  end

endmodule
