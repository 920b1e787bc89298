// Pin bundles between the bench's classes and the chip, one per direction.
`timescale 1ns / 1ps

// Written by the bench only
interface bench_drive_if;
  logic       rst_n;
  logic       sclk;
  logic       spi_cs_n;
  logic [3:0] spi_out;
  logic       spi_oe;
  logic       mii_txclk;
  logic       mii_rxclk;
  logic       rmii_refclk;
  logic [3:0] phy_rxd;
  logic       phy_rx_dv;
  logic       phy_rx_er;
  logic       test_mode;
  logic       scan_en;                      // only the scan enable bench connects it
endinterface

// Read by the bench only
interface bench_sense_if;
  logic       clk_sys;
  logic       irq_n;
  logic [3:0] spi_in;
  logic       mii_txclk;
  logic       mii_rxclk;
  logic       rmii_refclk;
  logic [3:0] phy_txd;
  logic       phy_tx_en;
endinterface
