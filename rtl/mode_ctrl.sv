// Core and MAC resets and the MII to RMII switch sequence.
module mode_ctrl
  import toe_pkg::*;
(
  input  logic clk,
  input  logic por_n,
  input  logic test_mode,
  input  logic [1:0] cfg_phy_mode,          // 0 none, 1 MII, 2 RMII
  input  logic cfg_speed_10,
  input  logic soft_core_req,               // pulse
  input  logic soft_macrx_req,              // pulse
  input  logic soft_mactx_req,              // pulse
  input  logic tx_idle,
  input  logic rx_stopped,                  // mac_rx_clk level
  input  logic rx_abort_toggle,             // mac_rx_clk toggle
  input  logic rx_drained,
  output logic core_rst_n,
  output logic rx_side_rst_n,
  output logic tx_side_rst_n,
  output logic macrx_rst_req,
  output logic mactx_rst_req,
  output logic tx_hold,
  output logic rx_stop,
  output logic sel_mii,
  output logic sel_rmii,
  output logic rmii_mode,
  output logic speed_10,
  output logic mode_busy,
  output logic cnt_switch_drop
);

endmodule
