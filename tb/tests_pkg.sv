// Runs of the top-level testbench, one method each, chosen by +test=NAME.
`timescale 1ns / 1ps
package tests_pkg;
  import net_pkg::*;
  import peer_pkg::*;
  import bfm_pkg::*;
  import bench_pkg::*;

  class bench_tests extends bench_env;
    // Every interface switch of the run, from the CONTROL write to its interrupt
    realtime switch_written_at[$];
    realtime switch_done_at[$];

    function new(input virtual bench_drive_if drive_pins, input virtual bench_sense_if sense_pins,
                 input real clock_period_ns);
      super.new(drive_pins, sense_pins, clock_period_ns);
    endfunction

    // COMMON STEPS
    function bytes_t pattern(input int id, input int first, input int count);
      bytes_t data;
      for (int i = 0; i < count; i++) data.push_back(pattern_byte(id, first + i));
      return data;
    endfunction

    function packet craft(input tcp_peer peer, input logic [7:0] flags, input logic [31:0] seq,
                                    input logic [31:0] ack, input int length = 0, input int id = 99);
      packet p;
      p = peer.segment(flags, seq);
      p.ack = ack;
      for (int i = 0; i < length; i++) p.payload.push_back(pattern_byte(id, i));
      return p;
    endfunction

    task automatic wire_send(input packet p);
      wire_out.push_back(p);
      if (trace_segments) note($sformatf("bench > %s", p.text()));
    endtask

    task automatic read_flags(input int s, output logic [31:0] flags);
      sreg_read(s, S_IRQ, flags);
    endtask

    task automatic clear_flags(input int s);
      sreg_write(s, S_IRQ, 32'h3F);
    endtask

    task automatic expect_flag(input int s, input int bit_index, input string what);
      logic [31:0] flags;
      read_flags(s, flags);
      check(flags[bit_index], $sformatf("%s: socket %0d IRQ %02h lacks bit %0d", what, s, flags[7:0], bit_index));
    endtask

    task automatic wait_until(input realtime limit, ref bit condition);
      realtime start;
      start = $realtime;
      while (!condition && $realtime - start < limit) #(1us);
    endtask

    task automatic wait_peer_bytes(input tcp_peer peer, input int count, input realtime limit);
      realtime start;
      start = $realtime;
      while (peer.rx_data.size() < count && $realtime - start < limit) #(2us);
      check(peer.rx_data.size() >= count, $sformatf("%s took %0d of %0d bytes", peer.name, peer.rx_data.size(), count));
    endtask

    // Waits until the peer has seen count segments from the chip
    task automatic wait_segment(input tcp_peer peer, input int count, input realtime limit);
      realtime start;
      start = $realtime;
      while (peer.segments_in < count && $realtime - start < limit) #(1us);
      check(peer.segments_in >= count, $sformatf("%s saw %0d of %0d segments", peer.name, peer.segments_in, count));
    endtask

    task automatic wait_peer_state(input tcp_peer peer, input peer_state_t wanted, input realtime limit);
      realtime start;
      start = $realtime;
      while (peer.state != wanted && $realtime - start < limit) #(1us);
      check(peer.state == wanted, $sformatf("%s in %s, not %s", peer.name, peer.state.name(), wanted.name()));
    endtask

    task automatic expect_counter(input logic [23:0] address, input string name, input int low, input int high);
      int value;
      counter(address, value);
      check(value >= low && value <= high, $sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    endtask

    // ---------------------------------------------------------------------------
    // tcp: opens, MSS, data both ways through wrapping regions, closes, RST, abort
    // ---------------------------------------------------------------------------
    task automatic test_tcp();
      tcp_peer a;
      tcp_peer b;
      tcp_peer c;
      tcp_peer d;
      tcp_peer e;
      packet p;
      logic [31:0] value;
      int state;
      watchdog_limit = 6ms;
      bring_up(1);
      add_arp_host(32'h0A00_000B, host_mac(1));

      // PASSIVE OPEN WITH MSS, DATA THROUGH 1 KB REGIONS
      a = add_peer("client-a", 32'h0A00_000A, 16'd40000, 16'd80, 0);
      a.mss_option = 700;
      a.segment_size = 600;
      // NOP, NOP, timestamps, NOP, window scale and SACK permitted ahead of the MSS
      a.syn_options = '{8'd1, 8'd1, 8'd8, 8'd10, 8'd0, 8'd0, 8'd1, 8'd2, 8'd0, 8'd0, 8'd0, 8'd0, 8'd1, 8'd3, 8'd3, 8'd7,
                        8'd4, 8'd2};
      socket_setup(0, 16'd80, 0, 1, 1, 1, 400);
      open_passive(0, a);
      check(a.chip_mss == 1460, $sformatf("SYN-ACK carries MSS %0d", a.chip_mss));
      sreg_read(0, S_REMOTE_IP, value);
      check(value == a.ip, $sformatf("passive open sets REMOTE_IP %08h", value));
      sreg_read(0, S_REMOTE_PORT, value);
      check(value[15:0] == a.port, $sformatf("passive open sets REMOTE_PORT %0d", value[15:0]));
      sreg_read(0, S_PEER_MAC_HI, value);
      check(value == a.mac[47:16], $sformatf("passive open sets PEER_MAC_HI %08h", value));
      expect_flag(0, F_CONNECTED, "passive open");

      stream(a, 2900, 1);
      host_send(0, pattern(2, 0, 2300));
      drain(0, a, 1500us);
      check(a.largest_segment == 700, $sformatf("largest chip segment of %0d bytes against the peer's MSS of 700", a.largest_segment));
      sreg_read(0, S_TX_ACK_PTR, value);
      check(value[15:0] == 16'(2300), $sformatf("TX_ACK_PTR reads %0d after 2300 bytes", value[15:0]));
      sreg_read(0, S_RX_WR_PTR, value);
      check(value[15:0] == 16'(2900), $sformatf("RX_WR_PTR reads %0d after 2900 bytes", value[15:0]));
      expect_flag(0, F_RECEIVED, "received data");
      expect_flag(0, F_SENT, "acknowledged data");

      // ACTIVE OPEN WITH A SMALLER LOCAL MSS
      b = add_peer("server-b", 32'h0A00_000B, 16'd8080, 16'd3001, 1);
      b.segment_size = 1460;
      socket_setup(1, 16'd3001, 2, 1, 3, 2, 400, 0, 512);
      open_active(1, b);
      check(b.chip_mss == 512, $sformatf("SYN carries MSS %0d", b.chip_mss));
      sreg_read(1, S_PEER_MAC_HI, value);
      check(value == b.mac[47:16], $sformatf("ARP fills PEER_MAC_HI %08h", value));

      // a repeated SYN-ACK matches the socket exactly and must not draw a RST
      begin
        packet again;
        again = craft(b, TCP_SYN | TCP_ACK, b.iss, b.irs + 1);
        again.mss_option = 1460;
        wire_send(again);
        #30us;
        check(b.resets_in == 0, "a repeated SYN-ACK to an established socket drew a RST");
        socket_state(1, state);
        check(state == ST_ESTABLISHED, $sformatf("a repeated SYN-ACK left socket 1 in state %0d", state));
      end
      stream(b, 1500, 3);
      host_send(1, pattern(4, 0, 1800));
      drain(1, b, 1500us);
      check(b.largest_segment <= 512, $sformatf("chip segment of %0d bytes against its MSS of 512", b.largest_segment));

      // COMMANDS REFUSED
      socket_setup(2, 16'd80, 4, 1, 5, 1, 40);
      command(2, CMD_SEND, 1'b1);
      command(2, CMD_CLOSE, 1'b1);
      sreg_write(2, S_REMOTE_IP, 32'h0A00_004D);
      sreg_write(2, S_REMOTE_PORT, 32'd9999);
      command(2, CMD_LISTEN);
      socket_setup(3, 16'd80, 6, 1, 7, 1, 40);
      command(3, CMD_LISTEN, 1'b1);
      sreg_write(3, S_REMOTE_IP, b.ip);
      sreg_write(3, S_REMOTE_PORT, {16'h0, b.port});
      sreg_write(3, S_LOCAL_PORT, 32'd3001);
      command(3, CMD_CONNECT, 1'b1);
      command(3, 9, 1'b1);
      command(3, CMD_ABORT);
      socket_state(3, state);
      check(state == ST_CLOSED, $sformatf("ABORT in CLOSED leaves state %0d", state));
      // a listener has no peer, so an active open from its port is taken even
      // where the listener's remote fields hold the same address and port
      sreg_write(3, S_LOCAL_PORT, 32'd80);
      sreg_write(3, S_REMOTE_IP, 32'h0A00_004D);
      sreg_write(3, S_REMOTE_PORT, 32'd9999);
      command(3, CMD_CONNECT);
      command(3, CMD_ABORT);
      socket_state(3, state);
      check(state == ST_CLOSED, $sformatf("ABORT in ARP_WAIT leaves state %0d", state));
      command(2, CMD_ABORT);
      socket_state(2, state);
      check(state == ST_CLOSED, $sformatf("ABORT in LISTEN leaves state %0d", state));

      // CLOSE, HOST FIRST: FIN_WAIT_1, FIN_WAIT_2, TIME_WAIT, CLOSED
      sreg_write(0, S_TIMERS, {16'd40, 16'd0});
      clear_flags(0);
      command(0, CMD_CLOSE);
      wait_peer_state(a, P_CLOSE_WAIT, 100us);
      expect_state(0, ST_FIN_WAIT_2, 50us, "host close acknowledged");
      a.close($realtime);
      expect_state(0, ST_TIME_WAIT, 50us, "peer FIN after host close");
      expect_flag(0, F_PEER_CLOSED, "peer FIN");
      expect_state(0, ST_CLOSED, 400us, "TIME_WAIT of four timeouts");
      check(a.state == P_CLOSED, $sformatf("client-a left in %s", a.state.name()));

      // CLOSE, PEER FIRST: CLOSE_WAIT, LAST_ACK, CLOSED
      clear_flags(1);
      b.close($realtime);
      expect_state(1, ST_CLOSE_WAIT, 50us, "peer close");
      expect_flag(1, F_PEER_CLOSED, "peer close");
      host_send(1, pattern(4, 1800, 100));
      command(1, CMD_CLOSE);
      expect_state(1, ST_CLOSED, 100us, "host close after peer close");
      check(b.state == P_TIME_WAIT, $sformatf("server-b left in %s", b.state.name()));
      compare_streams(1, b, 1'b1);

      // CLOSE AT ONCE FROM BOTH SIDES: CLOSING
      c = add_peer("client-c", 32'h0A00_000C, 16'd40001, 16'd81, 2);
      c.syn_options = '{8'd0};              // the MSS option after the end of the list is padding
      socket_setup(2, 16'd81, 4, 1, 5, 1, 40);
      open_passive(2, c);
      host_send(2, pattern(5, 0, 1000));
      wait_peer_bytes(c, 1000, 200us);
      check(c.largest_segment == 536, $sformatf("largest chip segment of %0d bytes to a SYN whose MSS follows the end of the options",
                                                c.largest_segment));
      compare_streams(2, c, 1'b1);
      a.silent = 1'b1;
      c.ack_each_segment = 1'b0;
      c.close($realtime);
      command(2, CMD_CLOSE);
      c.ack_each_segment = 1'b1;
      #30us;
      socket_state(2, state);
      check(state == ST_CLOSING || state == ST_TIME_WAIT || state == ST_CLOSED,
            $sformatf("simultaneous close leaves state %0d", state));
      expect_state(2, ST_CLOSED, 400us, "simultaneous close");

      // RST IN SYN_RCVD: BACK TO LISTEN
      d = add_peer("client-d", 32'h0A00_000D, 16'd40002, 16'd82, 3);
      d.silent = 1'b1;
      socket_setup(3, 16'd82, 6, 1, 7, 1, 100);
      command(3, CMD_LISTEN);
      begin
        packet syn;
        syn = craft(d, TCP_SYN, d.iss, 0);
        syn.mss_option = 1460;
        wire_send(syn);
      end
      wait_segment(d, 1, 50us);
      socket_state(3, state);
      check(state == ST_SYN_RCVD, $sformatf("SYN to a listener leaves state %0d", state));
      wire_send(craft(d, TCP_RST, d.iss + 1, 0));
      #20us;
      socket_state(3, state);
      check(state == ST_LISTEN, $sformatf("RST in SYN_RCVD leaves state %0d", state));
      check(d.segments_in == 1 || d.last_in.flags[1], "RST in SYN_RCVD drew a reply");
      // A new SYN that comes before the first SYN-ACK's timeout must have its
      // SYN-ACK resent a whole timeout of 100 ticks later.
      begin
        packet syn;
        realtime tick;
        realtime gap;
        int first;
        tick = real'(tick_div) * period_ns * 1ns;
        first = d.segments_in;
        syn = craft(d, TCP_SYN, d.iss + 32'h100, 0);
        syn.mss_option = 1460;
        wire_send(syn);
        wait_segment(d, first + 2, 150 * tick);
        if (d.segments_in >= first + 2) begin
          gap = d.segment_times[first + 1] - d.segment_times[first];
          check(d.segment_times[first] - d.segment_times[first - 1] < 90 * tick,
                "the second SYN came after the first SYN-ACK's timeout");
          check(gap > 98.5 * tick && gap < 103.0 * tick,
                $sformatf("SYN-ACK after a RST in SYN_RCVD resent after %0.1f us, not 100 ticks", gap / 1us));
        end
      end
      command(3, CMD_ABORT);

      // RST IN ESTABLISHED: OUT OF WINDOW IGNORED, IN WINDOW CLOSES
      e = add_peer("client-e", 32'h0A00_000E, 16'd40003, 16'd83, 4);
      e.set_iss(32'h0000_2000);             // bit 14 of RCV_NXT clear
      socket_setup(4, 16'd83, 8, 1, 9, 1, 100);
      open_passive(4, e);
      clear_flags(4);

      // a segment without ACK changes nothing, not even the peer's window
      p = craft(e, TCP_PSH, e.snd_nxt, e.rcv_nxt);
      p.window = 16'd0;
      wire_send(p);
      #20us;
      sreg_read(4, S_PEER_WND, value);
      check(value[15:0] == 16'(e.window_now()), $sformatf("PEER_WND reads %0d after a segment without ACK", value[15:0]));
      socket_state(4, state);
      check(state == ST_ESTABLISHED, $sformatf("a segment without ACK leaves state %0d", state));

      wire_send(craft(e, TCP_RST, e.snd_nxt + 32'd5000, 0));
      #20us;
      socket_state(4, state);
      check(state == ST_ESTABLISHED, $sformatf("RST outside the window leaves state %0d", state));
      check(e.resets_in == 0, "RST outside the window drew a RST");
      wire_send(craft(e, TCP_RST, e.snd_nxt + 32'd100, 0));
      #20us;
      socket_state(4, state);
      check(state == ST_CLOSED, $sformatf("RST inside the window leaves state %0d", state));
      expect_flag(4, F_RESET, "accepted RST");
      check(e.resets_in == 0, "accepted RST drew a RST");
      // no timer or pending ACK of the closed socket may send anything later
      begin
        int segments;
        segments = e.segments_in;
        #120us;
        check(e.segments_in == segments, $sformatf("%0d segments after an accepted RST closed the socket",
                                                   e.segments_in - segments));
      end

      // ABORT IN ESTABLISHED SENDS RST
      e = add_peer("client-f", 32'h0A00_000E, 16'd40004, 16'd83, 4);
      socket_setup(4, 16'd83, 8, 1, 9, 1, 100);
      open_passive(4, e);
      command(4, CMD_ABORT);
      #20us;
      socket_state(4, state);
      check(state == ST_CLOSED, $sformatf("ABORT leaves state %0d", state));
      check(e.resets_in == 1, $sformatf("ABORT sent %0d RSTs", e.resets_in));
      check(e.last_rst_seq == e.rcv_nxt, $sformatf("ABORT RST at %08h, expected %08h", e.last_rst_seq, e.rcv_nxt));

      // RST IN SYN_SENT THAT ACKNOWLEDGES THE SYN
      d = add_peer("server-g", 32'h0A00_000B, 16'd9000, 16'd3002, 1);
      d.silent = 1'b1;
      socket_setup(5, 16'd3002, 10, 1, 11, 1, 200);
      sreg_write(5, S_REMOTE_IP, d.ip);
      sreg_write(5, S_REMOTE_PORT, {16'h0, d.port});
      command(5, CMD_CONNECT);
      expect_state(5, ST_SYN_SENT, 100us, "connect");
      wait_segment(d, 1, 100us);
      if (d.last_in != null) wire_send(craft(d, TCP_RST | TCP_ACK, 0, d.last_in.seq + 1));
      #20us;
      socket_state(5, state);
      check(state == ST_CLOSED, $sformatf("RST in SYN_SENT leaves state %0d", state));
      expect_flag(5, F_RESET, "RST in SYN_SENT");

      // A LISTENER ON EVERY SOCKET IN TURN
      // A listener has no peer, so an active open from its port is taken even
      // where its remote fields name the same address and port.
      sreg_write(0, S_REMOTE_IP, 32'h0A00_004D);
      sreg_write(0, S_REMOTE_PORT, 32'd9999);
      for (int k = 1; k < sockets; k++) begin
        sreg_write(k, S_RX_REGION, 32'(1 << 8 | 20));
        sreg_write(k, S_TX_REGION, 32'(1 << 8 | 21));
        sreg_write(k, S_LOCAL_PORT, 32'(7000 + k));
        sreg_write(k, S_REMOTE_IP, 32'h0A00_004D);
        sreg_write(k, S_REMOTE_PORT, 32'd9999);
        sreg_write(k, S_CMD, CMD_LISTEN);
        sreg_write(0, S_LOCAL_PORT, 32'(7000 + k));
        command(0, CMD_CONNECT);
        sreg_write(0, S_CMD, CMD_ABORT);
        sreg_write(k, S_CMD, CMD_ABORT);
      end
      socket_state(sockets - 1, state);
      check(state == ST_CLOSED, $sformatf("ABORT in LISTEN leaves socket %0d in state %0d", sockets - 1, state));
    endtask

    // ---------------------------------------------------------------------------
    // workload: minimum frames both ways at line rate on four sockets
    // ---------------------------------------------------------------------------
    // The peers send 6-byte segments (60-byte frames) back to back, the host
    // queues 6 bytes on one socket every frame time, and the chip's own frames
    // are data segments and ACKs. The figure is the core cycles per received
    // and sent frame pair over the measured window.
    bit host_done;

    task automatic test_workload(input int mode, input int window_frames);
      tcp_peer load[4];
      int received_at_start;
      int sent_at_start;
      int first;
      int last;
      int sent_in_window;
      real cycles_per_pair;
      realtime window_start;
      realtime window_end;
      int value;
      realtime latency;

      watchdog_limit = 4ms;
      probe_payload = 1'b1;
      bring_up(mode);
      for (int s = 0; s < 4; s++) begin
        load[s] = add_peer($sformatf("load-%0d", s), 32'h0A00_0014 + 32'(s), 16'(41000 + s), 16'(5000 + s), 10 + s);
        load[s].segment_size = 6;
        load[s].rto = 400us;
        socket_setup(s, 16'(5000 + s), 4 * s, 4, 16 + 2 * s, 2, 400);
        open_passive(s, load[s]);
      end

      // ACK LATENCY ON A QUIET LINE
      stream(load[0], 6, 100);
      wait_peer_state(load[0], P_ESTABLISHED, 1us);
      begin
        int frames_before;
        realtime start;
        frames_before = phy.tx_count;
        start = $realtime;
        while (phy.tx_count == frames_before && $realtime - start < 50us) #(20ns);
        latency = phy.tx_start_times[phy.tx_start_times.size() - 1] - phy.rx_end_times[phy.rx_end_times.size() - 1];
        note($sformatf("ACK of a minimum segment leaves %0.0f ns (%0.0f cycles) after the segment ends",
                       latency, cycles_between(0, latency)));
        check(latency > 0 && cycles_between(0, latency) <= 300,
              $sformatf("ACK of a minimum segment after %0.0f cycles, over 300", cycles_between(0, latency)));
      end
      #20us;

      // LOAD
      for (int s = 0; s < 4; s++) stream(load[s], 6 * (window_frames / 4 + 12), 100 + s);
      host_done = 1'b0;
      fork
        begin
          // the host queues 6 bytes every 840 cycles, socket by socket
          for (int i = 0; i < window_frames + 40; i++) begin
            realtime start;
            start = $realtime;
            host_queue(i % 4, pattern(200 + i % 4, host_tx[i % 4].size(), 6));
            if ($realtime - start < period_ns * 840.0 * 1ns) #(period_ns * 840.0 * 1ns - ($realtime - start));
          end
          host_done = 1'b1;
        end
      join_none

      // MEASURED WINDOW
      received_at_start = phy.rx_start_times.size();
      while (phy.rx_start_times.size() <= received_at_start + 20) #(1us);
      first = received_at_start + 20;
      window_start = phy.rx_start_times[first];
      while (phy.rx_start_times.size() < first + window_frames + 1 && $realtime - window_start < 2ms) #(1us);
      last = phy.rx_start_times.size() - 1;
      window_end = phy.rx_start_times[last];
      sent_in_window = 0;
      foreach (phy.tx_start_times[i]) begin
        if (phy.tx_start_times[i] >= window_start && phy.tx_start_times[i] < window_end) sent_in_window++;
      end
      cycles_per_pair = cycles_between(window_start, window_end)
                      / real'((last - first) < sent_in_window ? (last - first) : sent_in_window);
      note($sformatf("window of %0.1f us: %0d frames received, %0d sent, minimum gap sent %0d bits",
                     (window_end - window_start) / 1us, last - first, sent_in_window, phy.tx_min_gap_bits));
      $display("FIGURE frame_cycles %0d", int'(cycles_per_pair));
      check(last - first >= window_frames, $sformatf("only %0d frames received in the window", last - first));
      check(int'(cycles_per_pair) <= 840, $sformatf("%0.1f core cycles per frame pair, over 840", cycles_per_pair));

      // BACK-TO-BACK MINIMUM FRAMES
      // Both interfaces run at 100 Mb/s here, 80 ns a byte. A minimum frame
      // is 72 bytes on the line with its preamble, and the next one follows
      // back to back 84 bytes after its start. The PHY model's times end a
      // symbol late, so each bound is one byte more.
      begin
        int back_to_back;
        int streak;
        int longest;
        back_to_back = 0;
        streak = 0;
        longest = 0;
        for (int i = first + 1; i <= last; i++) begin
          if (phy.rx_end_times[i - 1] - phy.rx_start_times[i - 1] < 73 * 80ns
              && phy.rx_start_times[i] - phy.rx_start_times[i - 1] < 85 * 80ns) begin
            back_to_back++;
            streak++;
            if (streak > longest) longest = streak;
          end else begin
            streak = 0;
          end
        end
        note($sformatf("%0d of %0d frames in the window arrived back to back after a minimum frame, %0d in a row at most",
                       back_to_back, last - first, longest));
        check(back_to_back == last - first, $sformatf("only %0d of %0d frames arrived back to back", back_to_back,
                                                     last - first));
      end

      // EVERY BYTE BOTH WAYS
      while (!host_done) #(1us);
      for (int s = 0; s < 4; s++) drain(s, load[s], 600us);

      // SEGMENT AND SEND AT ONCE
      if (mode == 1) begin
        segment_beside_send(0, load[0], 1, load[1], 400);
        for (int s = 0; s < 2; s++) drain(s, load[s], 200us);
      end

      counter(CNT_RX_OVERFLOW_DROPS, value);
      check(value == 0, $sformatf("RX_OVERFLOW_DROPS reads %0d under line-rate load", value));
      counter(CNT_RX_RESET_DROPS, value);
      check(value == 0, $sformatf("RX_RESET_DROPS reads %0d under line-rate load", value));
      counter(CNT_RX_SWITCH_DROPS, value);
      check(value == 0, $sformatf("RX_SWITCH_DROPS reads %0d under line-rate load", value));
      counter(CNT_RX_FCS_ERRORS, value);
      check(value == 0, $sformatf("RX_FCS_ERRORS reads %0d", value));
      counter(CNT_RX_TCP_ERRORS, value);
      check(value == 0, $sformatf("RX_TCP_ERRORS reads %0d", value));
      counter(CNT_RX_FRAMES, value);
      check(value == phy.rx_sent % 65536, $sformatf("RX_FRAMES reads %0d, the PHY sent %0d", value, phy.rx_sent));
      wait_line_quiet(30us);
      counter(CNT_TX_FRAMES, value);
      check(value == phy.tx_count % 65536, $sformatf("TX_FRAMES reads %0d, the line carried %0d", value, phy.tx_count));
    endtask

    // SEGMENT AND SEND AT ONCE
    // The pins cannot show when the parser and the builder offer their
    // events, so the send is swept past the segment. A quiet ACK and a quiet
    // send put both events at the same place on the line, and each step
    // then moves the pointer write 12 ns earlier, over a builder time from
    // event to TX_SENT of SWEEP_FIRST to SWEEP_LAST cycles.
    localparam int SWEEP_FIRST = 30;
    localparam int SWEEP_LAST = 66;

    // Writes one byte at TX_WR_PTR and leaves the pointer write to the caller
    task automatic queue_byte(input int s);
      bytes_t data;
      data = pattern(210 + s, host_tx[s].size(), 1);
      spi_write(SOCKET_BUFFER + 24'(tx_base[s] + int'(tx_wr_ptr[s]) % tx_size[s]), data);
      host_tx[s].push_back(data[0]);
      tx_wr_ptr[s] += 16'd1;
    endtask

    task automatic send_byte_now(input int s);
      sreg_write(s, S_TX_WR_PTR, {16'h0, tx_wr_ptr[s]});
      sreg_write(s, S_CMD, CMD_SEND);
    endtask

    // Pure ACKs from the receiver's peer against one byte at a time on the
    // sending socket. Taking both events in one cycle would apply the segment
    // to a state read of both sockets, or lose the TX_SENT, so that the byte
    // leaves twice.
    task automatic segment_beside_send(input int receiving, input tcp_peer receiver, input int sending,
                                       input tcp_peer sender, input int rto_ticks);
      realtime segment_to_ack;
      realtime write_to_frame;
      realtime write_with_ack;
      int frames;
      int duplicates;
      int steps;

      // ACK OF A SEGMENT ON A QUIET LINE
      wait_line_quiet(2us);
      frames = phy.tx_start_times.size();
      stream(receiver, 6, 150);
      while (phy.tx_start_times.size() == frames) #(20ns);
      segment_to_ack = phy.tx_start_times[frames] - phy.rx_start_times[phy.rx_start_times.size() - 1];

      // ONE BYTE SENT ON A QUIET LINE
      wait_line_quiet(2us);
      queue_byte(sending);
      frames = phy.tx_start_times.size();
      write_to_frame = -($realtime + write_duration());
      send_byte_now(sending);
      while (phy.tx_start_times.size() == frames) #(4ns);
      write_to_frame += phy.tx_start_times[frames];
      write_with_ack = segment_to_ack - write_to_frame;
      note($sformatf("ACK %0.0f ns after a segment starts, a byte %0.0f ns after its pointer write", segment_to_ack,
                     write_to_frame));
      wait_line_quiet(2us);

      // SWEEP
      // The sender's peer holds its ACKs until the end, so that the line
      // towards the chip carries only the sweep's segments, and a longer
      // retransmit timeout keeps the held bytes from being sent again.
      sreg_write(sending, S_TIMERS, {16'd2000, 16'd0});
      sender.ack_each_segment = 1'b0;
      duplicates = sender.duplicates_in;
      steps = (SWEEP_LAST - SWEEP_FIRST) * 2 / 3 + 1;
      for (int step = 0; step < steps; step++) begin
        packet ack;
        int index;
        realtime cs_rise;
        queue_byte(sending);
        ack = receiver.segment(TCP_ACK, receiver.snd_nxt);
        index = phy.rx_start_times.size();
        phy.send(ack.build());
        while (phy.rx_start_times.size() <= index) #(4ns);
        cs_rise = phy.rx_start_times[index] + write_with_ack
                - (real'(SWEEP_FIRST) * period_ns + real'(step) * 12.0) * 1ns;
        if (cs_rise - write_duration() < $realtime) begin
          fail($sformatf("pointer write of sweep step %0d started late", step));
          break;
        end
        #(cs_rise - write_duration() - $realtime);
        send_byte_now(sending);
      end
      wait_line_quiet(2us);
      sender.ack_each_segment = 1'b1;
      sender.send_ack();
      sreg_write(sending, S_TIMERS, {16'(rto_ticks), 16'd0});
      check(sender.duplicates_in == duplicates,
            $sformatf("%s saw %0d segments again in the sweep", sender.name, sender.duplicates_in - duplicates));

      // BOTH SOCKETS CARRY ON
      stream(receiver, 24, 151);
      host_queue(receiving, pattern(211, host_tx[receiving].size(), 12));
      host_queue(sending, pattern(212, host_tx[sending].size(), 12));
    endtask

    // Queues payload without asking for room; the caller keeps within the region
    task automatic host_queue(input int s, input bytes_t data);
      int offset;
      offset = int'(tx_wr_ptr[s]) % tx_size[s];
      if (offset + data.size() > tx_size[s]) begin
        host_send(s, data);
        return;
      end
      spi_write(SOCKET_BUFFER + 24'(tx_base[s] + offset), data);
      foreach (data[i]) host_tx[s].push_back(data[i]);
      tx_wr_ptr[s] += 16'(data.size());
      sreg_write(s, S_TX_WR_PTR, {16'h0, tx_wr_ptr[s]});
      sreg_write(s, S_CMD, CMD_SEND);
    endtask

    // ---------------------------------------------------------------------------
    // arp_icmp: ARP replies, next-hop resolution, retries and failure, echo,
    // ARP replies beside segment reads
    // ---------------------------------------------------------------------------
    task automatic test_arp_icmp();
      tcp_peer near;
      tcp_peer far;
      tcp_peer cached;
      tcp_peer late;
      packet request;
      logic [31:0] value;
      int count;
      int requests;
      realtime spacing;
      logic [47:0] asker_mac;
      logic [31:0] asker_ip;

      watchdog_limit = 6ms;
      bring_up(1, 1'b0, 16);                // 128 ns ticks, so an ARP retry is 12.8 us
      asker_mac = host_mac(5);
      asker_ip = 32'h0A00_0032;
      add_arp_host(asker_ip, asker_mac);
      add_arp_host(32'h0A00_001F, host_mac(6));
      add_arp_host(GATEWAY_IP, GATEWAY_MAC);
      add_arp_host(32'h0A00_004D, host_mac(7));
      mute_arp_host(32'h0A00_004D, 1'b1);

      // REPLY TO A REQUEST FOR THE LOCAL ADDRESS, NONE FOR ANOTHER
      request = new();
      request.set_arp(ARP_REQUEST, asker_mac, asker_ip, 48'h0, 32'h0A00_0063, BROADCAST);
      wire_send(request);
      request = new();
      request.set_arp(ARP_REQUEST, asker_mac, asker_ip, 48'h0, chip_ip, BROADCAST);
      wire_send(request);
      #30us;
      check(arp_replies.size() == 1, $sformatf("%0d ARP replies to one request for the local address", arp_replies.size()));
      if (arp_replies.size() > 0) begin
        packet reply;
        reply = arp_replies[0];
        check(reply.dst_mac == asker_mac && reply.arp_tha == asker_mac && reply.arp_tpa == asker_ip,
              $sformatf("ARP reply %s to %012h", reply.text(), reply.dst_mac));
      end
      counter(CNT_ARP_REPLIES, count);
      check(count == 1, $sformatf("ARP_REPLIES reads %0d", count));

      // A CACHED NEXT HOP NEEDS NO REQUEST
      cached = add_peer("cached", asker_ip, 16'd7000, 16'd6000, 5);
      socket_setup(0, 16'd6000, 0, 1, 1, 1, 3000);
      requests = arp_requests.size();
      open_active(0, cached);
      check(arp_requests.size() == requests, "CONNECT to a host in the cache sent an ARP request");

      // ON THE SUBNET, RESOLVED AT THE SECOND REQUEST
      near = add_peer("near", 32'h0A00_001F, 16'd7001, 16'd6001, 6);
      socket_setup(1, 16'd6001, 2, 1, 3, 1, 3000);
      mute_arp_host(near.ip, 1'b1);
      requests = arp_requests.size();
      sreg_write(1, S_REMOTE_IP, near.ip);
      sreg_write(1, S_REMOTE_PORT, {16'h0, near.port});
      near.listen();
      command(1, CMD_CONNECT);
      expect_state(1, ST_ARP_WAIT, 10us, "connect on the subnet");
      while (arp_requests.size() == requests) #(1us);
      mute_arp_host(near.ip, 1'b0);
      expect_state(1, ST_ESTABLISHED, 100us, "connect after an ARP retry");
      // the reply takes a frame time, so a third request may already be on the line
      check(arp_requests.size() == requests + 2 || arp_requests.size() == requests + 3,
            $sformatf("%0d ARP requests for a host that answers the second", arp_requests.size() - requests));
      if (arp_requests.size() >= requests + 2) begin
        check(arp_requests[requests].arp_tpa == near.ip, $sformatf("ARP asks %s", ip_text(arp_requests[requests].arp_tpa)));
        spacing = arp_request_times[requests + 1] - arp_request_times[requests];
        check(spacing > 99.0 * 16 * period_ns * 1ns && spacing < 102.0 * 16 * period_ns * 1ns + 7us,
              $sformatf("ARP retry after %0.2f us, not 100 ticks", spacing / 1us));
      end
      stream(near, 300, 31);
      host_send(1, pattern(32, 0, 200));
      drain(1, near, 200us);

      // OFF THE SUBNET, THROUGH THE GATEWAY
      far = add_peer("far", 32'hC0A8_0709, 16'd7002, 16'd6002, 7);
      socket_setup(2, 16'd6002, 4, 1, 5, 1, 3000);
      requests = arp_requests.size();
      open_active(2, far);
      check(arp_requests.size() > requests && arp_requests[arp_requests.size() - 1].arp_tpa == GATEWAY_IP,
            "CONNECT off the subnet does not ask for the gateway");
      sreg_read(2, S_PEER_MAC_HI, value);
      check(value == GATEWAY_MAC[47:16], $sformatf("next hop off the subnet %08h", value));
      stream(far, 100, 33);
      host_send(2, pattern(34, 0, 100));
      drain(2, far, 200us);

      // NO ANSWER: THREE REQUESTS, THEN TIMEOUT
      socket_setup(3, 16'd6003, 6, 1, 7, 1, 3000);
      requests = arp_requests.size();
      sreg_write(3, S_REMOTE_IP, 32'h0A00_004D);
      sreg_write(3, S_REMOTE_PORT, 32'd7003);
      command(3, CMD_CONNECT);
      expect_state(3, ST_CLOSED, 4.5 * 100 * 16 * period_ns * 1ns, "ARP without an answer");
      expect_flag(3, F_TIMEOUT, "ARP without an answer");
      check(arp_requests.size() == requests + 3, $sformatf("%0d ARP requests without an answer", arp_requests.size() - requests));

      // the next resolution after a failed one completes
      add_arp_host(32'h0A00_003C, host_mac(4));
      late = add_peer("late", 32'h0A00_003C, 16'd7004, 16'd6004, 4);
      socket_setup(5, 16'd6004, 12, 1, 13, 1, 3000);
      open_active(5, late);
      stream(late, 50, 35);
      host_send(5, pattern(36, 0, 50));
      drain(5, late, 200us);

      // ECHO
      test_echo(asker_mac, asker_ip);
      arp_beside_segment(asker_mac, asker_ip);
      echo_with_options(asker_mac, asker_ip);
      arp_with_ring_full();
    endtask

    task automatic wait_replies(input int count, input realtime limit);
      realtime start;
      start = $realtime;
      while (icmp_replies.size() < count && $realtime - start < limit) #(2us);
      #20us;
    endtask

    function packet echo_request(input logic [47:0] mac, input logic [31:0] ip, input int sequence_number,
                                 input int length);
      packet p;
      p = new();
      p.set_echo(mac, chip_mac, ip, chip_ip, 16'h4D54, 16'(sequence_number));
      for (int i = 0; i < length; i++) p.payload.push_back(pattern_byte(500 + sequence_number, i));
      return p;
    endfunction

    function void check_echo_reply(input packet reply, input packet request);
      bit same;
      same = reply.payload.size() == request.payload.size();
      foreach (request.payload[i]) if (same && reply.payload[i] != request.payload[i]) same = 1'b0;
      check(reply.icmp_type == 8'd0 && reply.icmp_code == 8'd0 && reply.icmp_id == request.icmp_id
            && reply.icmp_seq == request.icmp_seq && reply.dst_ip == request.src_ip && reply.dst_mac == request.src_mac,
            $sformatf("echo reply %s to %012h", reply.text(), reply.dst_mac));
      check(same, $sformatf("echo reply carries %0d bytes that differ from the %0d sent", reply.payload.size(),
                            request.payload.size()));
    endfunction

    task automatic test_echo(input logic [47:0] mac, input logic [31:0] ip);
      packet short_request;
      packet long_request;
      packet first;
      packet second;
      packet third;
      int count;
      int replies_before;
      tcp_peer bulk;

      short_request = echo_request(mac, ip, 1, 56);
      long_request = echo_request(mac, ip, 2, 1472);
      replies_before = icmp_replies.size();
      wire_send(short_request);
      wire_send(long_request);
      begin
        packet other;
        other = echo_request(mac, ip, 3, 20);
        other.dst_ip = 32'h0A00_0063;
        wire_send(other);
      end
      wait_replies(replies_before + 2, 400us);
      check(icmp_replies.size() == replies_before + 2, $sformatf("%0d echo replies to two requests", icmp_replies.size() - replies_before));
      if (icmp_replies.size() >= replies_before + 2) begin
        check_echo_reply(icmp_replies[replies_before], short_request);
        check_echo_reply(icmp_replies[replies_before + 1], long_request);
      end

      // BUSY RESPONDER: the ring holds a 1514-byte segment, so the first
      // request waits for room and the second finds the responder busy
      bulk = add_peer("bulk", 32'h0A00_0028, 16'd7010, 16'd6010, 8);
      socket_setup(4, 16'd6010, 8, 2, 10, 2, 3000);
      open_passive(4, bulk);
      counter(CNT_RX_ICMP_DROPS, count);
      check(count == 0, $sformatf("RX_ICMP_DROPS reads %0d before the busy case", count));
      replies_before = icmp_replies.size();
      first = echo_request(mac, ip, 4, 1000);
      second = echo_request(mac, ip, 5, 18);
      host_send(4, pattern(41, 0, 1460));
      while (!phy.tx_busy) #(20ns);
      wire_send(first);
      wire_send(second);
      #250us;
      counter(CNT_RX_ICMP_DROPS, count);
      check(count == 1, $sformatf("RX_ICMP_DROPS reads %0d after a request to a busy responder", count));
      check(icmp_replies.size() == replies_before + 1, $sformatf("%0d replies to a request and one to a busy responder",
                                                          icmp_replies.size() - replies_before));
      if (icmp_replies.size() > replies_before) check_echo_reply(icmp_replies[replies_before], first);
      third = echo_request(mac, ip, 6, 100);
      wire_send(third);
      wait_replies(replies_before + 2, 100us);
      check(icmp_replies.size() == replies_before + 2, "no reply once the responder is free again");
      if (icmp_replies.size() >= replies_before + 2) check_echo_reply(icmp_replies[replies_before + 1], third);
      counter(CNT_ICMP_REPLIES, count);
      check(count == 4, $sformatf("ICMP_REPLIES reads %0d after four replies", count));
      drain(4, bulk, 200us);
    endtask

    // ARP REPLY DURING A SEGMENT READ
    // The ARP unit writes its reply into the socket buffer while the builder
    // may be reading a segment out of it. The pins cannot show when either
    // asks, so the pointer write that starts the segment is swept past the
    // ARP request, one core cycle a step.
    localparam int ARP_SWEEP_BYTES = 256;
    localparam int ARP_SWEEP_STEPS = 12;
    localparam int ARP_SWEEP_LATER = 64;

    // Writes payload at TX_WR_PTR and leaves the pointer write to the caller
    task automatic stage_payload(input int s, input bytes_t data);
      int done;
      done = 0;
      while (done < data.size()) begin
        int offset;
        int piece;
        bytes_t chunk;
        offset = int'(tx_wr_ptr[s]) % tx_size[s];
        piece = data.size() - done;
        if (piece > tx_size[s] - offset) piece = tx_size[s] - offset;
        for (int i = 0; i < piece; i++) chunk.push_back(data[done + i]);
        spi_write(SOCKET_BUFFER + 24'(tx_base[s] + offset), chunk);
        foreach (chunk[i]) host_tx[s].push_back(chunk[i]);
        tx_wr_ptr[s] += 16'(piece);
        done += piece;
      end
    endtask

    task automatic arp_beside_segment(input logic [47:0] mac, input logic [31:0] ip);
      tcp_peer reader;
      packet request;
      realtime request_to_reply;
      realtime write_to_frame;
      realtime request_to_write;
      realtime staging;
      realtime pace;
      realtime next_write;
      realtime earliest;
      int frames;
      int index;
      int replies;
      int count;
      bit stalled;

      reader = add_peer("reader", 32'h0A00_0029, 16'd7020, 16'd6020, 9);
      socket_setup(6, 16'd6020, 14, 1, 16, 8, 20000);
      open_passive(6, reader);
      request = new();
      request.set_arp(ARP_REQUEST, mac, ip, 48'h0, chip_ip, BROADCAST);

      // ARP REPLY ON A QUIET LINE
      wait_line_quiet(2us);
      frames = phy.tx_start_times.size();
      index = phy.rx_start_times.size();
      phy.send(request.build());
      while (phy.tx_start_times.size() == frames) #(4ns);
      request_to_reply = phy.tx_start_times[frames] - phy.rx_start_times[index];

      // SEGMENT ON A QUIET LINE
      // The peer holds its ACKs from here to the end of the sweep, so that
      // the line towards the chip carries only the requests.
      reader.ack_each_segment = 1'b0;
      wait_line_quiet(2us);
      staging = -$realtime;
      stage_payload(6, pattern(220, 0, ARP_SWEEP_BYTES));
      staging += $realtime;
      frames = phy.tx_start_times.size();
      sreg_write(6, S_TX_WR_PTR, {16'h0, tx_wr_ptr[6]});
      next_write = host.last_cs_rise;
      sreg_write(6, S_CMD, CMD_SEND);
      while (phy.tx_start_times.size() == frames) #(4ns);
      write_to_frame = phy.tx_start_times[frames] - next_write;
      note($sformatf("ARP reply %0.0f ns after its request starts, a %0d-byte segment %0.0f ns after its pointer write",
                     request_to_reply, ARP_SWEEP_BYTES, write_to_frame));

      // SWEEP
      // With both frames due at the same time, the ARP reply is written near
      // the end of the segment read, so each pointer write comes
      // ARP_SWEEP_LATER cycles later than that, and one more cycle a step.
      // The request starts while the payload is written. Pointer writes are
      // at least the line time of a segment and a reply apart, so that the
      // builder never waits for room in the transmit ring.
      pace = line_time(ARP_SWEEP_BYTES + 54, 1'b0) + line_time(42, 1'b0) + 2us;
      replies = arp_replies.size();
      counter(CNT_ARP_REPLIES, count);
      stalled = 1'b0;
      for (int step = 0; step < ARP_SWEEP_STEPS; step++) begin
        realtime cs_rise;
        bytes_t got;
        logic [7:0] status;
        int first;
        request_to_write = request_to_reply - write_to_frame + real'(ARP_SWEEP_LATER + step) * period_ns * 1ns;
        earliest = $realtime + staging + write_duration() + 1us;
        next_write += pace;
        if (next_write < earliest) next_write = earliest;
        first = host_tx[6].size();
        index = phy.rx_start_times.size();
        phy.send_at(request.build(), next_write - request_to_write);
        stage_payload(6, pattern(220, first, ARP_SWEEP_BYTES));
        while (phy.rx_start_times.size() <= index) #(4ns);
        cs_rise = phy.rx_start_times[index] + request_to_write;
        next_write = cs_rise;
        if (cs_rise - write_duration() < $realtime) begin
          fail($sformatf("pointer write of ARP sweep step %0d started late", step));
          break;
        end
        #(cs_rise - write_duration() - $realtime);
        send_byte_now(6);

        // The read starts after the step's ARP reply is written.
        #2us;
        spi_read(SOCKET_BUFFER + 24'(tx_base[6] + first % tx_size[6]), 8, got, status);
        check(status == 8'hA5 && same_bytes(got, pattern(220, first, 8)),
              $sformatf("read of the socket buffer after ARP sweep step %0d answered %02h", step, status));
        stalled = status != 8'hA5;
        if (stalled) break;
      end

      // Nothing more is asked of a chip whose socket buffer stopped
      // answering, since every later write would wait behind the first.
      if (stalled) return;
      wait_line_quiet(2us);
      reader.ack_each_segment = 1'b1;
      reader.send_ack();

      check(arp_replies.size() == replies + ARP_SWEEP_STEPS,
            $sformatf("%0d ARP replies to %0d requests beside a segment", arp_replies.size() - replies, ARP_SWEEP_STEPS));
      for (int i = replies; i < arp_replies.size(); i++) begin
        check(arp_replies[i].dst_mac == mac && arp_replies[i].arp_tpa == ip,
              $sformatf("ARP reply %s to %012h in the sweep", arp_replies[i].text(), arp_replies[i].dst_mac));
      end
      begin
        int after;
        counter(CNT_ARP_REPLIES, after);
        check(after == count + ARP_SWEEP_STEPS, $sformatf("ARP_REPLIES counts %0d replies in the sweep", after - count));
      end
      drain(6, reader, 200us);
    endtask

    // ECHO REQUESTS WITH IPV4 OPTIONS
    // The reply must carry a plain 20-byte header, so the parser's check of
    // the version and length byte and of the total length judges it.

    // NOPs ending in EOL
    function bytes_t nop_options(input int count);
      bytes_t options;
      repeat (count - 1) options.push_back(8'h01);
      options.push_back(8'h00);
      return options;
    endfunction

    task automatic echo_with_options(input logic [47:0] mac, input logic [31:0] ip);
      packet requests[3];
      int icmp_before;
      int drops_before;
      int errors_before;
      int count;

      requests[0] = echo_request(mac, ip, 7, 32);
      requests[0].ip_options = nop_options(4);
      requests[1] = echo_request(mac, ip, 8, 32);
      requests[1].ip_options = nop_options(40);
      requests[2] = echo_request(mac, ip, 9, 1514 - 14 - 60 - 8);
      requests[2].ip_options = nop_options(40);
      counter(CNT_ICMP_REPLIES, icmp_before);
      counter(CNT_RX_ICMP_DROPS, drops_before);
      counter(CNT_RX_IP_ERRORS, errors_before);

      // one at a time, since the responder holds one request
      foreach (requests[k]) begin
        int replies;
        realtime start;
        replies = icmp_replies.size();
        wire_send(requests[k]);
        start = $realtime;
        while (icmp_replies.size() == replies && $realtime - start < (k == 2 ? 300us : 40us)) #(1us);
        if (icmp_replies.size() == replies) begin
          fail($sformatf("no echo reply to a %0d-byte frame with %0d bytes of IPv4 options", requests[k].frame_length,
                         requests[k].ip_options.size()));
          continue;
        end
        check_echo_reply(icmp_replies[replies], requests[k]);
        check(icmp_replies[replies].ttl == icmp_replies[0].ttl && icmp_replies[replies].tos == icmp_replies[0].tos,
              $sformatf("echo reply to a request with IPv4 options has TTL %0d and TOS %02h, %0d and %02h without",
                        icmp_replies[replies].ttl, icmp_replies[replies].tos, icmp_replies[0].ttl, icmp_replies[0].tos));
      end

      wait_line_quiet(2us);
      counter(CNT_ICMP_REPLIES, count);
      check(count == icmp_before + 3, $sformatf("ICMP_REPLIES rose by %0d for three requests with IPv4 options",
                                                count - icmp_before));
      counter(CNT_RX_ICMP_DROPS, count);
      check(count == drops_before, $sformatf("RX_ICMP_DROPS rose by %0d for requests with IPv4 options", count - drops_before));
      counter(CNT_RX_IP_ERRORS, count);
      check(count == errors_before, $sformatf("RX_IP_ERRORS rose by %0d for requests with IPv4 options", count - errors_before));
    endtask

    // ARP REQUESTS WHILE THE TRANSMIT RING IS FULL
    // A socket's segments keep the transmit ring full while bursts of ARP
    // requests from distinct senders arrive at the minimum gap. The builder
    // then takes one reply after each segment, so the replies wait in the
    // ARP unit's queue.
    localparam int RING_FULL_BYTES = 12288;
    localparam int RING_FULL_DELAY = 20000;           // core cycles from the SEND to the first burst
    localparam int RING_FULL_QUEUED = 8;
    localparam int RING_FULL_OVERRUN = 16;
    localparam logic [47:0] ASKER_MAC = 48'h02_00_00_00_02_00;
    localparam logic [31:0] ASKER_IP = 32'h0A00_0080;

    task automatic arp_burst(input int first, input int count);
      for (int k = first; k < first + count; k++) begin
        packet request;
        request = new();
        request.set_arp(ARP_REQUEST, ASKER_MAC + 48'(k), ASKER_IP + 32'(k), 48'h0, chip_ip, BROADCAST);
        phy.send(request.build());
      end
      while (phy.rx_pending() > 0) #(100ns);
    endtask

    // Each reply from index first_reply on must answer one sender below
    // limit, once. Counts the senders answered below split and from it on.
    function void burst_answers(input int first_reply, input int limit, input int split, output int below,
                                output int above);
      bit answered[int];
      for (int i = first_reply; i < arp_replies.size(); i++) begin
        packet reply;
        int k;
        reply = arp_replies[i];
        k = int'(reply.dst_mac - ASKER_MAC);
        if (reply.dst_mac < ASKER_MAC || k >= limit || reply.arp_op != ARP_REPLY || reply.arp_tha != reply.dst_mac
            || reply.arp_tpa != ASKER_IP + 32'(k)) begin
          fail($sformatf("ARP reply %s to %012h with the transmit ring full", reply.text(), reply.dst_mac));
        end else if (answered.exists(k)) begin
          fail($sformatf("ARP sender %0d answered twice with the transmit ring full", k));
        end else begin
          answered[k] = 1'b1;
        end
      end
      below = 0;
      above = 0;
      foreach (answered[k]) begin
        if (k < split) below++;
        else above++;
      end
    endfunction

    // More payload than the ring holds is still to be sent, so the builder
    // waits for room with a segment.
    function void check_ring_full(input tcp_peer peer, input int total, input string what);
      check(peer.rx_data.size() + 2048 < total,
            $sformatf("%s ended with %0d of %0d bytes on the line, so the ring may have had room", what,
                      peer.rx_data.size(), total));
    endfunction

    task automatic arp_with_ring_full();
      tcp_peer sink;
      int replies;
      int frames_in;
      int answered;
      int overrun_answered;
      int overflow[3];
      int resets[2];
      int switches[2];
      int frames[2];
      int arp_count[2];

      // A 16 KB region can only lie at 0, over the regions of sockets 0 to 6.
      for (int s = 0; s < 7; s++) command(s, CMD_ABORT);
      sink = add_peer("sink", 32'h0A00_002A, 16'd7030, 16'd6030, 10);
      socket_setup(7, 16'd6030, 24, 1, 0, 16, 20000);
      open_passive(7, sink);
      stage_payload(7, pattern(230, 0, RING_FULL_BYTES));
      wait_line_quiet(2us);
      counter(CNT_RX_OVERFLOW_DROPS, overflow[0]);
      counter(CNT_RX_RESET_DROPS, resets[0]);
      counter(CNT_RX_SWITCH_DROPS, switches[0]);
      counter(CNT_RX_FRAMES, frames[0]);
      counter(CNT_ARP_REPLIES, arp_count[0]);
      frames_in = phy.rx_sent;
      replies = arp_replies.size();
      sreg_write(7, S_TX_WR_PTR, {16'h0, tx_wr_ptr[7]});
      sreg_write(7, S_CMD, CMD_SEND);
      #(host.last_cs_rise + real'(RING_FULL_DELAY) * period_ns * 1ns - $realtime);

      // as many requests as the queue holds
      arp_burst(0, RING_FULL_QUEUED);
      check_ring_full(sink, RING_FULL_BYTES, "burst of 8 ARP requests");
      #2us;
      counter(CNT_RX_OVERFLOW_DROPS, overflow[1]);
      check(overflow[1] == overflow[0],
            $sformatf("RX_OVERFLOW_DROPS rose by %0d for 8 ARP requests", overflow[1] - overflow[0]));

      // more than the queue holds, while its first replies still wait
      arp_burst(RING_FULL_QUEUED, RING_FULL_OVERRUN);
      check_ring_full(sink, RING_FULL_BYTES, "burst of 16 ARP requests");
      wait_peer_bytes(sink, RING_FULL_BYTES, 1500us);
      wait_line_quiet(5us);

      burst_answers(replies, RING_FULL_QUEUED + RING_FULL_OVERRUN, RING_FULL_QUEUED, answered, overrun_answered);
      check(answered == RING_FULL_QUEUED,
            $sformatf("%0d of 8 ARP requests answered while the transmit ring was full", answered));
      counter(CNT_RX_OVERFLOW_DROPS, overflow[2]);
      counter(CNT_RX_RESET_DROPS, resets[1]);
      counter(CNT_RX_SWITCH_DROPS, switches[1]);
      counter(CNT_RX_FRAMES, frames[1]);
      counter(CNT_ARP_REPLIES, arp_count[1]);
      check(overrun_answered + overflow[2] - overflow[1] == RING_FULL_OVERRUN,
            $sformatf("burst of 16 ARP requests: %0d answered and %0d counted in RX_OVERFLOW_DROPS", overrun_answered,
                      overflow[2] - overflow[1]));
      check(arp_count[1] - arp_count[0] == arp_replies.size() - replies,
            $sformatf("ARP_REPLIES rose by %0d for %0d replies", arp_count[1] - arp_count[0], arp_replies.size() - replies));
      check(resets[1] == resets[0] && switches[1] == switches[0],
            $sformatf("ARP requests with the transmit ring full: drops rose by %0d reset, %0d switch",
                      resets[1] - resets[0], switches[1] - switches[0]));
      check(frames[1] - frames[0] == phy.rx_sent - frames_in,
            $sformatf("RX_FRAMES rose by %0d for %0d frames", frames[1] - frames[0], phy.rx_sent - frames_in));
      compare_streams(7, sink, 1'b1);
    endtask

    // ---------------------------------------------------------------------------
    // retransmit: loss, backoff, retry limit, keepalive, zero-window probing
    // ---------------------------------------------------------------------------
    // Socket k of a spread over the array: 1, 10, 19 and 4 at 24 sockets, 1 to 4 at 8
    function int spread_socket(input int k);
      return (9 * k + 1) % sockets;
    endfunction

    task automatic test_retransmit();
      tcp_peer lossy;
      tcp_peer mute;
      tcp_peer idle;
      tcp_peer slow;
      logic [31:0] value;
      int first;
      realtime gaps[$];
      int lossy_socket;
      int mute_socket;
      int idle_socket;
      int slow_socket;
      realtime backoff_end;
      realtime keepalive_end;
      watchdog_limit = 6ms;
      bring_up(1);
      // sockets spread over the array, so every bit of a socket number is used
      lossy_socket = spread_socket(0);
      mute_socket = spread_socket(1);
      idle_socket = spread_socket(2);
      slow_socket = spread_socket(3);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_MASK, 32'h1);
      backoff_end = 0;
      keepalive_end = 0;

      // ZERO WINDOW, THEN A LOST WINDOW UPDATE
      // The peer offers 600 bytes from its SYN on and never moves the right
      // edge back. The timeout of 300 ticks exceeds the 282 us that a full
      // transmit ring takes to leave by more than a tick, as the interface asks.
      // Its probes come 300 and 900 us after the window closes, so the backoff
      // and keepalive sections run in between and the lost segments after.
      slow = add_peer("slow", 32'h0A00_000D, 16'd42003, 16'd93, 3);
      slow.stop_reading(600);
      socket_setup(slow_socket, 16'd93, 8, 1, 9, 1, 300, 0, 200, 'h10);
      open_passive(slow_socket, slow);
      host_send(slow_socket, pattern(54, 0, 900));
      wait_peer_bytes(slow, 600, 150us);
      #10us;
      begin
        logic [31:0] una;
        logic [31:0] nxt;
        logic [31:0] window;
        sreg_read(slow_socket, S_SND_UNA, una);
        sreg_read(slow_socket, S_SND_NXT, nxt);
        sreg_read(slow_socket, S_PEER_WND, window);
        note($sformatf("after 600 bytes into a 600-byte window: SND_UNA %08h SND_NXT %08h PEER_WND %0d, peer acknowledged %08h",
                       una, nxt, window[15:0], slow.rcv_nxt));
        check(una == slow.rcv_nxt, $sformatf("SND_UNA %08h after the peer acknowledged %08h", una, slow.rcv_nxt));
        check(nxt == slow.rcv_nxt, $sformatf("SND_NXT %08h past the zero window at %08h", nxt, slow.rcv_nxt));
        check(window[15:0] == 16'h0, $sformatf("PEER_WND reads %0d after a zero window", window[15:0]));
      end


      // BACKOFF AND RETRY LIMIT
      mute = add_peer("mute", 32'h0A00_000B, 16'd42001, 16'd91, 1);
      socket_setup(mute_socket, 16'd91, 4, 1, 5, 1, 20, 0, 1460, 'h30);
      open_passive(mute_socket, mute);
      clear_flags(slow_socket);
      clear_flags(mute_socket);
      mute.silent = 1'b1;
      first = mute.segments_in;
      host_send(mute_socket, pattern(53, 0, 100));
      expect_state(mute_socket, ST_CLOSED, 600us, "retry limit");
      #10us;
      expect_flag(mute_socket, F_TIMEOUT, "retry limit");
      #10us;
      reg_read(REG_SOCK_IRQ, value);
      check(value == 32'h1 << mute_socket, $sformatf("SOCK_IRQ reads %08h with socket %0d timed out", value, mute_socket));
      check(sense.irq_n == 1'b0, "irq_n high with a socket TIMEOUT flag enabled");
      sreg_read(mute_socket, S_IRQ, value);
      sreg_write(mute_socket, S_IRQ, value);
      #100ns;
      check(sense.irq_n == 1'b1, "irq_n low after the socket flags were cleared");
      // intervals between the copies of the one data segment
      for (int i = first + 1; i < mute.segment_times.size(); i++) begin
        if (mute.segment_lengths[i] > 0 && mute.segment_lengths[i - 1] > 0) begin
          gaps.push_back(mute.segment_times[i] - mute.segment_times[i - 1]);
        end
      end
      note($sformatf("%0d segments to a silent peer, the last with flags %s", mute.segments_in - first,
                     mute.last_in == null ? "-" : flags_text(mute.last_in.flags)));
      check(mute.last_in != null && mute.last_in.flags[2], "no RST when the retry limit passed");
      check(gaps.size() == 3, $sformatf("%0d retransmissions with a limit of 3", gaps.size()));
      // a silent peer still sees every copy start at the first byte, and the RST at SND_NXT
      for (int i = first; i < mute.segment_offsets.size(); i++) begin
        if (mute.segment_lengths[i] > 0) begin
          check(mute.segment_offsets[i] == 0, $sformatf("copy %0d to a silent peer starts at byte %0d", i - first,
                                                        mute.segment_offsets[i]));
        end
      end
      if (mute.last_in != null && mute.last_in.flags[2]) begin
        check(mute.last_in.seq == mute.irs + 32'd101, $sformatf("RST at %08h, SND_NXT is %08h", mute.last_in.seq,
                                                                mute.irs + 32'd101));
      end
      foreach (mute.segment_times[i]) if (i >= first && mute.segment_lengths[i] > 0) backoff_end = mute.segment_times[i];
      // each interval doubles the last, within the one-tick resolution of the timers
      foreach (gaps[i]) begin
        realtime tick;
        realtime nominal;
        tick = real'(tick_div) * period_ns * 1ns;
        nominal = real'(20 << i) * tick;
        check(gaps[i] > nominal - 1.5 * tick && gaps[i] < nominal + 3.0 * tick,
              $sformatf("retransmission %0d after %0.1f us, not %0.0f ticks", i + 1, gaps[i] / 1us, nominal / tick));
      end

      // KEEPALIVE, ANSWERED THEN NOT
      idle = add_peer("idle", 32'h0A00_000C, 16'd42002, 16'd92, 2);
      socket_setup(idle_socket, 16'd92, 6, 1, 7, 1, 30, 50, 1460, 'h31);
      open_passive(idle_socket, idle);
      clear_flags(idle_socket);
      #200us;
      check(idle.keepalives_in >= 2, $sformatf("%0d answered keepalives in 200 us at 50 ticks", idle.keepalives_in));
      check(idle.state == P_ESTABLISHED, "keepalive broke the connection");
      first = idle.keepalives_in;
      idle.answer_keepalives = 1'b0;
      expect_state(idle_socket, ST_CLOSED, 400us, "unanswered keepalives");
      expect_flag(idle_socket, F_TIMEOUT, "unanswered keepalives");
      #10us;
      check(idle.resets_in == 1, $sformatf("%0d RSTs after unanswered keepalives", idle.resets_in));
      if (idle.keepalive_times.size() >= first + 2) begin
        realtime between;
        between = idle.keepalive_times[first + 1] - idle.keepalive_times[first];
        check(between > 49us && between < 52us, $sformatf("unanswered keepalives %0.1f us apart, not 50 ticks", between / 1us));
      end
      check(idle.keepalives_in - first == 3, $sformatf("%0d unanswered keepalives with a limit of 3", idle.keepalives_in - first));
      if (idle.keepalive_times.size() > 0) keepalive_end = idle.keepalive_times[idle.keepalive_times.size() - 1];

      // two probes answered with a zero window, one past the retry limit of 1
      begin
        realtime start;
        start = $realtime;
        while (slow.probes_in < 2 && $realtime - start < 1500us) #(2us);
      end
      #10us;
      socket_state(slow_socket, value);
      check(value[3:0] == ST_ESTABLISHED, $sformatf("zero-window probing closed the socket (state %0d)", value[3:0]));
      check(slow.probes_in >= 2, $sformatf("%0d zero-window probes with a retry limit of 1", slow.probes_in));
      check(slow.resets_in == 0, "a RST to a peer that answers every probe");
      if (slow.probe_times.size() >= 2) begin
        check(slow.probe_times[1] - slow.probe_times[0] > 299us,
              $sformatf("probes %0.1f us apart, under the 300-tick timeout", (slow.probe_times[1] - slow.probe_times[0]) / 1us));
      end
      // the probes must fall outside the intervals measured above
      if (slow.probe_times.size() >= 2) begin
        check(slow.probe_times[0] > backoff_end && slow.probe_times[1] > keepalive_end,
              $sformatf("probes at %0.1f and %0.1f us overlap the intervals measured up to %0.1f and %0.1f us",
                        slow.probe_times[0] / 1us, slow.probe_times[1] / 1us, backoff_end / 1us, keepalive_end / 1us));
      end
      slow.drop_outgoing = 1;
      slow.set_window(4096, $realtime);
      check(slow.dropped_out == 1, "window update was not lost");

      // LOST SEGMENTS, GO-BACK-N
      lossy = add_peer("lossy", 32'h0A00_000A, 16'd42000, 16'd90, 0);
      lossy.segment_size = 400;
      socket_setup(lossy_socket, 16'd90, 0, 2, 2, 2, 300, 0, 500);
      open_passive(lossy_socket, lossy);
      lossy.drop_incoming_data = 1;
      host_send(lossy_socket, pattern(51, 0, 1000));
      stream(lossy, 800, 52);
      lossy.drop_outgoing = 1;
      drain(lossy_socket, lossy, 500us);
      check(lossy.dropped_in == 1 && lossy.data_segments_in >= 3,
            $sformatf("lost segment not resent: %0d segments, %0d dropped", lossy.data_segments_in, lossy.dropped_in));

      drain(slow_socket, slow, 3000us);

      timers_beside_segment(lossy_socket, lossy, slow_socket, slow);
    endtask

    // TIMER EVENTS BESIDE A SEGMENT
    // Keepalive deadlines of most spare sockets expire on one tick, and the
    // TICK_DIV write that brings the tick is swept past a segment for another
    // socket. TIMER_LEAD places the first step's write, in core cycles from
    // the start of the segment on the line, and each step moves it later.
    localparam int TIMER_STEPS = 10;
    localparam int TIMER_LEAD = 731;
    localparam int TIMER_STEP_CYCLES = 6;
    localparam logic [31:0] TICK_STOPPED = 32'hFF_FFFF;

    // Only the segment may be taken while the timer offers. Taking both would
    // apply the segment to a state read of both sockets, and the timer event
    // would be lost.
    task automatic timers_beside_segment(input int open_a, input tcp_peer peer_a, input int open_b,
                                         input tcp_peer peer_b);
      int receiving;
      int timed[$];
      tcp_peer timed_peers[$];
      tcp_peer sender;
      int duplicates;
      bit busy[32];
      int gap;
      logic [31:0] value;

      // SOCKETS WITH A DEADLINE
      // The segment is offered for at least two cycles, so a socket of the
      // scan may be left out only where its neighbours offer.
      receiving = sockets - 2;
      busy[open_a] = 1'b1;
      busy[open_b] = 1'b1;
      busy[receiving] = 1'b1;
      gap = 1;
      for (int s = 0; s < sockets; s++) begin
        if (busy[s]) begin
          gap++;
        end else if (gap > 0 || busy[(s + 1) % sockets]) begin
          timed.push_back(s);
          gap = 0;
        end else begin
          gap = 1;
        end
      end

      // Each peer offers a zero window from its SYN on, so one byte waits and
      // a keepalive timeout sends nothing. The regions are shared, because
      // no payload ever moves on these sockets, and the probe of the zero
      // window is due long after the run.
      foreach (timed[i]) begin
        tcp_peer peer;
        peer = add_peer($sformatf("timed-%0d", timed[i]), 32'h0A00_0040 + 32'(timed[i]), 16'(43000 + timed[i]),
                        16'(6000 + timed[i]), 40 + timed[i]);
        peer.stop_reading(0);
        sreg_write(timed[i], S_RX_REGION, 32'h10A);
        sreg_write(timed[i], S_TX_REGION, 32'h10B);
        sreg_write(timed[i], S_LOCAL_PORT, 32'(6000 + timed[i]));
        sreg_write(timed[i], S_OPTIONS, 32'h80);
        sreg_write(timed[i], S_TIMERS, {16'h7FFF, 16'd1});
        sreg_write(timed[i], S_IP_FIELDS, {TTL, TOS, 16'h0000});
        sreg_write(timed[i], S_CMD, CMD_LISTEN);
        peer.connect($realtime);
        timed_peers.push_back(peer);
      end
      spi_write(SOCKET_BUFFER + 24'h2C00, {8'hA5});
      foreach (timed[i]) begin
        expect_state(timed[i], ST_ESTABLISHED, 300us, $sformatf("passive open of %s", timed_peers[i].name));
        sreg_write(timed[i], S_TX_WR_PTR, 32'h1);
      end

      sender = add_peer("stream", 32'h0A00_0060, 16'd43100, 16'd6100, 70);
      socket_setup(receiving, 16'd6100, 12, 1, 13, 1, 300);
      open_passive(receiving, sender);
      wait_line_quiet(2us);

      // SWEEP
      // The tick stops while every keepalive is armed, so all deadlines fall
      // on the one tick that the TICK_DIV write of the step brings at once.
      duplicates = sender.duplicates_in;
      reg_write(REG_TICK_DIV, TICK_STOPPED);
      for (int step = 0; step < TIMER_STEPS; step++) begin
        int index;
        realtime start;
        realtime cs_rise;
        foreach (timed[i]) sreg_write(timed[i], S_OPTIONS, 32'h81);
        start = $realtime;
        index = phy.rx_start_times.size();
        stream(sender, 6, 160);
        while (phy.rx_start_times.size() <= index && $realtime - start < 50us) #(4ns);
        if (phy.rx_start_times.size() <= index) begin
          fail($sformatf("%s sent no segment in sweep step %0d: %s", sender.name, step, sender.text()));
          break;
        end
        cs_rise = phy.rx_start_times[index] + real'(TIMER_LEAD + step * TIMER_STEP_CYCLES) * period_ns * 1ns;
        if (cs_rise - write_duration() < $realtime) begin
          fail($sformatf("TICK_DIV write of sweep step %0d started late", step));
          break;
        end
        #(cs_rise - write_duration() - $realtime);
        reg_write(REG_TICK_DIV, 32'(tick_div));
        #2us;
        reg_write(REG_TICK_DIV, TICK_STOPPED);
      end
      reg_write(REG_TICK_DIV, 32'(tick_div));
      foreach (timed[i]) sreg_write(timed[i], S_OPTIONS, 32'h80);
      wait_line_quiet(2us);

      // EVERY SOCKET CARRIES ON
      check(sender.duplicates_in == duplicates,
            $sformatf("%s saw %0d segments again in the sweep", sender.name, sender.duplicates_in - duplicates));
      stream(sender, 24, 161);
      host_queue(receiving, pattern(213, host_tx[receiving].size(), 12));
      drain(receiving, sender, 200us);
      check(host_rx[receiving].size() == 6 * TIMER_STEPS + 24,
            $sformatf("socket %0d received %0d bytes in and after the sweep", receiving, host_rx[receiving].size()));
      foreach (timed[i]) begin
        sreg_read(timed[i], S_STATUS, value);
        check(value[3:0] == ST_ESTABLISHED, $sformatf("socket %0d in state %0d after the sweep", timed[i], value[3:0]));
        sreg_read(timed[i], S_RCV_NXT, value);
        check(value == timed_peers[i].snd_nxt, $sformatf("socket %0d RCV_NXT %08h, %s sent up to %08h", timed[i], value,
                                                         timed_peers[i].name, timed_peers[i].snd_nxt));
        sreg_read(timed[i], S_SND_UNA, value);
        check(value == timed_peers[i].rcv_nxt, $sformatf("socket %0d SND_UNA %08h, %s acknowledged %08h", timed[i],
                                                         value, timed_peers[i].name, timed_peers[i].rcv_nxt));
        check(timed_peers[i].segments_in == 1, $sformatf("%s took %0d segments", timed_peers[i].name,
                                                         timed_peers[i].segments_in));
      end
      drain(open_a, peer_a, 50us);
      drain(open_b, peer_b, 50us);
    endtask

    // ---------------------------------------------------------------------------
    // review_rx: R1 (rejects write nothing), R5 (exact match wins), S1 (RST rules)
    // ---------------------------------------------------------------------------
    task automatic expect_rx_wr_ptr(input int s, input int value, input string what);
      logic [31:0] word;
      sreg_read(s, S_RX_WR_PTR, word);
      check(word[15:0] == 16'(value), $sformatf("%s: RX_WR_PTR reads %0d, expected %0d", what, word[15:0], value));
    endtask

    task automatic test_review_rx();
      tcp_peer full;
      tcp_peer client_a;
      tcp_peer client_b;
      tcp_peer client_c;
      tcp_peer stranger;
      packet p;
      int state;
      int count;
      int rsts;
      logic [31:0] value;
      watchdog_limit = 3ms;
      bring_up(1);

      // R1: ONE BYTE FREE IN A 1 KB REGION
      full = add_peer("full", 32'h0A00_000A, 16'd43000, 16'd100, 0);
      full.segment_size = 341;
      socket_setup(0, 16'd100, 0, 1, 1, 1, 400);
      open_passive(0, full);

      // a segment inside the window but past RCV_NXT is not taken
      p = craft(full, TCP_ACK | TCP_PSH, full.iss + 1 + 5, full.rcv_nxt, 10, 60);
      count = full.segments_in;
      full.snd_max = full.iss + 1 + 15;
      wire_send(p);
      wait_segment(full, count + 1, 80us);
      check(full.last_in != null && full.last_in.ack == full.iss + 1,
            $sformatf("out-of-order segment answered with %s", full.last_in == null ? "nothing" : full.last_in.text()));
      expect_rx_wr_ptr(0, 0, "out-of-order segment");
      full.snd_max = full.iss + 1;

      stream(full, 1023, 61);
      wait_acked(full, 1023, 200us);
      expect_rx_wr_ptr(0, 1023, "1023 bytes in");
      full.hold_data = 1'b1;
      stream(full, 200, 61);
      full.snd_max = full.iss + 1 + 1025;      // covers the crafted segments below

      // a duplicate of the last segment
      p = craft(full, TCP_ACK | TCP_PSH, full.iss + 1 + 682, full.rcv_nxt);
      for (int i = 682; i < 1023; i++) p.payload.push_back(full.tx_data[i]);
      count = full.segments_in;
      wire_send(p);
      wait_segment(full, count + 1, 80us);
      check(full.last_in != null && full.last_in.ack == full.iss + 1 + 1023 && full.last_in.window == 16'd1,
            $sformatf("duplicate answered with %s", full.last_in == null ? "nothing" : full.last_in.text()));
      expect_rx_wr_ptr(0, 1023, "duplicate");

      // new data that does not fit the one free byte
      p = craft(full, TCP_ACK | TCP_PSH, full.iss + 1 + 1023, full.rcv_nxt);
      for (int i = 1023; i < 1123; i++) p.payload.push_back(full.tx_data[i]);
      count = full.segments_in;
      wire_send(p);
      wait_segment(full, count + 1, 80us);
      check(full.last_in != null && full.last_in.ack == full.iss + 1 + 1023,
            $sformatf("oversized segment answered with %s", full.last_in == null ? "nothing" : full.last_in.text()));
      expect_rx_wr_ptr(0, 1023, "oversized segment");

      // a one-byte probe fits exactly, the next finds the window shut
      p = craft(full, TCP_ACK, full.iss + 1 + 1023, full.rcv_nxt);
      p.payload.push_back(full.tx_data[1023]);
      count = full.segments_in;
      wire_send(p);
      wait_segment(full, count + 1, 80us);
      expect_rx_wr_ptr(0, 1024, "probe into the last byte");
      check(full.last_in != null && full.last_in.ack == full.iss + 1 + 1024 && full.last_in.window == 16'd0,
            $sformatf("last byte answered with %s", full.last_in == null ? "nothing" : full.last_in.text()));
      p = craft(full, TCP_ACK, full.iss + 1 + 1024, full.rcv_nxt);
      p.payload.push_back(full.tx_data[1024]);
      count = full.segments_in;
      wire_send(p);
      wait_segment(full, count + 1, 80us);
      expect_rx_wr_ptr(0, 1024, "probe into a zero window");
      check(full.last_in != null && full.last_in.ack == full.iss + 1 + 1024 && full.last_in.window == 16'd0,
            $sformatf("zero-window probe answered with %s", full.last_in == null ? "nothing" : full.last_in.text()));
      p = craft(full, TCP_ACK | TCP_PSH, full.iss + 1 + 341, full.rcv_nxt);
      for (int i = 341; i < 682; i++) p.payload.push_back(full.tx_data[i]);
      wire_send(p);
      #30us;
      expect_rx_wr_ptr(0, 1024, "duplicate into a zero window");

      // the unread kilobyte byte for byte, then the rest of the stream
      host_receive(0);
      compare_streams(0, full, 1'b0);
      check(host_rx[0].size() == 1024, $sformatf("host read %0d bytes, expected 1024", host_rx[0].size()));
      full.snd_nxt = full.iss + 1 + 1024;
      full.snd_una = full.iss + 1 + 1024;
      full.snd_max = full.snd_nxt;
      full.hold_data = 1'b0;
      drain(0, full, 300us);

      // R5: TWO CLIENTS ON ONE PORT AND A LISTENER KEPT OPEN
      client_a = add_peer("client-a", 32'h0A00_000B, 16'd43001, 16'd80, 1);
      client_b = add_peer("client-b", 32'h0A00_000C, 16'd43002, 16'd80, 2);
      client_c = add_peer("client-c", 32'h0A00_000D, 16'd43003, 16'd80, 3);
      socket_setup(1, 16'd80, 2, 1, 3, 1, 400);
      socket_setup(2, 16'd80, 4, 1, 5, 1, 400);
      socket_setup(3, 16'd80, 6, 1, 7, 1, 400);
      open_passive(1, client_a);
      command(2, CMD_LISTEN);
      command(3, CMD_LISTEN, 1'b1);
      client_b.connect($realtime);
      expect_state(2, ST_ESTABLISHED, 100us, "second client on port 80");
      command(3, CMD_LISTEN);
      stream(client_a, 1500, 62);
      stream(client_b, 1500, 63);
      host_send(1, pattern(64, 0, 700));
      host_send(2, pattern(65, 0, 700));
      drain(1, client_a, 400us);
      drain(2, client_b, 400us);
      socket_state(3, state);
      check(state == ST_LISTEN, $sformatf("listener on port 80 in state %0d after two clients' data", state));
      client_c.connect($realtime);
      expect_state(3, ST_ESTABLISHED, 100us, "third client to the kept listener");
      sreg_read(3, S_REMOTE_IP, value);
      check(value == client_c.ip, $sformatf("listener took a SYN from %s", ip_text(value)));

      // S1: RST RULES OF THE RESPONDER
      stranger = add_peer("stranger", 32'h0A00_000E, 16'd43004, 16'd4444, 4);
      stranger.silent = 1'b1;
      counter(CNT_RSTS_SENT, rsts);
      count = stray_tcp.size();
      wire_send(craft(stranger, TCP_RST, 32'h1234_5678, 0));
      wire_send(craft(stranger, TCP_RST | TCP_ACK, 32'h1234_5678, 32'h0BAD_F00D));
      begin
        // a RST that matches only the listener on port 80
        packet to_listener;
        to_listener = craft(stranger, TCP_RST, 32'h2234_5678, 0);
        to_listener.dst_port = 16'd80;
        wire_send(to_listener);
      end
      #40us;
      check(stranger.segments_in == 0 && stray_tcp.size() == count, "an unmatched RST drew a reply");
      counter(CNT_RSTS_SENT, value);
      check(int'(value) == rsts, $sformatf("RSTS_SENT moved from %0d to %0d for RSTs", rsts, value));
      socket_state(3, state);
      check(state == ST_ESTABLISHED, $sformatf("socket 3 in state %0d after a stray RST", state));

      // an unmatched segment with ACK draws RST at its ACK, one without ACK a RST-ACK
      wire_send(craft(stranger, TCP_ACK | TCP_PSH, 32'h3000_0000, 32'h4000_0000, 10));
      wait_segment(stranger, 1, 40us);
      if (stranger.last_in != null) begin
        p = stranger.last_in;
        check(p.flags == TCP_RST && p.seq == 32'h4000_0000 && p.src_port == 16'd4444 && p.dst_port == stranger.port,
              $sformatf("RST for an unmatched ACK: %s", p.text()));
      end
      begin
        packet syn;
        syn = craft(stranger, TCP_SYN, 32'h5000_0000, 0);
        syn.mss_option = 1460;
        wire_send(syn);
      end
      wait_segment(stranger, 2, 40us);
      if (stranger.segments_in >= 2) begin
        p = stranger.last_in;
        check(p.flags == (TCP_RST | TCP_ACK) && p.ack == 32'h5000_0001 && p.seq == 32'h0,
              $sformatf("RST for an unmatched SYN: %s", p.text()));
      end
      counter(CNT_RSTS_SENT, value);
      check(int'(value) == rsts + 2, $sformatf("RSTS_SENT reads %0d after two RSTs", value));

      // two unmatched segments while the builder waits for ring room: each RST answers its own
      begin
        tcp_peer late_ack;
        tcp_peer late_syn;
        packet syn;
        late_ack = add_peer("stranger-ack", 32'h0A00_000F, 16'd43005, 16'd4445, 5);
        late_syn = add_peer("stranger-syn", 32'h0A00_0010, 16'd43006, 16'd4446, 6);
        late_ack.silent = 1'b1;
        late_syn.silent = 1'b1;
        host_write(1, pattern(64, host_tx[1].size(), 1000));
        host_write(2, pattern(65, host_tx[2].size(), 1000));
        sreg_write(1, S_CMD, CMD_SEND);
        sreg_write(2, S_CMD, CMD_SEND);
        wire_send(craft(late_ack, TCP_ACK | TCP_PSH, 32'h6000_0000, 32'h6100_0000, 10));
        syn = craft(late_syn, TCP_SYN, 32'h7000_0000, 0);
        syn.mss_option = 1460;
        wire_send(syn);
        drain(1, client_a, 300us);
        drain(2, client_b, 300us);
        wait_segment(late_ack, 1, 200us);
        #20us;
        // the interface leaves open whether a busy responder answers the second
        check(late_ack.segments_in == 1 && late_ack.last_in.flags == TCP_RST && late_ack.last_in.seq == 32'h6100_0000,
              $sformatf("RST for an unmatched ACK behind a full ring: %s", late_ack.last_in == null ? "none" : late_ack.last_in.text()));
        check(late_syn.segments_in == 0
              || (late_syn.segments_in == 1 && late_syn.last_in.flags == (TCP_RST | TCP_ACK) && late_syn.last_in.ack == 32'h7000_0001),
              $sformatf("RST for an unmatched SYN behind a full ring: %s", late_syn.last_in == null ? "none" : late_syn.last_in.text()));
        counter(CNT_RSTS_SENT, value);
        check(int'(value) == rsts + 3 + late_syn.segments_in, $sformatf("RSTS_SENT reads %0d after %0d RSTs", value,
                                                                         3 + late_syn.segments_in));
      end
      counter(CNT_RX_UNMATCHED, value);
      check(value >= 4, $sformatf("RX_UNMATCHED reads %0d after four unmatched segments", value));

      // RECEIVE ERRORS: each frame dropped, counted once and answered by nothing
      begin
        int fcs_errors;
        int ip_errors;
        int tcp_errors;
        int frames;
        int replies;
        int segments;
        logic [31:0] rcv_nxt;
        bytes_t frame;
        counter(CNT_RX_FCS_ERRORS, fcs_errors);
        counter(CNT_RX_IP_ERRORS, ip_errors);
        counter(CNT_RX_TCP_ERRORS, tcp_errors);
        counter(CNT_RX_FRAMES, frames);
        sreg_read(3, S_RCV_NXT, rcv_nxt);
        replies = icmp_replies.size();
        segments = client_c.segments_in;
        phy.send(echo_request(host_mac(9), 32'h0A00_0063, 900, 18).build(), 12, 1'b1);
        phy.send(echo_request(host_mac(9), 32'h0A00_0063, 901, 18).build(), 12, 1'b0, 30);
        frame = echo_request(host_mac(9), 32'h0A00_0063, 902, 18).build();
        while (frame.size() > 59) void'(frame.pop_back());
        phy.send(frame);
        phy.send(echo_request(host_mac(9), 32'h0A00_0063, 903, 1473).build());
        p = echo_request(host_mac(9), 32'h0A00_0063, 904, 18);
        p.bad_ip_checksum = 1'b1;
        phy.send(p.build());
        p = craft(client_c, TCP_ACK | TCP_PSH, client_c.snd_nxt, client_c.rcv_nxt, 20, 70);
        p.bad_l4_checksum = 1'b1;
        phy.send(p.build());
        phy.send(cut_tcp_header(client_c));
        wait_wire_idle(300us);
        #20us;
        expect_counter(CNT_RX_FCS_ERRORS, "RX_FCS_ERRORS after a bad FCS, RX_ER, 63 and 1519 bytes", fcs_errors + 4, fcs_errors + 4);
        expect_counter(CNT_RX_IP_ERRORS, "RX_IP_ERRORS after a bad header checksum", ip_errors + 1, ip_errors + 1);
        // the interface leaves open whether a datagram that ends inside the TCP header counts as a checksum error
        expect_counter(CNT_RX_TCP_ERRORS, "RX_TCP_ERRORS after a bad TCP checksum and a cut TCP header", tcp_errors + 1,
                       tcp_errors + 2);
        expect_counter(CNT_RX_FRAMES, "RX_FRAMES after three frames with a good FCS", frames + 3, frames + 3);
        check(icmp_replies.size() == replies, $sformatf("%0d echo replies to bad frames", icmp_replies.size() - replies));
        expect_rx_wr_ptr(3, 0, "segment with a bad TCP checksum");
        sreg_read(3, S_RCV_NXT, value);
        check(value == rcv_nxt, $sformatf("RCV_NXT moved from %08h to %08h on a bad TCP checksum", rcv_nxt, value));
        check(client_c.segments_in == segments || client_c.last_in.ack == rcv_nxt,
              "a segment with a bad TCP checksum was acknowledged");
        p = echo_request(host_mac(9), 32'h0A00_0063, 905, 18);
        wire_send(p);
        wait_replies(replies + 1, 60us);
        check(icmp_replies.size() == replies + 1, "no echo reply after the bad frames");
        if (icmp_replies.size() > replies) check_echo_reply(icmp_replies[replies], p);
      end
    endtask

    // An IPv4 datagram to the chip with 24 bytes of options, whose TCP header
    // ends after its first 2 bytes. In the 60-byte frame the last word that
    // the parser takes holds the first TCP header word and no later one.
    function bytes_t cut_tcp_header(input tcp_peer peer);
      bytes_t frame;
      logic [15:0] checksum;
      put48(frame, chip_mac);
      put48(frame, peer.mac);
      put16(frame, 16'h0800);
      frame.push_back(8'h4B);
      frame.push_back(TOS);
      put16(frame, 16'd46);
      put16(frame, 16'h0000);
      put16(frame, 16'h4000);
      frame.push_back(TTL);
      frame.push_back(8'd6);
      put16(frame, 16'h0000);
      put32(frame, peer.ip);
      put32(frame, chip_ip);
      repeat (24) frame.push_back(8'h01);
      checksum = ~ones_fold(ones_add(32'h0, frame, 14, 44));
      frame[24] = checksum[15:8];
      frame[25] = checksum[7:0];
      put16(frame, peer.port);
      while (frame.size() < 60) frame.push_back(8'h00);
      return frame;
    endfunction

    task automatic wait_acked(input tcp_peer peer, input int count, input realtime limit);
      realtime start;
      start = $realtime;
      while (peer.data_acked() < count && $realtime - start < limit) #(2us);
      check(peer.data_acked() >= count, $sformatf("%s: %0d of %0d bytes acknowledged", peer.name, peer.data_acked(), count));
    endtask

    // ---------------------------------------------------------------------------
    // review_spi: R2, R3, R4, R9 and S2 at 33 MHz in quad mode
    // ---------------------------------------------------------------------------
    task automatic test_review_spi();
      bytes_t data;
      bytes_t expected;
      bytes_t got;
      logic [7:0] status;
      logic [31:0] value;
      tcp_peer sender;
      tcp_peer big;
      int replies;
      int frames_before;
      realtime line_end;
      watchdog_limit = 3ms;

      // R2: FIRST TRANSFER 3 US AFTER RST_N
      phy.mii_clocks_on = 1'b1;
      phy.rmii_clock_on = 1'b0;
      pin_reset(2.5us);
      host.last_cs_rise = $realtime;
      host.cs_high = 3us;
      spi_read(REG_ID, 4, data, status);
      host.cs_high = 50ns;
      check(status == 8'hA5 && get32(data, 0) >> 8 == 32'h4D5401,
            $sformatf("first READ 3 us after rst_n: status %02h, ID %08h", status, get32(data, 0)));
      configure_chip(1, 1'b0, 125);

      // R2 AND S2: TRANSFERS ACROSS A CORE RESET
      spi_write(SOCKET_BUFFER + 24'h400, pattern(70, 0, 64));
      reg_write(REG_RESET, 32'h1);
      expect_ready = 1'b0;
      // a read that starts in the reset and ends after it
      host.read(SOCKET_BUFFER + 24'h400, 60, got, status);
      check(status == 8'h25, $sformatf("READ across the end of a core reset answered %02h", status));
      foreach (got[i]) if (got[i] != 8'h25) begin
        fail($sformatf("READ across a core reset returned %02h at byte %0d, not 25", got[i], i));
        break;
      end
      // a write that starts in the reset and ends after it
      reg_write(REG_RESET, 32'h1);
      host.write(SOCKET_BUFFER + 24'h400, pattern(71, 0, 64));
      // polls until ready; the transfer after the first A5 is the first allowed
      status_poll(20us, status);
      check(status == 8'hA5, "STATUS never reads A5 after a core reset");
      expect_ready = 1'b1;
      spi_read(SOCKET_BUFFER + 24'h400, 64, got, status);
      check(status == 8'hA5, $sformatf("first READ after a core reset answered %02h", status));
      check(same_bytes(got, pattern(70, 0, 64)), "a WRITE across the end of a core reset changed the buffer");
      reg_read(REG_IRQ_STATUS, value);
      check(value[1], $sformatf("IRQ_STATUS %08h lacks the core reset bit", value));
      reg_read(REG_IP, value);
      check(value == chip_ip, $sformatf("IP reads %08h after a core reset", value));

      // S2: CS FALLS A FEW SCLK CYCLES BEFORE A CORE RESET ENDS
      // A poll that spans the end of the reset must read 25 in every byte.
      data.delete();
      data.push_back(SPI_STATUS);
      s2_transfer_at_reset_end(data, STATUS_DUMMY_CYCLES, 32, got);
      foreach (got[i]) if (got[i] != 8'h25) begin
        fail($sformatf("STATUS whose CS fell before the end of a core reset read %02h in byte %0d", got[i], i));
        break;
      end
      // The bytes repeat a WRITE of 02 10 02 10 to 100210 in each of the four
      // nibble phases, so a decode that starts on any edge after the CS fall
      // finds that WRITE in one of the four transfers.
      spi_write(SOCKET_BUFFER + 24'h200, pattern(72, 0, 64));
      for (int phase = 0; phase < 4; phase++) begin
        logic [15:0] nibbles;
        nibbles = 16'h0210;
        nibbles = {nibbles, nibbles} >> (16 - 4 * phase);
        data.delete();
        repeat (16) begin
          data.push_back(nibbles[15:8]);
          data.push_back(nibbles[7:0]);
        end
        s2_transfer_at_reset_end(data, 0, 0, got);
      end
      spi_read(SOCKET_BUFFER + 24'h200, 64, got, status);
      check(status == 8'hA5 && same_bytes(got, pattern(72, 0, 64)),
            "a transfer whose CS fell before the end of a core reset wrote the socket buffer");

      // R3: WRITES OF 1 TO 9 BYTES, CS 2 NS AFTER THE LAST EDGE
      host.cs_lag = 2.0ns;
      for (int length = 1; length <= 9; length++) begin
        for (int offset = 0; offset < 8; offset += 3) begin
          logic [23:0] address;
          address = SOCKET_BUFFER + 24'h800 + 24'(16 * length + offset);
          spi_write(address, pattern(80 + length, offset, length));
          host.cs_lag = 15.152ns;
          spi_read(address, length, got, status);
          host.cs_lag = 2.0ns;
          check(same_bytes(got, pattern(80 + length, offset, length)),
                $sformatf("%0d-byte write at offset %0d with an early CS rise reads back wrong", length, offset));
        end
      end
      // chip registers take byte enables
      reg_write(REG_GATEWAY, 32'h0A00_0001);
      data.delete();
      data.push_back(8'hC0);
      spi_write(REG_GATEWAY, data);
      host.cs_lag = 15.152ns;
      reg_read(REG_GATEWAY, value);
      check(value == 32'hC000_0001, $sformatf("1-byte write to GATEWAY reads back %08h", value));
      reg_write(REG_GATEWAY, GATEWAY_IP);

      // a 1460-byte payload ending mid-word, sent as one segment
      sender = add_peer("sender", 32'h0A00_000A, 16'd44000, 16'd110, 0);
      socket_setup(0, 16'd110, 0, 2, 2, 2, 2000);
      open_passive(0, sender);
      host.cs_lag = 2.0ns;
      data = pattern(90, 0, 1460);
      spi_write(SOCKET_BUFFER + 24'(tx_base[0]), data);
      host.cs_lag = 15.152ns;
      foreach (data[i]) host_tx[0].push_back(data[i]);
      tx_wr_ptr[0] = 16'd1460;
      sreg_write(0, S_TX_WR_PTR, 32'd1460);
      sreg_write(0, S_CMD, CMD_SEND);
      spi_read(SOCKET_BUFFER + 24'(tx_base[0]) + 24'd1448, 12, got, status);
      expected.delete();
      for (int i = 1448; i < 1460; i++) expected.push_back(data[i]);
      check(same_bytes(got, expected), "the last word of a 1460-byte write reads back wrong");
      wait_peer_bytes(sender, 1460, 300us);
      compare_streams(0, sender, 1'b1);

      // R4: READS CUT IN THE DUMMY CYCLES AND MID-WORD, TO ANOTHER SOCKET
      spi_write(SOCKET_BUFFER + 24'h1000, pattern(91, 0, 48));
      spi_write(SOCKET_BUFFER + 24'h1400, pattern(92, 0, 48));
      for (int cut = 8; cut <= 40; cut++) begin
        logic [23:0] first_address;
        logic [23:0] next_address;
        int first_id;
        int next_id;
        first_id = cut % 2 == 0 ? 91 : 92;
        next_id = cut % 2 == 0 ? 92 : 91;
        first_address = SOCKET_BUFFER + (cut % 2 == 0 ? 24'h1000 : 24'h1400) + 24'(cut % 8);
        next_address = SOCKET_BUFFER + (cut % 2 == 0 ? 24'h1400 : 24'h1000) + 24'(cut % 5);
        u_read_cut(first_address, cut);
        spi_read(next_address, 24, got, status);
        check(status == 8'hA5 && same_bytes(got, pattern(next_id, cut % 5, 24)),
              $sformatf("read after one cut at cycle %0d returns stale bytes", cut));
      end

      // READS WHOSE DATA IS LATE
      // At 200 MHz the 20 dummy cycles end before the first line can arrive,
      // so the chip answers not ready and repeats 25 to the end. Each such
      // read starts one byte before a line end and runs over many lines. The
      // retry at 33 MHz must return the data whole, over more lines than the
      // prefetch FIFO holds.
      spi_write(SOCKET_BUFFER + 24'h1800, pattern(94, 0, 256));
      for (int offset = 7; offset < 32; offset += 8) begin
        host.lock();
        host.half_period = 2.5ns;
        host.hold = 1.0ns;
        host.read(SOCKET_BUFFER + 24'h1800 + 24'(offset), 64, got, status);
        host.half_period = 15.152ns;
        host.hold = 2.5ns;
        host.unlock();
        check(status == 8'h25, $sformatf("READ at 200 MHz from offset %0d answered %02h, not 25", offset, status));
        foreach (got[i]) if (got[i] != 8'h25) begin
          fail($sformatf("READ at 200 MHz from offset %0d returned %02h at byte %0d, not 25", offset, got[i], i));
          break;
        end
        spi_read(SOCKET_BUFFER + 24'h1800 + 24'(offset), 96, got, status);
        check(status == 8'hA5 && same_bytes(got, pattern(94, offset, 96)),
              $sformatf("retry at 33 MHz from offset %0d after a late read: status %02h", offset, status));
      end

      // A LATE READ WITH AN OLD LINE OF THE SAME TAG IN THE FIFO
      // The transfer tag has three bits, so the eighth transfer after a read
      // carries that read's tag again. A read from another region leaves its
      // lines in the prefetch FIFO. After 0 to 7 STATUS transfers a late
      // read and a read at 33 MHz follow, and the last must return its own
      // line. The late read runs at 500 MHz so that its bytes pass line ends
      // before its first line can arrive.
      spi_write(SOCKET_BUFFER + 24'h1900, pattern(95, 0, 256));
      for (int statuses = 0; statuses < 8; statuses++) begin
        for (int late_bytes = 2; late_bytes <= 34; late_bytes += 8) begin
          logic [7:0] ignored;
          spi_read(SOCKET_BUFFER + 24'h1900 + 24'(8 * statuses), 8, got, status);
          check(status == 8'hA5 && same_bytes(got, pattern(95, 8 * statuses, 8)),
                $sformatf("read that fills the FIFO before %0d STATUS transfers: status %02h", statuses, status));
          host.lock();
          repeat (statuses) host.status(ignored);
          host.half_period = 1.0ns;
          host.hold = 0.4ns;
          host.read(SOCKET_BUFFER + 24'h1800 + 24'(8 * statuses + 7), late_bytes, got, status);
          host.half_period = 15.152ns;
          host.hold = 2.5ns;
          host.unlock();
          check(status == 8'h25, $sformatf("late read after %0d STATUS transfers answered %02h, not 25", statuses, status));
          spi_read(SOCKET_BUFFER + 24'h1880 + 24'(4 * statuses), 24, got, status);
          check(status == 8'hA5 && same_bytes(got, pattern(94, 128 + 4 * statuses, 24)),
                $sformatf("read after a late read of %0d bytes after %0d STATUS transfers returns other bytes",
                          late_bytes, statuses));
        end
      end

      // socket registers of different sockets
      socket_setup(5, 16'd5555, 10, 1, 11, 1, 100);
      socket_setup(6, 16'd6666, 12, 1, 13, 1, 100);
      for (int cut = 20; cut <= 36; cut += 4) begin
        u_read_cut(sreg(5, S_LOCAL_PORT), cut);
        sreg_read(6, S_LOCAL_PORT, value);
        check(value == 32'd6666, $sformatf("LOCAL_PORT of socket 6 reads %0d after a cut read of socket 5", value));
      end

      // R9: HOST READS OF A SOCKET WHILE A MAXIMUM SEGMENT IS WRITTEN INTO IT
      big = add_peer("big", 32'h0A00_000B, 16'd44001, 16'd111, 1);
      socket_setup(1, 16'd111, 4, 4, 8, 1, 2000);
      open_passive(1, big);
      stream(big, 1460, 93);
      wait_acked(big, 1460, 300us);
      host_receive(1);
      compare_streams(1, big, 1'b0);
      frames_before = phy.rx_start_times.size();
      stream(big, 1460, 93);
      do begin
        while (phy.rx_start_times.size() == frames_before) #(20ns);
        frames_before = phy.rx_start_times.size();
      end while (phy.rx_length < 1514);

      // The segment is parsed once its FCS has arrived. Short reads of data
      // already taken run back to back from 2 us before the end of this
      // frame on the line to 8 us after it, so that several requests fall
      // inside the parse of its 1460 bytes.
      line_end = phy.rx_start_times[frames_before - 1] + 2 * (phy.rx_length + 12) * phy.mii_rx_period;
      if (line_end - 2us > $realtime) #(line_end - 2us - $realtime);
      replies = 0;
      while ($realtime < line_end + 8us) begin
        int offset;
        offset = 8 * (replies % 16);
        spi_read(SOCKET_BUFFER + 24'(rx_base[1] + offset), 8, got, status);
        expected.delete();
        for (int i = 0; i < 8; i++) expected.push_back(big.tx_data[offset + i]);
        check(status == 8'hA5 && same_bytes(got, expected),
              $sformatf("read %0d, ending %0.2f us after the segment's frame, answered %02h", replies,
                        ($realtime - line_end) / 1us, status));
        replies++;
      end
      sreg_read(1, S_RX_RD_PTR, value);
      check(value == 32'd1460, $sformatf("RX_RD_PTR reads %0d after the segment write", value));
      drain(1, big, 300us);
      check(not_ready_count == 0, $sformatf("%0d not-ready answers to reads outside core resets", not_ready_count));
      s2_sweep();
    endtask

    // S2 SWEEP
    // The fall of CS is stepped across the edge E0 at which the core leaves
    // a reset. The flag clears at the next edge, E0 + 8 ns, if CS is high
    // there. Each step is a STATUS and, after a reset of its own, a WRITE of
    // 12 34 to 000010, each ignored or taken whole. Offsets are odd in ns,
    // so that no fall of CS meets a clk_sys edge.
    localparam int S2_SWEEP_FIRST = -11;
    localparam int S2_SWEEP_LAST = 15;
    localparam int S2_SWEEP_STATUS_BYTES = 8;

    // Starts a core reset with a write placed on a clk_sys edge, and returns
    // E0. The core leaves reset at the first edge after the latest end that
    // the interface allows for the write's CS rise.
    task automatic reset_from_edge(output realtime reset_end);
      realtime start;
      if ($realtime < host.last_cs_rise + host.cs_high) #(host.last_cs_rise + host.cs_high - $realtime);
      @(posedge sense.clk_sys);
      start = $realtime;
      host.write(REG_RESET, word_bytes(32'h1));
      reset_end = start + period_ns * 1ns * $ceil((reset_end_after(host.last_cs_rise) - start) / (period_ns * 1ns));
    endtask

    task automatic s2_sweep();
      bytes_t command_byte;
      bytes_t written;
      bytes_t kept;
      bytes_t got;
      logic [7:0] status;
      realtime reset_end;

      command_byte.push_back(SPI_STATUS);
      written.push_back(8'h12);
      written.push_back(8'h34);
      kept.push_back(chip_mac[47:40]);
      kept.push_back(chip_mac[39:32]);

      for (int offset = S2_SWEEP_FIRST; offset <= S2_SWEEP_LAST; offset += 2) begin
        bit taken;
        bit whole;
        string text;
        taken = offset > 8;

        // STATUS
        host.lock();
        reset_from_edge(reset_end);
        host.cs_high = reset_end + offset * 1ns - host.last_cs_rise;
        host.run(command_byte, STATUS_DUMMY_CYCLES, S2_SWEEP_STATUS_BYTES, got);
        host.cs_high = 50ns;
        host.unlock();
        text = "";
        whole = got.size() == S2_SWEEP_STATUS_BYTES;
        foreach (got[i]) begin
          text = {text, $sformatf(" %02h", got[i])};
          if (got[i] != (taken ? STATUS_READY : STATUS_NOT_READY)) whole = 1'b0;
        end
        check(whole, $sformatf("STATUS with CS falling %0d ns from the end of a core reset read%s", offset, text));
        status_poll(20us, status);
        check(status == STATUS_READY, "STATUS never reads A5 after a core reset");

        // WRITE
        host.lock();
        reset_from_edge(reset_end);
        host.cs_high = reset_end + offset * 1ns - host.last_cs_rise;
        host.write(REG_MAC_HI, written);
        host.cs_high = 50ns;
        host.unlock();
        status_poll(20us, status);
        check(status == STATUS_READY, "STATUS never reads A5 after a core reset");
        spi_read(REG_MAC_HI, 2, got, status);
        check(same_bytes(got, taken ? written : kept),
              $sformatf("WRITE of 12 34 to 000010 with CS falling %0d ns from the end of a core reset left %02h %02h",
                        offset, got[0], got[1]));
        spi_write(REG_MAC_HI, kept);
      end
    endtask

    // S2 TRANSFER
    // The reset write starts on a clk_sys edge, so the reset ends on the same
    // SCLK edge of the next transfer in every call. That transfer's CS falls
    // four SCLK cycles before the earliest end the interface allows (256
    // core cycles after the CS rise).
    task automatic s2_transfer_at_reset_end(input bytes_t host_bytes, input int dummy, input int count,
                                            output bytes_t got);
      logic [7:0] status;
      host.lock();
      @(posedge sense.clk_sys);
      host.write(REG_RESET, word_bytes(32'h1));
      host.cs_high = 256 * period_ns * 1ns - 8 * host.half_period;
      host.run(host_bytes, dummy, count, got);
      host.cs_high = 50ns;
      host.unlock();
      status_poll(20us, status);
      check(status == 8'hA5, "STATUS never reads A5 after a core reset");
    endtask

    // A READ raised at the given cycle; its answer is not judged
    task automatic u_read_cut(input logic [23:0] address, input int cut);
      bytes_t got;
      logic [7:0] status;
      host.lock();
      host.read(address, 16, got, status, cut);
      host.unlock();
    endtask

    function bit same_bytes(input bytes_t a, input bytes_t b);
      if (a.size() != b.size()) return 1'b0;
      foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
      return 1'b1;
    endfunction

    // ---------------------------------------------------------------------------
    // speed10: 10 Mb/s on MII, then on RMII
    // ---------------------------------------------------------------------------
    task automatic test_speed10();
      tcp_peer slow_client;
      packet request;
      int replies;
      int first;
      int longest;
      realtime cs_rise;
      realtime done_at;
      watchdog_limit = 6ms;
      phy.mii_clocks_on = 1'b1;
      phy.rmii_clock_on = 1'b1;
      phy.rmii = 1'b0;
      phy.speed_10 = 1'b1;
      pin_reset(2.5us);
      wait_ready_after_pin_reset();
      configure_chip(1, 1'b1, 125);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_MASK, 32'h4);
      add_arp_host(32'h0A00_000A, host_mac(0));

      slow_client = add_peer("client-10", 32'h0A00_000A, 16'd45000, 16'd120, 0);
      slow_client.rto = 2ms;
      socket_setup(0, 16'd120, 0, 1, 2, 2, 3000);
      open_passive(0, slow_client);
      stream(slow_client, 100, 95);

      // SWITCH TO RMII DURING A MAXIMUM FRAME
      // A 1460-byte segment and a 40-byte one wait in the ring. Both must leave
      // whole on MII, and the switch ends only after them.
      host_send(0, pattern(96, 0, 1500));
      while (!(phy.tx_busy && $realtime - phy.tx_start_times[phy.tx_start_times.size() - 1] > 200us)) #(1us);
      longest = phy.tx_start_times.size() - 1;
      reg_write(REG_CONTROL, {27'h0, 1'b1, 2'b00, 2'd2});
      cs_rise = $realtime;
      first = phy.tx_start_times.size();
      wait_switch_end(0, 3ms, done_at);
      phy.rmii = 1'b1;
      note($sformatf("switch to RMII at 10 Mb/s took %0.1f us, %0d frames left after the write", (done_at - cs_rise) / 1us,
                     phy.tx_start_times.size() - first));
      check(phy.tx_lengths.size() > longest && phy.tx_lengths[longest] == 1518,
            $sformatf("the frame on the line at the switch left as %0d bytes, not 1518",
                      phy.tx_lengths.size() > longest ? phy.tx_lengths[longest] : 0));
      begin
        bit second_whole;
        second_whole = 1'b0;
        for (int i = longest + 1; i < phy.tx_lengths.size(); i++) begin
          if (phy.tx_lengths[i] == 98 && phy.tx_end_times[i] < done_at) second_whole = 1'b1;
        end
        check(second_whole, "the 40-byte segment queued behind the maximum frame did not leave before the switch ended");
      end
      check(phy.cut_frames == 0, $sformatf("%0d frames cut by the switch", phy.cut_frames));
      check(phy.tx_min_gap_bits >= 96, $sformatf("gap of %0d bit times at 10 Mb/s", phy.tx_min_gap_bits));
      check_switch_frames(0, first, cs_rise, done_at - 2.0 * period_ns * 1ns, 1'b1);
      check_switch_status(0, 2);

      // RMII AT 10 Mb/s
      replies = icmp_replies.size();
      request = echo_request(host_mac(0), 32'h0A00_000A, 40, 18);
      wire_send(request);
      wait_replies(replies + 1, 300us);
      check(icmp_replies.size() == replies + 1, "no echo reply on RMII at 10 Mb/s");
      if (icmp_replies.size() > replies) check_echo_reply(icmp_replies[replies], request);
      stream(slow_client, 60, 95);
      host_send(0, pattern(96, 1500, 40));
      drain(0, slow_client, 1500us);
    endtask

    // The peer stops, and its frames not yet on the line are dropped
    function void silence(input tcp_peer peer);
      peer.silent = 1'b1;
      peer.outbox.delete();
      phy.flush();
    endfunction

    // ---------------------------------------------------------------------------
    // resets: each reset alone in traffic, the first access after each, all together
    // ---------------------------------------------------------------------------
    // Time from CS fall to CS rise of a 4-byte register write
    function realtime write_duration();
      return host.cs_lead + 15.0 * 2.0 * host.half_period + host.cs_lag;
    endfunction

    // Writes RESET so that CS rises at the given time
    task automatic reset_at(input logic [2:0] which, input realtime cs_rise);
      realtime start;
      start = cs_rise - write_duration();
      if (start > $realtime) #(start - $realtime);
      else fail($sformatf("reset write for %0.3f us started late", cs_rise / 1us));
      reg_write(REG_RESET, {29'h0, which});
    endtask

    // Earliest time at which the spec has every soft reset over, from the CS rise
    function realtime reset_end_after(input realtime cs_rise);
      return cs_rise + (10 + 256) * period_ns * 1ns;
    endfunction

    // End of the frame now starting on the line
    function realtime frame_end_of(input int length);
      return phy.rx_start_times[phy.rx_start_times.size() - 1]
           + real'(2 * (8 + length + 4)) * phy.mii_rx_period;
    endfunction

    task automatic wait_long_frame(input int length);
      int seen;
      seen = phy.rx_start_times.size();
      while (!(phy.rx_busy && phy.rx_length == length && phy.rx_start_times.size() > seen)) #(20ns);
    endtask

    task automatic wait_line_quiet(input realtime quiet);
      realtime start;
      start = $realtime;
      while ($realtime - start < quiet) begin
        if (phy.rx_busy || phy.tx_busy || phy.rx_queue.size() > 0) start = $realtime;
        #(100ns);
      end
    endtask

    // An echo whose preamble starts in the first MAC clock cycles after a reset
    task automatic echo_after_reset(input realtime cs_rise, input int sequence_number, input string what);
      packet request;
      int replies;
      replies = icmp_replies.size();
      request = echo_request(host_mac(9), 32'h0A00_0063, sequence_number, 18);
      phy.send_at(request.build(), reset_end_after(cs_rise) + 3 * phy.mii_rx_period);
      wait_replies(replies + 1, 60us);
      check(icmp_replies.size() == replies + 1, $sformatf("%s: no answer to a frame in the first cycles after", what));
      if (icmp_replies.size() > replies) check_echo_reply(icmp_replies[replies], request);
    endtask

    task automatic test_resets();
      tcp_peer stream_peer;
      tcp_peer second;
      tcp_peer third;
      int drops_before;
      int value;
      logic [31:0] word;
      realtime cs_rise;
      int frames_before;
      watchdog_limit = 4ms;
      bring_up(1);
      add_arp_host(32'h0A00_0063, host_mac(9));

      stream_peer = add_peer("stream", 32'h0A00_000A, 16'd46000, 16'd130, 0);
      stream_peer.rto = 300us;
      socket_setup(0, 16'd130, 0, 8, 16, 2, 300);
      open_passive(0, stream_peer);
      stream(stream_peer, 3 * 1460, 101);
      host_send(0, pattern(102, 0, 1000));

      // MAC RECEIVE RESET 1 US AFTER A MAXIMUM FRAME, THE NEXT ON THE LINE (S3)
      counter(CNT_RX_RESET_DROPS, drops_before);
      wait_long_frame(1514);
      cs_rise = frame_end_of(1514) + 1us;
      reset_at(3'b100, cs_rise);
      spi_read(REG_ID, 4, data_scratch, status_scratch);
      check(status_scratch == 8'hA5, "SPI access right after a MAC receive reset refused");
      #3us;
      counter(CNT_RX_RESET_DROPS, value);
      check(value == drops_before + 2, $sformatf("MAC receive reset with one frame in the parser and one on the line: RX_RESET_DROPS moved by %0d, expected 2",
                                                 value - drops_before));
      drain(0, stream_peer, 1500us);

      // A FRAME IN THE FIRST CYCLES AFTER A MAC RECEIVE RESET
      wait_line_quiet(2us);
      counter(CNT_RX_RESET_DROPS, drops_before);
      cs_rise = $realtime + write_duration() + 100ns;
      fork
        echo_after_reset(cs_rise, 61, "MAC receive reset");
      join_none
      reset_at(3'b100, cs_rise);
      #80us;
      counter(CNT_RX_RESET_DROPS, value);
      check(value == drops_before, $sformatf("a MAC receive reset on a quiet line counted %0d drops", value - drops_before));

      // MAC TRANSMIT RESET IN A MAXIMUM FRAME
      phy.tolerate_cuts = 1'b1;
      frames_before = phy.cut_frames;
      host_send(0, pattern(102, 1000, 1460));
      while (!phy.tx_busy) #(20ns);
      #20us;
      reg_write(REG_RESET, 32'h2);
      spi_read(REG_ID, 4, data_scratch, status_scratch);
      check(status_scratch == 8'hA5, "SPI access right after a MAC transmit reset refused");
      #10us;
      phy.tolerate_cuts = 1'b0;
      check(phy.cut_frames == frames_before + 1, $sformatf("%0d frames cut by a MAC transmit reset in a frame", phy.cut_frames - frames_before));
      stream(stream_peer, 1000, 101);
      drain(0, stream_peer, 1000us);

      // CORE RESET IN TRAFFIC: NOTHING STALE AFTER IT (S4)
      stream(stream_peer, 2 * 1460, 101);
      host_send(0, pattern(102, 2460, 1200));
      wait_long_frame(1514);
      #30us;
      phy.tolerate_cuts = 1'b1;
      silence(stream_peer);
      reg_write(REG_RESET, 32'h1);
      cs_rise = $realtime;
      status_poll(20us, status_scratch);
      check(status_scratch == 8'hA5, "STATUS never reads A5 after a core reset in traffic");
      wait_line_quiet(1us);
      phy.tolerate_cuts = 1'b0;
      frames_before = phy.tx_count;
      reg_read(REG_IP, word);
      check(word == chip_ip, $sformatf("IP reads %08h after a core reset", word));
      reg_read(REG_TICK_DIV, word);
      check(word == 32'(tick_div), $sformatf("TICK_DIV reads %0d after a core reset", word));
      counter(CNT_RX_FRAMES, value);
      check(value > 0, "RX_FRAMES cleared by a core reset");
      reg_read(REG_IRQ_STATUS, word);
      check(word[1], $sformatf("IRQ_STATUS %08h lacks the core reset bit", word));
      socket_state(0, value);
      check(value == ST_CLOSED, $sformatf("socket 0 in state %0d after a core reset", value));
      #60us;
      check(phy.tx_count == frames_before, $sformatf("%0d frames sent after a core reset with no socket open", phy.tx_count - frames_before));
      for (int i = frames_before; i < phy.tx_count && i < phy.tx_start_times.size(); i++) begin
        note($sformatf("frame %0d left at %0.3f us, %0.3f us after the reset write", i, phy.tx_start_times[i] / 1us,
                       (phy.tx_start_times[i] - cs_rise) / 1us));
      end

      // A FRAME IN THE FIRST CYCLES AFTER A CORE RESET
      wait_line_quiet(2us);
      cs_rise = $realtime + write_duration() + 100ns;
      fork
        echo_after_reset(cs_rise, 62, "core reset");
      join_none
      reset_at(3'b001, cs_rise);
      #80us;

      // A NEW CONNECTION AFTER THE CORE RESET
      second = add_peer("second", 32'h0A00_000B, 16'd46001, 16'd131, 1);
      socket_setup(1, 16'd131, 16, 4, 20, 2, 300);
      open_passive(1, second);
      stream(second, 1500, 103);
      host_send(1, pattern(104, 0, 1000));
      drain(1, second, 600us);
      check(stream_peer.segments_in == stream_peer.segment_times.size(), "stale segment");

      // ALL THREE SOFT RESETS TOGETHER IN TRAFFIC
      stream(second, 1500, 103);
      host_send(1, pattern(104, 1000, 1000));
      #40us;
      phy.tolerate_cuts = 1'b1;
      silence(second);
      frames_before = second.segments_in;
      reg_write(REG_RESET, 32'h7);
      status_poll(20us, status_scratch);
      check(status_scratch == 8'hA5, "STATUS never reads A5 after all three resets");
      wait_line_quiet(1us);
      phy.tolerate_cuts = 1'b0;
      socket_state(1, value);
      check(value == ST_CLOSED, $sformatf("socket 1 in state %0d after all three resets", value));
      #20us;
      check(second.segments_in <= frames_before + 1, "segments after all three resets");
      third = add_peer("third", 32'h0A00_000C, 16'd46002, 16'd132, 2);
      socket_setup(2, 16'd132, 0, 4, 4, 2, 300);
      open_passive(2, third);
      stream(third, 1500, 105);
      host_send(2, pattern(106, 0, 800));
      drain(2, third, 400us);

      // RST_N AT ITS MINIMUM LENGTH IN TRAFFIC, THEN DURING A SOFT RESET
      stream(third, 1500, 105);
      #30us;
      silence(third);
      phy.tolerate_cuts = 1'b1;
      pin_reset(2us);
      wait_ready_after_pin_reset();
      phy.tolerate_cuts = 1'b0;
      reg_read(REG_IP, word);
      check(word == 32'h0, $sformatf("IP reads %08h after rst_n", word));
      reg_read(REG_TICK_DIV, word);
      check(word == 32'd125000, $sformatf("TICK_DIV reads %0d after rst_n", word));
      reg_read(REG_IRQ_STATUS, word);
      check(word == 32'h2, $sformatf("IRQ_STATUS reads %08h after rst_n", word));
      counter(CNT_RX_FRAMES, value);
      check(value == 0, $sformatf("RX_FRAMES reads %0d after rst_n", value));
      wait_line_quiet(2us);
      frames_before = phy.tx_count;
      begin
        packet request;
        int sent;
        sent = phy.rx_sent;
        request = echo_request(host_mac(9), 32'h0A00_0063, 63, 18);
        wire_send(request);
        while (phy.rx_sent == sent) #(1us);
      end
      #20us;
      check(phy.tx_count == frames_before, "a frame left with no interface applied after rst_n");
      counter(CNT_RX_RESET_DROPS, value);
      check(value == 0, $sformatf("RX_RESET_DROPS reads %0d with no interface applied", value));
      phy.tolerate_cuts = 1'b1;
      reg_write(REG_RESET, 32'h1);
      #1us;
      pin_reset(2us);
      wait_ready_after_pin_reset();
      phy.tolerate_cuts = 1'b0;
      configure_chip(1, 1'b0, 125);
      begin
        packet request;
        int replies;
        replies = icmp_replies.size();
        request = echo_request(host_mac(9), 32'h0A00_0063, 64, 30);
        wire_send(request);
        wait_replies(replies + 1, 60us);
        check(icmp_replies.size() == replies + 1, "no echo reply after rst_n during a soft reset");
      end
    endtask

    bytes_t data_scratch;
    logic [7:0] status_scratch;

    // ---------------------------------------------------------------------------
    // reset_sweep: rst_n stepped over the crossings of SPI write, receive and transmit
    // ---------------------------------------------------------------------------
    task automatic pin_reset_at(input realtime start, input realtime length);
      if (start > $realtime) #(start - $realtime);
      drive.rst_n = 1'b0;
      #(length);
      drive.rst_n = 1'b1;
    endtask

    task automatic test_reset_sweep();
      logic [31:0] word;
      int value;
      int replies;
      packet request;
      realtime last_edge;
      realtime frame_end;
      watchdog_limit = 4ms;
      bring_up(1);

      // SPI WRITE HAND-OFF: rst_n from the last SCLK edge of a write, 2 ns steps
      for (int step = 0; step < 16; step++) begin
        last_edge = $realtime + 50ns + host.cs_lead + 15.0 * 2.0 * host.half_period;
        if (host.last_cs_rise + host.cs_high > $realtime) last_edge += host.last_cs_rise + host.cs_high - $realtime;
        fork
          pin_reset_at(last_edge + step * 2ns, 2us);
        join_none
        #50ns;
        reg_write(REG_NETMASK, 32'hFFFF_0000 | 32'(step));
        while (drive.rst_n == 1'b1) #(1ns);
        while (drive.rst_n == 1'b0) #(1ns);
        wait_ready_after_pin_reset();
        reg_read(REG_NETMASK, word);
        check(word == 32'h0, $sformatf("NETMASK reads %08h after rst_n %0d ns past the last edge of its write", word, 2 * step));
        reg_read(REG_IP, word);
        check(word == 32'h0, $sformatf("IP reads %08h after rst_n in a write to NETMASK", word));
      end

      // RECEIVE CROSSING: rst_n from the end of a frame, one MII clock a step
      for (int step = 0; step < 8; step++) begin
        configure_chip(1, 1'b0, 125);
        wait_line_quiet(1us);
        request = echo_request(host_mac(9), 32'h0A00_0063, 100 + step, 18);
        wire_send(request);
        while (!phy.rx_busy) #(10ns);
        frame_end = frame_end_of(60);
        pin_reset_at(frame_end + step * phy.mii_rx_period, 2us);
        wait_ready_after_pin_reset();
        configure_chip(1, 1'b0, 125);
        counter(CNT_RX_FRAMES, value);
        check(value == 0, $sformatf("RX_FRAMES reads %0d after rst_n %0d MII clocks past a frame end", value, step));
        replies = icmp_replies.size();
        request = echo_request(host_mac(9), 32'h0A00_0063, 200 + step, 18);
        wire_send(request);
        wait_replies(replies + 1, 40us);
        check(icmp_replies.size() == replies + 1, $sformatf("%0d replies after rst_n %0d MII clocks past a frame end",
                                                            icmp_replies.size() - replies, step));
        if (icmp_replies.size() > replies) check_echo_reply(icmp_replies[replies], request);
        counter(CNT_RX_FRAMES, value);
        check(value == 1, $sformatf("RX_FRAMES reads %0d after one frame", value));
      end

      // TRANSMIT CROSSING: rst_n while an echo reply is built and handed to the MAC, 80 ns steps
      for (int step = 0; step < 8; step++) begin
        int frames_before;
        wait_line_quiet(1us);
        request = echo_request(host_mac(9), 32'h0A00_0063, 300 + step, 18);
        wire_send(request);
        while (!phy.rx_busy) #(10ns);
        frame_end = frame_end_of(60);
        phy.tolerate_cuts = 1'b1;
        pin_reset_at(frame_end + 200ns + step * 100ns, 2us);
        frames_before = phy.tx_count;
        wait_ready_after_pin_reset();
        phy.tolerate_cuts = 1'b0;
        configure_chip(1, 1'b0, 125);
        #20us;
        check(phy.tx_count == frames_before, $sformatf("%0d frames sent after rst_n in a reply, %0d ns past the request",
                                                       phy.tx_count - frames_before, 200 + 100 * step));
        replies = icmp_replies.size();
        request = echo_request(host_mac(9), 32'h0A00_0063, 400 + step, 18);
        wire_send(request);
        wait_replies(replies + 1, 40us);
        check(icmp_replies.size() == replies + 1, $sformatf("%0d replies after rst_n in a reply", icmp_replies.size() - replies));
        if (icmp_replies.size() > replies) check_echo_reply(icmp_replies[replies], request);
      end

      // RST RESPONDER: a MAC receive reset from the end of an unmatched segment, 50 ns steps
      // A reset that comes once the responder has taken the segment must
      // leave its RST whole, so every RST that leaves carries that segment's
      // ACK as its sequence number.
      begin
        tcp_peer stranger;
        int answered;
        int rsts;
        stranger = add_peer("stranger", 32'h0A00_0040, 16'd47000, 16'd4747, 10);
        stranger.silent = 1'b1;
        answered = 0;
        for (int step = 0; step < 12; step++) begin
          int seen;
          int started;
          logic [31:0] ack;
          wait_line_quiet(1us);
          seen = stranger.segments_in;
          started = phy.rx_start_times.size();
          ack = 32'h7100_0000 + 32'(step);
          wire_send(craft(stranger, TCP_ACK | TCP_PSH, 32'h7000_0000, ack, 6));
          while (phy.rx_start_times.size() == started) #(10ns);
          frame_end = frame_end_of(60);
          reset_at(3'b100, frame_end + 200ns + step * 50ns);
          #12us;
          if (stranger.segments_in > seen) begin
            answered++;
            check(stranger.segments_in == seen + 1 && stranger.last_in.flags == TCP_RST && stranger.last_in.seq == ack,
                  $sformatf("RST with a receive reset %0d ns after the segment: %0d segments, the last %s",
                            200 + 50 * step, stranger.segments_in - seen, stranger.last_in.text()));
          end
        end
        note($sformatf("%0d of 12 unmatched segments answered across the receive resets", answered));
        check(answered > 0 && answered < 12, $sformatf("%0d of 12 segments answered: the resets missed the decision", answered));
        counter(CNT_RSTS_SENT, rsts);
        check(rsts == answered, $sformatf("RSTS_SENT reads %0d after %0d RSTs", rsts, answered));
      end
    endtask

    // Line time of a frame of the given length without FCS, preamble to FCS
    function realtime line_time(input int length, input bit speed_10);
      return real'(8 * (8 + (length < 60 ? 60 : length) + 4)) * (speed_10 ? 100ns : 10ns);
    endfunction

    // Waits for irq_n with only the switch bit enabled. The interrupt follows the
    // end of a switch within two core cycles, well before a held frame can reach
    // the line, so the PHY can change over in time for it.
    task automatic wait_switch_end(input int k, input realtime limit, output realtime done_at);
      realtime start;
      start = $realtime;
      while (sense.irq_n !== 1'b0 && $realtime - start < limit) #(20ns);
      done_at = $realtime;
      switch_written_at.push_back(start);
      switch_done_at.push_back(done_at);
      check(sense.irq_n === 1'b0, $sformatf("no interrupt %0.1f us after switch %0d was written", limit / 1us, k));
    endtask

    task automatic check_switch_status(input int k, input int mode);
      logic [31:0] word;
      reg_read(REG_STATUS, word);
      check(!word[1] && word[2] == (mode == 2) && word[0], $sformatf("after switch %0d STATUS reads %08h", k, word));
      reg_read(REG_IRQ_STATUS, word);
      check(word[2], $sformatf("IRQ_STATUS %08h lacks the switch bit after switch %0d", word, k));
      reg_write(REG_IRQ_STATUS, 32'h4);
      #100ns;
      check(sense.irq_n === 1'b1, $sformatf("irq_n low after the switch bit of switch %0d was cleared", k));
    endtask

    // Frames that start after the CONTROL write of a switch: the ring may only
    // empty back to back, then the line stays quiet until the switch ends.
    task automatic check_switch_frames(input int k, input int first, input realtime write_end, input realtime busy_until,
                                       input bit speed_10);
      realtime idle_from;
      realtime bit_time;
      int ring_bytes;
      bit_time = speed_10 ? 100ns : 10ns;
      idle_from = write_end;
      if (first > 0 && first - 1 < phy.tx_end_times.size() && phy.tx_end_times[first - 1] > idle_from) begin
        idle_from = phy.tx_end_times[first - 1];
      end
      ring_bytes = 0;
      for (int i = first; i < phy.tx_start_times.size() && phy.tx_start_times[i] <= busy_until; i++) begin
        realtime allowed;
        // the gap, room for the MAC to fetch the next frame, and after an idle
        // line the rest of a frame that the builder was writing at the write
        allowed = 196.0 * bit_time + ((idle_from == write_end) ? 5us : 0us);
        check(phy.tx_start_times[i] - idle_from <= allowed,
              $sformatf("a frame started %0.2f us into switch %0d, %0.2f us after the line went quiet",
                        (phy.tx_start_times[i] - write_end) / 1us, k, (phy.tx_start_times[i] - idle_from) / 1us));
        if (i < phy.tx_lengths.size()) ring_bytes += phy.tx_lengths[i];
        idle_from = i < phy.tx_end_times.size() ? phy.tx_end_times[i] : $realtime;
      end
      // the ring's 2 KB, one frame that the builder was writing, and padding
      check(ring_bytes <= 2048 + 1518 + 32, $sformatf("%0d bytes left during switch %0d, more than the ring held", ring_bytes, k));
    endtask

    // Segments with payload from the given stream offset on may start only after the switch
    task automatic check_held_payload(input int k, input tcp_peer peer, input int offset, input realtime busy_until,
                                      input bit speed_10);
      foreach (peer.segment_times[i]) begin
        if (peer.segment_lengths[i] > 0 && peer.segment_offsets[i] + peer.segment_lengths[i] > offset) begin
          check(peer.segment_times[i] - line_time(54 + peer.segment_lengths[i], speed_10) > busy_until,
                $sformatf("payload written after the CONTROL write of switch %0d left %0.2f us before the switch ended",
                          k, (busy_until - peer.segment_times[i] + line_time(54 + peer.segment_lengths[i], speed_10)) / 1us));
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // mode_switch: MII and RMII in turn under traffic, a frame cut at each switch
    // ---------------------------------------------------------------------------
    task automatic test_mode_switch();
      tcp_peer mover;
      int value;
      int frames;
      int switch_drops;
      realtime cs_rise;
      watchdog_limit = 4ms;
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

      for (int k = 0; k < 4; k++) begin
        int mode;
        int first;
        int held_from;
        realtime done_at;
        realtime busy_until;
        mode = (k % 2 == 0) ? 2 : 1;
        wait_long_frame(1514);
        #10us;
        // the receive frame is cut, and frames still in the ring leave on the old interface
        reg_write(REG_CONTROL, 32'(mode));
        cs_rise = $realtime;
        first = phy.tx_start_times.size();
        held_from = host_tx[0].size();
        host_send(0, pattern(112, held_from, 100));
        wait_switch_end(k, 700us, done_at);
        phy.rmii = (mode == 2);
        busy_until = done_at - 2.0 * period_ns * 1ns;
        note($sformatf("switch %0d to %s took %0.1f us, %0d frames left after the write", k, mode == 2 ? "RMII" : "MII",
                       (done_at - cs_rise) / 1us, phy.tx_start_times.size() - first));
        check_switch_frames(k, first, cs_rise, busy_until, 1'b0);
        check_switch_status(k, mode);
        stream(mover, 2 * 1460, 111);
        host_send(0, pattern(112, host_tx[0].size(), 700));
        #50us;
        check_held_payload(k, mover, held_from, busy_until, 1'b0);
      end

      drain(0, mover, 1500us);
      counter(CNT_RX_SWITCH_DROPS, switch_drops);
      counter(CNT_RX_FRAMES, frames);
      note($sformatf("%0d frames sent to the chip, RX_FRAMES %0d, RX_SWITCH_DROPS %0d", phy.rx_sent, frames, switch_drops));
      check(switch_drops >= 4, $sformatf("RX_SWITCH_DROPS reads %0d after four switches that each cut a frame", switch_drops));
      check(frames + switch_drops == phy.rx_sent, $sformatf("%0d frames sent, %0d received and %0d counted as switch drops",
                                                            phy.rx_sent, frames, switch_drops));
      counter(CNT_RX_FCS_ERRORS, value);
      check(value == 0, $sformatf("RX_FCS_ERRORS reads %0d after the switches", value));
      counter(CNT_RX_RESET_DROPS, value);
      check(value == 0, $sformatf("RX_RESET_DROPS reads %0d after the switches", value));
    endtask

    // ---------------------------------------------------------------------------
    // DISPATCH
    // ---------------------------------------------------------------------------
    // ---------------------------------------------------------------------------
    // scan_enable: scan_en high in operation opens every socket clock gate
    // ---------------------------------------------------------------------------
    // Only the scan enable bench drives scan_en. A bank of the socket array
    // loads the engine's result and the descriptor stages' output at every
    // clock edge its gate lets through, whichever socket they were made for.
    // The run opens socket 0 alone with no interface applied, so its SYN
    // waits, reads socket 0, and then raises scan_en for one rising edge of
    // clk_sys. The engine then holds socket 0's state and the last event,
    // which changes it no more, so every socket takes over socket 0's state
    // and its SYN. Once the host selects MII, each socket sends that SYN.
    task automatic test_scan_enable();
      tcp_peer tester;
      packet request;
      logic [31:0] value;
      int frames;
      int strays;
      realtime start;
      watchdog_limit = 2ms;
      bring_up(1);

      // NEXT HOP IN THE ARP CACHE, PARAMETER WORDS OF EVERY SOCKET
      tester = add_peer("tester", 32'h0A00_0014, 16'd6000, 16'd5000, 20);
      tester.silent = 1'b1;
      request = new();
      request.set_arp(ARP_REQUEST, tester.mac, tester.ip, 48'h0, chip_ip, BROADCAST);
      wire_send(request);
      start = $realtime;
      while (arp_replies.size() == 0 && $realtime - start < 40us) #(1us);
      check(arp_replies.size() == 1, $sformatf("%0d ARP replies to the tester", arp_replies.size()));
      for (int s = 0; s < sockets; s++) begin
        sreg_write(s, S_TIMERS, {16'h7FFF, 16'h0});
        sreg_write(s, S_IP_FIELDS, {TTL, TOS, 16'h0});
        sreg_write(s, S_PEER_MAC_HI, tester.mac[47:16]);
        sreg_write(s, S_PEER_MAC_LO, {tester.mac[15:0], 16'h0});
      end

      // SOCKET 0 OPENS WITH NO INTERFACE APPLIED
      set_interface(0, 1'b0);
      socket_setup(0, tester.chip_port, 0, 1, 1, 1, 16'h7FFF);
      sreg_write(0, S_REMOTE_IP, tester.ip);
      sreg_write(0, S_REMOTE_PORT, 32'(tester.port));
      command(0, CMD_CONNECT);
      expect_state(0, ST_SYN_SENT, 20us, "connect from the ARP cache");
      sreg_read(1, S_STATUS, value);
      check(value[3:0] == ST_CLOSED, $sformatf("socket 1 in state %0d before scan_en rises", value[3:0]));
      sreg_read(0, S_LOCAL_PORT, value);

      // ONE EDGE WITH SCAN_EN HIGH
      @(negedge sense.clk_sys);
      drive.scan_en = 1'b1;
      @(negedge sense.clk_sys);
      drive.scan_en = 1'b0;
      #1us;
      for (int s = 0; s < sockets; s++) begin
        sreg_read(s, S_STATUS, value);
        check(value[3:0] == ST_SYN_SENT, $sformatf("socket %0d in state %0d after one edge with scan_en high", s, value[3:0]));
        sreg_read(s, S_REMOTE_PORT, value);
        check(value == 32'(tester.port), $sformatf("socket %0d REMOTE_PORT reads %0d after one edge with scan_en high",
                                                   s, value));
      end

      // EVERY SOCKET SENDS THE SYN ONCE MII RUNS
      frames = phy.tx_count;
      strays = stray_tcp.size();
      check(tester.segments_in == 0, $sformatf("%0d segments with no interface applied", tester.segments_in));
      set_interface(1, 1'b0);
      start = $realtime;
      while (tester.segments_in < sockets && $realtime - start < 400us) #(2us);
      #20us;
      check(tester.segments_in == sockets, $sformatf("%0d SYNs from %0d sockets", tester.segments_in, sockets));
      check(phy.tx_count - frames == tester.segments_in && stray_tcp.size() == strays,
            $sformatf("%0d frames beside the SYNs", phy.tx_count - frames - tester.segments_in));
      if (tester.last_in != null) begin
        check(tester.last_in.flags == TCP_SYN, $sformatf("last segment to the tester: %s", tester.last_in.text()));
      end
      foreach (tester.segment_offsets[i]) begin
        check(tester.segment_offsets[i] == tester.segment_offsets[0],
              $sformatf("SYN %0d at offset %0d from the first", i, tester.segment_offsets[i] - tester.segment_offsets[0]));
      end
    endtask

    task automatic run_test(input string name);
      note($sformatf("run %s, clk_sys period %0.3f ns", name, period_ns));
      case (name)
        "tcp": test_tcp();
        "workload": test_workload(1, 120);
        "workload_rmii": test_workload(2, 60);
        "arp_icmp": test_arp_icmp();
        "retransmit": test_retransmit();
        "review_rx": test_review_rx();
        "review_spi": test_review_spi();
        "speed10": test_speed10();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "mode_switch": test_mode_switch();
        "scan_enable": test_scan_enable();
        default: fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass

endpackage
