// Stand-in for the kit's model of the single-port SRAM that shows the written word on A_DOUT after a
// plain write, where the datasheet defines no output, so that a design which needs A_DOUT kept across a
// fill fails the bench.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [7:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [7:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;

  reg [31:0] words [0:255];
  reg [31:0] out_word = 32'bx;

  assign A_DOUT = out_word;

  // read, write and write-through as the operation table gives them; any other case keeps A_DOUT
  task access(input enable, input write, input read, input [7:0] address, input [31:0] data,
              input [31:0] mask);
    reg [31:0] stored;
    begin
      if (enable && write) begin
        stored = (words[address] & ~mask) | (data & mask);
        words[address] <= stored;
        out_word <= stored;
      end else if (enable && read) begin
        out_word <= words[address];
      end
    end
  endtask

  always @(posedge A_CLK)
    if (!A_BIST_EN)
      access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN)
      access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

endmodule
