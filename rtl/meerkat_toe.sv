// Meerkat-TOE chip: pad ring, clock and reset cells, and the socket engine core.
module meerkat_toe #(
  parameter int SOCKETS = 24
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

  // PAD SIDE NETS
  wire [3:0] core_phy_txd;
  wire       core_phy_tx_en;
  wire [3:0] core_phy_rxd;
  wire       core_phy_rx_dv;
  wire       core_phy_rx_er;
  wire       core_spi_cs_n;
  wire [3:0] spi_io_in;
  wire [3:0] spi_io_out;
  wire [3:0] spi_io_oe;
  wire       core_irq_n;
  wire       mii_txclk_pad;
  wire       mii_rxclk_pad;
  wire       rmii_refclk_pad;
  wire       clk_sys_pad;
  wire       rst_n_pad;
  wire       sclk_pad;
  wire       test_mode_pad;
  wire       scan_en_pad;
  wire [3:0] scan_in_pad;                   // stitched to the chains in the layout
  wire [3:0] scan_out_core;

  // CLOCKS FROM THE MUXES
  wire       mac_tx_clk;
  wire       mac_rx_clk;
  wire       sclk_core;
  wire       sel_mii;
  wire       sel_rmii;

  // The chains are stitched in the layout, which reconnects these outputs.
  assign scan_out_core = 4'b0000;

  // Pad supply pins are joined by the layout's global connections, not in the netlist.
  /* verilator lint_off PINMISSING */

  // WEST PADS
  sg13g2_IOPadOut30mA u_pad_phy_txd0 (
    .pad (phy_txd[0]),
    .c2p (core_phy_txd[0])
  );

  sg13g2_IOPadOut30mA u_pad_phy_txd1 (
    .pad (phy_txd[1]),
    .c2p (core_phy_txd[1])
  );

  sg13g2_IOPadOut30mA u_pad_phy_txd2 (
    .pad (phy_txd[2]),
    .c2p (core_phy_txd[2])
  );

  sg13g2_IOPadOut30mA u_pad_phy_txd3 (
    .pad (phy_txd[3]),
    .c2p (core_phy_txd[3])
  );

  sg13g2_IOPadOut30mA u_pad_phy_tx_en (
    .pad (phy_tx_en),
    .c2p (core_phy_tx_en)
  );

  sg13g2_IOPadIn u_pad_phy_rxd0 (
    .pad (phy_rxd[0]),
    .p2c (core_phy_rxd[0])
  );

  sg13g2_IOPadIn u_pad_phy_rxd1 (
    .pad (phy_rxd[1]),
    .p2c (core_phy_rxd[1])
  );

  sg13g2_IOPadIn u_pad_phy_rxd2 (
    .pad (phy_rxd[2]),
    .p2c (core_phy_rxd[2])
  );

  sg13g2_IOPadIn u_pad_phy_rxd3 (
    .pad (phy_rxd[3]),
    .p2c (core_phy_rxd[3])
  );

  sg13g2_IOPadIn u_pad_phy_rx_dv (
    .pad (phy_rx_dv),
    .p2c (core_phy_rx_dv)
  );

  sg13g2_IOPadIn u_pad_phy_rx_er (
    .pad (phy_rx_er),
    .p2c (core_phy_rx_er)
  );

  // EAST PADS
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadInOut30mA u_pad_spi_io0 (
    .pad    (spi_io[0]),
    .c2p    (spi_io_out[0]),
    .c2p_en (spi_io_oe[0]),
    .p2c    (spi_io_in[0])
  );

  sg13g2_IOPadInOut30mA u_pad_spi_io1 (
    .pad    (spi_io[1]),
    .c2p    (spi_io_out[1]),
    .c2p_en (spi_io_oe[1]),
    .p2c    (spi_io_in[1])
  );

  sg13g2_IOPadInOut30mA u_pad_spi_io2 (
    .pad    (spi_io[2]),
    .c2p    (spi_io_out[2]),
    .c2p_en (spi_io_oe[2]),
    .p2c    (spi_io_in[2])
  );

  sg13g2_IOPadInOut30mA u_pad_spi_io3 (
    .pad    (spi_io[3]),
    .c2p    (spi_io_out[3]),
    .c2p_en (spi_io_oe[3]),
    .p2c    (spi_io_in[3])
  );

  sg13g2_IOPadOut30mA u_pad_irq_n (
    .pad (irq_n),
    .c2p (core_irq_n)
  );

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_mii_txclk (
    .pad (mii_txclk),
    .p2c (mii_txclk_pad)
  );

  sg13g2_IOPadIn u_pad_mii_rxclk (
    .pad (mii_rxclk),
    .p2c (mii_rxclk_pad)
  );

  sg13g2_IOPadIn u_pad_rmii_refclk (
    .pad (rmii_refclk),
    .p2c (rmii_refclk_pad)
  );

  sg13g2_IOPadIn u_pad_clk_sys (
    .pad (clk_sys),
    .p2c (clk_sys_pad)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_pad)
  );

  sg13g2_IOPadIn u_pad_sclk (
    .pad (sclk),
    .p2c (sclk_pad)
  );

  // NORTH PADS
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_pad)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_pad)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad (scan_in[0]),
    .p2c (scan_in_pad[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad (scan_in[1]),
    .p2c (scan_in_pad[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad (scan_in[2]),
    .p2c (scan_in_pad[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad (scan_in[3]),
    .p2c (scan_in_pad[3])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

  // SUPPLY PADS
  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_iovss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  /* verilator lint_on PINMISSING */

  // CLOCK MUXES
  toe_clocks u_clocks (
    .clk_sys     (clk_sys_pad),
    .mii_txclk   (mii_txclk_pad),
    .mii_rxclk   (mii_rxclk_pad),
    .rmii_refclk (rmii_refclk_pad),
    .sclk        (sclk_pad),
    .rst_n       (rst_n_pad),
    .test_mode   (test_mode_pad),
    .sel_mii     (sel_mii),
    .sel_rmii    (sel_rmii),
    .mac_tx_clk  (mac_tx_clk),
    .mac_rx_clk  (mac_rx_clk),
    .sclk_core   (sclk_core)
  );

  // SOCKET ENGINE
  toe_core #(
    .SOCKETS (SOCKETS)
  ) u_core (
    .clk_sys    (clk_sys_pad),
    .mac_rx_clk (mac_rx_clk),
    .mac_tx_clk (mac_tx_clk),
    .sclk       (sclk_core),
    .rst_n      (rst_n_pad),
    .test_mode  (test_mode_pad),
    .scan_en    (scan_en_pad),
    .phy_rxd    (core_phy_rxd),
    .phy_rx_dv  (core_phy_rx_dv),
    .phy_rx_er  (core_phy_rx_er),
    .phy_txd    (core_phy_txd),
    .phy_tx_en  (core_phy_tx_en),
    .spi_cs_n   (core_spi_cs_n),
    .spi_io_in  (spi_io_in),
    .spi_io_out (spi_io_out),
    .spi_io_oe  (spi_io_oe),
    .irq_n      (core_irq_n),
    .sel_mii    (sel_mii),
    .sel_rmii   (sel_rmii)
  );

endmodule
