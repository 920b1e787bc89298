// Resets, the interface switch sequence and the count of frames lost while mac_rx is held.
module mode_ctrl
  import toe_pkg::*;
(
  input  logic clk,
  input  logic por_n,
  input  logic test_mode,
  input  logic [1:0] cfg_phy_mode,          // 0 none, 1 MII, 2 RMII
  input  logic cfg_speed_10,
  input  logic soft_core_req,               // pulse
  input  logic soft_macrx_req,              // pulse
  input  logic soft_mactx_req,              // pulse
  input  logic tx_idle,
  input  logic rx_stopped,                  // mac_rx_clk level
  input  logic rx_abort_toggle,             // mac_rx_clk toggle
  input  logic rx_drained,
  input  logic phy_rx_dv,                   // pad net, asynchronous to clk
  output logic core_rst_n,
  output logic rx_side_rst_n,
  output logic tx_side_rst_n,
  output logic macrx_rst_req,
  output logic mactx_rst_req,
  output logic tx_hold,
  output logic rx_stop,
  output logic sel_mii,
  output logic sel_rmii,
  output logic rmii_mode,
  output logic speed_10,
  output logic mode_busy,
  output logic cnt_switch_drop,
  output logic cnt_line_reset_drop
);

  // A soft reset lasts 256 cycles. The MAC domain request drops after 128, and the
  // other 128 (1 us) cover two edges of a 2.5 MHz MII clock through the MAC's
  // reset synchroniser before the core side leaves reset. In a core reset the
  // crossing halves go first and the rest of the core 8 cycles later, so that the
  // parser and builder count what the reset drops before they are reset themselves.
  localparam int RESET_W = 9;
  localparam logic [RESET_W-1:0] RESET_CYCLES = 9'd256;
  localparam logic [RESET_W-1:0] MAC_RELEASE_AT = 9'd128;
  localparam logic [RESET_W-1:0] CORE_AT = 9'd249;           // 8 cycles after the request
  localparam int WAIT_W = 19;
  localparam logic [WAIT_W-1:0] SELECT_GAP = 19'd255;
  localparam logic [WAIT_W-1:0] CLOCK_WAIT = 19'd4095;
  localparam logic [WAIT_W-1:0] RELEASE_WAIT = 19'd127;
  localparam logic [WAIT_W-1:0] TIMEOUT = 19'h0FFFF;

  // A full transmit ring of 42-byte frames takes 2.82 ms to leave at 10 Mb/s,
  // so the wait for it is 2**19 cycles (4.2 ms) while the running interface
  // is at that speed.
  localparam logic [WAIT_W-1:0] TIMEOUT_SLOW = 19'h7FFFF;

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_MII = 2'd1;
  localparam logic [1:0] MODE_RMII = 2'd2;

  // A frame start is a carrier rise after 63 quiet cycles (504 ns). This is longer
  // than the low half of RMII's CRS_DV toggle at a frame end (200 ns at 10 Mb/s)
  // and shorter than the least interframe gap a receiver must accept (640 ns).
  localparam int QUIET_W = 6;

  typedef enum logic [2:0] {
    M_IDLE,
    M_HOLD_TX,                              // builder stops, mac_tx drains the ring
    M_STOP_RX,
    M_DRAIN,                                // parser empties the staging buffers
    M_RESET,                                // MAC domains in reset, old select dropped
    M_SELECT,                               // new select up, new clock reaches the mux output
    M_RELEASE
  } mode_state_t;

  mode_state_t state;
  logic [WAIT_W-1:0] wait_count;
  logic [1:0] target;
  logic [1:0] applied;
  logic [1:0] requested;
  logic seq_reset;                          // sequence holds both MAC domains
  logic seq_stop;                           // sequence holds mac_rx
  logic stopped_sync;
  logic abort_sync;
  logic abort_seen;
  logic waited_out;
  logic drain_waited_out;                   // the wait for the transmit ring ran out

  assign requested = (cfg_phy_mode == MODE_MII || cfg_phy_mode == MODE_RMII) ? cfg_phy_mode : MODE_NONE;
  assign waited_out = wait_count == TIMEOUT;
  assign drain_waited_out = wait_count == (speed_10 ? TIMEOUT_SLOW : TIMEOUT);

  // SOFT RESET COUNTERS
  logic [RESET_W-1:0] core_count;
  logic [RESET_W-1:0] rx_count;
  logic [RESET_W-1:0] tx_count;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      core_count <= '0;
      rx_count <= '0;
      tx_count <= '0;
    end else begin
      if (soft_core_req) begin
        core_count <= RESET_CYCLES;
      end else if (core_count != '0) begin
        core_count <= core_count - 1'b1;
      end
      if (soft_core_req || soft_macrx_req) begin
        rx_count <= RESET_CYCLES;
      end else if (rx_count != '0) begin
        rx_count <= rx_count - 1'b1;
      end
      if (soft_core_req || soft_mactx_req) begin
        tx_count <= RESET_CYCLES;
      end else if (tx_count != '0) begin
        tx_count <= tx_count - 1'b1;
      end
    end
  end

  // RESET OUTPUTS
  // Every reset leaves a flop. In test mode the pin reset drives them all and the
  // MAC requests are off, so scan shifting never resets a chain.
  logic core_rst_q;
  logic rx_side_rst_q;
  logic tx_side_rst_q;
  logic macrx_req_q;
  logic mactx_req_q;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      core_rst_q <= 1'b0;
      rx_side_rst_q <= 1'b0;
      tx_side_rst_q <= 1'b0;
      macrx_req_q <= 1'b1;
      mactx_req_q <= 1'b1;
    end else begin
      core_rst_q <= core_count == '0 || (core_rst_q && core_count > CORE_AT);
      rx_side_rst_q <= rx_count == '0 && !seq_reset && !soft_core_req && !soft_macrx_req;
      tx_side_rst_q <= tx_count == '0 && !seq_reset && !soft_core_req && !soft_mactx_req;
      macrx_req_q <= rx_count > MAC_RELEASE_AT || seq_reset || soft_core_req || soft_macrx_req;
      mactx_req_q <= tx_count > MAC_RELEASE_AT || seq_reset || soft_core_req || soft_mactx_req;
    end
  end

  rst_bypass u_core_reset_bypass (
    .test_mode        (test_mode),
    .test_rst_n       (por_n),
    .functional_rst_n (core_rst_q),
    .rst_n            (core_rst_n)
  );

  rst_bypass u_rx_side_reset_bypass (
    .test_mode        (test_mode),
    .test_rst_n       (por_n),
    .functional_rst_n (rx_side_rst_q),
    .rst_n            (rx_side_rst_n)
  );

  rst_bypass u_tx_side_reset_bypass (
    .test_mode        (test_mode),
    .test_rst_n       (por_n),
    .functional_rst_n (tx_side_rst_q),
    .rst_n            (tx_side_rst_n)
  );

  assign macrx_rst_req = macrx_req_q & ~test_mode;
  assign mactx_rst_req = mactx_req_q & ~test_mode;

  // CROSSINGS FROM MAC_RX_CLK
  // The abort toggle is watched from the receive crossing's own reset, so a MAC
  // reset that returns the toggle to zero is never counted.
  sync_bit u_sync_stopped (
    .clk   (clk),
    .rst_n (rx_side_rst_n),
    .d     (rx_stopped),
    .q     (stopped_sync)
  );

  sync_bit u_sync_abort (
    .clk   (clk),
    .rst_n (rx_side_rst_n),
    .d     (rx_abort_toggle),
    .q     (abort_sync)
  );

  always_ff @(posedge clk or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      abort_seen <= 1'b0;
    end else begin
      abort_seen <= abort_sync;
    end
  end

  // LINE SPEED
  // The speed follows its register only while both MAC domains are held, that is in
  // a switch, a core reset or a reset of both MAC domains.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      speed_10 <= 1'b0;
    end else if (macrx_req_q && mactx_req_q) begin
      speed_10 <= cfg_speed_10;
    end
  end

  // SWITCH SEQUENCE
  // Each wait on the MAC side or the parser ends after 65536 cycles at most, and
  // the wait for the transmit ring at 10 Mb/s after 2**19, so a dead old clock
  // cannot hold the sequence. The applied mode survives a core reset
  // like the phy_mode register. Transmit is held while no mode is applied, so no
  // frame waits in the ring for a clock and is then lost in the first selection's
  // reset.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      state <= M_IDLE;
      wait_count <= '0;
      target <= MODE_NONE;
      applied <= MODE_NONE;
      seq_reset <= 1'b0;
      tx_hold <= 1'b1;
      seq_stop <= 1'b0;
      sel_mii <= 1'b0;
      sel_rmii <= 1'b0;
      rmii_mode <= 1'b0;
      mode_busy <= 1'b0;
    end else begin
      wait_count <= wait_count + 1'b1;

      case (state)
        M_IDLE: begin
          wait_count <= '0;
          if (core_rst_q && requested != applied) begin
            target <= requested;
            tx_hold <= 1'b1;
            seq_stop <= applied == MODE_NONE;
            mode_busy <= 1'b1;
            // With no mode applied the MACs have no clock and hold nothing.
            state <= (applied == MODE_NONE) ? M_RESET : M_HOLD_TX;
          end
        end

        M_HOLD_TX: begin
          if (tx_idle || drain_waited_out) begin
            seq_stop <= 1'b1;
            wait_count <= '0;
            state <= M_STOP_RX;
          end
        end

        // A stopped report can still be left from a hold released just before, so it
        // is taken only after 256 cycles, which cover the three MAC clocks at 2.5 MHz
        // that mac_rx needs to answer the new stop.
        M_STOP_RX: begin
          if ((stopped_sync && wait_count >= SELECT_GAP) || waited_out) begin
            wait_count <= '0;
            state <= M_DRAIN;
          end
        end

        M_DRAIN: begin
          if (rx_drained || waited_out) begin
            wait_count <= '0;
            state <= M_RESET;
          end
        end

        // The old select drops only once both MAC domains are seen in reset.
        M_RESET: begin
          seq_reset <= 1'b1;
          if (macrx_req_q && mactx_req_q) begin
            sel_mii <= 1'b0;
            sel_rmii <= 1'b0;
          end
          if (wait_count == SELECT_GAP) begin
            rmii_mode <= target == MODE_RMII;
            wait_count <= '0;
            state <= M_SELECT;
          end
        end

        M_SELECT: begin
          sel_mii <= target == MODE_MII;
          sel_rmii <= target == MODE_RMII;
          if (wait_count == CLOCK_WAIT) begin
            seq_reset <= 1'b0;
            wait_count <= '0;
            state <= M_RELEASE;
          end
        end

        M_RELEASE: begin
          if (wait_count == RELEASE_WAIT) begin
            tx_hold <= target == MODE_NONE;
            seq_stop <= 1'b0;
            applied <= target;
            mode_busy <= 1'b0;
            state <= M_IDLE;
          end
        end

        default: begin
          state <= M_IDLE;
        end
      endcase
    end
  end

  // RECEIVE HOLD
  // rx_stop holds mac_rx from the stop of a switch or the start of a receive reset
  // until the MAC runs again and reports itself stopped, and it is released only on
  // a quiet line. A frame that starts after the release is then taken from its
  // preamble, and every frame that started before it is known to be lost.
  logic line_on;
  logic rx_reset_req;
  logic release_ok;
  logic hold_switch;                        // a switch holds mac_rx, else a reset

  assign line_on = applied != MODE_NONE || state != M_IDLE;
  assign rx_reset_req = (soft_core_req || soft_macrx_req) && line_on;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      rx_stop <= 1'b0;
      hold_switch <= 1'b0;
    end else if (!line_on) begin
      rx_stop <= 1'b0;
      hold_switch <= 1'b0;
    end else if (seq_stop) begin
      rx_stop <= 1'b1;
      hold_switch <= 1'b1;
    end else if (rx_reset_req) begin
      rx_stop <= 1'b1;
    end else if (release_ok) begin
      rx_stop <= 1'b0;
      hold_switch <= 1'b0;
    end
  end

  // LINE WATCHER
  // The carrier is watched at the pad, because a frame that starts while mac_rx is
  // held meets no receive logic.
  logic dv_sync;
  logic [QUIET_W-1:0] quiet_count;
  logic line_quiet;
  logic frame_start;
  logic frame_counted;                      // the latest frame is already counted
  logic abort_event;
  logic count_start;
  logic count_cut;
  logic count_abort;

  sync_bit u_sync_dv (
    .clk   (clk),
    .rst_n (por_n),
    .d     (phy_rx_dv),
    .q     (dv_sync)
  );

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      quiet_count <= '0;
    end else if (dv_sync) begin
      quiet_count <= '0;
    end else if (!line_quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign line_quiet = &quiet_count;
  assign frame_start = dv_sync && line_quiet;
  assign release_ok = !seq_stop && rx_count == '0 && rx_side_rst_q && !macrx_req_q && stopped_sync
                   && line_quiet && !dv_sync;
  assign abort_event = abort_sync != abort_seen;

  // Each frame is counted once. A start while held counts at once, a frame on the
  // line when a receive reset starts counts as cut by it, and a frame that mac_rx
  // had taken counts when its abort toggle arrives, unless the watcher has already
  // counted it. The toggle of a frame is seen at least two MAC clocks after the
  // watcher saw it start, and no frame starts within an interframe gap, so a toggle
  // never meets a start in one cycle.
  assign count_start = frame_start && (rx_stop || rx_reset_req);
  assign count_cut = rx_reset_req && dv_sync && !frame_start && !frame_counted;
  assign count_abort = abort_event && !frame_start && !frame_counted;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      frame_counted <= 1'b0;
      cnt_switch_drop <= 1'b0;
      cnt_line_reset_drop <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_counted <= count_start;
      end else if (count_cut || count_abort) begin
        frame_counted <= 1'b1;
      end
      cnt_switch_drop <= (count_start && hold_switch) || count_abort;
      cnt_line_reset_drop <= (count_start && !hold_switch) || (count_cut && !count_abort);
    end
  end

  // INTERFACE RULES
  // Held off in reset, and passes on unknown selects.
  a_one_select: assert property (@(posedge clk) disable iff (!por_n)
      !(sel_mii === 1'b1 && sel_rmii === 1'b1))
    else $error("both clock mux selects are high");

endmodule
