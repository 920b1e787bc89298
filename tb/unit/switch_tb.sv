// Interface switches and receive resets under traffic: clock muxes, mode controller, reset synchronisers and both MACs.
`timescale 1ns / 1ps
module switch_tb;
  import toe_pkg::*;

  logic clk_sys = 1'b0;
  logic mii_clk = 1'b0;
  logic rmii_refclk = 1'b0;
  logic sclk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #4.0 clk_sys = ~clk_sys;
  always #10.0 rmii_refclk = ~rmii_refclk;
  initial begin
    #3.7;
    forever #20.0 mii_clk = ~mii_clk;
  end

  // CLOCKS AND MODE CONTROL, WIRED AS IN THE CHIP
  logic sel_mii;
  logic sel_rmii;
  logic mac_tx_clk;
  logic mac_rx_clk;
  logic sclk_core;
  logic por_n;
  logic [1:0] cfg_phy_mode = 2'd0;
  logic soft_macrx_req = 1'b0;
  logic tx_idle;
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
  logic mac_tx_rst_n;
  logic [3:0] net_rxd = '0;                // PHY lines, also watched by mode_ctrl
  logic net_dv = 1'b0;

  toe_clocks u_clocks (
    .clk_sys     (clk_sys),
    .mii_txclk   (mii_clk),
    .mii_rxclk   (mii_clk),
    .rmii_refclk (rmii_refclk),
    .sclk        (sclk),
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
    .cfg_speed_10    (1'b0),
    .soft_core_req   (1'b0),
    .soft_macrx_req  (soft_macrx_req),
    .soft_mactx_req  (1'b0),
    .tx_idle         (tx_idle),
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
  rst_sync u_rst_mactx (.clk(mac_tx_clk), .arst_n(~mactx_rst_req & rst_n), .test_mode(1'b0), .rst_n(mac_tx_rst_n));

  // TRANSMIT PATH
  logic txs_we = 1'b0;
  logic [STAGE_AW-1:0] txs_addr = '0;
  logic [31:0] txs_wdata = '0;
  logic txm_re;
  logic [STAGE_AW-1:0] txm_addr;
  logic [31:0] txm_rdata;
  logic [STAGE_AW:0] wr_gray = '0;
  logic [STAGE_AW:0] rd_gray;
  logic [3:0] phy_txd;
  logic phy_tx_en;

  sram_2p_512x32 u_txstage (
    .a_clk (clk_sys), .a_we (txs_we), .a_addr (txs_addr), .a_wdata (txs_wdata),
    .b_clk (mac_tx_clk), .b_re (txm_re), .b_addr (txm_addr), .b_rdata (txm_rdata)
  );

  mac_tx u_mac_tx (
    .clk (mac_tx_clk), .rst_n (mac_tx_rst_n), .rmii_mode (rmii_mode), .speed_10 (speed_10),
    .stg_re (txm_re), .stg_addr (txm_addr), .stg_rdata (txm_rdata),
    .wr_gray (wr_gray), .rd_gray (rd_gray), .phy_txd (phy_txd), .phy_tx_en (phy_tx_en)
  );

  // RECEIVE PATH, FED BY A NETWORK MODEL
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
  logic [1:0] rxp_re = '0;
  logic [STAGE_AW-1:0] rxp_addr = '0;
  logic [31:0] rxp_rdata0;
  logic [31:0] rxp_rdata1;

  mac_rx u_mac_rx (
    .clk (mac_rx_clk), .rst_n (mac_rx_rst_n), .rmii_mode (rmii_mode), .speed_10 (speed_10),
    .phy_rxd (net_rxd), .phy_rx_dv (net_dv), .phy_rx_er (1'b0),
    .rx_stop (rx_stop), .rx_stopped (rx_stopped), .rx_abort_toggle (rx_abort_toggle),
    .stg_we (rxs_we), .stg_buf (rxs_buf), .stg_addr (rxs_addr), .stg_wdata (rxs_wdata),
    .done_toggle (done_toggle), .len0 (len0), .ok0 (ok0), .len1 (len1), .ok1 (ok1),
    .free_toggle (free_toggle), .overflow_toggle (overflow_toggle)
  );

  sram_2p_512x32 u_rxstage0 (
    .a_clk (mac_rx_clk), .a_we (rxs_we & ~rxs_buf), .a_addr (rxs_addr), .a_wdata (rxs_wdata),
    .b_clk (clk_sys), .b_re (rxp_re[0]), .b_addr (rxp_addr), .b_rdata (rxp_rdata0)
  );

  sram_2p_512x32 u_rxstage1 (
    .a_clk (mac_rx_clk), .a_we (rxs_we & rxs_buf), .a_addr (rxs_addr), .a_wdata (rxs_wdata),
    .b_clk (clk_sys), .b_re (rxp_re[1]), .b_addr (rxp_addr), .b_rdata (rxp_rdata1)
  );

  // CORE-SIDE TRANSMIT MODEL: a ring writer that stops on tx_hold
  logic [STAGE_AW:0] wr_ptr = '0;
  logic [STAGE_AW:0] wr_pub = '0;
  logic [STAGE_AW:0] rd_meta = '0;
  logic [STAGE_AW:0] rd_sync = '0;
  logic writing = 1'b0;
  logic writer_on = 1'b1;
  int sent = 0;

  function automatic logic [STAGE_AW:0] gray_to_bin(input logic [STAGE_AW:0] g);
    logic [STAGE_AW:0] b;
    b[STAGE_AW] = g[STAGE_AW];
    for (int i = STAGE_AW - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic byte unsigned frame_byte(input int frame, input int index);
    return 8'((frame * 31 + index * 7 + (index >> 4)) ^ frame);
  endfunction

  function automatic int frame_len(input int frame);
    return 60 + (frame * 37) % 200;
  endfunction

  always @(posedge clk_sys or negedge tx_side_rst_n) begin
    if (!tx_side_rst_n) begin
      wr_pub <= '0;
      wr_gray <= '0;
      rd_meta <= '0;
      rd_sync <= '0;
    end else begin
      if (wr_pub != wr_ptr) wr_pub <= wr_pub + 1'b1;
      wr_gray <= wr_pub ^ (wr_pub >> 1);
      rd_meta <= rd_gray;
      rd_sync <= rd_meta;
    end
  end

  function automatic int ring_used();
    logic [STAGE_AW:0] used;
    used = wr_ptr - gray_to_bin(rd_sync);
    return int'(used);
  endfunction

  assign tx_idle = !writing && wr_pub == wr_ptr && gray_to_bin(rd_sync) == wr_ptr;

  initial begin
    forever begin
      @(negedge clk_sys);
      if (!tx_side_rst_n) begin
        wr_ptr = '0;
      end else if (writer_on && !tx_hold && ring_used() < 512 - 80) begin
        int len;
        int words;
        writing = 1'b1;
        len = frame_len(sent);
        words = (len + 3) / 4;
        txs_we = 1'b1;
        txs_addr = wr_ptr[STAGE_AW-1:0];
        txs_wdata = 32'(len);
        for (int w = 0; w < words; w++) begin
          @(negedge clk_sys);
          txs_addr = STAGE_AW'(wr_ptr + 1 + w);
          for (int b = 0; b < 4; b++) txs_wdata[31-8*b -: 8] = frame_byte(sent, 4 * w + b);
        end
        @(negedge clk_sys);
        txs_we = 1'b0;
        wr_ptr = wr_ptr + (words + 1);
        sent++;
        writing = 1'b0;
      end
    end
  end

  // CORE-SIDE RECEIVE MODEL: frames must come in order, each intact, gaps only by counted drops
  logic [1:0] done_meta = '0;
  logic [1:0] done_sync = '0;
  logic [1:0] done_seen = '0;
  int next_buf = 0;
  int delivered = 0;
  int skipped = 0;
  int switch_drops = 0;
  int line_drops = 0;
  int staged_drops = 0;                    // what the parser would count in a receive reset
  int held_frames = 0;

  always @(posedge clk_sys or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      done_meta <= '0;
      done_sync <= '0;
    end else begin
      done_meta <= done_toggle;
      done_sync <= done_meta;
    end
  end

  always @(posedge clk_sys) if (cnt_switch_drop) switch_drops++;
  always @(posedge clk_sys) if (cnt_line_reset_drop) line_drops++;

  assign rx_drained = done_sync == done_seen;

  // A receive reset drops every frame that the parser holds, the one it is taking
  // included, and the parser counts them.
  always @(negedge clk_sys) held_frames = $countones(done_sync ^ done_seen);
  always @(negedge rx_side_rst_n) staged_drops += held_frames;

  // Received frames carry their number in the first two bytes.
  function automatic byte unsigned net_byte(input int frame, input int index);
    if (index == 0) return 8'(frame >> 8);
    if (index == 1) return 8'(frame);
    return 8'((frame * 13 + index * 5) ^ (index >> 3));
  endfunction

  logic switched = 1'b0;
  int last_frame = -1;

  // A gap in the frame numbers is allowed only across a switch or a receive hold.
  always @(posedge clk_sys) if (mode_busy || rx_stop) switched <= 1'b1;

  task automatic take_frame(input int buffer, output logic taken);
    int len;
    logic ok;
    logic [31:0] word;
    int frame;
    taken = 1'b0;
    len = buffer ? len1 : len0;
    ok = buffer ? ok1 : ok0;
    if (!ok) begin
      $display("FAIL delivered frame with bad status, length %0d", len);
      errors++;
      return;
    end
    for (int w = 0; w < (len + 3) / 4; w++) begin
      @(negedge clk_sys);
      rxp_re[buffer] = 1'b1;
      rxp_addr = STAGE_AW'(w);
      @(negedge clk_sys);
      rxp_re[buffer] = 1'b0;
      if (!rx_side_rst_n) return;
      word = buffer ? rxp_rdata1 : rxp_rdata0;
      if (w == 0) begin
        frame = int'(word[31:16]);
        if (len != frame_len(frame)) begin
          $display("FAIL frame %0d length %0d want %0d", frame, len, frame_len(frame));
          errors++;
        end
      end
      for (int b = 0; b < 4 && 4 * w + b < len; b++) begin
        if (word[31-8*b -: 8] !== net_byte(frame, 4 * w + b)) begin
          $display("FAIL frame %0d byte %0d: %h want %h", frame, 4*w+b, word[31-8*b -: 8], net_byte(frame, 4*w+b));
          errors++;
          break;
        end
      end
    end
    if (frame <= last_frame) begin
      $display("FAIL frame %0d delivered after %0d", frame, last_frame);
      errors++;
    end
    if (frame != last_frame + 1 && !switched) begin
      $display("FAIL frames %0d to %0d missing without a switch or reset", last_frame + 1, frame - 1);
      errors++;
    end
    if (frame != last_frame + 1) skipped += frame - last_frame - 1;
    last_frame = frame;
    switched = mode_busy || rx_stop;
    delivered++;
    taken = 1'b1;
  endtask

  initial begin
    forever begin
      @(posedge clk_sys);
      if (!rx_side_rst_n) begin
        done_seen = '0;
        free_toggle = '0;
        next_buf = 0;
      end else if (done_sync[next_buf] != done_seen[next_buf]) begin
        logic taken;
        take_frame(next_buf, taken);
        if (!taken) continue;
        done_seen[next_buf] = done_sync[next_buf];
        @(negedge clk_sys);
        free_toggle[next_buf] = ~free_toggle[next_buf];
        next_buf = 1 - next_buf;
      end
    end
  end

  // NETWORK MODEL: back-to-back frames in the applied line mode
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

  int generated = 0;

  initial begin
    #2000;
    forever begin
      byte unsigned wire_bytes[$];
      byte unsigned data[$];
      logic [31:0] fcs;
      logic line_rmii;
      line_rmii = rmii_mode;
      data.delete();
      for (int i = 0; i < frame_len(generated); i++) data.push_back(net_byte(generated, i));
      fcs = crc_of(data);
      wire_bytes = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      foreach (data[i]) wire_bytes.push_back(data[i]);
      for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
      foreach (wire_bytes[i]) begin
        for (int u = 0; u < (line_rmii ? 4 : 2); u++) begin
          if (line_rmii) @(negedge rmii_refclk);
          else @(negedge mii_clk);
          net_dv = 1'b1;
          net_rxd = line_rmii ? {2'b00, 2'(wire_bytes[i] >> (2 * u))} : 4'(wire_bytes[i] >> (4 * u));
        end
      end
      for (int u = 0; u < (line_rmii ? 48 : 24); u++) begin
        if (line_rmii) @(negedge rmii_refclk);
        else @(negedge mii_clk);
        net_dv = 1'b0;
        net_rxd = '0;
      end
      generated++;
    end
  end

  // TRANSMIT MONITOR: every frame on the line whole, in order, with a good FCS
  byte unsigned tx_units[$];
  int tx_seen = 0;

  always @(posedge mac_tx_clk) begin
    if (phy_tx_en) begin
      tx_units.push_back(rmii_mode ? {6'd0, phy_txd[1:0]} : {4'd0, phy_txd});
    end else if (tx_units.size() != 0) begin
      byte unsigned line_bytes[$];
      byte unsigned data[$];
      int per_byte;
      int bits;
      line_bytes.delete();
      data.delete();
      per_byte = rmii_mode ? 4 : 2;
      bits = rmii_mode ? 2 : 4;
      for (int i = 0; i + per_byte <= tx_units.size(); i += per_byte) begin
        byte unsigned value;
        value = 0;
        for (int u = 0; u < per_byte; u++) value |= 8'(tx_units[i+u] << (bits * u));
        line_bytes.push_back(value);
      end
      tx_units.delete();
      for (int i = 8; i < line_bytes.size() - 4; i++) data.push_back(line_bytes[i]);
      if (line_bytes.size() < 72 || line_bytes[7] != 8'hD5 || line_bytes[0] != 8'h55) begin
        $display("FAIL transmitted frame %0d malformed, %0d bytes", tx_seen, line_bytes.size());
        errors++;
      end else if ({line_bytes[line_bytes.size()-1], line_bytes[line_bytes.size()-2], line_bytes[line_bytes.size()-3],
                    line_bytes[line_bytes.size()-4]} != crc_of(data)) begin
        $display("FAIL transmitted frame %0d has a bad FCS", tx_seen);
        errors++;
      end else begin
        for (int i = 0; i < frame_len(tx_seen); i++) begin
          if (data[i] != frame_byte(tx_seen, i)) begin
            $display("FAIL transmitted frame %0d byte %0d: %h want %h", tx_seen, i, data[i], frame_byte(tx_seen, i));
            errors++;
            break;
          end
        end
      end
      tx_seen++;
    end
  end

  // MUX OUTPUT PULSES
  realtime tx_edge = 0.0;
  realtime rx_edge = 0.0;
  realtime narrowest = 1.0e9;

  always @(mac_tx_clk) begin
    if (tx_edge > 0.0 && $realtime - tx_edge < narrowest) narrowest = $realtime - tx_edge;
    if (tx_edge > 0.0 && $realtime - tx_edge < 9.0) begin
      $display("FAIL mac_tx_clk pulse %0.2f ns at %0t", $realtime - tx_edge, $time);
      errors++;
    end
    tx_edge = $realtime;
  end

  always @(mac_rx_clk) begin
    if (rx_edge > 0.0 && $realtime - rx_edge < 9.0) begin
      $display("FAIL mac_rx_clk pulse %0.2f ns at %0t", $realtime - rx_edge, $time);
      errors++;
    end
    rx_edge = $realtime;
  end

  // RECEIVE RESETS
  // A reset 2 us into a frame cuts it in the MAC. A reset 300 ns after a frame ends
  // finds that frame staged (the MAC hands it over within 224 ns at 100 Mb/s), and
  // the next frame starts while the MAC domain is still held. Both points keep
  // clear of the hand-over, whose outcome depends on the MAC clock's phase.
  int resets = 0;

  task automatic receive_reset(input logic in_gap);
    if (in_gap) begin
      @(negedge net_dv);
      #300;
    end else begin
      @(posedge net_dv);
      #2000;
    end
    @(negedge clk_sys);
    soft_macrx_req = 1'b1;
    @(negedge clk_sys);
    soft_macrx_req = 1'b0;
    resets++;
  endtask

  // FIVE SWITCHES AND SIX RECEIVE RESETS UNDER TRAFFIC
  initial begin
    #100 rst_n = 1'b1;
    #500;
    cfg_phy_mode = 2'd1;
    for (int i = 0; i < 6; i++) begin
      int delivered_before;
      @(negedge mode_busy);
      delivered_before = delivered;
      #($urandom_range(60000, 100000) * 1.0);
      receive_reset(i[0]);
      #($urandom_range(90000, 150000) * 1.0);
      if (delivered == delivered_before) begin
        $display("FAIL no traffic in %s", rmii_mode ? "RMII" : "MII");
        errors++;
      end
      if (i < 5) cfg_phy_mode = (cfg_phy_mode == 2'd1) ? 2'd2 : 2'd1;
    end
    writer_on = 1'b0;
    fork
      wait (tx_idle && !phy_tx_en);
      #2_000_000;
    join_any
    disable fork;
    #5000;
    $display("transmit: %0d frames written, %0d seen whole on the line", sent, tx_seen);
    $display("receive: %0d frames sent, %0d delivered, %0d missing, counted %0d switch drops, %0d reset drops at the pads and %0d staged frames in %0d resets",
             generated, delivered, skipped, switch_drops, line_drops, staged_drops, resets);
    $display("narrowest mux output pulse %0.2f ns", narrowest);
    // Every missing frame is counted exactly once, and each reset cuts a frame.
    if (switch_drops + line_drops + staged_drops != skipped) begin
      $display("FAIL %0d drops counted for %0d missing frames", switch_drops + line_drops + staged_drops, skipped);
      errors++;
    end
    if (switch_drops < 5 || line_drops < resets) begin
      $display("FAIL %0d switch drops over five switches and %0d reset drops over %0d resets",
               switch_drops, line_drops, resets);
      errors++;
    end
    if (sent != tx_seen) begin
      $display("FAIL %0d transmitted frames missing", sent - tx_seen);
      errors++;
    end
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
