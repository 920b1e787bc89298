// Runs of the top-level testbench, one method each, chosen by +test=NAME.
`timescale 1ns / 1ps
package tests_pkg;
  import net_pkg::*;
  import peer_pkg::*;
  import bfm_pkg::*;
  import bench_pkg::*;

  class bench_tests extends bench_env;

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
      logic [31:0] value;
      int state;
      watchdog_limit = 6ms;
      bring_up(1);
      add_arp_host(32'h0A00_000B, host_mac(1));

      // PASSIVE OPEN WITH MSS, DATA THROUGH 1 KB REGIONS
      a = add_peer("client-a", 32'h0A00_000A, 16'd40000, 16'd80, 0);
      a.mss_option = 700;
      a.segment_size = 600;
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
      check(a.largest_segment <= 700, $sformatf("chip segment of %0d bytes against the peer's MSS of 700", a.largest_segment));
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
      stream(b, 1500, 3);
      host_send(1, pattern(4, 0, 1800));
      drain(1, b, 1500us);
      check(b.largest_segment <= 512, $sformatf("chip segment of %0d bytes against its MSS of 512", b.largest_segment));

      // COMMANDS REFUSED
      socket_setup(2, 16'd80, 4, 1, 5, 1, 40);
      command(2, CMD_SEND, 1'b1);
      command(2, CMD_CLOSE, 1'b1);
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
      command(2, CMD_ABORT);
      socket_state(2, state);
      check(state == ST_CLOSED, $sformatf("ABORT in LISTEN leaves state %0d", state));

      // CLOSE, HOST FIRST: FIN_WAIT_1, FIN_WAIT_2, TIME_WAIT, CLOSED
      clear_flags(0);
      command(0, CMD_CLOSE);
      wait_peer_state(a, P_CLOSE_WAIT, 100us);
      expect_state(0, ST_FIN_WAIT_2, 50us, "host close acknowledged");
      a.close($realtime);
      expect_state(0, ST_TIME_WAIT, 50us, "peer FIN after host close");
      expect_flag(0, F_PEER_CLOSED, "peer FIN");
      expect_state(0, ST_CLOSED, 2500us, "TIME_WAIT of four timeouts");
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
      socket_setup(2, 16'd81, 4, 1, 5, 1, 40);
      open_passive(2, c);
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
      command(3, CMD_ABORT);

      // RST IN ESTABLISHED: OUT OF WINDOW IGNORED, IN WINDOW CLOSES
      e = add_peer("client-e", 32'h0A00_000E, 16'd40003, 16'd83, 4);
      socket_setup(4, 16'd83, 8, 1, 9, 1, 100);
      open_passive(4, e);
      clear_flags(4);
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
    endtask

    // ---------------------------------------------------------------------------
    // DISPATCH
    // ---------------------------------------------------------------------------
    task automatic run_test(input string name);
      note($sformatf("run %s, clk_sys period %0.3f ns", name, period_ns));
      case (name)
        "tcp": test_tcp();
        default: fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass

endpackage
