// Ports of the SRAM wrapper alone, in place of the 3.0 and 4.0 wrappers, so
// that an equivalence run compares the two designs outside the wrapper.
module sram_bank_box (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);
endmodule
