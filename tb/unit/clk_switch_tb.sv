// Unit test of the clock pad side: test muxes and glitch-free MAC clock muxes on the kit's cell models.
`timescale 1ns / 1ps
module clk_switch_tb;

  logic clk_sys = 1'b0;
  logic mii_txclk = 1'b0;
  logic mii_rxclk = 1'b0;
  logic rmii_refclk = 1'b0;
  logic sclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sel_mii = 1'b0;
  logic sel_rmii = 1'b0;
  logic mac_tx_clk;
  logic mac_rx_clk;
  logic sclk_core;

  logic mii_running = 1'b0;
  realtime mii_half = 20.0;
  int errors = 0;

  toe_clocks u_dut (
    .clk_sys     (clk_sys),
    .mii_txclk   (mii_txclk),
    .mii_rxclk   (mii_rxclk),
    .rmii_refclk (rmii_refclk),
    .sclk        (sclk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .sel_mii     (sel_mii),
    .sel_rmii    (sel_rmii),
    .mac_tx_clk  (mac_tx_clk),
    .mac_rx_clk  (mac_rx_clk),
    .sclk_core   (sclk_core)
  );

  // SOURCE CLOCKS
  always #4.0 clk_sys = ~clk_sys;
  always #10.0 rmii_refclk = ~rmii_refclk;
  always #15.15 sclk = ~sclk;

  initial begin
    #3.3;
    forever begin
      #(mii_half);
      if (mii_running) mii_txclk = ~mii_txclk;
    end
  end

  initial begin
    #7.1;
    forever begin
      #(mii_half * 1.003);
      if (mii_running) mii_rxclk = ~mii_rxclk;
    end
  end

  // PULSE CHECKERS
  // Every high pulse must be one whole source high phase, every low pulse at least one source low phase.
  realtime tx_rise = 0.0;
  realtime tx_fall = 0.0;
  realtime rx_rise = 0.0;
  realtime rx_fall = 0.0;
  realtime min_width = 9.99;
  int tx_pulses = 0;
  int rx_pulses = 0;
  realtime tx_narrowest = 1.0e9;
  realtime rx_narrowest = 1.0e9;

  always @(posedge mac_tx_clk) begin
    if (!test_mode && tx_fall > 0.0 && $realtime - tx_fall < min_width) begin
      $display("FAIL mac_tx_clk low pulse %0.3f ns at %0t", $realtime - tx_fall, $time);
      errors++;
    end
    if (tx_fall > 0.0 && $realtime - tx_fall < tx_narrowest && !test_mode) tx_narrowest = $realtime - tx_fall;
    tx_rise = $realtime;
  end

  always @(negedge mac_tx_clk) begin
    if (!test_mode && tx_rise > 0.0 && $realtime - tx_rise < min_width) begin
      $display("FAIL mac_tx_clk high pulse %0.3f ns at %0t", $realtime - tx_rise, $time);
      errors++;
    end
    if (tx_rise > 0.0 && $realtime - tx_rise < tx_narrowest && !test_mode) tx_narrowest = $realtime - tx_rise;
    tx_fall = $realtime;
    tx_pulses++;
  end

  always @(posedge mac_rx_clk) begin
    if (!test_mode && rx_fall > 0.0 && $realtime - rx_fall < min_width) begin
      $display("FAIL mac_rx_clk low pulse %0.3f ns at %0t", $realtime - rx_fall, $time);
      errors++;
    end
    if (rx_fall > 0.0 && $realtime - rx_fall < rx_narrowest && !test_mode) rx_narrowest = $realtime - rx_fall;
    rx_rise = $realtime;
  end

  always @(negedge mac_rx_clk) begin
    if (!test_mode && rx_rise > 0.0 && $realtime - rx_rise < min_width) begin
      $display("FAIL mac_rx_clk high pulse %0.3f ns at %0t", $realtime - rx_rise, $time);
      errors++;
    end
    if (rx_rise > 0.0 && $realtime - rx_rise < rx_narrowest && !test_mode) rx_narrowest = $realtime - rx_rise;
    rx_fall = $realtime;
    rx_pulses++;
  end

  // PERIOD MEASUREMENT
  task automatic measure(input string what, input realtime want_period);
    realtime first;
    realtime tx_period;
    realtime rx_period;
    @(posedge mac_tx_clk);
    first = $realtime;
    repeat (8) @(posedge mac_tx_clk);
    tx_period = ($realtime - first) / 8.0;
    @(posedge mac_rx_clk);
    first = $realtime;
    repeat (8) @(posedge mac_rx_clk);
    rx_period = ($realtime - first) / 8.0;
    if (tx_period < want_period * 0.99 || tx_period > want_period * 1.01 ||
        rx_period < want_period * 0.99 || rx_period > want_period * 1.01) begin
      $display("FAIL %s: periods tx %0.2f rx %0.2f want %0.2f", what, tx_period, rx_period, want_period);
      errors++;
    end
  endtask

  task automatic expect_quiet(input string what);
    int tx_before;
    int rx_before;
    tx_before = tx_pulses;
    rx_before = rx_pulses;
    #2000;
    if (tx_pulses != tx_before || rx_pulses != rx_before) begin
      $display("FAIL %s: mux output toggles", what);
      errors++;
    end
  endtask

  // Selects change on clk_sys, old one dropped before the new one rises.
  task automatic select(input logic mii, input logic rmii, input int gap_cycles);
    @(posedge clk_sys);
    sel_mii <= 1'b0;
    sel_rmii <= 1'b0;
    repeat (gap_cycles) @(posedge clk_sys);
    sel_mii <= mii;
    sel_rmii <= rmii;
  endtask

  initial begin
    // RMII BOARD, NO MII CLOCKS
    #95 rst_n = 1'b1;
    expect_quiet("after reset");
    select(1'b0, 1'b1, 4);
    #1000;
    measure("first RMII selection without MII clocks", 20.0);

    // REPEATED SWITCHES WITH RUNNING CLOCKS
    mii_running = 1'b1;
    for (int i = 0; i < 12; i++) begin
      mii_half = (i % 3 == 2) ? 200.0 : 20.0;
      select(1'b1, 1'b0, $urandom_range(0, 40));
      #(mii_half * 20.0);
      measure("MII", mii_half * 2.0);
      #($urandom_range(0, 400) * 0.137);
      select(1'b0, 1'b1, $urandom_range(0, 40));
      #(mii_half * 20.0);
      measure("RMII", 20.0);
      #($urandom_range(0, 400) * 0.093);
    end

    // SWITCH WITH NEITHER SELECTED
    select(1'b0, 1'b0, 1);
    #(mii_half * 20.0);
    expect_quiet("no selection");

    // BACK TO MII AT 25 MHZ
    mii_half = 20.0;
    select(1'b1, 1'b0, 3);
    #1000;
    measure("MII again", 40.0);

    // SCAN: EVERY CLOCK FROM CLK_SYS
    test_mode = 1'b1;
    #200;
    measure("test mode", 8.0);
    @(posedge clk_sys);
    #0.5;
    if (sclk_core !== 1'b1 || mac_tx_clk !== 1'b1 || mac_rx_clk !== 1'b1) begin
      $display("FAIL test mode: clocks do not follow clk_sys");
      errors++;
    end

    $display("narrowest pulse tx %0.3f ns rx %0.3f ns, %0d tx pulses", tx_narrowest, rx_narrowest, tx_pulses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
