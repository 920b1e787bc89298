// MII and RMII transmit MAC reading framed words from the transmit staging ring.
module mac_tx
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rmii_mode,
  input  logic speed_10,
  output logic stg_re,
  output logic [STAGE_AW-1:0] stg_addr,
  input  logic [31:0] stg_rdata,
  input  logic [STAGE_AW:0] wr_gray,        // clk_sys Gray write pointer, after whole frames
  output logic [STAGE_AW:0] rd_gray,        // Gray read pointer, after whole frames
  output logic [3:0] phy_txd,
  output logic phy_tx_en
);

endmodule
