// Five interface switches under traffic on the routed netlist, with pulse widths at both MAC clock muxes;
// with +speed10, the main bench's speed10 run (10 Mb/s on MII, a switch to RMII) under the same watch.
`timescale 1ns / 1ps
module mode_switch_tb;
  import net_pkg::*;
  import peer_pkg::*;
  import bfm_pkg::*;
  import bench_pkg::*;
  import tests_pkg::*;

  localparam int SWITCHES = 5;
  localparam realtime MIN_PULSE = 9.0ns;

  `include "harness.svh"

  assign scan_en = 1'b0;

  // MUX OUTPUTS AND SINKS
  // The OR cell of each glitch-free mux and one flop at the end of each
  // MAC tree, by their instance names in the netlist. The flops' names
  // carry the cell that synthesis chose, so the check's script finds them
  // in the netlist and writes their two lines.
  localparam int POINTS = 4;
  wire [POINTS-1:0] mux_clk;
  assign mux_clk[0] = dut.\u_clocks.u_txmux.u_or .X;
  assign mux_clk[1] = dut.\u_clocks.u_rxmux.u_or .X;
  `include "mode_switch_sinks.svh"
  string mux_name[POINTS] = '{"mac_tx_clk", "mac_rx_clk", "mac_tx_sink", "mac_rx_sink"};

  // PULSE WIDTHS
  // Measured from the first rst_n release with test_mode low, since test mode
  // puts clk_sys through the test muxes. The outputs are low from then until
  // the first selection.
  bit armed = 1'b0;
  realtime last_rise[POINTS];
  realtime last_fall[POINTS];
  realtime narrowest_high[POINTS] = '{default: 1.0e9};
  realtime narrowest_low[POINTS] = '{default: 1.0e9};
  realtime narrowest_high_at[POINTS];
  realtime narrowest_low_at[POINTS];
  int narrow_pulses[POINTS] = '{default: 0};
  int unknown_levels[POINTS] = '{default: 0};
  int rises[POINTS] = '{default: 0};

  always @(posedge rst_n) begin
    if (!armed && test_mode === 1'b0) begin
      armed = 1'b1;
      $display("MSW pulse watch from %0.3f us", $realtime / 1us);
      for (int m = 0; m < POINTS; m++) begin
        last_rise[m] = $realtime;
        last_fall[m] = $realtime;
      end
    end
  end

  for (genvar m = 0; m < POINTS; m++) begin : g_width
    always @(mux_clk[m]) begin
      if (armed) begin
        if (mux_clk[m] === 1'b1) begin
          if ($realtime - last_fall[m] < narrowest_low[m]) begin
            narrowest_low[m] = $realtime - last_fall[m];
            narrowest_low_at[m] = $realtime;
          end
          if ($realtime - last_fall[m] < MIN_PULSE) narrow_pulses[m]++;
          last_rise[m] = $realtime;
          rises[m]++;
        end else if (mux_clk[m] === 1'b0) begin
          if ($realtime - last_rise[m] < narrowest_high[m]) begin
            narrowest_high[m] = $realtime - last_rise[m];
            narrowest_high_at[m] = $realtime;
          end
          if ($realtime - last_rise[m] < MIN_PULSE) narrow_pulses[m]++;
          last_fall[m] = $realtime;
        end else begin
          unknown_levels[m]++;
        end
      end
    end
  end

  // MAC RESETS
  // Each MAC domain's reset at its synchroniser, from the fall of the
  // asynchronous input to its rise, and the release at the synchroniser's
  // output. In a switch the reset asserts while the old clock still runs, and
  // a flop whose input it changes may then see an edge inside its setup
  // window. The flop's reset holds it, so the check takes these windows from
  // here.
  wire [1:0] reset_in_n;
  wire [1:0] reset_out_n;
  assign reset_in_n[0] = dut.\u_core.u_rst_mactx.u_reset_bypass.u_mux .A1;
  assign reset_in_n[1] = dut.\u_core.u_rst_macrx.u_reset_bypass.u_mux .A1;
  assign reset_out_n[0] = dut.\u_core.u_rst_mactx.u_reset_bypass.u_mux .X;
  assign reset_out_n[1] = dut.\u_core.u_rst_macrx.u_reset_bypass.u_mux .X;
  string reset_name[2] = '{"mac_tx", "mac_rx"};
  realtime reset_from[2];
  realtime reset_to[2];
  bit reset_on[2] = '{default: 1'b0};
  bit release_due[2] = '{default: 1'b0};

  for (genvar r = 0; r < 2; r++) begin : g_reset
    always @(reset_in_n[r]) begin
      if (reset_in_n[r] !== 1'b1 && !reset_on[r]) begin
        reset_from[r] = $realtime;
        reset_on[r] = 1'b1;
        release_due[r] = 1'b0;
      end else if (reset_in_n[r] === 1'b1 && reset_on[r]) begin
        reset_to[r] = $realtime;
        reset_on[r] = 1'b0;
        release_due[r] = 1'b1;
      end
    end

    always @(reset_out_n[r]) begin
      if (reset_out_n[r] === 1'b1 && release_due[r]) begin
        $display("MSW %s reset from %0.6f to %0.6f us, output released at %0.6f us", reset_name[r],
                 reset_from[r] / 1us, reset_to[r] / 1us, $realtime / 1us);
        release_due[r] = 1'b0;
      end
    end
  end

  // CORE-SIDE CROSSING RESETS
  // Each flop that the transmit or receive crossing's core-side reset drives,
  // at its own reset pin, every time the pin is low. That reset asserts at a
  // core clock edge; clearing a synchroniser changes the decode behind it
  // late in the same core cycle, and the flop at the decode is held by the
  // same reset by then. The check's script lists the flops from the netlist.
  `include "mode_switch_held.svh"
  realtime held_from[HELD_FLOPS];
  bit held_low[HELD_FLOPS] = '{default: 1'b0};

  for (genvar h = 0; h < HELD_FLOPS; h++) begin : g_held
    always @(held_reset_n[h]) begin
      if (held_reset_n[h] === 1'b0 && !held_low[h]) begin
        held_from[h] = $realtime;
        held_low[h] = 1'b1;
      end else if (held_reset_n[h] !== 1'b0 && held_low[h]) begin
        $display("MSW reset pin low at %s from %0.6f to %0.6f us", held_name[h],
                 held_from[h] / 1us, $realtime / 1us);
        held_low[h] = 1'b0;
      end
    end
  end

  // CS HIGH WINDOWS
  // Every time spi_cs_n is high at the pin, from its rise to the next fall.
  // The falling-edge SCLK flops that drive the SPI pads are reset by CS, and
  // the host raises CS together with the last SCLK fall, so the check accepts
  // a timing violation at those flops only inside these windows.
  realtime cs_high_from = 0.0ns;
  bit cs_is_high = 1'b0;

  always @(spi_cs_n) begin
    if (spi_cs_n === 1'b1) begin
      cs_high_from = $realtime;
      cs_is_high = 1'b1;
    end else if (spi_cs_n === 1'b0 && cs_is_high) begin
      $display("MSW spi_cs_n high from %0.6f to %0.6f us", cs_high_from / 1us, $realtime / 1us);
      cs_is_high = 1'b0;
    end
  end

  final begin
    if (cs_is_high) $display("MSW spi_cs_n high from %0.6f to %0.6f us", cs_high_from / 1us, $realtime / 1us);
  end

  // THE RUN
  class switch_run extends bench_tests;
    realtime switch_written[$];
    realtime switch_done[$];

    function new(input virtual bench_drive_if drive_pins, input virtual bench_sense_if sense_pins,
                 input real clock_period_ns);
      super.new(drive_pins, sense_pins, clock_period_ns);
    endfunction

    // Frames whose preamble starts in the given window
    function int frames_starting(input int first, input realtime from_time, input realtime to_time);
      int count;
      count = 0;
      for (int i = first; i < phy.rx_start_times.size(); i++) begin
        if (phy.rx_start_times[i] >= from_time && phy.rx_start_times[i] < to_time) count++;
      end
      return count;
    endfunction

    // Frames that started before a switch ended go on at the old interface
    // while the new one samples them, so the PHY input flops see them as
    // asynchronous data until they end.
    function realtime old_interface_until(input int k);
      realtime until_time;
      until_time = switch_done[k];
      foreach (phy.rx_start_times[i]) begin
        if (phy.rx_start_times[i] < switch_done[k] && i < phy.rx_end_times.size() && phy.rx_end_times[i] > until_time) begin
          until_time = phy.rx_end_times[i];
        end
      end
      return until_time;
    endfunction

    task automatic run_switches();
      tcp_peer mover;
      int value;
      int frames;
      int counted;
      int counted_before;
      int dropped;
      int in_flight_least;
      int in_flight_most;
      realtime cs_rise;
      watchdog_limit = 8ms;
      bring_up(1);
      phy.mii_clocks_on = 1'b1;
      phy.rmii_clock_on = 1'b1;
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_MASK, 32'h4);

      mover = add_peer("mover", 32'h0A00_000A, 16'd47000, 16'd140, 0);
      mover.rto = 300us;
      socket_setup(0, 16'd140, 0, 16, 16, 4, 400);
      open_passive(0, mover);
      stream(mover, 2 * 1460, 111);
      host_send(0, pattern(112, 0, 1500));
      in_flight_least = 0;
      in_flight_most = 0;

      for (int k = 0; k < SWITCHES; k++) begin
        int mode;
        int first;
        int cut;
        int held_from;
        int least;
        int most;
        realtime done_at;
        realtime busy_until;
        mode = (k % 2 == 0) ? 2 : 1;
        counter(CNT_RX_SWITCH_DROPS, counted_before);
        wait_long_frame(1514);
        cut = phy.rx_start_times.size() - 1;
        #10us;

        // A maximum frame is on the line and the ring may still hold frames.
        reg_write(REG_CONTROL, 32'(mode));
        cs_rise = $realtime;
        first = phy.tx_start_times.size();
        held_from = host_tx[0].size();
        host_send(0, pattern(112, held_from, 100));
        wait_switch_end(k, 700us, done_at);
        switch_written.push_back(cs_rise);
        switch_done.push_back(done_at);
        phy.rmii = (mode == 2);
        busy_until = done_at - 2.0 * period_ns * 1ns;
        check_switch_frames(k, first, cs_rise, busy_until, 1'b0);
        check_switch_status(k, mode);
        stream(mover, 2 * 1460, 111);
        host_send(0, pattern(112, host_tx[0].size(), 700));
        #50us;
        check_held_payload(k, mover, held_from, busy_until, 1'b0);

        // Drops of this switch: the cut frame and every frame that started
        // before the interrupt. One that starts up to 100 ns before it or
        // within the 504 ns of quiet line after it may go either way.
        counter(CNT_RX_SWITCH_DROPS, value);
        counted = value - counted_before;
        least = frames_starting(cut, 0, done_at - 100ns);
        most = least + frames_starting(cut, done_at - 100ns, done_at + 600ns);
        in_flight_least += least;
        in_flight_most += most;
        note($sformatf("switch %0d to %s took %0.1f us, %0d frames in flight, %0d counted", k,
                       mode == 2 ? "RMII" : "MII", (done_at - cs_rise) / 1us, least, counted));
        check(least >= 1, $sformatf("no frame was in flight at switch %0d", k));
        check(counted >= least && counted <= most,
              $sformatf("switch %0d: %0d frames in flight (%0d at most), RX_SWITCH_DROPS rose by %0d", k, least, most,
                        counted));
      end

      drain(0, mover, 3000us);
      counter(CNT_RX_SWITCH_DROPS, counted);
      counter(CNT_RX_FRAMES, frames);
      dropped = phy.rx_sent - frames;
      check(dropped == counted, $sformatf("%0d frames sent, %0d received and %0d counted as switch drops",
                                         phy.rx_sent, frames, counted));
      check(counted >= in_flight_least && counted <= in_flight_most,
            $sformatf("RX_SWITCH_DROPS reads %0d for %0d to %0d frames in flight", counted, in_flight_least, in_flight_most));
      counter(CNT_RX_FCS_ERRORS, value);
      check(value == 0, $sformatf("RX_FCS_ERRORS reads %0d after the switches", value));
      counter(CNT_RX_RESET_DROPS, value);
      check(value == 0, $sformatf("RX_RESET_DROPS reads %0d after the switches", value));
      counter(CNT_RX_OVERFLOW_DROPS, value);
      check(value == 0, $sformatf("RX_OVERFLOW_DROPS reads %0d after the switches", value));

      report_switches();
      $display("MSW frames sent %0d received %0d dropped %0d counted %0d in flight %0d to %0d, %0d switches, %0d and %0d bytes delivered",
               phy.rx_sent, frames, dropped, counted, in_flight_least, in_flight_most, SWITCHES, host_rx[0].size(),
               mover.rx_data.size());
    endtask

    // The switch windows and the widths at the mux outputs and sinks over
    // the whole run
    task automatic report_switches();
      foreach (switch_done[k]) begin
        $display("MSW switch %0d from %0.3f to %0.3f us, old interface on the line until %0.3f us", k, switch_written[k] / 1us,
                 switch_done[k] / 1us, old_interface_until(k) / 1us);
      end
      check(armed, "the pulse monitors never started");
      for (int m = 0; m < POINTS; m++) begin
        $display("MSW %s narrowest high %0.3f ns at %0.3f us, low %0.3f ns at %0.3f us, %0d rises, %0d unknown",
                 mux_name[m], narrowest_high[m], narrowest_high_at[m] / 1us, narrowest_low[m],
                 narrowest_low_at[m] / 1us, rises[m], unknown_levels[m]);
        check(rises[m] > 0, $sformatf("%s never rose", mux_name[m]));
        check(narrow_pulses[m] == 0, $sformatf("%s: %0d pulses under %0.1f ns, the narrowest %0.3f ns high and %0.3f ns low",
                                               mux_name[m], narrow_pulses[m], MIN_PULSE / 1ns, narrowest_high[m],
                                               narrowest_low[m]));
        check(unknown_levels[m] == 0, $sformatf("%s went unknown %0d times", mux_name[m], unknown_levels[m]));
      end
    endtask

    // The main bench's speed10 run, then its switch windows and the widths
    task automatic run_speed10();
      test_speed10();
      switch_written = switch_written_at;
      switch_done = switch_done_at;
      report_switches();
    endtask

  endclass

  initial begin
    switch_run bench;
    bench = new(drive, sense, period_ns);
    bench.test_name = $test$plusargs("speed10") ? "speed10_netlist" : "mode_switch_netlist";
    bench.phy.start();
    fork
      bench.watchdog();
      bench.net_loop();
    join_none
    bench.note($sformatf("run %s, clk_sys period %0.3f ns", bench.test_name, period_ns));
    if ($test$plusargs("speed10")) bench.run_speed10();
    else bench.run_switches();
    bench.finish_run();
  end

endmodule
