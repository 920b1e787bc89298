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

  logic [63:0] bit_mask;

  // BYTE MASK TO BIT MASK
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{wmask[i]}};
    end
  end

  // Reads only when not writing, so a write leaves the last read data on DOUT.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
