// Single-port 64x64 SRAM wrapper with byte mask.
module sram_1p_64x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [63:0] wdata,
  input  logic [7:0] wmask,
  output logic [63:0] rdata
);

endmodule
