// Meerkat-TOE chip: pad ring, clock and reset cells, and the socket engine core.
module meerkat_toe #(
  parameter int SOCKETS = 16
) (
  // WEST, PHY
  output wire [3:0] phy_txd,
  output wire       phy_tx_en,
  input  wire [3:0] phy_rxd,
  input  wire       phy_rx_dv,
  input  wire       phy_rx_er,

  // EAST, HOST
  input  wire       spi_cs_n,
  inout  wire [3:0] spi_io,
  output wire       irq_n,

  // SOUTH, CLOCKS AND RESET
  input  wire       mii_txclk,
  input  wire       mii_rxclk,
  input  wire       rmii_refclk,
  input  wire       clk_sys,
  input  wire       rst_n,
  input  wire       sclk,

  // NORTH, TEST
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

endmodule
