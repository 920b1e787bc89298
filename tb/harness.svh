// PINS
// The including bench drives scan_en, the one pin the benches differ in.
logic clk_sys = 1'b0;
logic rst_n;
logic sclk;
logic spi_cs_n;
logic [3:0] spi_out;
logic spi_oe;
logic mii_txclk;
logic mii_rxclk;
logic rmii_refclk;
logic [3:0] phy_rxd;
logic phy_rx_dv;
logic phy_rx_er;
logic test_mode;
logic scan_en;
wire [3:0] spi_io;
wire irq_n;
wire [3:0] phy_txd;
wire phy_tx_en;
wire [3:0] scan_out;

bench_drive_if drive ();
bench_sense_if sense ();

// Each input is copied from the bundle with a nonblocking assignment,
// because Verilator does not re-evaluate the kit's UDP cells on a change
// written through a virtual interface.
always @(drive.rst_n) rst_n <= drive.rst_n;
always @(drive.sclk) sclk <= drive.sclk;
always @(drive.spi_cs_n) spi_cs_n <= drive.spi_cs_n;
always @(drive.spi_out) spi_out <= drive.spi_out;
always @(drive.spi_oe) spi_oe <= drive.spi_oe;
always @(drive.mii_txclk) mii_txclk <= drive.mii_txclk;
always @(drive.mii_rxclk) mii_rxclk <= drive.mii_rxclk;
always @(drive.rmii_refclk) rmii_refclk <= drive.rmii_refclk;
always @(drive.phy_rxd) phy_rxd <= drive.phy_rxd;
always @(drive.phy_rx_dv) phy_rx_dv <= drive.phy_rx_dv;
always @(drive.phy_rx_er) phy_rx_er <= drive.phy_rx_er;
always @(drive.test_mode) test_mode <= drive.test_mode;

assign spi_io = spi_oe ? spi_out : 4'bzzzz;

// MODE 0 AT THE CS FALL
// The constraints check the SPI output flops' recovery from the CS release
// at the second falling SCLK edge, which holds only while SCLK is low when
// CS falls, so that the first edge after it is a rising one.
always @(negedge spi_cs_n) begin
  if (sclk !== 1'b0) begin
    $error("SCLK is not low when spi_cs_n falls");
  end
end

assign sense.spi_in = spi_io;
assign sense.clk_sys = clk_sys;
assign sense.irq_n = irq_n;
assign sense.mii_txclk = mii_txclk;
assign sense.mii_rxclk = mii_rxclk;
assign sense.rmii_refclk = rmii_refclk;
assign sense.phy_txd = phy_txd;
assign sense.phy_tx_en = phy_tx_en;

// CHIP
// Sign-off and the SDF annotation look for the design as dut at the bench's top.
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
  .scan_in     (4'b0000),
  .scan_out    (scan_out)
);

// CORE CLOCK
real period_ns = 8.0;
initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  forever begin
    #(period_ns * 0.5ns);
    clk_sys = ~clk_sys;
  end
end
