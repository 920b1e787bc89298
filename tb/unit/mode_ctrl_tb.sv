// Unit test of the reset generator, the interface switch sequence and the count of frames lost at the pads.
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
  logic phy_rx_dv = 1'b0;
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
  logic cnt_line_reset_drop;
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
    .phy_rx_dv       (phy_rx_dv),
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
    .cnt_switch_drop (cnt_switch_drop),
    .cnt_line_reset_drop (cnt_line_reset_drop)
  );

  // RECEIVE MAC MODEL ON ITS OWN CLOCK
  // A frame is taken at a carrier rise while the MAC is not stopped and delivered
  // at the carrier fall. rx_stop cuts a frame in flight once, and the domain reset
  // loses it and clears the toggle. After a reset the carrier must be seen low
  // before a rise counts, as mac_rx discards a frame that it meets halfway.
  logic mac_running = 1'b1;
  logic frame_in_flight = 1'b0;
  logic stop_meta = 1'b0;
  logic stop_sync = 1'b0;
  logic mac_stopped = 1'b0;
  logic mac_toggle = 1'b0;
  logic line_q = 1'b1;
  logic line_last = 1'b1;
  int delivered = 0;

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
      frame_in_flight <= 1'b0;
      line_q <= 1'b1;
      line_last <= 1'b1;
    end else begin
      stop_meta <= rx_stop;
      stop_sync <= stop_meta;
      line_q <= phy_rx_dv;
      line_last <= line_q;
      if (stop_sync && frame_in_flight) begin
        mac_toggle <= ~mac_toggle;
        frame_in_flight <= 1'b0;
      end else if (frame_in_flight && line_last && !line_q) begin
        frame_in_flight <= 1'b0;
        delivered++;
      end else if (!stop_sync && line_q && !line_last) begin
        frame_in_flight <= 1'b1;
      end
      mac_stopped <= stop_sync;
    end
  end

  assign rx_stopped = mac_stopped;
  assign rx_abort_toggle = mac_toggle;

  // INVARIANTS
  int drops = 0;
  int line_drops = 0;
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
    if (cnt_switch_drop && cnt_line_reset_drop) begin
      $display("FAIL two drop pulses in one cycle at %0t", $time);
      errors++;
    end
    if (cnt_switch_drop) drops++;
    if (cnt_line_reset_drop) line_drops++;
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

  // The hold on mac_rx ends on a quiet line once the MAC reports itself stopped.
  task automatic wait_receive(input string what);
    int n;
    n = 0;
    while (rx_stop && n < 400) begin
      @(posedge clk);
      n++;
    end
    check(!rx_stop, {what, ": receive released"});
  endtask

  // One frame on the PHY carrier, optionally ending in RMII's CRS_DV toggle at 10 Mb/s.
  int frames_sent = 0;

  task automatic line_frame(input real length_ns, input int toggles = 0);
    phy_rx_dv = 1'b1;
    #(length_ns);
    for (int i = 0; i < toggles; i++) begin
      phy_rx_dv = 1'b0;
      #200.0;
      phy_rx_dv = 1'b1;
      #200.0;
    end
    phy_rx_dv = 1'b0;
    frames_sent++;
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
    int start_lines;
    int start_delivered;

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
    check(!tx_hold && !macrx_rst_req && !mactx_rst_req, "released after MII");
    wait_receive("first MII selection");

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

    // 10 MB/S: THE SWITCH WAITS FOR A FULL TRANSMIT RING
    // A full ring takes up to 2.82 ms to leave at 10 Mb/s, past the 65536-cycle wait.
    tx_idle = 1'b0;
    cfg_phy_mode = 2'd1;
    @(posedge tx_hold);
    repeat (270000) @(posedge clk);
    check(!rx_stop && mode_busy, "switch at 10 Mb/s still waits for the ring after 2.16 ms");
    tx_idle = 1'b1;
    wait_idle(10000, "RMII to MII at 10 Mb/s");
    check(sel_mii && !sel_rmii && speed_10, "MII at 10 Mb/s applied");
    wait_receive("RMII to MII at 10 Mb/s");
    cfg_phy_mode = 2'd2;
    wait_idle(10000, "MII to RMII at 10 Mb/s");
    check(sel_rmii && !sel_mii && speed_10, "RMII at 10 Mb/s applied again");
    wait_receive("MII to RMII at 10 Mb/s");

    // ONE CONTROL WRITE CHANGES THE INTERFACE AND CLEARS SPEED_10
    // The wait for the ring takes the running speed, so a ring of 42 frames of
    // 42 bytes, 352,800 cycles at 10 Mb/s, leaves whole before the MAC
    // transmit reset. The new speed applies in the switch.
    tx_idle = 1'b0;
    cfg_phy_mode = 2'd1;
    cfg_speed_10 = 1'b0;
    @(posedge tx_hold);
    tx_wait = 0;
    while (tx_wait < 352800 && !mactx_rst_req && !rx_stop) begin
      @(posedge clk);
      tx_wait++;
    end
    check(tx_wait == 352800, $sformatf("switch held for the ring at the running speed, cut after %0d cycles", tx_wait));
    tx_idle = 1'b1;
    wait_idle(10000, "RMII at 10 Mb/s to MII at 100 Mb/s");
    check(sel_mii && !sel_rmii && !speed_10, "MII at 100 Mb/s applied");
    wait_receive("RMII at 10 Mb/s to MII at 100 Mb/s");
    cfg_phy_mode = 2'd2;
    cfg_speed_10 = 1'b1;
    wait_idle(10000, "back to RMII at 10 Mb/s");
    check(sel_rmii && speed_10, "RMII at 10 Mb/s applied once more");
    wait_receive("back to RMII at 10 Mb/s");

    // DEAD MAC CLOCK: EVERY WAIT TIMES OUT
    // The transmit wait runs at the old speed, 10 Mb/s, so it lasts 2**19 cycles.
    mac_running = 1'b0;
    tx_idle = 1'b0;
    rx_drained = 1'b0;
    cfg_phy_mode = 2'd1;
    cfg_speed_10 = 1'b0;
    @(posedge tx_hold);
    tx_wait = 0;
    while (!rx_stop && tx_wait < 600000) begin
      @(posedge clk);
      tx_wait++;
    end
    check(tx_wait >= 524000 && tx_wait <= 524400, $sformatf("transmit wait at 10 Mb/s ran out after %0d cycles", tx_wait));
    wait_idle(3 * 65536 + 10000, "dead clock");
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

    // FRAMES LOST AT THE PADS IN A RECEIVE RESET
    // One frame is on the line when the reset starts, and one starts while the MAC
    // domain is held and lasts past its end, ending in a CRS_DV toggle. rx_stop
    // stays up until the line is quiet, and the MAC takes the next frame whole.
    wait_receive("transmit reset");
    start_drops = drops;
    start_lines = line_drops;
    start_delivered = delivered;
    fork
      begin
        line_frame(2500.0);
        #700.0;
        line_frame(3000.0, 5);
        #700.0;
        line_frame(4000.0);
      end
      begin
        #1500.0;
        pulse(soft_macrx_req);
        #5000.0;
        check(rx_stop && rx_side_rst_n && !macrx_rst_req, "receive held while the line is busy");
      end
    join
    #1000.0;
    check(!rx_stop, "receive released after a quiet line");
    check(line_drops == start_lines + 2, $sformatf("%0d frames counted lost in a receive reset, want 2",
                                                    line_drops - start_lines));
    check(delivered == start_delivered + 1, "frame after the hold taken whole");
    check(drops == start_drops, "no switch drop in a reset");

    // A frame taken by the MAC and cut by a core reset counts once, and a frame
    // that ends before a reset does not count.
    start_lines = line_drops;
    start_delivered = delivered;
    fork
      line_frame(4000.0);
      begin
        #2000.0;
        pulse(soft_core_req);
      end
    join
    #3000.0;
    line_frame(2000.0);
    #500.0;
    pulse(soft_macrx_req);
    #4000.0;
    check(!rx_stop, "receive released after the resets");
    check(line_drops == start_lines + 1, $sformatf("%0d frames counted lost in a core reset, want 1",
                                                    line_drops - start_lines));
    check(delivered == start_delivered + 1, "frame before the reset delivered");

    // FRAMES LOST AT THE PADS IN A SWITCH
    // The frame that the MAC has taken is cut by rx_stop and counted once, and the
    // next one, which starts while mac_rx is held, counts as a switch drop too.
    start_drops = drops;
    start_lines = line_drops;
    start_delivered = delivered;
    fork
      begin
        line_frame(6000.0);
        #700.0;
        line_frame(3000.0);
      end
      begin
        #1000.0;
        cfg_phy_mode = 2'd2;
      end
    join
    wait_idle(4 * 65536, "MII to RMII under traffic");
    wait_receive("MII to RMII under traffic");
    check(drops == start_drops + 2, $sformatf("%0d switch drops for two frames", drops - start_drops));
    check(line_drops == start_lines && delivered == start_delivered, "no other count in a switch");

    // A frame that starts just after rx_stop rises is taken by the MAC and then cut,
    // and still counts once.
    start_drops = drops;
    start_delivered = delivered;
    cfg_phy_mode = 2'd1;
    @(posedge rx_stop);
    #5.0;
    line_frame(4000.0);
    wait_idle(4 * 65536, "RMII to MII with a frame at the stop");
    wait_receive("RMII to MII with a frame at the stop");
    check(drops == start_drops + 1, $sformatf("%0d switch drops for a frame at the stop", drops - start_drops));
    check(delivered == start_delivered, "frame at the stop not delivered");
    check(frames_sent == 8, $sformatf("%0d line frames sent", frames_sent));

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
    wait_receive("switch across a core reset");

    // A CORE RESET IN EVERY LATER STEP OF A SWITCH
    // The sequence and the applied interface are reset by por_n alone, so the
    // switch ends on its target whichever step the core reset meets.
    for (int step = 2; step <= 6; step++) begin
      logic [1:0] goal;
      int n;
      goal = sel_rmii ? 2'd1 : 2'd2;
      rx_drained = step != 3;
      cfg_phy_mode = goal;
      n = 0;
      while (int'(u_dut.state) != step && n < 300000) begin
        @(posedge clk);
        n++;
      end
      check(int'(u_dut.state) == step, $sformatf("switch reached step %0d", step));
      repeat ((step == 4 || step == 5) ? 100 : 3) @(posedge clk);
      pulse(soft_core_req);
      check(mode_busy && !rx_side_rst_n, $sformatf("core reset started in step %0d", step));
      n = 0;
      while (mode_busy && n < 4 * 65536) begin
        @(posedge clk);
        n++;
        if (n == 400) rx_drained = 1'b1;
      end
      check(!mode_busy, $sformatf("switch with a core reset in step %0d finished", step));
      if (goal == 2'd1) begin
        check(sel_mii && !sel_rmii && !rmii_mode && !tx_hold, $sformatf("MII applied across a core reset in step %0d", step));
      end else begin
        check(sel_rmii && !sel_mii && rmii_mode && !tx_hold, $sformatf("RMII applied across a core reset in step %0d", step));
      end
      wait_receive($sformatf("core reset in step %0d", step));
    end
    if (!sel_rmii) begin
      cfg_phy_mode = 2'd2;
      wait_idle(4 * 65536, "back to RMII");
      wait_receive("back to RMII");
    end

    // TWO WRITES DURING ONE DRAIN
    // A write during a switch is taken when the switch ends. The first switch
    // goes to its target, and a second one starts at once because phy_mode
    // then differs from the applied interface.
    begin
      int busy_falls;
      logic mii_seen;
      logic busy_last;
      tx_idle = 1'b0;
      cfg_phy_mode = 2'd1;
      @(posedge tx_hold);
      repeat (1000) @(posedge clk);
      cfg_phy_mode = 2'd2;
      repeat (1000) @(posedge clk);
      check(mode_busy && !rx_stop, "second write waits in the drain");
      tx_idle = 1'b1;
      busy_falls = 0;
      mii_seen = 1'b0;
      busy_last = 1'b1;
      for (int n = 0; n < 4 * 65536 && !(busy_falls == 2 && !mode_busy); n++) begin
        @(posedge clk);
        if (busy_last && !mode_busy) busy_falls++;
        if (sel_mii) mii_seen = 1'b1;
        busy_last = mode_busy;
      end
      check(busy_falls == 2, $sformatf("%0d switch ends for two writes", busy_falls));
      check(mii_seen, "the first write applied");
      check(sel_rmii && !sel_mii && rmii_mode && !tx_hold, "the second write applied last");
      wait_receive("two writes during one drain");
    end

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

    // With no interface applied, nothing on the line is counted and mac_rx is free.
    start_drops = drops;
    start_lines = line_drops;
    fork
      line_frame(3000.0);
      begin
        #1000.0;
        pulse(soft_macrx_req);
        #500.0;
        pulse(soft_core_req);
      end
    join
    repeat (300) @(posedge clk);
    check(drops == start_drops && line_drops == start_lines && !rx_stop, "nothing counted without an interface");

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
    #30_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
