// Unit test of the reset generator and the interface switch sequence.
`timescale 1ns / 1ps
module mode_ctrl_tb;

  logic clk = 1'b0;
  logic mac_clk = 1'b0;
  logic por_n = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] cfg_phy_mode = 2'd0;
  logic cfg_speed_10 = 1'b0;
  logic soft_core_req = 1'b0;
  logic soft_macrx_req = 1'b0;
  logic soft_mactx_req = 1'b0;
  logic tx_idle = 1'b1;
  logic rx_stopped;
  logic rx_abort_toggle;
  logic rx_drained = 1'b1;
  logic core_rst_n;
  logic rx_side_rst_n;
  logic tx_side_rst_n;
  logic macrx_rst_req;
  logic mactx_rst_req;
  logic tx_hold;
  logic rx_stop;
  logic sel_mii;
  logic sel_rmii;
  logic rmii_mode;
  logic speed_10;
  logic mode_busy;
  logic cnt_switch_drop;
  int errors = 0;

  always #4.0 clk = ~clk;

  mode_ctrl u_dut (
    .clk             (clk),
    .por_n           (por_n),
    .test_mode       (test_mode),
    .cfg_phy_mode    (cfg_phy_mode),
    .cfg_speed_10    (cfg_speed_10),
    .soft_core_req   (soft_core_req),
    .soft_macrx_req  (soft_macrx_req),
    .soft_mactx_req  (soft_mactx_req),
    .tx_idle         (tx_idle),
    .rx_stopped      (rx_stopped),
    .rx_abort_toggle (rx_abort_toggle),
    .rx_drained      (rx_drained),
    .core_rst_n      (core_rst_n),
    .rx_side_rst_n   (rx_side_rst_n),
    .tx_side_rst_n   (tx_side_rst_n),
    .macrx_rst_req   (macrx_rst_req),
    .mactx_rst_req   (mactx_rst_req),
    .tx_hold         (tx_hold),
    .rx_stop         (rx_stop),
    .sel_mii         (sel_mii),
    .sel_rmii        (sel_rmii),
    .rmii_mode       (rmii_mode),
    .speed_10        (speed_10),
    .mode_busy       (mode_busy),
    .cnt_switch_drop (cnt_switch_drop)
  );

  // RECEIVE MAC MODEL ON ITS OWN CLOCK
  // A frame in flight is cut once when rx_stop arrives; the domain reset clears the toggle.
  logic mac_running = 1'b1;
  logic frame_in_flight = 1'b0;
  logic stop_meta = 1'b0;
  logic stop_sync = 1'b0;
  logic mac_stopped = 1'b0;
  logic mac_toggle = 1'b0;

  initial begin
    forever begin
      #20.3;
      if (mac_running) mac_clk = ~mac_clk;
    end
  end

  always @(posedge mac_clk or posedge macrx_rst_req) begin
    if (macrx_rst_req) begin
      stop_meta <= 1'b0;
      stop_sync <= 1'b0;
      mac_stopped <= 1'b0;
      mac_toggle <= 1'b0;
    end else begin
      stop_meta <= rx_stop;
      stop_sync <= stop_meta;
      if (stop_sync && frame_in_flight) begin
        mac_toggle <= ~mac_toggle;
        frame_in_flight <= 1'b0;
      end
      mac_stopped <= stop_sync;
    end
  end

  assign rx_stopped = mac_stopped;
  assign rx_abort_toggle = mac_toggle;

  // INVARIANTS
  int drops = 0;
  logic rmii_last = 1'b0;
  logic speed_last = 1'b0;
  logic sel_mii_last = 1'b0;
  logic sel_rmii_last = 1'b0;
  logic both_req_last = 1'b0;

  always @(posedge clk) begin
    if (sel_mii && sel_rmii) begin
      $display("FAIL both selects high at %0t", $time);
      errors++;
    end
    if ((rmii_mode != rmii_last || speed_10 != speed_last) && !(both_req_last && macrx_rst_req && mactx_rst_req)) begin
      $display("FAIL line mode changed outside the MAC reset at %0t", $time);
      errors++;
    end
    if ((sel_mii != sel_mii_last || sel_rmii != sel_rmii_last) && !(macrx_rst_req && mactx_rst_req) && core_rst_n) begin
      $display("FAIL select changed outside the MAC reset at %0t", $time);
      errors++;
    end
    if (sel_rmii && !sel_rmii_last && sel_mii_last) begin
      $display("FAIL RMII raised in the cycle MII dropped at %0t", $time);
      errors++;
    end
    if (!core_rst_n && (rx_side_rst_n || tx_side_rst_n) && !test_mode) begin
      $display("FAIL a crossing half left reset before the core at %0t", $time);
      errors++;
    end
    if (cnt_switch_drop) drops++;
    rmii_last <= rmii_mode;
    speed_last <= speed_10;
    sel_mii_last <= sel_mii;
    sel_rmii_last <= sel_rmii;
    both_req_last <= macrx_rst_req && mactx_rst_req;
  end

  // HELPERS
  task automatic check(input logic ok, input string what);
    if (!ok) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic pulse(ref logic request);
    @(negedge clk);
    request = 1'b1;
    @(negedge clk);
    request = 1'b0;
  endtask

  task automatic wait_idle(input int limit, input string what);
    int n;
    n = 0;
    @(posedge clk);
    while (!mode_busy && n < 10) begin
      @(posedge clk);
      n++;
    end
    n = 0;
    while (mode_busy && n < limit) begin
      @(posedge clk);
      n++;
    end
    check(!mode_busy, {what, ": sequence finished"});
  endtask

  // Cycles for which a signal holds the given value, counted from now.
  task automatic measure_low(ref logic signal, output int cycles);
    cycles = 0;
    while (signal == 1'b0) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  initial begin
    int cycles;
    int tx_wait;
    int start_drops;

    // POWER-UP
    repeat (4) @(posedge clk);
    check(!core_rst_n && !rx_side_rst_n && !tx_side_rst_n, "resets held by por_n");
    check(macrx_rst_req && mactx_rst_req, "MAC requests held by por_n");
    check(!sel_mii && !sel_rmii && !mode_busy && tx_hold, "no selection and transmit held after reset");
    por_n = 1'b1;
    repeat (4) @(posedge clk);
    check(core_rst_n && rx_side_rst_n && tx_side_rst_n, "resets released");
    check(!macrx_rst_req && !mactx_rst_req, "MAC requests released");

    // FIRST SELECTION: NO WAITS, MII
    cfg_phy_mode = 2'd1;
    wait_idle(10000, "first MII selection");
    check(sel_mii && !sel_rmii && !rmii_mode && !speed_10, "MII applied");
    check(!tx_hold && !rx_stop && !macrx_rst_req && !mactx_rst_req, "released after MII");

    // MII TO RMII WITH A FRAME IN FLIGHT AND A SLOW TRANSMIT DRAIN
    start_drops = drops;
    frame_in_flight = 1'b1;
    tx_idle = 1'b0;
    rx_drained = 1'b0;
    cfg_phy_mode = 2'd2;
    @(posedge tx_hold);
    repeat (300) @(posedge clk);
    check(!rx_stop, "rx_stop waits for tx_idle");
    tx_idle = 1'b1;
    @(posedge rx_stop);
    repeat (200) @(posedge clk);
    check(!macrx_rst_req, "reset waits for rx_drained");
    rx_drained = 1'b1;
    @(negedge sel_mii);
    measure_low(sel_rmii, cycles);
    check(cycles >= 250, "gap between the selects");
    wait_idle(10000, "MII to RMII");
    check(sel_rmii && !sel_mii && rmii_mode, "RMII applied");
    check(drops == start_drops + 1, "one switch drop counted");

    // RMII AT 10 MB/S: THE SPEED WAITS FOR A RESET OF BOTH MAC DOMAINS
    cfg_speed_10 = 1'b1;
    repeat (100) @(posedge clk);
    check(!speed_10 && !mode_busy, "speed held without a MAC reset");
    pulse(soft_macrx_req);
    repeat (300) @(posedge clk);
    check(!speed_10, "speed held through a receive reset alone");
    @(negedge clk);
    soft_macrx_req = 1'b1;
    soft_mactx_req = 1'b1;
    @(negedge clk);
    soft_macrx_req = 1'b0;
    soft_mactx_req = 1'b0;
    repeat (300) @(posedge clk);
    check(sel_rmii && speed_10, "10 Mb/s applied by a reset of both MAC domains");
    check(drops == start_drops + 1, "no drop without a frame");

    // DEAD MAC CLOCK: EVERY WAIT TIMES OUT
    mac_running = 1'b0;
    tx_idle = 1'b0;
    rx_drained = 1'b0;
    cfg_phy_mode = 2'd1;
    cfg_speed_10 = 1'b0;
    wait_idle(4 * 65536 + 10000, "dead clock");
    check(sel_mii && !sel_rmii, "MII applied after time-outs");
    mac_running = 1'b1;
    tx_idle = 1'b1;
    rx_drained = 1'b1;

    // SOFT MAC RECEIVE RESET ALONE
    pulse(soft_macrx_req);
    @(posedge clk);
    check(macrx_rst_req && !rx_side_rst_n, "receive reset asserted");
    check(core_rst_n && tx_side_rst_n && !mactx_rst_req, "receive reset alone");
    measure_low(rx_side_rst_n, cycles);
    check(cycles >= 250 && cycles <= 260, "receive reset length");
    check(!macrx_rst_req, "receive request released before the side");

    // SOFT MAC TRANSMIT RESET ALONE
    pulse(soft_mactx_req);
    @(posedge clk);
    check(mactx_rst_req && !tx_side_rst_n && rx_side_rst_n && core_rst_n, "transmit reset alone");
    measure_low(tx_side_rst_n, cycles);
    check(cycles >= 250 && cycles <= 260, "transmit reset length");

    // SOFT CORE RESET IN MID-SEQUENCE: THE SWITCH GOES ON
    tx_idle = 1'b0;
    cfg_phy_mode = 2'd2;
    @(posedge tx_hold);
    repeat (20) @(posedge clk);
    pulse(soft_core_req);
    check(!rx_side_rst_n && !tx_side_rst_n && core_rst_n, "crossing halves reset ahead of the core");
    check(macrx_rst_req && mactx_rst_req, "core reset holds both MAC domains");
    check(mode_busy && tx_hold, "switch goes on through a core reset");
    cycles = 0;
    while (core_rst_n && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles == 8, $sformatf("core reset follows the crossing halves by %0d cycles", cycles));
    cycles = 0;
    while (!core_rst_n && cycles < 400) begin
      check(!rx_side_rst_n && !tx_side_rst_n, "crossing halves held while the core is");
      @(negedge clk);
      cycles++;
    end
    check(cycles == 249, $sformatf("core reset length %0d", cycles));
    check(rx_side_rst_n && tx_side_rst_n, "crossing halves released with the core");
    tx_idle = 1'b1;
    wait_idle(4 * 65536, "switch across a core reset");
    check(sel_rmii && !sel_mii && rmii_mode && !tx_hold, "RMII applied across a core reset");

    // SOFT CORE RESET WITH AN INTERFACE RUNNING KEEPS IT
    // A second request 100 cycles in restarts the reset without releasing the core.
    pulse(soft_core_req);
    repeat (100) @(posedge clk);
    pulse(soft_core_req);
    cycles = 0;
    while (!core_rst_n && cycles < 400) begin
      check(!rx_side_rst_n, "receive half held while the core is");
      @(negedge clk);
      cycles++;
    end
    check(cycles >= 250 && cycles <= 260, $sformatf("restarted core reset ends %0d cycles after the second request", cycles));
    repeat (100) @(posedge clk);
    check(core_rst_n && sel_rmii && !mode_busy && !tx_hold, "interface kept through a core reset");

    // BACK TO NO INTERFACE
    cfg_phy_mode = 2'd0;
    wait_idle(4 * 65536, "switch to none");
    check(!sel_mii && !sel_rmii && tx_hold, "no interface, transmit held");

    // SCAN: RESETS FROM THE PIN
    test_mode = 1'b1;
    #1;
    check(core_rst_n && rx_side_rst_n && tx_side_rst_n && !macrx_rst_req && !mactx_rst_req, "test mode passes por_n");
    por_n = 1'b0;
    #1;
    check(!core_rst_n && !rx_side_rst_n && !tx_side_rst_n && !macrx_rst_req, "test mode resets from the pin");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
