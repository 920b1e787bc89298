// Two-port 512x32 SRAM wrapper, port A writes, port B reads.
module sram_2p_512x32 (
  input  logic a_clk,
  input  logic a_we,
  input  logic [8:0] a_addr,
  input  logic [31:0] a_wdata,
  input  logic b_clk,
  input  logic b_re,
  input  logic [8:0] b_addr,
  output logic [31:0] b_rdata               // straight from the macro, one cycle after b_re
);

endmodule
