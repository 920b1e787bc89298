// Four-state check of the chip netlist: no control output is unknown once reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_SYS_HALF = 4.0;
  localparam real MII_HALF     = 200.0;     // 2.5 MHz, the slowest clock that rst_n must cover
  localparam real RMII_HALF    = 10.0;
  localparam real RESET_NS     = 2000.0;    // the specification's minimum rst_n length
  localparam real CHECK_NS     = 6000.0;    // checked after release; the core leaves reset within 2.5 us

  // PINS
  logic       clk_sys     = 1'b0;
  logic       mii_txclk   = 1'b0;
  logic       mii_rxclk   = 1'b0;
  logic       rmii_refclk = 1'b0;
  logic       sclk        = 1'b0;
  logic       rst_n       = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic [3:0] phy_rxd     = 4'h0;
  logic       phy_rx_dv   = 1'b0;
  logic       phy_rx_er   = 1'b0;
  logic       test_mode   = 1'b0;
  logic       scan_en     = 1'b0;
  logic [3:0] scan_in     = 4'h0;
  wire  [3:0] phy_txd;
  wire        phy_tx_en;
  wire  [3:0] spi_io;
  wire        irq_n;
  wire  [3:0] scan_out;

  // The host releases the SPI lines while CS is high; the board pulls them up.
  pullup (spi_io[0]);
  pullup (spi_io[1]);
  pullup (spi_io[2]);
  pullup (spi_io[3]);

  always #(CLK_SYS_HALF) clk_sys = ~clk_sys;
  always #(MII_HALF) mii_txclk = ~mii_txclk;
  always #(MII_HALF) mii_rxclk = ~mii_rxclk;
  always #(RMII_HALF) rmii_refclk = ~rmii_refclk;

  meerkat_toe dut (
    .phy_txd     (phy_txd),
    .phy_tx_en   (phy_tx_en),
    .phy_rxd     (phy_rxd),
    .phy_rx_dv   (phy_rx_dv),
    .phy_rx_er   (phy_rx_er),
    .spi_cs_n    (spi_cs_n),
    .spi_io      (spi_io),
    .irq_n       (irq_n),
    .mii_txclk   (mii_txclk),
    .mii_rxclk   (mii_rxclk),
    .rmii_refclk (rmii_refclk),
    .clk_sys     (clk_sys),
    .rst_n       (rst_n),
    .sclk        (sclk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // The output enables are read at the pads, where the core drives them.
  wire [3:0] spi_io_oe = {dut.u_pad_spi_io3.c2p_en, dut.u_pad_spi_io2.c2p_en,
                          dut.u_pad_spi_io1.c2p_en, dut.u_pad_spi_io0.c2p_en};
  wire [13:0] controls = {phy_tx_en, phy_txd, irq_n, spi_io_oe, scan_out};

  int samples = 0;
  int unknown = 0;

  task automatic report_unknown(input realtime now);
    if (unknown < 20) begin
      $display("XCHECK unknown at %0.1f ns: phy_tx_en %b phy_txd %b irq_n %b spi_io_oe %b scan_out %b",
               now, phy_tx_en, phy_txd, irq_n, spi_io_oe, scan_out);
    end
    unknown++;
  endtask

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    repeat ($rtoi(CHECK_NS / (2.0 * CLK_SYS_HALF))) begin
      @(negedge clk_sys);
      samples++;
      if ($isunknown(controls)) begin
        report_unknown($realtime);
      end
    end
    $display("XCHECK samples %0d unknown %0d", samples, unknown);
    if (unknown > 0) begin
      $error("XCHECK FAIL: a control output is unknown after reset in %0d of %0d samples", unknown, samples);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
