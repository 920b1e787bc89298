// Scan shift through the four chains of the stitched netlist, at 25 MHz from the clk_sys pad.
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAIN0  = 0,                // flops in each chain, by the stitch report
  parameter int CHAIN1  = 0,
  parameter int CHAIN2  = 0,
  parameter int CHAIN3  = 0,
  parameter int PATTERN = 256               // random bits behind the marker
);

  localparam real PERIOD   = 40.0;
  localparam int  LONGEST  = CHAIN0 > CHAIN1 ? (CHAIN0 > CHAIN2 ? (CHAIN0 > CHAIN3 ? CHAIN0 : CHAIN3) : (CHAIN2 > CHAIN3 ? CHAIN2 : CHAIN3))
                                             : (CHAIN1 > CHAIN2 ? (CHAIN1 > CHAIN3 ? CHAIN1 : CHAIN3) : (CHAIN2 > CHAIN3 ? CHAIN2 : CHAIN3));
  localparam int  FLUSH    = LONGEST + 8;
  localparam int  TRACE    = LONGEST + PATTERN + 8;

  // PINS
  logic       clk_sys   = 1'b0;
  logic       rst_n     = 1'b1;             // the tester keeps rst_n high through shift
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [3:0] scan_in   = 4'h0;
  wire  [3:0] phy_txd;
  wire        phy_tx_en;
  wire  [3:0] spi_io;
  wire        irq_n;
  wire  [3:0] scan_out;

  pullup (spi_io[0]);
  pullup (spi_io[1]);
  pullup (spi_io[2]);
  pullup (spi_io[3]);

  // The other clock pads are idle, since the test muxes select clk_sys.
  meerkat_toe dut (
    .phy_txd     (phy_txd),
    .phy_tx_en   (phy_tx_en),
    .phy_rxd     (4'h0),
    .phy_rx_dv   (1'b0),
    .phy_rx_er   (1'b0),
    .spi_cs_n    (1'b1),
    .spi_io      (spi_io),
    .irq_n       (irq_n),
    .mii_txclk   (1'b0),
    .mii_rxclk   (1'b0),
    .rmii_refclk (1'b0),
    .clk_sys     (clk_sys),
    .rst_n       (rst_n),
    .sclk        (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT ENABLE AHEAD OF THE SHIFT
  // The constraints time scan_en into the falling-edge chain heads over a
  // whole cycle, which holds only while scan_en has been high since the
  // rising edge before each falling shift edge.
  logic scan_en_at_rise = 1'b0;

  always @(posedge clk_sys) scan_en_at_rise <= scan_en;

  always @(negedge clk_sys) begin
    if (scan_en && !scan_en_at_rise) begin
      $error("scan_en rose less than a cycle ahead of a falling shift edge");
    end
  end

  // SHIFT CYCLE
  // The clock rises at the start of each cycle and falls at its middle. The
  // output is strobed 5 ns after the rise, and the next input bit is driven
  // 10 ns after the fall, so falling-edge flops at a chain's head take it
  // half a cycle later and every flop adds exactly one cycle.
  int lengths [4];
  bit driven [4][$];
  logic [3:0] seen [$];

  task automatic cycle(input logic [3:0] bits);
    clk_sys = 1'b1;
    #(5.0);
    seen.push_back(scan_out);
    #(PERIOD / 2 - 5.0);
    clk_sys = 1'b0;
    #(10.0);
    scan_in = bits;
    for (int chain = 0; chain < 4; chain++) begin
      driven[chain].push_back(bits[chain]);
    end
    #(PERIOD / 2 - 10.0);
  endtask

  int failures = 0;

  initial begin
    logic [3:0] bits;
    int marker;
    int first_one;
    int wrong;
    int unknown;
    lengths = '{CHAIN0, CHAIN1, CHAIN2, CHAIN3};
    if (LONGEST == 0) begin
      $error("SCAN FAIL: no chain lengths given");
      $finish;
    end

    // FLUSH WITH ZEROS
    // Every flop starts unknown, so a chain that still shows x after the
    // flush is broken.
    #(PERIOD);
    repeat (FLUSH) begin
      cycle(4'h0);
    end
    for (int chain = 0; chain < 4; chain++) begin
      if (seen[seen.size() - 1][chain] !== 1'b0) begin
        $display("SCAN chain %0d shows %b after %0d zeros", chain, seen[seen.size() - 1][chain], FLUSH);
        failures++;
      end
    end

    // MARKER AND PATTERN
    // A single one, then random bits; the cycle at which the one comes out
    // is the chain's length.
    marker = driven[0].size();
    cycle(4'hf);
    for (int index = 0; index < TRACE; index++) begin
      bits = index < PATTERN ? 4'($urandom) : 4'h0;
      cycle(bits);
    end

    for (int chain = 0; chain < 4; chain++) begin
      first_one = -1;
      unknown = 0;
      for (int index = marker + 1; index < seen.size(); index++) begin
        if (seen[index][chain] === 1'b1 && first_one < 0) begin
          first_one = index;
        end
        if ($isunknown(seen[index][chain])) begin
          unknown++;
        end
      end
      if (first_one < 0) begin
        $display("SCAN chain %0d: the marker never came out, %0d unknown bits", chain, unknown);
        failures++;
        continue;
      end
      wrong = 0;
      for (int bit_index = 0; bit_index <= PATTERN; bit_index++) begin
        if (first_one + bit_index >= seen.size() || seen[first_one + bit_index][chain] !== driven[chain][marker + bit_index]) begin
          wrong++;
        end
      end
      $display("SCAN chain %0d length %0d expected %0d, %0d of %0d pattern bits wrong, %0d unknown",
               chain, first_one - marker, lengths[chain], wrong, PATTERN + 1, unknown);
      if (first_one - marker != lengths[chain] || wrong > 0 || unknown > 0) begin
        failures++;
      end
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d faults in the chains", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
