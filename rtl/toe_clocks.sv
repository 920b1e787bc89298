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

  logic mii_txclk_test;
  logic mii_rxclk_test;
  logic rmii_refclk_test;

  // TEST MUXES, CLK_SYS IN SCAN
  sg13g2_mux2_1 u_tm_mii_txclk (
    .A0 (mii_txclk),
    .A1 (clk_sys),
    .S  (test_mode),
    .X  (mii_txclk_test)
  );

  sg13g2_mux2_1 u_tm_mii_rxclk (
    .A0 (mii_rxclk),
    .A1 (clk_sys),
    .S  (test_mode),
    .X  (mii_rxclk_test)
  );

  sg13g2_mux2_1 u_tm_rmii_refclk (
    .A0 (rmii_refclk),
    .A1 (clk_sys),
    .S  (test_mode),
    .X  (rmii_refclk_test)
  );

  sg13g2_mux2_1 u_tm_sclk (
    .A0 (sclk),
    .A1 (clk_sys),
    .S  (test_mode),
    .X  (sclk_core)
  );

  // MAC CLOCK MUXES
  clk_switch u_txmux (
    .clk_mii   (mii_txclk_test),
    .clk_rmii  (rmii_refclk_test),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sel_mii   (sel_mii),
    .sel_rmii  (sel_rmii),
    .clk_out   (mac_tx_clk)
  );

  clk_switch u_rxmux (
    .clk_mii   (mii_rxclk_test),
    .clk_rmii  (rmii_refclk_test),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sel_mii   (sel_mii),
    .sel_rmii  (sel_rmii),
    .clk_out   (mac_rx_clk)
  );

endmodule
