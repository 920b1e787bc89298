// Single-port 512x64 SRAM wrapper with byte mask.
module sram_1p_512x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [8:0] addr,
  input  logic [63:0] wdata,
  input  logic [7:0] wmask,
  output logic [63:0] rdata                 // straight from the macro
);

endmodule
