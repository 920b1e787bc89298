// Clock pad side: test muxes and the glitch-free MAC clock muxes.
module toe_clocks (
  input  logic clk_sys,                     // from the clk_sys pad
  input  logic mii_txclk,
  input  logic mii_rxclk,
  input  logic rmii_refclk,
  input  logic sclk,
  input  logic rst_n,                       // pin reset, asynchronous
  input  logic test_mode,
  input  logic sel_mii,                     // clk_sys levels from the core
  input  logic sel_rmii,
  output logic mac_tx_clk,
  output logic mac_rx_clk,
  output logic sclk_core
);

endmodule
