// Shared update engine: applies the bus event to the state read from its socket.
module socket_engine
  import toe_pkg::*;
  import sock_pkg::*;
(
  input  logic [15:0] tick_now,
  input  logic [31:0] iss_count,
  input  sock_event_t bus_ev,
  input  logic [EV_ARP_FAIL:EV_RX_SEG] bus_kind,  // bus_ev.kind as one bit each
  input  sock_state_t current,              // the addressed socket, read when the event was taken
  input  logic [ST_LAST_ACK:0] current_state,  // current.state as one bit each
  input  sock_descriptor_t current_descriptor,
  input  logic offered,                     // the addressed socket's descriptor was shown
  input  logic tuple_busy,                  // another socket holds the 4-tuple or listens on the port
  input  logic check_ack_is_una,            // RX_SEG checks, taken with the event
  input  logic check_ack_is_nxt,
  input  logic check_ack_is_syn,            // ack = snd_una + 1
  input  logic check_ack_old,
  input  logic check_ack_ahead,             // ack beyond snd_nxt, ignored
  input  logic [16:0] check_ack_delta,      // ack - snd_una
  input  logic check_seq_is_rcv,
  input  logic check_in_window,
  input  logic reply_held,                  // the reply slot holds a RST for this socket
  input  logic [31:0] reply_seq,
  output sock_state_t result,
  output logic reply_rst,                   // answer the segment with RST, seq = its ack
  output logic reply_sent                   // the builder sent the held reply
);

  localparam logic [3:0] BACKOFF_MAX = 4'd15;

  // STATE GROUPS
  logic is_closed;
  logic is_listen;
  logic is_arp_wait;
  logic is_syn_sent;
  logic is_syn_rcvd;
  logic is_established;
  logic is_fin_wait_1;
  logic is_fin_wait_2;
  logic is_closing;
  logic is_time_wait;
  logic is_close_wait;
  logic is_last_ack;
  logic is_synchronised;
  logic is_sending;                         // may send data and FIN

  assign is_closed = current_state[ST_CLOSED];
  assign is_listen = current_state[ST_LISTEN];
  assign is_arp_wait = current_state[ST_ARP_WAIT];
  assign is_syn_sent = current_state[ST_SYN_SENT];
  assign is_syn_rcvd = current_state[ST_SYN_RCVD];
  assign is_established = current_state[ST_ESTABLISHED];
  assign is_fin_wait_1 = current_state[ST_FIN_WAIT_1];
  assign is_fin_wait_2 = current_state[ST_FIN_WAIT_2];
  assign is_closing = current_state[ST_CLOSING];
  assign is_time_wait = current_state[ST_TIME_WAIT];
  assign is_close_wait = current_state[ST_CLOSE_WAIT];
  assign is_last_ack = current_state[ST_LAST_ACK];
  assign is_synchronised = !is_closed && !is_listen && !is_arp_wait && !is_syn_sent;
  assign is_sending = is_established || is_close_wait || is_fin_wait_1 || is_closing || is_last_ack;

  // EVENT DECODE
  logic ev_rx_seg;
  logic ev_tx_sent;
  logic ev_host_cmd;
  logic ev_host_write;
  logic ev_timer_rtx;
  logic ev_timer_ka;
  logic ev_timer_tw;
  logic ev_arp_done;
  logic ev_arp_fail;

  assign ev_rx_seg = bus_kind[EV_RX_SEG];
  assign ev_tx_sent = bus_kind[EV_TX_SENT];
  assign ev_host_cmd = bus_kind[EV_HOST_CMD];
  assign ev_host_write = bus_kind[EV_HOST_WRITE];
  assign ev_timer_rtx = bus_kind[EV_TIMER_RTX];
  assign ev_timer_ka = bus_kind[EV_TIMER_KA];
  assign ev_timer_tw = bus_kind[EV_TIMER_TW];
  assign ev_arp_done = bus_kind[EV_ARP_DONE];
  assign ev_arp_fail = bus_kind[EV_ARP_FAIL];

  logic seg_syn;
  logic seg_ack;
  logic seg_fin;
  logic seg_rst;
  logic seg_data;
  logic seg_take;
  logic [3:0] command;
  logic [5:0] register;

  assign seg_syn = bus_ev.flags[TCP_SYN];
  assign seg_ack = bus_ev.flags[TCP_ACK];
  assign seg_fin = bus_ev.flags[TCP_FIN];
  assign seg_rst = bus_ev.flags[TCP_RST];
  assign seg_data = bus_ev.len != '0;
  assign seg_take = bus_ev.accept && seg_data;
  assign command = bus_ev.data[3:0];
  assign register = bus_ev.reg_addr;

  logic [10:0] seg_mss;

  always_comb begin
    if (bus_ev.mss == '0) begin
      seg_mss = DEFAULT_MSS;
    end else if (bus_ev.mss > 16'(FRAME_MSS)) begin
      seg_mss = FRAME_MSS;
    end else begin
      seg_mss = bus_ev.mss[10:0];
    end
  end

  // SENT SEGMENT AND TIMER CHECKS
  // The builder's TX_SENT counts only while snd_nxt still equals the seq it
  // sent, so a segment overtaken by a timeout or a reset changes nothing. A
  // keepalive is known by its flags while one is requested. A timer event
  // counts only while the deadline it carries is still armed.
  logic sent_current;
  logic keepalive_sent;
  logic timer_current;

  assign sent_current = bus_ev.seq == current.snd_nxt;
  assign reply_sent = ev_tx_sent && seg_rst && reply_held && bus_ev.seq == reply_seq;
  assign keepalive_sent = !sent_current && current.ka_pending && is_established && !seg_data
                          && bus_ev.flags == 8'(1 << TCP_ACK);

  // A sent segment also counts only while the state still sends its kind.
  logic sent_fits;

  always_comb begin
    if (seg_syn) begin
      sent_fits = seg_ack ? current.syn_unacked && !is_syn_sent : is_syn_sent;
    end else if (seg_data || seg_fin) begin
      sent_fits = is_sending && !current.syn_unacked;
    end else begin
      sent_fits = is_synchronised;
    end
  end

  always_comb begin
    if (ev_timer_rtx) begin
      timer_current = current.rtx_armed && current.rtx_deadline == bus_ev.data[15:0];
    end else if (ev_timer_ka) begin
      timer_current = current.ka_armed && current.ka_deadline == bus_ev.data[15:0];
    end else begin
      timer_current = current.tw_armed && current.tw_deadline == bus_ev.data[15:0];
    end
  end

  // WINDOW UPDATE CHECK
  // The new free space reaches one MSS when wr - rd_new <= limit in 16-bit
  // arithmetic. Both sides are folded into one 18-bit sum, whose sign is read
  // against 0 or -65536 depending on whether the subtraction wrapped.
  logic [17:0] used_past_limit;
  logic window_opens;

  assign used_past_limit = {2'b00, current.rx_wr_ptr} - {2'b00, bus_ev.data[15:0]}
                           - {2'b00, current_descriptor.window_limit} - 18'd1;
  assign window_opens = current_descriptor.window_short && used_past_limit[17]
                        && (bus_ev.data[15:0] <= current.rx_wr_ptr || !used_past_limit[16]);

  // POINTER WRITES
  // The host's read pointer may move only up to the write pointer, and its
  // write pointer only forward and at most one region past TX_ACK_PTR. Other
  // writes are ignored, so a wrong pointer can neither free unread data nor
  // send bytes the host never wrote.
  logic [15:0] read_step;
  logic [15:0] read_limit;
  logic [15:0] write_span;
  logic [15:0] write_span_old;
  logic [15:0] tx_size_bytes;
  logic read_in_range;
  logic write_in_range;

  assign read_step = bus_ev.data[15:0] - current.rx_rd_ptr;
  assign read_limit = current.rx_wr_ptr - current.rx_rd_ptr;
  assign write_span = bus_ev.data[15:0] - current.tx_una_ptr;
  assign write_span_old = current.tx_wr_ptr - current.tx_una_ptr;
  assign tx_size_bytes = (current.tx_size == '0) ? 16'd0 : 16'h0200 << current.tx_size;
  assign read_in_range = read_step <= read_limit;
  assign write_in_range = write_span >= write_span_old && write_span <= tx_size_bytes;

  // TIMER INTERVALS
  // Deadlines are compared in 16-bit serial arithmetic, so every interval is
  // limited to 7FFF ticks; a longer one would be armed already expired.
  logic [30:0] rto_backed_off;
  logic [30:0] sent_backed_off;
  logic [17:0] rto_times_four;
  logic [14:0] rtx_interval;                // rto << backoff
  logic [14:0] sent_interval;               // the sent segment's rto << backoff
  logic [14:0] rto_interval;
  logic [14:0] tw_interval;                 // four timeouts
  logic [14:0] ka_sent_interval;            // the sent segment's keepalive interval
  logic [14:0] ka_stored_interval;

  assign rto_backed_off = {15'd0, current.rto} << current.backoff;
  assign sent_backed_off = {15'd0, bus_ev.data[31:16]} << current.backoff;
  assign rto_times_four = {current.rto, 2'b00};
  assign rtx_interval = (rto_backed_off[30:15] != '0) ? 15'h7FFF : rto_backed_off[14:0];
  assign sent_interval = (sent_backed_off[30:15] != '0) ? 15'h7FFF : sent_backed_off[14:0];
  assign rto_interval = current.rto[15] ? 15'h7FFF : current.rto[14:0];
  assign tw_interval = (rto_times_four[17:15] != '0) ? 15'h7FFF : rto_times_four[14:0];
  assign ka_sent_interval = bus_ev.data[15] ? 15'h7FFF : bus_ev.data[14:0];
  assign ka_stored_interval = current.ka_interval[15] ? 15'h7FFF : current.ka_interval[14:0];

  // ---------------------------------------------------------------------------
  // NEXT STATE
  // The branches select fields and adder operands only. Each field then sees
  // at most one addition after the decode.
  logic snd_nxt_add;                        // snd_nxt from its adder
  logic snd_nxt_back;                       // snd_nxt back to snd_una
  logic snd_nxt_iss;
  logic snd_nxt_acked;                      // snd_nxt to the ACK of our SYN
  logic rcv_add;
  logic rx_wr_add;
  logic pointers_clear;
  logic tx_una_add;
  logic tx_nxt_add;
  logic tx_nxt_back;
  logic rtx_load;
  logic [1:0] rtx_source;                   // 0 sent, 1 backed-off, 2 plain timeout
  logic ka_load;
  logic tw_load;
  logic ack_advance;
  logic fin_acked;
  logic fin_in_order;
  logic ack_usable;                         // the rest of the segment is processed
  logic [3:0] state_after_ack;
  logic ack_request;                        // an ACK is owed to the peer
  sock_state_t updated;                     // the record before the additions

  assign ack_advance = !check_ack_is_una && !check_ack_old && !check_ack_ahead;

  // The retransmit deadline's interval depends on the event alone, so the
  // adder's operand is picked from registers; the deep decisions above only
  // choose whether the sum is loaded.
  always_comb begin
    if (ev_tx_sent) begin
      rtx_source = 2'd0;
    end else if (ev_rx_seg && ack_advance) begin
      rtx_source = 2'd2;
    end else begin
      rtx_source = 2'd1;
    end
  end
  assign fin_acked = current.fin_sent && check_ack_is_nxt;
  assign fin_in_order = seg_fin && check_seq_is_rcv && (seg_take || !seg_data);

  always_comb begin
    updated = current;
    snd_nxt_add = 1'b0;
    snd_nxt_back = 1'b0;
    snd_nxt_iss = 1'b0;
    snd_nxt_acked = 1'b0;
    rcv_add = 1'b0;
    rx_wr_add = 1'b0;
    pointers_clear = 1'b0;
    tx_una_add = 1'b0;
    tx_nxt_add = 1'b0;
    tx_nxt_back = 1'b0;
    rtx_load = 1'b0;
    ka_load = 1'b0;
    tw_load = 1'b0;
    ack_usable = 1'b0;
    ack_request = 1'b0;
    reply_rst = 1'b0;
    state_after_ack = current.state;

    // RECEIVED SEGMENT
    if (ev_rx_seg) begin
      if (is_listen) begin
        if (seg_syn && !seg_ack && !seg_rst) begin
          updated.state = ST_SYN_RCVD;
          updated.remote_ip = bus_ev.remote_ip;
          updated.remote_port = bus_ev.remote_port;
          rcv_add = 1'b1;
          updated.snd_wnd = bus_ev.wnd;
          updated.peer_mss = seg_mss;
          updated.snd_una = iss_count;
          snd_nxt_iss = 1'b1;
          updated.syn_unacked = 1'b1;
          updated.retries = '0;
          updated.backoff = '0;
        end
      end else if (is_syn_sent) begin
        // The ACK of our SYN is judged against snd_una + 1, not snd_nxt,
        // because a timeout may have moved snd_nxt back to the SYN before
        // the SYN-ACK of the first try arrives.
        if (seg_ack && !check_ack_is_syn) begin
          reply_rst = !seg_rst;
        end else if (seg_rst) begin
          if (seg_ack) begin
            updated.state = ST_CLOSED;
            updated.irq_flags[SIRQ_RESET] = 1'b1;
            updated.rtx_armed = 1'b0;
          end
        end else if (seg_syn) begin
          rcv_add = 1'b1;
          updated.snd_wnd = bus_ev.wnd;
          updated.peer_mss = seg_mss;
          updated.retries = '0;
          updated.backoff = '0;
          updated.rtx_armed = 1'b0;
          if (seg_ack) begin
            updated.state = ST_ESTABLISHED;
            updated.snd_una = bus_ev.ack;
            snd_nxt_acked = 1'b1;
            updated.syn_unacked = 1'b0;
            ack_request = 1'b1;
            updated.irq_flags[SIRQ_CONNECTED] = 1'b1;
            updated.ka_armed = current.ka_enable;
            ka_load = 1'b1;
          end else begin
            updated.state = ST_SYN_RCVD;
            snd_nxt_back = 1'b1;
          end
        end
      end else if (is_synchronised) begin
        if (seg_rst) begin
          if (check_in_window) begin
            updated.rtx_armed = 1'b0;
            updated.ka_armed = 1'b0;
            updated.tw_armed = 1'b0;
            updated.ack_pending = 1'b0;
            updated.ka_pending = 1'b0;
            updated.probing = 1'b0;
            if (is_syn_rcvd && current.passive) begin
              updated.state = ST_LISTEN;
            end else begin
              updated.state = ST_CLOSED;
              updated.irq_flags[SIRQ_RESET] = 1'b1;
            end
          end
        end else begin
          updated.ka_count = '0;
          if (is_established) begin
            updated.ka_armed = current.ka_enable;
            ka_load = 1'b1;
          end
          if (is_fin_wait_2) begin
            tw_load = 1'b1;
          end

          if (seg_syn && !seg_ack) begin
            if (current.syn_unacked) begin
              snd_nxt_back = 1'b1;
            end else begin
              ack_request = 1'b1;
            end
          end else if (seg_ack) begin
            // ACKNOWLEDGEMENT
            ack_usable = 1'b1;
            if (current.syn_unacked) begin
              if (check_ack_is_syn) begin
                updated.snd_una = bus_ev.ack;
                snd_nxt_acked = 1'b1;
                updated.snd_wnd = bus_ev.wnd;
                updated.syn_unacked = 1'b0;
                updated.retries = '0;
                updated.backoff = '0;
                updated.rtx_armed = 1'b0;
                if (is_syn_rcvd) begin
                  state_after_ack = ST_ESTABLISHED;
                  updated.irq_flags[SIRQ_CONNECTED] = 1'b1;
                  updated.ka_armed = current.ka_enable;
                  ka_load = 1'b1;
                end
              end else begin
                ack_usable = 1'b0;
                reply_rst = 1'b1;
              end
            end else if (check_ack_is_una) begin
              updated.snd_wnd = bus_ev.wnd;
              if (current.probing && bus_ev.wnd == '0) begin
                updated.retries = '0;
              end
              if (check_ack_is_nxt && is_sending) begin
                if (bus_ev.wnd == '0 && current_descriptor.has_data && !current.rtx_armed) begin
                  updated.rtx_armed = 1'b1;
                  rtx_load = 1'b1;
                end else if (bus_ev.wnd != '0) begin
                  updated.rtx_armed = 1'b0;
                end
              end
            end else if (ack_advance) begin
              updated.snd_una = bus_ev.ack;
              tx_una_add = 1'b1;
              updated.snd_wnd = bus_ev.wnd;
              updated.retries = '0;
              updated.backoff = '0;
              updated.probing = 1'b0;
              if (check_ack_delta != {16'd0, fin_acked}) begin
                updated.irq_flags[SIRQ_SENT] = 1'b1;
              end
              if (!check_ack_is_nxt) begin
                updated.rtx_armed = 1'b1;
                rtx_load = 1'b1;
              end else if (bus_ev.wnd == '0 && current_descriptor.has_data && is_sending
                           && !current.fin_sent) begin
                updated.rtx_armed = 1'b1;
                rtx_load = 1'b1;
              end else begin
                updated.rtx_armed = 1'b0;
              end
              if (fin_acked) begin
                if (is_fin_wait_1) begin
                  state_after_ack = ST_FIN_WAIT_2;
                  updated.tw_armed = 1'b1;
                  tw_load = 1'b1;
                end else if (is_closing) begin
                  state_after_ack = ST_TIME_WAIT;
                  updated.tw_armed = 1'b1;
                  tw_load = 1'b1;
                end else if (is_last_ack) begin
                  state_after_ack = ST_CLOSED;
                  updated.ka_armed = 1'b0;
                  ack_usable = 1'b0;
                end
              end
            end

            // PAYLOAD AND FIN
            updated.state = state_after_ack;
            if (ack_usable) begin
              if (seg_syn) begin
                ack_request = 1'b1;
              end else if (!seg_data && !seg_fin) begin
                ack_request = !check_in_window;
              end else begin
                ack_request = 1'b1;
                if (seg_take) begin
                  rx_wr_add = 1'b1;
                  rcv_add = 1'b1;
                  updated.irq_flags[SIRQ_RECEIVED] = 1'b1;
                end
                if (fin_in_order) begin
                  rcv_add = 1'b1;
                  updated.irq_flags[SIRQ_PEER_CLOSED] = 1'b1;
                  if (state_after_ack == ST_ESTABLISHED) begin
                    updated.state = ST_CLOSE_WAIT;
                    updated.ka_armed = 1'b0;
                  end else if (state_after_ack == ST_FIN_WAIT_1) begin
                    updated.state = ST_CLOSING;
                  end else if (state_after_ack == ST_FIN_WAIT_2) begin
                    updated.state = ST_TIME_WAIT;
                    updated.tw_armed = 1'b1;
                    tw_load = 1'b1;
                  end
                end
                if (is_time_wait && seg_fin) begin
                  tw_load = 1'b1;
                end
              end
            end
          end
        end
      end
    end

    // SEGMENT SENT
    if (ev_tx_sent && sent_current && !reply_sent) begin
      if (seg_rst) begin
        updated.rst_pending = 1'b0;
      end else if (sent_fits) begin
        updated.ka_pending = 1'b0;
        snd_nxt_add = 1'b1;
        tx_nxt_add = 1'b1;
        updated.rto = bus_ev.data[31:16];
        updated.ka_interval = bus_ev.data[15:0];
        if (seg_ack) begin
          updated.ack_pending = current.ack_again;
          updated.ack_again = 1'b0;
        end
        if (seg_fin) begin
          updated.fin_sent = 1'b1;
        end
        if ((seg_data || seg_syn || seg_fin) && !current.rtx_armed) begin
          updated.rtx_armed = 1'b1;
          rtx_load = 1'b1;
        end
      end
    end
    if (ev_tx_sent && keepalive_sent) begin
      updated.ka_pending = 1'b0;
      updated.ka_interval = bus_ev.data[15:0];
      updated.ka_armed = current.ka_enable && is_established;
      ka_load = 1'b1;
    end

    // HOST COMMAND
    if (ev_host_cmd) begin
      updated.refused = 1'b1;
      if (command == CMD_LISTEN) begin
        if (is_closed && !tuple_busy) begin
          updated.refused = 1'b0;
          updated.state = ST_LISTEN;
          updated.passive = 1'b1;
          pointers_clear = 1'b1;
        end
      end else if (command == CMD_CONNECT) begin
        if (is_closed && !tuple_busy) begin
          updated.refused = 1'b0;
          updated.state = ST_ARP_WAIT;
          updated.passive = 1'b0;
          pointers_clear = 1'b1;
        end
      end else if (command == CMD_SEND) begin
        updated.refused = !(is_established || is_close_wait);
      end else if (command == CMD_CLOSE) begin
        if (is_listen || is_arp_wait || is_syn_sent) begin
          updated.refused = 1'b0;
          updated.state = ST_CLOSED;
          updated.rtx_armed = 1'b0;
        end else if (is_syn_rcvd || is_established) begin
          updated.refused = 1'b0;
          updated.state = ST_FIN_WAIT_1;
          updated.ka_armed = 1'b0;
        end else if (is_close_wait) begin
          updated.refused = 1'b0;
          updated.state = ST_LAST_ACK;
        end
      end else if (command == CMD_ABORT) begin
        updated.refused = 1'b0;
        updated.state = ST_CLOSED;
        updated.rtx_armed = 1'b0;
        updated.ka_armed = 1'b0;
        updated.tw_armed = 1'b0;
        updated.ack_pending = 1'b0;
        updated.ka_pending = 1'b0;
        updated.probing = 1'b0;
        updated.rst_pending = is_synchronised && !is_time_wait;
      end
    end

    // HOST REGISTER WRITE
    if (ev_host_write) begin
      case (register)
        SREG_IRQ: updated.irq_flags = current.irq_flags & ~bus_ev.data[5:0];
        SREG_IRQ_MASK: updated.irq_mask = bus_ev.data[5:0];
        SREG_LOCAL_PORT: updated.local_port = bus_ev.data[15:0];
        SREG_REMOTE_IP: updated.remote_ip = bus_ev.data;
        SREG_REMOTE_PORT: updated.remote_port = bus_ev.data[15:0];
        SREG_RX_REGION: begin
          updated.rx_base = bus_ev.data[4:0];
          updated.rx_size = bus_ev.data[10:8];
        end
        SREG_TX_REGION: begin
          updated.tx_base = bus_ev.data[4:0];
          updated.tx_size = bus_ev.data[10:8];
        end
        SREG_RX_RD_PTR: begin
          if (read_in_range) begin
            updated.rx_rd_ptr = bus_ev.data[15:0];
            ack_request = window_opens && (is_established || is_fin_wait_1 || is_fin_wait_2);
          end
        end
        SREG_TX_WR_PTR: begin
          if (write_in_range && (is_established || is_close_wait) && !current.syn_unacked) begin
            updated.tx_wr_ptr = bus_ev.data[15:0];
            if (current_descriptor.flight_zero && current.snd_wnd == '0 && !current.rtx_armed
                && bus_ev.data[15:0] != current.tx_nxt_ptr) begin
              updated.rtx_armed = 1'b1;
              rtx_load = 1'b1;
            end
          end
        end
        SREG_MSS: updated.local_mss = bus_ev.data[15:0];
        SREG_OPTIONS: begin
          updated.ka_enable = bus_ev.data[0];
          updated.retry_limit = bus_ev.data[7:4];
          if (is_established && bus_ev.data[0] && !current.ka_armed) begin
            updated.ka_armed = 1'b1;
            ka_load = 1'b1;
          end else if (!bus_ev.data[0]) begin
            updated.ka_armed = 1'b0;
          end
        end
        default: updated.refused = current.refused;
      endcase
    end

    // RETRANSMIT TIMEOUT
    if (ev_timer_rtx && timer_current) begin
      updated.rtx_armed = 1'b0;
      if ((is_syn_sent || is_syn_rcvd || is_sending)
          && (!current_descriptor.flight_zero
              || (current_descriptor.has_data && current.snd_wnd == '0))) begin
        if (current.retries == current.retry_limit) begin
          updated.state = ST_CLOSED;
          updated.irq_flags[SIRQ_TIMEOUT] = 1'b1;
          updated.rst_pending = 1'b1;
          updated.ka_armed = 1'b0;
          updated.ack_pending = 1'b0;
          updated.probing = 1'b0;
        end else begin
          updated.retries = current.retries + 4'd1;
          updated.backoff = current.backoff + 4'(current.backoff != BACKOFF_MAX);
          snd_nxt_back = 1'b1;
          tx_nxt_back = 1'b1;
          updated.fin_sent = 1'b0;
          updated.probing = current.snd_wnd == '0 && current_descriptor.unacked_data
                            && !current.syn_unacked;
        end
      end
    end

    // KEEPALIVE TIMEOUT
    if (ev_timer_ka && timer_current) begin
      updated.ka_armed = 1'b0;
      if (is_established && current.ka_enable && current_descriptor.flight_zero
          && !current_descriptor.has_data && !current.ack_pending) begin
        if (current.ka_count == current.retry_limit) begin
          updated.state = ST_CLOSED;
          updated.irq_flags[SIRQ_TIMEOUT] = 1'b1;
          updated.rst_pending = 1'b1;
          updated.rtx_armed = 1'b0;
        end else begin
          updated.ka_count = current.ka_count + 4'd1;
          updated.ka_pending = 1'b1;
        end
      end
    end

    // TIME_WAIT AND FIN_WAIT_2 TIMEOUT
    if (ev_timer_tw && timer_current) begin
      updated.tw_armed = 1'b0;
      if (is_time_wait || is_fin_wait_2) begin
        updated.state = ST_CLOSED;
        updated.ack_pending = 1'b0;
      end
    end

    // NEXT HOP
    if (ev_arp_done && is_arp_wait) begin
      updated.state = ST_SYN_SENT;
      updated.snd_una = iss_count;
      snd_nxt_iss = 1'b1;
      updated.syn_unacked = 1'b1;
      updated.retries = '0;
      updated.backoff = '0;
    end
    if (ev_arp_fail && is_arp_wait) begin
      updated.state = ST_CLOSED;
      updated.irq_flags[SIRQ_TIMEOUT] = 1'b1;
    end

    // ACK REQUEST
    // A descriptor the builder copied before this request carries an older
    // acknowledgement, so its TX_SENT must leave one more ACK pending.
    if (ack_request) begin
      updated.ack_pending = 1'b1;
      updated.ack_again = current.ack_again || offered;
    end

    // OPENING
    if (pointers_clear) begin
      updated.rx_rd_ptr = '0;
      updated.tx_wr_ptr = '0;
      updated.syn_unacked = 1'b0;
      updated.fin_sent = 1'b0;
      updated.ack_pending = 1'b0;
      updated.ack_again = 1'b0;
      updated.rst_pending = 1'b0;
      updated.ka_pending = 1'b0;
      updated.probing = 1'b0;
      updated.retries = '0;
      updated.backoff = '0;
      updated.ka_count = '0;
      updated.peer_mss = DEFAULT_MSS;
      updated.snd_wnd = '0;
      updated.rtx_armed = 1'b0;
      updated.ka_armed = 1'b0;
      updated.tw_armed = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // ADDERS
  // Every sum is formed from registered operands in parallel with the
  // decisions above, which then only select among the sums.
  logic [31:0] snd_nxt_sum;
  logic [15:0] tx_nxt_sum;
  logic [15:0] tx_una_sum;
  logic [31:0] rcv_base;
  logic [31:0] rcv_sum;
  logic [15:0] rx_wr_sum;
  logic [14:0] rtx_operand;
  logic [15:0] rtx_sum;
  logic [15:0] tw_sum;
  logic [15:0] ka_sum_sent;
  logic [15:0] ka_sum_stored;
  logic [15:0] rcv_length;

  assign snd_nxt_sum = current.snd_nxt + {16'd0, bus_ev.len} + 32'(seg_syn || seg_fin);
  assign tx_nxt_sum = current.tx_nxt_ptr + bus_ev.len;
  assign tx_una_sum = current.tx_una_ptr + check_ack_delta[15:0] - 16'(fin_acked);
  // rcv_nxt moves past a SYN from the segment's seq, and past payload and a
  // FIN from itself; the SYN flag alone picks the operands.
  assign rcv_base = seg_syn ? bus_ev.seq : current.rcv_nxt;
  assign rcv_length = (seg_take && !seg_syn) ? bus_ev.len : 16'd0;
  assign rcv_sum = rcv_base + {16'd0, rcv_length} + 32'(seg_syn || fin_in_order);
  assign rx_wr_sum = current.rx_wr_ptr + bus_ev.len;
  always_comb begin
    case (rtx_source)
      2'd0: rtx_operand = sent_interval;
      2'd1: rtx_operand = rtx_interval;
      default: rtx_operand = rto_interval;
    endcase
  end

  assign rtx_sum = tick_now + {1'b0, rtx_operand};
  assign tw_sum = tick_now + {1'b0, tw_interval};
  assign ka_sum_sent = tick_now + {1'b0, ka_sent_interval};
  assign ka_sum_stored = tick_now + {1'b0, ka_stored_interval};

  // RESULT
  always_comb begin
    result = updated;
    if (snd_nxt_iss) begin
      result.snd_nxt = iss_count;
    end else if (snd_nxt_acked) begin
      result.snd_nxt = bus_ev.ack;
    end else if (snd_nxt_back) begin
      result.snd_nxt = current.snd_una;
    end else if (snd_nxt_add) begin
      result.snd_nxt = snd_nxt_sum;
    end
    if (rcv_add) begin
      result.rcv_nxt = rcv_sum;
    end
    if (pointers_clear) begin
      result.rx_wr_ptr = '0;
      result.tx_una_ptr = '0;
      result.tx_nxt_ptr = '0;
    end else begin
      if (rx_wr_add) begin
        result.rx_wr_ptr = rx_wr_sum;
      end
      if (tx_una_add) begin
        result.tx_una_ptr = tx_una_sum;
      end
      if (tx_nxt_back) begin
        result.tx_nxt_ptr = current.tx_una_ptr;
      end else if (tx_nxt_add) begin
        result.tx_nxt_ptr = tx_nxt_sum;
      end
    end
    if (tw_load) begin
      result.tw_deadline = tw_sum;
    end
    if (rtx_load) begin
      result.rtx_deadline = rtx_sum;
    end
    if (ka_load) begin
      result.ka_deadline = ev_tx_sent ? ka_sum_sent : ka_sum_stored;
    end
  end

endmodule
