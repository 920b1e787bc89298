// Frames whose carrier rises around the stop of a switch, the end of a receive hold and a core reset, each received or counted once.
`timescale 1ns / 1ps
module rx_hold_tb;
  import toe_pkg::*;

  logic clk_sys = 1'b0;
  logic mii_clk = 1'b0;
  logic rmii_refclk = 1'b0;
  logic rst_n = 1'b0;
  realtime mii_half = 20.01;                // slightly off, so that the core clock phase drifts
  int errors = 0;

  always #4.0 clk_sys = ~clk_sys;
  always #10.001 rmii_refclk = ~rmii_refclk;
  initial begin
    #3.7;
    forever #(mii_half) mii_clk = ~mii_clk;
  end

  // CLOCKS, MODE CONTROL AND THE RECEIVE MAC, WIRED AS IN THE CHIP
  logic sel_mii;
  logic sel_rmii;
  logic mac_tx_clk;
  logic mac_rx_clk;
  logic sclk_core;
  logic por_n;
  logic [1:0] cfg_phy_mode = 2'd0;
  logic cfg_speed_10 = 1'b0;
  logic soft_core_req = 1'b0;
  logic soft_macrx_req = 1'b0;
  logic rx_stopped;
  logic rx_abort_toggle;
  logic rx_drained;
  logic core_rst_n;
  logic rx_side_rst_n;
  logic tx_side_rst_n;
  logic macrx_rst_req;
  logic mactx_rst_req;
  logic tx_hold;
  logic rx_stop;
  logic rmii_mode;
  logic speed_10;
  logic mode_busy;
  logic cnt_switch_drop;
  logic cnt_line_reset_drop;
  logic mac_rx_rst_n;
  logic [3:0] net_rxd = '0;
  logic net_dv = 1'b0;

  toe_clocks u_clocks (
    .clk_sys     (clk_sys),
    .mii_txclk   (mii_clk),
    .mii_rxclk   (mii_clk),
    .rmii_refclk (rmii_refclk),
    .sclk        (1'b0),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .sel_mii     (sel_mii),
    .sel_rmii    (sel_rmii),
    .mac_tx_clk  (mac_tx_clk),
    .mac_rx_clk  (mac_rx_clk),
    .sclk_core   (sclk_core)
  );

  rst_sync u_rst_sys (.clk(clk_sys), .arst_n(rst_n), .test_mode(1'b0), .rst_n(por_n));

  mode_ctrl u_mode_ctrl (
    .clk             (clk_sys),
    .por_n           (por_n),
    .test_mode       (1'b0),
    .cfg_phy_mode    (cfg_phy_mode),
    .cfg_speed_10    (cfg_speed_10),
    .soft_core_req   (soft_core_req),
    .soft_macrx_req  (soft_macrx_req),
    .soft_mactx_req  (1'b0),
    .tx_idle         (1'b1),
    .rx_stopped      (rx_stopped),
    .rx_abort_toggle (rx_abort_toggle),
    .rx_drained      (rx_drained),
    .phy_rx_dv       (net_dv),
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

  rst_sync u_rst_macrx (.clk(mac_rx_clk), .arst_n(~macrx_rst_req & rst_n), .test_mode(1'b0), .rst_n(mac_rx_rst_n));

  logic rxs_we;
  logic rxs_buf;
  logic [STAGE_AW-1:0] rxs_addr;
  logic [31:0] rxs_wdata;
  logic [1:0] done_toggle;
  logic [FRAME_LEN_W-1:0] len0;
  logic [FRAME_LEN_W-1:0] len1;
  logic ok0;
  logic ok1;
  logic [1:0] free_toggle = '0;
  logic overflow_toggle;

  mac_rx u_mac_rx (
    .clk (mac_rx_clk), .rst_n (mac_rx_rst_n), .rmii_mode (rmii_mode), .speed_10 (speed_10),
    .phy_rxd (net_rxd), .phy_rx_dv (net_dv), .phy_rx_er (1'b0),
    .rx_stop (rx_stop), .rx_stopped (rx_stopped), .rx_abort_toggle (rx_abort_toggle),
    .stg_we (rxs_we), .stg_buf (rxs_buf), .stg_addr (rxs_addr), .stg_wdata (rxs_wdata),
    .done_toggle (done_toggle), .len0 (len0), .ok0 (ok0), .len1 (len1), .ok1 (ok1),
    .free_toggle (free_toggle), .overflow_toggle (overflow_toggle)
  );

  // PARSER MODEL
  // Every finished frame is taken at once; a whole one has a good status and
  // its 60 bytes.
  localparam int FRAME_BYTES = 60;

  logic [1:0] done_meta = '0;
  logic [1:0] done_sync = '0;
  logic [1:0] done_seen = '0;
  int next_buf = 0;
  int delivered = 0;
  int broken = 0;
  int switch_drops = 0;
  int line_drops = 0;
  int overflows = 0;
  logic overflow_last = 1'b0;

  always @(posedge clk_sys or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      done_meta <= '0;
      done_sync <= '0;
    end else begin
      done_meta <= done_toggle;
      done_sync <= done_meta;
    end
  end

  assign rx_drained = done_sync == done_seen;

  always @(posedge clk_sys) begin
    if (!rx_side_rst_n) begin
      done_seen <= '0;
      free_toggle <= '0;
      next_buf <= 0;
    end else if (done_sync[next_buf] != done_seen[next_buf]) begin
      if ((next_buf ? ok1 : ok0) && int'(next_buf ? len1 : len0) == FRAME_BYTES) begin
        delivered++;
      end else begin
        broken++;
        $display("FAIL frame delivered with status %0b and length %0d at %0t",
                 next_buf ? ok1 : ok0, next_buf ? len1 : len0, $time);
      end
      done_seen[next_buf] <= done_sync[next_buf];
      free_toggle[next_buf] <= ~free_toggle[next_buf];
      next_buf <= 1 - next_buf;
    end
  end

  always @(posedge clk_sys) begin
    if (cnt_switch_drop) switch_drops++;
    if (cnt_line_reset_drop) line_drops++;
    overflow_last <= overflow_toggle;
    if (overflow_toggle != overflow_last && mac_rx_rst_n) overflows++;
  end

  function automatic int outcomes();
    return delivered + broken + switch_drops + line_drops + overflows;
  endfunction

  // LINE MODEL
  function automatic logic [31:0] crc_of(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[k]) begin
      for (int i = 0; i < 8; i++) begin
        if (crc[0] ^ data[k][i]) crc = (crc >> 1) ^ 32'hEDB8_8320;
        else crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  logic line_rmii = 1'b0;
  logic line_slow = 1'b0;
  logic line_busy = 1'b0;
  realtime carrier_at = 0.0;
  int frame_number = 0;

  task automatic line_edge();
    if (line_rmii) @(negedge rmii_refclk);
    else @(negedge mii_clk);
  endtask

  // A frame starts on the first falling edge of the line clock.
  task automatic send_frame();
    byte unsigned wire_bytes[$];
    byte unsigned data[$];
    logic [31:0] fcs;
    int repeats;
    line_busy = 1'b1;
    for (int i = 0; i < FRAME_BYTES; i++) data.push_back(8'(frame_number * 7 + i * 13));
    frame_number++;
    fcs = crc_of(data);
    wire_bytes = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (data[i]) wire_bytes.push_back(data[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    repeats = (line_rmii && line_slow) ? 10 : 1;
    foreach (wire_bytes[i]) begin
      for (int u = 0; u < (line_rmii ? 4 : 2); u++) begin
        for (int r = 0; r < repeats; r++) begin
          line_edge();
          if (!net_dv) carrier_at = $realtime;
          net_dv = 1'b1;
          net_rxd = line_rmii ? {2'b00, 2'(wire_bytes[i] >> (2 * u))} : 4'(wire_bytes[i] >> (4 * u));
        end
      end
    end
    line_edge();
    net_dv = 1'b0;
    net_rxd = '0;
    #2000.0;
    line_busy = 1'b0;
  endtask

  // HELPERS
  task automatic check(input logic ok, input string what);
    if (!ok) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic wait_settled(input string what);
    int n;
    n = 0;
    repeat (20) @(posedge clk_sys);
    while ((mode_busy || rx_stop || line_busy || !core_rst_n) && n < 400000) begin
      @(posedge clk_sys);
      n++;
    end
    check(!mode_busy && !rx_stop && !line_busy, {what, ": settled"});
    repeat (50) @(posedge clk_sys);
  endtask

  // The line clock is changed only while the other interface runs.
  task automatic apply(input logic rmii, input logic slow);
    if (rmii_mode == rmii && speed_10 == slow && cfg_phy_mode != 2'd0) return;
    if (!rmii) begin
      if (cfg_phy_mode != 2'd2 || speed_10 != slow) begin
        cfg_speed_10 = slow;
        cfg_phy_mode = 2'd2;
        wait_settled("to RMII first");
      end
      mii_half = slow ? 200.1 : 20.01;
      #1000.0;
      cfg_phy_mode = 2'd1;
    end else begin
      if (cfg_phy_mode == 2'd2) begin
        cfg_speed_10 = slow;
        cfg_phy_mode = 2'd1;
        wait_settled("to MII first");
      end
      cfg_speed_10 = slow;
      cfg_phy_mode = 2'd2;
    end
    wait_settled("interface applied");
    line_rmii = rmii;
    line_slow = slow;
    check(rmii_mode == rmii && speed_10 == slow, "interface and speed applied");
  endtask

  function automatic string line_name();
    return $sformatf("%s at %0d Mb/s", line_rmii ? "RMII" : "MII", line_slow ? 10 : 100);
  endfunction

  // Align to the line clock and then to the core clock, so that every point
  // of a sweep starts at the same phase of both.
  task automatic align();
    if (line_rmii) @(posedge rmii_refclk);
    else @(posedge mii_clk);
    @(negedge clk_sys);
  endtask

  localparam realtime LEAD = 4000.0;

  // ---------------------------------------------------------------------------
  // CARRIER AROUND THE STOP OF A SWITCH
  // The CONTROL write moves in 8 ns steps against a frame that starts at a
  // fixed point, so that the carrier rise passes the stop request, its
  // arrival in mac_rx and the MAC's last sample. The frame is longer than
  // the window, so it is always cut and must count once as a switch drop.
  task automatic stop_sweep(input realtime early, input realtime late);
    realtime write_at;
    realtime stop_at;
    realtime delay;
    int points;
    int start;
    logic rmii_start;
    rmii_start = line_rmii;

    // DELAY FROM THE WRITE TO THE STOP REQUEST
    align();
    write_at = $realtime;
    cfg_phy_mode = line_rmii ? 2'd1 : 2'd2;
    wait (rx_stop);
    delay = $realtime - write_at;
    wait_settled("calibration switch");
    cfg_phy_mode = rmii_start ? 2'd2 : 2'd1;
    wait_settled("calibration switch back");

    points = 0;
    for (realtime offset = -early; offset <= late; offset += 8.0) begin
      start = outcomes();
      align();
      fork
        begin
          #(LEAD);
          send_frame();
        end
        begin
          #(LEAD + 20.0 - delay + offset);
          cfg_phy_mode = rmii_start ? 2'd1 : 2'd2;
          wait (rx_stop);
          stop_at = $realtime;
        end
      join
      wait_settled("switch with a frame");
      if (outcomes() - start != 1 || switch_drops + line_drops == 0) begin
        $display("FAIL %s: carrier %0.1f ns from the stop request gave %0d outcomes (%0d delivered, %0d switch, %0d reset, %0d overflow, %0d broken so far)",
                 line_name(), carrier_at - stop_at, outcomes() - start, delivered, switch_drops, line_drops, overflows, broken);
        errors++;
      end
      start = outcomes();
      cfg_phy_mode = rmii_start ? 2'd2 : 2'd1;
      wait_settled("quiet switch back");
      check(outcomes() == start, "nothing counted in a quiet switch");
      points++;
    end
    $display("stop sweep %s: %0d points from %0.0f to %0.0f ns", line_name(), points, -early, late);
  endtask

  // ---------------------------------------------------------------------------
  // CARRIER AROUND THE END OF A RECEIVE HOLD
  // A receive reset holds mac_rx until the line has been quiet for 504 ns. The
  // reset moves in 8 ns steps against a frame that starts at a fixed point. A
  // frame whose carrier rises before the release counts as a reset drop, and
  // one that rises after it, while the release still crosses into mac_rx,
  // must be taken whole.
  localparam realtime FAR_LEAD = 8000.0;

  task automatic release_sweep(input realtime early, input realtime late);
    realtime reset_at;
    realtime release_at;
    realtime delay;
    int points;
    int start;

    align();
    reset_at = $realtime;
    soft_macrx_req = 1'b1;
    @(negedge clk_sys);
    soft_macrx_req = 1'b0;
    wait (rx_stop);
    wait (!rx_stop);
    delay = $realtime - reset_at;
    wait_settled("calibration reset");

    points = 0;
    for (realtime offset = -early; offset <= late; offset += 8.0) begin
      start = outcomes();
      align();
      fork
        begin
          #(FAR_LEAD);
          send_frame();
        end
        begin
          #(FAR_LEAD - delay - offset + 0.5);
          @(negedge clk_sys);
          soft_macrx_req = 1'b1;
          @(negedge clk_sys);
          soft_macrx_req = 1'b0;
          wait (rx_stop);
          wait (!rx_stop);
          release_at = $realtime;
        end
      join
      wait_settled("receive reset with a frame");
      if (outcomes() - start != 1) begin
        $display("FAIL %s: carrier %0.1f ns from the release gave %0d outcomes (%0d delivered, %0d reset drops, %0d broken so far)",
                 line_name(), carrier_at - release_at, outcomes() - start, delivered, line_drops, broken);
        errors++;
      end
      points++;
    end
    $display("release sweep %s: %0d points from %0.0f to %0.0f ns", line_name(), points, -early, late);
  endtask

  // ---------------------------------------------------------------------------
  // CARRIER ACROSS A CORE-ENGINE RESET
  // mode_ctrl runs on por_n alone, so its line watcher counts a frame that
  // starts at any point of a core reset, and one that starts after the hold
  // is received. The reset moves against a frame that starts at a fixed point.
  task automatic core_reset_sweep(input realtime early, input realtime late, input realtime spacing);
    realtime reset_at;
    int points;
    int start;

    points = 0;
    for (realtime offset = -early; offset <= late; offset += spacing) begin
      start = outcomes();
      align();
      fork
        begin
          #(FAR_LEAD);
          send_frame();
        end
        begin
          #(FAR_LEAD - offset + 0.5);
          @(negedge clk_sys);
          reset_at = $realtime;
          soft_core_req = 1'b1;
          @(negedge clk_sys);
          soft_core_req = 1'b0;
        end
      join
      wait_settled("core reset with a frame");
      if (outcomes() - start != 1) begin
        $display("FAIL %s: carrier %0.1f ns from the core reset gave %0d outcomes (%0d delivered, %0d reset drops so far)",
                 line_name(), carrier_at - reset_at, outcomes() - start, delivered, line_drops);
        errors++;
      end
      points++;
    end
    $display("core reset sweep %s: %0d points from %0.0f to %0.0f ns", line_name(), points, -early, late);
  endtask

  // ---------------------------------------------------------------------------
  // SEQUENCE
  initial begin
    #100 rst_n = 1'b1;
    #500;
    cfg_phy_mode = 2'd1;
    wait_settled("first selection");
    line_rmii = 1'b0;
    line_slow = 1'b0;

    // STOPS AT 100 AND 10 MB/S
    stop_sweep(200.0, 200.0);
    apply(1'b1, 1'b0);
    stop_sweep(200.0, 200.0);
    apply(1'b1, 1'b1);
    stop_sweep(400.0, 800.0);
    apply(1'b0, 1'b1);
    stop_sweep(1200.0, 1600.0);

    // RELEASES AND CORE RESETS AT 10 MB/S
    release_sweep(200.0, 1600.0);
    core_reset_sweep(1000.0, 4000.0, 40.0);
    apply(1'b1, 1'b1);
    release_sweep(200.0, 800.0);

    $display("rx_hold_tb: %0d frames delivered, %0d switch drops, %0d reset drops, %0d overflows, %0d broken",
             delivered, switch_drops, line_drops, overflows, broken);
    check(broken == 0 && overflows == 0, "no frame taken from its middle and no overflow");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
