// Bench environment: host register access, bring-up, the wire with its peers, and the scoreboard.
`timescale 1ns / 1ps
package bench_pkg;
  import net_pkg::*;
  import peer_pkg::*;
  import bfm_pkg::*;

  // ADDRESS MAP
  localparam logic [23:0] REG_ID = 24'h000000;
  localparam logic [23:0] REG_CONTROL = 24'h000004;
  localparam logic [23:0] REG_RESET = 24'h000008;
  localparam logic [23:0] REG_STATUS = 24'h00000C;
  localparam logic [23:0] REG_MAC_HI = 24'h000010;
  localparam logic [23:0] REG_MAC_LO = 24'h000014;
  localparam logic [23:0] REG_IP = 24'h000018;
  localparam logic [23:0] REG_NETMASK = 24'h00001C;
  localparam logic [23:0] REG_GATEWAY = 24'h000020;
  localparam logic [23:0] REG_TICK_DIV = 24'h000024;
  localparam logic [23:0] REG_IRQ_STATUS = 24'h000028;
  localparam logic [23:0] REG_IRQ_MASK = 24'h00002C;
  localparam logic [23:0] REG_SOCK_IRQ = 24'h000030;
  localparam logic [23:0] CNT_RX_FRAMES = 24'h000040;
  localparam logic [23:0] CNT_RX_FCS_ERRORS = 24'h000044;
  localparam logic [23:0] CNT_RX_IP_ERRORS = 24'h000048;
  localparam logic [23:0] CNT_RX_TCP_ERRORS = 24'h00004C;
  localparam logic [23:0] CNT_RX_UNMATCHED = 24'h000050;
  localparam logic [23:0] CNT_RX_OVERFLOW_DROPS = 24'h000054;
  localparam logic [23:0] CNT_RX_RESET_DROPS = 24'h000058;
  localparam logic [23:0] CNT_RX_SWITCH_DROPS = 24'h00005C;
  localparam logic [23:0] CNT_RX_ICMP_DROPS = 24'h000060;
  localparam logic [23:0] CNT_TX_FRAMES = 24'h000064;
  localparam logic [23:0] CNT_ARP_REPLIES = 24'h000068;
  localparam logic [23:0] CNT_ICMP_REPLIES = 24'h00006C;
  localparam logic [23:0] CNT_RSTS_SENT = 24'h000070;
  localparam logic [23:0] SOCKET_BUFFER = 24'h100000;

  // socket register words
  localparam int S_CMD = 'h00;
  localparam int S_STATUS = 'h01;
  localparam int S_IRQ = 'h02;
  localparam int S_IRQ_MASK = 'h03;
  localparam int S_LOCAL_PORT = 'h04;
  localparam int S_REMOTE_IP = 'h05;
  localparam int S_REMOTE_PORT = 'h06;
  localparam int S_RX_REGION = 'h07;
  localparam int S_TX_REGION = 'h08;
  localparam int S_RX_WR_PTR = 'h09;
  localparam int S_RX_RD_PTR = 'h0A;
  localparam int S_TX_WR_PTR = 'h0B;
  localparam int S_TX_ACK_PTR = 'h0C;
  localparam int S_MSS = 'h0D;
  localparam int S_OPTIONS = 'h0E;
  localparam int S_SND_UNA = 'h0F;
  localparam int S_SND_NXT = 'h10;
  localparam int S_RCV_NXT = 'h11;
  localparam int S_PEER_WND = 'h12;
  localparam int S_PEER_MAC_HI = 'h30;
  localparam int S_PEER_MAC_LO = 'h31;
  localparam int S_TIMERS = 'h32;
  localparam int S_IP_FIELDS = 'h33;

  // commands, states, flags
  localparam int CMD_LISTEN = 1;
  localparam int CMD_CONNECT = 2;
  localparam int CMD_SEND = 3;
  localparam int CMD_CLOSE = 4;
  localparam int CMD_ABORT = 5;
  localparam int ST_CLOSED = 0;
  localparam int ST_LISTEN = 1;
  localparam int ST_ARP_WAIT = 2;
  localparam int ST_SYN_SENT = 3;
  localparam int ST_SYN_RCVD = 4;
  localparam int ST_ESTABLISHED = 5;
  localparam int ST_FIN_WAIT_1 = 6;
  localparam int ST_FIN_WAIT_2 = 7;
  localparam int ST_CLOSING = 8;
  localparam int ST_TIME_WAIT = 9;
  localparam int ST_CLOSE_WAIT = 10;
  localparam int ST_LAST_ACK = 11;
  localparam int F_CONNECTED = 0;
  localparam int F_RECEIVED = 1;
  localparam int F_SENT = 2;
  localparam int F_PEER_CLOSED = 3;
  localparam int F_RESET = 4;
  localparam int F_TIMEOUT = 5;

  // NETWORK
  localparam logic [47:0] CHIP_MAC = 48'h02_4D_54_00_00_01;
  localparam logic [31:0] CHIP_IP = 32'h0A_00_00_02;     // 10.0.0.2
  localparam logic [31:0] NETMASK = 32'hFF_FF_FF_00;
  localparam logic [31:0] GATEWAY_IP = 32'h0A_00_00_01;  // 10.0.0.1
  localparam logic [47:0] GATEWAY_MAC = 48'h02_00_00_00_00_FE;
  localparam logic [7:0] TTL = 8'd64;
  localparam logic [7:0] TOS = 8'h10;

  // STAGING PROBE
  // Filled by tb/staging_probe.sv, which make bench binds into the parser.
  // Sign-off builds the bench from its pins alone, without the probe.
  bit staging_probe_bound = 1'b0;
  int staging_probe_count = 0;
  int staging_probe_max = 0;
  string staging_probe_over[$];

  class bench_env;
    virtual bench_drive_if drive;
    virtual bench_sense_if sense;
    spi_host host;
    phy_model phy;
    real period_ns = 8.0;
    logic [47:0] chip_mac = CHIP_MAC;
    logic [31:0] chip_ip = CHIP_IP;

    function new(input virtual bench_drive_if drive_pins, input virtual bench_sense_if sense_pins,
                 input real clock_period_ns);
      drive = drive_pins;
      sense = sense_pins;
      period_ns = clock_period_ns;
      drive.rst_n = 1'b0;
      drive.test_mode = 1'b0;
      drive.scan_en = 1'b0;
      host = new(drive_pins, sense_pins);
      phy = new(drive_pins, sense_pins);
    endfunction

    function real cycles_between(input realtime start, input realtime stop);
      return (stop - start) / (period_ns * 1ns);
    endfunction

    // RESULTS
    string test_name;
    string fails[$];
    int checks = 0;
    bit finished = 1'b0;

    function void fail(input string text);
      fails.push_back(text);
      $display("[%0.3f us] MISS %s", $realtime / 1us, text);
    endfunction

    function void check(input bit condition, input string text);
      checks++;
      if (!condition) fail(text);
    endfunction

    function void note(input string text);
      $display("[%0.3f us] %s", $realtime / 1us, text);
    endfunction

    // Every run ends here, so BENCH PASS or BENCH FAIL is the last line.
    task automatic finish_run();
      if (finished) return;
      finished = 1'b1;
      foreach (peers[i]) begin
        foreach (peers[i].errors[k]) fail(peers[i].errors[k]);
      end
      foreach (phy.errors[k]) fail($sformatf("PHY: %s", phy.errors[k]));
      check_staging_budget();
      $display("[%0.3f us] %s: %0d checks, %0d misses", $realtime / 1us, test_name, checks, fails.size());
      if (fails.size() == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %s", test_name, fails[0]);
      $finish(0);
    endtask

    // STAGING TO SOCKET BUFFER
    // +staging_probe asks for the probe. A run that sets probe_payload must
    // see at least one received TCP payload through it.
    bit probe_payload = 1'b0;

    function void check_staging_budget();
      if (!$test$plusargs("staging_probe")) return;
      check(staging_probe_bound, "+staging_probe given, but no staging probe in the build");
      if (probe_payload) begin
        check(staging_probe_count > 0, "no received TCP payload reached the staging probe");
      end
      if (staging_probe_count == 0) return;
      note($sformatf("%0d received TCP segments with payload, first payload write at most %0d cycles after the last header word",
                     staging_probe_count, staging_probe_max));
      $display("FIGURE header_to_payload_cycles %0d", staging_probe_max);
      check(staging_probe_over.size() == 0, $sformatf("%0d segments over the 8-cycle staging budget", staging_probe_over.size()));
      foreach (staging_probe_over[i]) fail(staging_probe_over[i]);
    endfunction

    // WATCHDOG
    realtime watchdog_limit = 20ms;

    task automatic watchdog();
      while ($realtime < watchdog_limit) #(watchdog_limit - $realtime);
      fail($sformatf("watchdog at %0.1f us", $realtime / 1us));
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // HOST REGISTER ACCESS
    // ---------------------------------------------------------------------------
    bit expect_ready = 1'b1;
    int not_ready_count = 0;

    function logic [23:0] sreg(input int s, input int word);
      return 24'h001000 + 24'(s) * 24'h100 + 24'(4 * word);
    endfunction

    function bytes_t word_bytes(input logic [31:0] value);
      bytes_t data;
      put32(data, value);
      return data;
    endfunction

    task automatic spi_read(input logic [23:0] address, input int count, output bytes_t data,
                            output logic [7:0] status);
      host.lock();
      host.read(address, count, data, status);
      host.unlock();
      if (status != 8'hA5) begin
        not_ready_count++;
        if (expect_ready) fail($sformatf("READ at %06h answered status %02h", address, status));
      end
    endtask

    task automatic spi_write(input logic [23:0] address, input bytes_t data);
      host.lock();
      host.write(address, data);
      host.unlock();
    endtask

    task automatic reg_write(input logic [23:0] address, input logic [31:0] value);
      spi_write(address, word_bytes(value));
    endtask

    task automatic reg_read(input logic [23:0] address, output logic [31:0] value);
      bytes_t data;
      logic [7:0] status;
      spi_read(address, 4, data, status);
      value = get32(data, 0);
    endtask

    task automatic sreg_write(input int s, input int word, input logic [31:0] value);
      reg_write(sreg(s, word), value);
    endtask

    task automatic sreg_read(input int s, input int word, output logic [31:0] value);
      reg_read(sreg(s, word), value);
    endtask

    task automatic status_poll(input realtime limit, output logic [7:0] status);
      realtime start;
      start = $realtime;
      do begin
        host.lock();
        host.status(status);
        host.unlock();
      end while (status != 8'hA5 && $realtime - start < limit);
    endtask

    task automatic counter(input logic [23:0] address, output int value);
      logic [31:0] word;
      reg_read(address, word);
      value = int'(word[15:0]);
    endtask

    // ---------------------------------------------------------------------------
    // CHIP BRING-UP
    // ---------------------------------------------------------------------------
    int sockets = 16;
    int tick_div = 125;

    // A two-state simulation from a random start gives no reset edge to a flop
    // whose reset input already starts low, as a flop behind a reset
    // synchroniser on a stopped clock does. The first reset of a run therefore
    // raises test_mode, which drives every reset from the pin and every tree
    // from clk_sys, and takes rst_n from high to low before the first clock
    // edge, so that every flop sees the edge. Every clock also runs while
    // rst_n is low, for the flops on the clock inputs themselves.
    bit reset_given = 1'b0;

    task automatic pin_reset(input realtime length);
      bit mii_on;
      bit rmii_on;
      mii_on = phy.mii_clocks_on;
      rmii_on = phy.rmii_clock_on;
      phy.mii_clocks_on = 1'b1;
      phy.rmii_clock_on = 1'b1;
      if (!reset_given) begin
        drive.test_mode = 1'b1;
        drive.rst_n = 1'b1;
        #1ns;
        drive.rst_n = 1'b0;
        #1us;
        drive.test_mode = 1'b0;
      end
      drive.rst_n = 1'b0;
      #(length);
      phy.mii_clocks_on = mii_on;
      phy.rmii_clock_on = rmii_on;
      reset_given = 1'b1;
      phy.watching = 1'b1;
      drive.rst_n = 1'b1;
    endtask

    // Waits out the CS-high time after rst_n and checks that the chip answers
    task automatic wait_ready_after_pin_reset();
      logic [7:0] status;
      host.last_cs_rise = $realtime;
      host.cs_high = 3us;
      status_poll(10us, status);
      host.cs_high = 50ns;
      check(status == 8'hA5, $sformatf("STATUS reads %02h 3 us after rst_n", status));
    endtask

    task automatic set_interface(input int mode, input bit speed_10);
      logic [31:0] value;
      realtime start;
      reg_write(REG_CONTROL, {27'h0, speed_10, 2'b00, 2'(mode)});
      start = $realtime;
      do begin
        #1us;
        reg_read(REG_STATUS, value);
      end while ((value[1] || value[2] != (mode == 2)) && $realtime - start < 200us);
      check(!value[1] && value[2] == (mode == 2) && value[0],
            $sformatf("interface %0d not applied: STATUS %08h", mode, value));
    endtask

    task automatic configure_chip(input int mode, input bit speed_10, input int tick);
      logic [31:0] value;
      bytes_t mac;
      reg_read(REG_ID, value);
      check(value[31:8] == 24'h4D5401, $sformatf("ID reads %08h", value));
      sockets = int'(value[7:0]);
      check(sockets >= 8 && sockets <= 24, $sformatf("ID gives %0d sockets", sockets));
      put48(mac, chip_mac);
      spi_write(REG_MAC_HI, mac);
      reg_write(REG_IP, chip_ip);
      reg_write(REG_NETMASK, NETMASK);
      reg_write(REG_GATEWAY, GATEWAY_IP);
      tick_div = tick;
      reg_write(REG_TICK_DIV, tick);
      reg_read(REG_MAC_LO, value);
      check(value[31:16] == chip_mac[15:0], $sformatf("MAC_LO reads %08h after a 6-byte write", value));
      phy.rmii = (mode == 2);
      phy.speed_10 = speed_10;
      set_interface(mode, speed_10);
    endtask

    // The board carries one PHY, so only its clocks run
    task automatic bring_up(input int mode, input bit speed_10 = 1'b0, input int tick = 125);
      phy.rmii = (mode == 2);
      phy.mii_clocks_on = (mode != 2);
      phy.rmii_clock_on = (mode == 2);
      phy.speed_10 = speed_10;
      pin_reset(2.5us);
      wait_ready_after_pin_reset();
      configure_chip(mode, speed_10, tick);
    endtask

    // ---------------------------------------------------------------------------
    // NETWORK: PEERS, HOSTS AND THE WIRE
    // ---------------------------------------------------------------------------
    tcp_peer peers[$];
    packet wire_out[$];                       // frames of the bench itself, ahead of the peers
    int next_peer = 0;
    bit net_running = 1'b0;
    realtime net_step = 100ns;

    // hosts that answer ARP
    logic [31:0] arp_host_ip[$];
    logic [47:0] arp_host_mac[$];
    bit arp_host_mute[$];

    // what the chip sent apart from peer traffic
    packet arp_requests[$];
    realtime arp_request_times[$];
    packet arp_replies[$];
    packet icmp_replies[$];
    packet stray_tcp[$];
    int chip_frames = 0;
    int chip_frames_bad = 0;
    bit drop_all_from_chip = 1'b0;

    function logic [47:0] host_mac(input int index);
      return 48'h02_00_00_00_01_00 + 48'(index);
    endfunction

    function void add_arp_host(input logic [31:0] ip, input logic [47:0] mac);
      arp_host_ip.push_back(ip);
      arp_host_mac.push_back(mac);
      arp_host_mute.push_back(1'b0);
    endfunction

    function void mute_arp_host(input logic [31:0] ip, input bit mute);
      foreach (arp_host_ip[i]) if (arp_host_ip[i] == ip) arp_host_mute[i] = mute;
    endfunction

    function tcp_peer add_peer(input string name, input logic [31:0] ip, input logic [15:0] port,
                                         input logic [15:0] chip_port, input int index);
      tcp_peer peer;
      logic [47:0] mac;
      mac = ((ip & NETMASK) == (chip_ip & NETMASK)) ? host_mac(index) : GATEWAY_MAC;
      peer = new(name, mac, ip, port, chip_mac, chip_ip, chip_port, 32'h1000_0000 * 32'(index + 1) + 32'hFFFF_F000);
      peers.push_back(peer);
      return peer;
    endfunction

    function void stream(input tcp_peer peer, input int count, input int id);
      bytes_t data;
      for (int i = 0; i < count; i++) data.push_back(pattern_byte(id, peer.tx_data.size() + i));
      peer.append(data);
    endfunction

    function void net_take(input bytes_t frame);
      packet p;
      bit matched;
      p = new();
      chip_frames++;
      if (drop_all_from_chip) return;
      if (!p.parse(frame)) begin
        chip_frames_bad++;
        fail($sformatf("chip frame %0d: %s", chip_frames, p.error));
        return;
      end
      if (p.src_mac != chip_mac) fail($sformatf("chip frame from MAC %012h: %s", p.src_mac, p.text()));

      if (p.kind == KIND_ARP) begin
        if (p.arp_sha != chip_mac || p.arp_spa != chip_ip) fail($sformatf("ARP from the chip names %s", p.text()));
        if (p.arp_op == ARP_REQUEST) begin
          if (p.dst_mac != BROADCAST) fail($sformatf("ARP request to %012h", p.dst_mac));
          arp_requests.push_back(p);
          arp_request_times.push_back($realtime);
          if (trace_segments) note($sformatf("chip > %s", p.text()));
          foreach (arp_host_ip[i]) begin
            if (arp_host_ip[i] == p.arp_tpa && !arp_host_mute[i]) begin
              packet reply;
              reply = new();
              reply.set_arp(ARP_REPLY, arp_host_mac[i], arp_host_ip[i], chip_mac, chip_ip, chip_mac);
              wire_out.push_back(reply);
              if (trace_segments) note($sformatf("bench > %s", reply.text()));
            end
          end
        end else begin
          arp_replies.push_back(p);
          if (trace_segments) note($sformatf("chip > %s", p.text()));
        end
        return;
      end

      if (p.kind == KIND_ICMP) begin
        if (p.src_ip != chip_ip) fail($sformatf("ICMP from %s", ip_text(p.src_ip)));
        icmp_replies.push_back(p);
        if (trace_segments) note($sformatf("chip > %s", p.text()));
        return;
      end

      if (p.kind == KIND_TCP) begin
        if (p.src_ip != chip_ip) fail($sformatf("TCP from %s: %s", ip_text(p.src_ip), p.text()));
        matched = 1'b0;
        foreach (peers[i]) begin
          if (!matched && p.dst_ip == peers[i].ip && p.dst_port == peers[i].port && p.src_port == peers[i].chip_port) begin
            matched = 1'b1;
            if (p.dst_mac != peers[i].mac) fail($sformatf("segment for %s sent to MAC %012h", peers[i].name, p.dst_mac));
            if (!p.flags[2] && (p.ttl != TTL || p.tos != TOS)) begin
              fail($sformatf("segment for %s with TTL %0d and TOS %02h", peers[i].name, p.ttl, p.tos));
            end
            if (trace_segments) note($sformatf("chip > %s", p.text()));
            peers[i].on_segment(p, $realtime);
          end
        end
        if (!matched) begin
          if (trace_segments) note($sformatf("chip > (no peer) %s", p.text()));
          stray_tcp.push_back(p);
        end
        return;
      end
      fail($sformatf("chip sent %s", p.text()));
    endfunction

    bit trace_segments = 1'b0;

    // The wire: frames from the chip to the peers, and the peers' frames to the chip
    task automatic net_loop();
      forever begin
        while (phy.tx_frames.size() > 0) net_take(phy.tx_frames.pop_front());
        foreach (peers[i]) peers[i].poll($realtime);
        while (phy.rx_pending() < 2) begin
          packet p;
          bit found;
          found = 1'b0;
          if (wire_out.size() > 0) begin
            p = wire_out.pop_front();
            found = 1'b1;
          end else begin
            for (int k = 0; k < peers.size() && !found; k++) begin
              int at;
              at = (next_peer + k) % peers.size();
              if (peers[at].outbox.size() > 0) begin
                p = peers[at].outbox.pop_front();
                peers[at].refresh(p, $realtime);
                next_peer = (at + 1) % peers.size();
                found = 1'b1;
              end
            end
          end
          if (!found) break;
          if (trace_segments && p.kind == KIND_TCP) note($sformatf("peer > %s", p.text()));
          phy.send(p.build());
        end
        #(net_step);
      end
    endtask

    task automatic wait_wire_idle(input realtime limit);
      realtime start;
      start = $realtime;
      while ($realtime - start < limit) begin
        bit idle;
        idle = (phy.rx_pending() == 0) && !phy.tx_busy && wire_out.size() == 0;
        foreach (peers[i]) if (peers[i].outbox.size() > 0) idle = 1'b0;
        if (idle) break;
        #(net_step);
      end
    endtask

    // ---------------------------------------------------------------------------
    // HOST SOCKETS
    // ---------------------------------------------------------------------------
    int rx_base[32];
    int rx_size[32];
    int tx_base[32];
    int tx_size[32];
    logic [15:0] rx_rd_ptr[32];
    logic [15:0] tx_wr_ptr[32];
    bytes_t host_rx[32];
    bytes_t host_tx[32];

    function int size_code(input int kilobytes);
      case (kilobytes)
        1: return 1;
        2: return 2;
        4: return 3;
        8: return 4;
        16: return 5;
        default: return 0;
      endcase
    endfunction

    task automatic socket_setup(input int s, input logic [15:0] local_port, input int rx_kb_base,
                                input int rx_kb, input int tx_kb_base, input int tx_kb,
                                input int rto_ticks = 200, input int keepalive_ticks = 0,
                                input int mss = 1460, input int options = 'h80);
      rx_base[s] = rx_kb_base * 1024;
      rx_size[s] = rx_kb * 1024;
      tx_base[s] = tx_kb_base * 1024;
      tx_size[s] = tx_kb * 1024;
      rx_rd_ptr[s] = 16'h0;
      tx_wr_ptr[s] = 16'h0;
      host_rx[s].delete();
      host_tx[s].delete();
      sreg_write(s, S_RX_REGION, 32'(size_code(rx_kb) << 8 | rx_kb_base));
      sreg_write(s, S_TX_REGION, 32'(size_code(tx_kb) << 8 | tx_kb_base));
      sreg_write(s, S_LOCAL_PORT, {16'h0, local_port});
      sreg_write(s, S_MSS, 32'(mss));
      sreg_write(s, S_OPTIONS, 32'(options));
      sreg_write(s, S_TIMERS, {16'(rto_ticks), 16'(keepalive_ticks)});
      sreg_write(s, S_IP_FIELDS, {TTL, TOS, 16'h0000});
      sreg_write(s, S_IRQ_MASK, 32'h3F);
    endtask

    task automatic command(input int s, input int code, input bit expect_refused = 1'b0);
      logic [31:0] value;
      sreg_write(s, S_CMD, 32'(code));
      sreg_read(s, S_STATUS, value);
      check(value[8] == expect_refused, $sformatf("socket %0d command %0d %s in state %0d", s, code,
                                                  value[8] ? "refused" : "taken", value[3:0]));
    endtask

    task automatic socket_state(input int s, output int state);
      logic [31:0] value;
      sreg_read(s, S_STATUS, value);
      state = int'(value[3:0]);
    endtask

    task automatic wait_state(input int s, input int wanted, input realtime limit, output bit reached);
      realtime start;
      int state;
      start = $realtime;
      reached = 1'b0;
      do begin
        socket_state(s, state);
        if (state == wanted) reached = 1'b1;
        else #2us;
      end while (!reached && $realtime - start < limit);
    endtask

    task automatic expect_state(input int s, input int wanted, input realtime limit, input string what);
      bit reached;
      int state;
      wait_state(s, wanted, limit, reached);
      if (!reached) begin
        socket_state(s, state);
        fail($sformatf("%s: socket %0d in state %0d, not %0d", what, s, state, wanted));
      end
    endtask

    // Reads whatever the socket received, in at most two pieces at the wrap
    task automatic host_receive(input int s, input int max_bytes = 65536);
      logic [31:0] value;
      logic [15:0] wr_ptr;
      int count;
      sreg_read(s, S_RX_WR_PTR, value);
      wr_ptr = value[15:0];
      count = int'(16'(wr_ptr - rx_rd_ptr[s]));
      if (count > rx_size[s]) begin
        fail($sformatf("socket %0d holds %0d bytes in a region of %0d", s, count, rx_size[s]));
        count = rx_size[s];
      end
      if (count > max_bytes) count = max_bytes;
      while (count > 0) begin
        int offset;
        int piece;
        bytes_t data;
        logic [7:0] status;
        offset = int'(rx_rd_ptr[s]) % rx_size[s];
        piece = rx_size[s] - offset;
        if (piece > count) piece = count;
        if (piece > 512) piece = 512;
        spi_read(SOCKET_BUFFER + 24'(rx_base[s] + offset), piece, data, status);
        foreach (data[i]) host_rx[s].push_back(data[i]);
        rx_rd_ptr[s] += 16'(piece);
        count -= piece;
      end
      sreg_write(s, S_RX_RD_PTR, {16'h0, rx_rd_ptr[s]});
    endtask

    // Writes payload at TX_WR_PTR, in two pieces where the region wraps, and
    // moves the pointer without a SEND; the caller keeps within the room
    task automatic host_write(input int s, input bytes_t data);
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
      sreg_write(s, S_TX_WR_PTR, {16'h0, tx_wr_ptr[s]});
    endtask

    // Queues payload and sends it, waiting for room in the transmit region
    task automatic host_send(input int s, input bytes_t data, input realtime limit = 2ms);
      int done;
      realtime start;
      done = 0;
      start = $realtime;
      while (done < data.size()) begin
        logic [31:0] value;
        int room;
        int piece;
        bytes_t chunk;
        sreg_read(s, S_TX_ACK_PTR, value);
        room = tx_size[s] - int'(16'(tx_wr_ptr[s] - value[15:0]));
        if (room <= 0) begin
          if ($realtime - start > limit) begin
            fail($sformatf("socket %0d transmit region stays full", s));
            return;
          end
          #5us;
          continue;
        end
        piece = data.size() - done;
        if (piece > room) piece = room;
        if (piece > tx_size[s] - int'(tx_wr_ptr[s]) % tx_size[s]) piece = tx_size[s] - int'(tx_wr_ptr[s]) % tx_size[s];
        for (int i = 0; i < piece; i++) chunk.push_back(data[done + i]);
        spi_write(SOCKET_BUFFER + 24'(tx_base[s] + int'(tx_wr_ptr[s]) % tx_size[s]), chunk);
        foreach (chunk[i]) host_tx[s].push_back(chunk[i]);
        tx_wr_ptr[s] += 16'(piece);
        done += piece;
        sreg_write(s, S_TX_WR_PTR, {16'h0, tx_wr_ptr[s]});
        sreg_write(s, S_CMD, CMD_SEND);
      end
    endtask

    // SCOREBOARD
    // What the host read must be the peer's stream, whole and in order, and
    // what the peer took must be what the host wrote.
    function void compare_streams(input int s, input tcp_peer peer, input bit complete);
      int n;
      n = host_rx[s].size();
      if (n > peer.tx_data.size()) fail($sformatf("socket %0d host read %0d bytes, peer sent %0d", s, n, peer.tx_data.size()));
      for (int i = 0; i < n && i < peer.tx_data.size(); i++) begin
        if (host_rx[s][i] !== peer.tx_data[i]) begin
          fail($sformatf("socket %0d received byte %0d is %02h, peer sent %02h", s, i, host_rx[s][i], peer.tx_data[i]));
          break;
        end
      end
      n = peer.rx_data.size();
      if (n > host_tx[s].size()) fail($sformatf("%s took %0d bytes, host wrote %0d", peer.name, n, host_tx[s].size()));
      for (int i = 0; i < n && i < host_tx[s].size(); i++) begin
        if (peer.rx_data[i] !== host_tx[s][i]) begin
          fail($sformatf("%s byte %0d is %02h, host wrote %02h", peer.name, i, peer.rx_data[i], host_tx[s][i]));
          break;
        end
      end
      if (complete) begin
        check(host_rx[s].size() == peer.tx_data.size(),
              $sformatf("socket %0d delivered %0d of %0d bytes", s, host_rx[s].size(), peer.tx_data.size()));
        check(peer.rx_data.size() == host_tx[s].size(),
              $sformatf("%s got %0d of %0d bytes", peer.name, peer.rx_data.size(), host_tx[s].size()));
      end
      checks++;
    endfunction

    // Reads until the host has every byte the peer sent, and waits for the peer to take the host's
    task automatic drain(input int s, input tcp_peer peer, input realtime limit);
      realtime start;
      start = $realtime;
      while ($realtime - start < limit) begin
        host_receive(s);
        if (host_rx[s].size() >= peer.tx_data.size() && peer.rx_data.size() >= host_tx[s].size()) break;
        #5us;
      end
      compare_streams(s, peer, 1'b1);
      if (host_rx[s].size() < peer.tx_data.size() || peer.rx_data.size() < host_tx[s].size()) note_counters();
    endtask

    // Counters for the record of a miss
    task automatic note_counters();
      string text;
      text = "counters:";
      for (int at = 'h40; at <= 'h70; at += 4) begin
        int value;
        counter(24'(at), value);
        text = {text, $sformatf(" %02h=%0d", at, value)};
      end
      note(text);
    endtask

    // Passive open: the socket listens and the peer connects
    task automatic open_passive(input int s, input tcp_peer peer);
      command(s, CMD_LISTEN);
      peer.connect($realtime);
      expect_state(s, ST_ESTABLISHED, 300us, $sformatf("passive open of %s", peer.name));
    endtask

    task automatic open_active(input int s, input tcp_peer peer);
      sreg_write(s, S_REMOTE_IP, peer.ip);
      sreg_write(s, S_REMOTE_PORT, {16'h0, peer.port});
      peer.listen();
      command(s, CMD_CONNECT);
      expect_state(s, ST_ESTABLISHED, 300us, $sformatf("active open to %s", peer.name));
    endtask

  endclass

endpackage
