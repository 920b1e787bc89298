// TCP peer at the far end of one connection, with its half of the scoreboard.
package peer_pkg;
  import net_pkg::*;

  typedef enum int {
    P_CLOSED,
    P_LISTEN,
    P_SYN_SENT,
    P_SYN_RCVD,
    P_ESTABLISHED,
    P_FIN_WAIT_1,
    P_FIN_WAIT_2,
    P_CLOSING,
    P_TIME_WAIT,
    P_CLOSE_WAIT,
    P_LAST_ACK
  } peer_state_t;

  function automatic int seq_diff(input logic [31:0] a, input logic [31:0] b);
    return int'(a - b);
  endfunction

  // PEER
  // Time-free: the bench hands it every chip segment with on_segment() and
  // calls poll() often; both leave the segments to send in outbox. Its own
  // sends are a plain go-back-N with a fixed timeout.
  class tcp_peer;
    string name;

    // ADDRESSES
    logic [47:0] mac;                       // source MAC of its frames (the gateway's when remote)
    logic [31:0] ip;
    logic [15:0] port;
    logic [47:0] chip_mac;
    logic [31:0] chip_ip;
    logic [15:0] chip_port;

    peer_state_t state = P_CLOSED;

    // SEND SIDE
    bytes_t tx_data;                        // the whole stream that it sends
    logic [31:0] iss;
    logic [31:0] snd_una;
    logic [31:0] snd_nxt;
    logic [31:0] snd_max;
    int snd_wnd;                            // window the chip advertised
    int chip_mss = 536;
    int segment_size = 1460;
    bit close_after_data = 1'b0;
    bit fin_sent = 1'b0;
    bit fin_acked = 1'b0;
    realtime rto = 200us;
    realtime sent_at;
    int retransmits = 0;
    int max_in_flight_segments = 4;         // built ahead in the outbox

    // RECEIVE SIDE
    bytes_t rx_data;                        // bytes taken in order from the chip
    logic [31:0] irs;
    logic [31:0] rcv_nxt;
    int rcv_window = 16384;                 // window it advertises
    int unread_limit = -1;                  // >= 0: window is this less the bytes taken since
    int mss_option = 1460;                  // -1 sends no option
    bytes_t syn_options;                    // other options, ahead of the MSS
    bit fin_received = 1'b0;
    bit ack_each_segment = 1'b1;

    // WHAT IT SAW
    int segments_in = 0;
    int data_segments_in = 0;
    int duplicates_in = 0;
    int probes_in = 0;
    int keepalives_in = 0;
    int resets_in = 0;
    int syns_in = 0;
    int fins_in = 0;
    int acks_out = 0;
    int window_updates_out = 0;
    int window_updates_in = 0;
    logic [31:0] last_rst_seq;
    realtime keepalive_times[$];
    realtime probe_times[$];
    realtime data_times[$];
    realtime segment_times[$];
    int segment_lengths[$];
    int segment_offsets[$];                 // stream offset of the first payload byte
    int largest_segment = 0;

    // FAULT INJECTION
    int drop_incoming_data = 0;             // chip segments with payload to lose
    int drop_outgoing = 0;                  // own segments to lose
    int dropped_in = 0;
    int dropped_out = 0;
    bit answer_keepalives = 1'b1;
    bit hold_data = 1'b0;                   // sends no new data while set
    bit silent = 1'b0;                      // answers nothing

    packet last_in;
    string errors[$];
    packet outbox[$];

    function new(input string peer_name, input logic [47:0] peer_mac, input logic [31:0] peer_ip,
                 input logic [15:0] peer_port, input logic [47:0] mac_of_chip,
                 input logic [31:0] ip_of_chip, input logic [15:0] port_of_chip,
                 input logic [31:0] initial_seq);
      name = peer_name;
      mac = peer_mac;
      ip = peer_ip;
      port = peer_port;
      chip_mac = mac_of_chip;
      chip_ip = ip_of_chip;
      chip_port = port_of_chip;
      iss = initial_seq;
      snd_una = initial_seq;
      snd_nxt = initial_seq;
      snd_max = initial_seq;
    endfunction

    function void set_iss(input logic [31:0] value);
      iss = value;
      snd_una = value;
      snd_nxt = value;
      snd_max = value;
    endfunction

    function void error(input string text);
      errors.push_back($sformatf("%s: %s", name, text));
    endfunction

    function int data_sent_offset();
      return seq_diff(snd_nxt, iss) - 1;
    endfunction

    function int data_acked();
      int acked;
      acked = seq_diff(snd_una, iss) - 1;
      if (fin_acked) acked--;
      return acked < 0 ? 0 : acked;
    endfunction

    function bit all_data_acked();
      return state != P_CLOSED && state != P_LISTEN && state != P_SYN_SENT && data_acked() == tx_data.size();
    endfunction

    function void append(input bytes_t data);
      foreach (data[i]) tx_data.push_back(data[i]);
    endfunction

    int unread_mark = 0;

    function int window_now();
      int window;
      window = rcv_window;
      if (unread_limit >= 0) window = unread_limit - (rx_data.size() - unread_mark);
      return window < 0 ? 0 : window > 65535 ? 65535 : window;
    endfunction

    // The application stops reading: the window closes as data arrives
    function void stop_reading(input int buffer_bytes);
      unread_limit = buffer_bytes;
      unread_mark = rx_data.size();
    endfunction

    function packet segment(input logic [7:0] flags, input logic [31:0] seq_number);
      packet p;
      p = new();
      p.set_tcp(mac, chip_mac, ip, chip_ip, port, chip_port, seq_number, rcv_nxt, flags, 16'(window_now()));
      return p;
    endfunction

    function void emit(input packet p);
      if (drop_outgoing > 0) begin
        drop_outgoing--;
        dropped_out++;
        return;
      end
      outbox.push_back(p);
    endfunction

    // Acknowledgement and window as they stand when the segment leaves. The
    // retransmit timeout counts from the last segment that took sequence space.
    function void refresh(input packet p, input realtime now);
      if (p.flags[4]) p.ack = rcv_nxt;
      p.window = 16'(window_now());
      if (p.payload.size() > 0 || p.flags[0] || p.flags[1]) sent_at = now;
    endfunction

    // A queued segment takes the acknowledgement with it when it leaves
    function void send_ack();
      foreach (outbox[i]) if (outbox[i].flags[4]) return;
      emit(segment(TCP_ACK, snd_nxt));
      acks_out++;
    endfunction

    // OPENING
    function void connect(input realtime now);
      packet p;
      state = P_SYN_SENT;
      p = segment(TCP_SYN, iss);
      p.ack = 32'h0;
      p.mss_option = mss_option;
      p.options_before = syn_options;
      snd_nxt = iss + 1;
      snd_max = snd_nxt;
      sent_at = now;
      emit(p);
    endfunction

    function void listen();
      state = P_LISTEN;
    endfunction

    function void close(input realtime now);
      close_after_data = 1'b1;
      pump(now);
    endfunction

    // Window the peer offers from now on; a rise is announced with an ACK
    function void set_window(input int window, input realtime now);
      bit opens;
      opens = window > window_now();
      rcv_window = window;
      unread_limit = -1;
      if (opens && state != P_CLOSED) begin
        emit(segment(TCP_ACK, snd_nxt));
        window_updates_out++;
      end
    endfunction

    function void check_common(input packet p);
      int length;
      length = p.tcp_length();
      if (p.mss_option >= 0 && !p.flags[1]) error($sformatf("MSS option on a segment without SYN: %s", p.text()));
      if (length > 0) begin
        int limit;
        limit = chip_mss;
        if ((mss_option < 0 ? 536 : mss_option) < limit) limit = (mss_option < 0 ? 536 : mss_option);
        if (length > limit) error($sformatf("segment of %0d bytes over the MSS of %0d: %s", length, limit, p.text()));
        if (length > largest_segment) largest_segment = length;
      end
    endfunction

    // CHIP SEGMENT
    function void on_segment(input packet p, input realtime now);
      int length;
      bit took_space;
      length = p.tcp_length();
      segments_in++;
      last_in = p;
      segment_times.push_back(now);
      segment_lengths.push_back(length);
      segment_offsets.push_back(seq_diff(p.seq, irs) - 1);
      check_common(p);

      if (silent) return;

      if (length > 0 && drop_incoming_data > 0) begin
        drop_incoming_data--;
        dropped_in++;
        return;
      end

      if (p.flags[2]) begin
        resets_in++;
        last_rst_seq = p.seq;
        state = P_CLOSED;
        return;
      end

      // HANDSHAKE
      if (p.flags[1]) begin
        syns_in++;
        if (p.mss_option < 0) error($sformatf("SYN without the MSS option: %s", p.text()));
        else chip_mss = p.mss_option;
        if (state == P_SYN_SENT) begin
          if (!p.flags[4] || p.ack != iss + 1) begin
            error($sformatf("SYN-ACK acknowledges %08h, not %08h: %s", p.ack, iss + 1, p.text()));
            return;
          end
          irs = p.seq;
          rcv_nxt = p.seq + 1;
          snd_una = p.ack;
          snd_wnd = int'(p.window);
          state = P_ESTABLISHED;
          send_ack();
          pump(now);
          return;
        end
        if (state == P_LISTEN || state == P_SYN_RCVD) begin
          packet reply;
          if (p.flags[4]) error($sformatf("SYN with ACK towards a listening peer: %s", p.text()));
          irs = p.seq;
          rcv_nxt = p.seq + 1;
          snd_wnd = int'(p.window);
          state = P_SYN_RCVD;
          reply = segment(TCP_SYN | TCP_ACK, iss);
          reply.mss_option = mss_option;
        reply.options_before = syn_options;
          reply.options_before = syn_options;
          snd_nxt = iss + 1;
          snd_max = snd_nxt;
          sent_at = now;
          emit(reply);
          return;
        end
        // a SYN-ACK repeated after the handshake: acknowledge again
        if (p.seq + 1 == rcv_nxt) send_ack();
        else error($sformatf("SYN in state %s: %s", state.name(), p.text()));
        return;
      end

      if (state == P_CLOSED || state == P_LISTEN || state == P_SYN_SENT) begin
        error($sformatf("segment in state %s: %s", state.name(), p.text()));
        return;
      end

      if (!p.flags[4]) begin
        error($sformatf("segment without ACK: %s", p.text()));
        return;
      end

      // ACKNOWLEDGEMENT
      if (seq_diff(p.ack, snd_max) > 0) begin
        error($sformatf("acknowledges %08h beyond the %08h sent: %s", p.ack, snd_max, p.text()));
      end else if (seq_diff(p.ack, snd_una) > 0) begin
        snd_una = p.ack;
        retransmits = 0;
        sent_at = now;
        if (seq_diff(snd_nxt, snd_una) < 0) snd_nxt = snd_una;
        if (fin_sent && p.ack == snd_max && close_after_data && data_acked_raw() == tx_data.size() + 1) fin_acked = 1'b1;
      end
      if (int'(p.window) != snd_wnd && length == 0 && p.ack == snd_una && p.seq == rcv_nxt) window_updates_in++;
      snd_wnd = int'(p.window);
      if (state == P_SYN_RCVD && seq_diff(snd_una, iss) > 0) state = P_ESTABLISHED;
      if (fin_acked) begin
        if (state == P_FIN_WAIT_1) state = P_FIN_WAIT_2;
        if (state == P_CLOSING) state = P_TIME_WAIT;
        if (state == P_LAST_ACK) state = P_CLOSED;
      end

      // DATA AND FIN
      took_space = 1'b0;
      if (length == 0 && !p.flags[0]) begin
        if (p.seq + 1 == rcv_nxt) begin
          keepalives_in++;
          keepalive_times.push_back(now);
          if (answer_keepalives) send_ack();
        end else if (seq_diff(p.seq, rcv_nxt) < 0) begin
          error($sformatf("empty segment at %08h, below %08h: %s", p.seq, rcv_nxt, p.text()));
        end
      end
      if (length > 0) begin
        data_segments_in++;
        data_times.push_back(now);
        if (seq_diff(p.seq, rcv_nxt) < 0) begin
          duplicates_in++;
          took_space = 1'b1;
        end else if (p.seq != rcv_nxt) begin
          // only after a loss that this bench made
          if (dropped_in == 0) error($sformatf("gap: segment at %08h, expected %08h", p.seq, rcv_nxt));
          took_space = 1'b1;
        end else if (window_now() <= 0) begin
          if (length != 1) error($sformatf("%0d bytes into a zero window: %s", length, p.text()));
          probes_in++;
          probe_times.push_back(now);
          took_space = 1'b1;
        end else begin
          int taken;
          taken = length < window_now() ? length : window_now();
          if (length > window_now()) error($sformatf("%0d bytes into a window of %0d: %s", length, window_now(), p.text()));
          for (int i = 0; i < taken; i++) rx_data.push_back(p.payload[i]);
          rcv_nxt += 32'(taken);
          took_space = 1'b1;
        end
      end
      if (p.flags[0]) begin
        fins_in++;
        took_space = 1'b1;
        if (p.seq + 32'(length) == rcv_nxt && !fin_received) begin
          fin_received = 1'b1;
          rcv_nxt += 1;
          if (state == P_ESTABLISHED) state = P_CLOSE_WAIT;
          else if (state == P_FIN_WAIT_1) state = fin_acked ? P_TIME_WAIT : P_CLOSING;
          else if (state == P_FIN_WAIT_2) state = P_TIME_WAIT;
        end
      end
      if (took_space && ack_each_segment) send_ack();
      pump(now);
    endfunction

    function int data_acked_raw();
      return seq_diff(snd_una, iss) - 1;
    endfunction

    // SENDING
    function void pump(input realtime now);
      int in_flight;
      if (state != P_ESTABLISHED && state != P_CLOSE_WAIT) return;
      if (hold_data) return;
      in_flight = 0;
      forever begin
        int offset;
        int remaining;
        int usable;
        int size;
        packet p;
        offset = data_sent_offset();
        remaining = tx_data.size() - offset;
        usable = seq_diff(snd_una + 32'(snd_wnd), snd_nxt);
        if (remaining <= 0) break;
        if (usable <= 0) break;
        if (outbox.size() >= max_in_flight_segments) break;
        size = segment_size;
        if (chip_mss < size) size = chip_mss;
        if (usable < size) size = usable;
        if (remaining < size) size = remaining;
        p = segment(TCP_ACK | TCP_PSH, snd_nxt);
        for (int i = 0; i < size; i++) p.payload.push_back(tx_data[offset + i]);
        if (seq_diff(snd_nxt, snd_una) == 0) sent_at = now;
        snd_nxt += 32'(size);
        if (seq_diff(snd_nxt, snd_max) > 0) snd_max = snd_nxt;
        emit(p);
      end
      if (close_after_data && data_sent_offset() == tx_data.size() && !fin_sent) begin
        packet p;
        p = segment(TCP_ACK | TCP_FIN, snd_nxt);
        if (seq_diff(snd_nxt, snd_una) == 0) sent_at = now;
        snd_nxt += 1;
        snd_max = snd_nxt;
        fin_sent = 1'b1;
        if (state == P_ESTABLISHED) state = P_FIN_WAIT_1;
        else if (state == P_CLOSE_WAIT) state = P_LAST_ACK;
        emit(p);
      end
    endfunction

    // Retransmission by go-back-N after rto with nothing acknowledged
    function void poll(input realtime now);
      if (silent) return;
      if (state == P_SYN_SENT && now - sent_at > rto) begin
        retransmits++;
        connect(now);
        return;
      end
      if (state == P_SYN_RCVD && now - sent_at > rto) begin
        packet reply;
        retransmits++;
        reply = segment(TCP_SYN | TCP_ACK, iss);
        reply.mss_option = mss_option;
        reply.options_before = syn_options;
        sent_at = now;
        emit(reply);
        return;
      end
      if (state != P_ESTABLISHED && state != P_CLOSE_WAIT && state != P_FIN_WAIT_1 && state != P_CLOSING
          && state != P_LAST_ACK) return;
      if (seq_diff(snd_max, snd_una) > 0 && now - sent_at > rto) begin
        // copies still waiting for the line would only repeat the resend
        retransmits++;
        outbox.delete();
        snd_nxt = snd_una;
        if (fin_sent && !fin_acked) begin
          fin_sent = 1'b0;
          if (state == P_FIN_WAIT_1 || state == P_CLOSING) state = P_ESTABLISHED;
          if (state == P_LAST_ACK) state = P_CLOSE_WAIT;
        end
        sent_at = now;
        if (snd_wnd == 0 && data_sent_offset() < tx_data.size()) begin
          send_probe();
          return;
        end
        pump(now);
        return;
      end
      if (snd_wnd == 0 && seq_diff(snd_max, snd_una) == 0 && data_sent_offset() < tx_data.size()
          && now - sent_at > rto) begin
        sent_at = now;
        send_probe();
        return;
      end
      pump(now);
    endfunction

    // One byte at SND_NXT into a zero window
    function void send_probe();
      packet p;
      p = segment(TCP_ACK, snd_nxt);
      p.payload.push_back(tx_data[data_sent_offset()]);
      snd_nxt += 1;
      if (seq_diff(snd_nxt, snd_max) > 0) snd_max = snd_nxt;
      emit(p);
    endfunction

    function string text();
      return $sformatf("%s %s una %08h nxt %08h wnd %0d rcv_nxt %08h sent %0d/%0d got %0d", name, state.name(),
                       snd_una, snd_nxt, snd_wnd, rcv_nxt, data_acked(), tx_data.size(), rx_data.size());
    endfunction
  endclass

endpackage
