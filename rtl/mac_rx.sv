// MII and RMII receive MAC writing frames into two staging RAMs.
module mac_rx
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rmii_mode,                   // static while the MAC runs
  input  logic speed_10,                    // static while the MAC runs
  input  logic [3:0] phy_rxd,               // from the input pads
  input  logic phy_rx_dv,                   // CRS_DV in RMII
  input  logic phy_rx_er,
  input  logic rx_stop,                     // clk_sys level: cut any frame, accept no new one
  output logic rx_stopped,                  // level back to clk_sys
  output logic rx_abort_toggle,             // toggles when rx_stop cut a frame
  // STAGING WRITE PORT
  output logic stg_we,
  output logic stg_buf,
  output logic [STAGE_AW-1:0] stg_addr,
  output logic [31:0] stg_wdata,            // frame byte 4k in [31:24]
  // FRAME STATUS, HELD UNTIL THE BUFFER IS FREED
  output logic [1:0] done_toggle,
  output logic [FRAME_LEN_W-1:0] len0,
  output logic ok0,
  output logic [FRAME_LEN_W-1:0] len1,
  output logic ok1,
  input  logic [1:0] free_toggle,           // clk_sys toggles
  output logic overflow_toggle              // a frame found no free buffer
);

endmodule
