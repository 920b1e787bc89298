// Shared update engine: applies the bus event to the state read from its socket.
module socket_engine
  import toe_pkg::*;
  import sock_pkg::*;
(
  input  logic [15:0] tick_now,
  input  logic [31:0] iss_count,
  input  sock_event_t bus_ev,
  input  sock_state_t cur,                  // the addressed socket, read when the event was taken
  input  sock_desc_t cur_desc,
  input  logic offered,                     // the addressed socket's descriptor was shown
  input  logic tuple_busy,                  // another socket holds the 4-tuple or listens on the port
  input  logic chk_ack_is_una,              // RX_SEG checks, taken with the event
  input  logic chk_ack_is_nxt,
  input  logic chk_ack_old,
  input  logic chk_ack_ahead,
  input  logic [16:0] chk_ack_delta,        // ack - snd_una
  input  logic chk_seq_is_rcv,
  input  logic chk_in_window,
  input  logic reply_held,                  // the reply slot holds a RST for this socket
  input  logic [31:0] reply_seq,
  output sock_state_t nxt,
  output logic reply_rst,                   // answer the segment with RST, seq = its ack
  output logic reply_sent                   // the builder sent the held reply
);

  localparam logic [3:0] BACKOFF_MAX = 4'd15;

  // STATE GROUPS
  logic st_closed;
  logic st_listen;
  logic st_arp_wait;
  logic st_syn_sent;
  logic st_syn_rcvd;
  logic st_established;
  logic st_fin_wait_1;
  logic st_fin_wait_2;
  logic st_closing;
  logic st_time_wait;
  logic st_close_wait;
  logic st_last_ack;
  logic st_synchronised;
  logic st_sending;                         // may send data and FIN

  assign st_closed = cur.state == ST_CLOSED;
  assign st_listen = cur.state == ST_LISTEN;
  assign st_arp_wait = cur.state == ST_ARP_WAIT;
  assign st_syn_sent = cur.state == ST_SYN_SENT;
  assign st_syn_rcvd = cur.state == ST_SYN_RCVD;
  assign st_established = cur.state == ST_ESTABLISHED;
  assign st_fin_wait_1 = cur.state == ST_FIN_WAIT_1;
  assign st_fin_wait_2 = cur.state == ST_FIN_WAIT_2;
  assign st_closing = cur.state == ST_CLOSING;
  assign st_time_wait = cur.state == ST_TIME_WAIT;
  assign st_close_wait = cur.state == ST_CLOSE_WAIT;
  assign st_last_ack = cur.state == ST_LAST_ACK;
  assign st_synchronised = !st_closed && !st_listen && !st_arp_wait && !st_syn_sent;
  assign st_sending = st_established || st_close_wait || st_fin_wait_1 || st_closing || st_last_ack;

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

  assign ev_rx_seg = bus_ev.kind == EV_RX_SEG;
  assign ev_tx_sent = bus_ev.kind == EV_TX_SENT;
  assign ev_host_cmd = bus_ev.kind == EV_HOST_CMD;
  assign ev_host_write = bus_ev.kind == EV_HOST_WRITE;
  assign ev_timer_rtx = bus_ev.kind == EV_TIMER_RTX;
  assign ev_timer_ka = bus_ev.kind == EV_TIMER_KA;
  assign ev_timer_tw = bus_ev.kind == EV_TIMER_TW;
  assign ev_arp_done = bus_ev.kind == EV_ARP_DONE;
  assign ev_arp_fail = bus_ev.kind == EV_ARP_FAIL;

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
  // timer event counts only while the deadline it carries is still armed.
  logic sent_current;
  logic keepalive_sent;
  logic timer_current;

  assign sent_current = bus_ev.seq == cur.snd_nxt;
  assign reply_sent = ev_tx_sent && seg_rst && reply_held && bus_ev.seq == reply_seq;
  assign keepalive_sent = !sent_current && cur.ka_pending && !seg_data
                          && bus_ev.flags == 8'(1 << TCP_ACK);

  always_comb begin
    if (ev_timer_rtx) begin
      timer_current = cur.rtx_armed && cur.rtx_deadline == bus_ev.data[15:0];
    end else if (ev_timer_ka) begin
      timer_current = cur.ka_armed && cur.ka_deadline == bus_ev.data[15:0];
    end else begin
      timer_current = cur.tw_armed && cur.tw_deadline == bus_ev.data[15:0];
    end
  end

  // WINDOW UPDATE CHECK
  // The new free space reaches one MSS when wr - rd_new <= limit in 16-bit
  // arithmetic. Both sides are folded into one 18-bit sum, whose sign is read
  // against 0 or -65536 depending on whether the subtraction wrapped.
  logic [17:0] used_past_limit;
  logic window_opens;

  assign used_past_limit = {2'b00, cur.rx_wr_ptr} - {2'b00, bus_ev.data[15:0]}
                           - {2'b00, cur_desc.window_limit} - 18'd1;
  assign window_opens = cur_desc.window_short && used_past_limit[17]
                        && (bus_ev.data[15:0] <= cur.rx_wr_ptr || !used_past_limit[16]);

  // TIMER INTERVALS
  logic [30:0] rto_backed_off;
  logic [30:0] sent_backed_off;
  logic [17:0] rto_times_four;
  logic [14:0] rtx_interval;                // rto << backoff
  logic [14:0] sent_interval;               // the sent segment's rto << backoff
  logic [14:0] rto_interval;
  logic [14:0] tw_interval;                 // four timeouts

  assign rto_backed_off = {15'd0, cur.rto} << cur.backoff;
  assign sent_backed_off = {15'd0, bus_ev.data[31:16]} << cur.backoff;
  assign rto_times_four = {cur.rto, 2'b00};
  assign rtx_interval = (rto_backed_off[30:15] != '0) ? 15'h7FFF : rto_backed_off[14:0];
  assign sent_interval = (sent_backed_off[30:15] != '0) ? 15'h7FFF : sent_backed_off[14:0];
  assign rto_interval = cur.rto[15] ? 15'h7FFF : cur.rto[14:0];
  assign tw_interval = (rto_times_four[17:15] != '0) ? 15'h7FFF : rto_times_four[14:0];

  // ---------------------------------------------------------------------------
  // NEXT STATE
  // The branches select fields and adder operands only. Each field then sees
  // at most one addition after the decode.
  logic snd_nxt_add;                        // snd_nxt from its adder
  logic snd_nxt_back;                       // snd_nxt back to snd_una
  logic snd_nxt_iss;
  logic rcv_add;
  logic rcv_from_seq;                       // the rcv_nxt adder starts from the segment's seq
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
  sock_state_t upd;                         // the record before the additions

  assign ack_advance = !chk_ack_is_una && !chk_ack_old && !chk_ack_ahead;
  assign fin_acked = cur.fin_sent && chk_ack_is_nxt;
  assign fin_in_order = seg_fin && chk_seq_is_rcv && (seg_take || !seg_data);

  always_comb begin
    upd = cur;
    snd_nxt_add = 1'b0;
    snd_nxt_back = 1'b0;
    snd_nxt_iss = 1'b0;
    rcv_add = 1'b0;
    rcv_from_seq = 1'b0;
    rx_wr_add = 1'b0;
    pointers_clear = 1'b0;
    tx_una_add = 1'b0;
    tx_nxt_add = 1'b0;
    tx_nxt_back = 1'b0;
    rtx_load = 1'b0;
    rtx_source = 2'd1;
    ka_load = 1'b0;
    tw_load = 1'b0;
    ack_usable = 1'b0;
    ack_request = 1'b0;
    reply_rst = 1'b0;
    state_after_ack = cur.state;

    // RECEIVED SEGMENT
    if (ev_rx_seg) begin
      if (st_listen) begin
        if (seg_syn && !seg_ack && !seg_rst) begin
          upd.state = ST_SYN_RCVD;
          upd.remote_ip = bus_ev.remote_ip;
          upd.remote_port = bus_ev.remote_port;
          rcv_add = 1'b1;
          rcv_from_seq = 1'b1;
          upd.snd_wnd = bus_ev.wnd;
          upd.peer_mss = seg_mss;
          upd.snd_una = iss_count;
          snd_nxt_iss = 1'b1;
          upd.syn_unacked = 1'b1;
          upd.retries = '0;
          upd.backoff = '0;
        end
      end else if (st_syn_sent) begin
        if (seg_ack && !chk_ack_is_nxt) begin
          reply_rst = !seg_rst;
        end else if (seg_rst) begin
          if (seg_ack) begin
            upd.state = ST_CLOSED;
            upd.irq_flags[SIRQ_RESET] = 1'b1;
            upd.rtx_armed = 1'b0;
          end
        end else if (seg_syn) begin
          rcv_add = 1'b1;
          rcv_from_seq = 1'b1;
          upd.snd_wnd = bus_ev.wnd;
          upd.peer_mss = seg_mss;
          upd.retries = '0;
          upd.backoff = '0;
          upd.rtx_armed = 1'b0;
          if (seg_ack) begin
            upd.state = ST_ESTABLISHED;
            upd.snd_una = bus_ev.ack;
            upd.syn_unacked = 1'b0;
            ack_request = 1'b1;
            upd.irq_flags[SIRQ_CONNECTED] = 1'b1;
            upd.ka_armed = cur.ka_enable;
            ka_load = 1'b1;
          end else begin
            upd.state = ST_SYN_RCVD;
            snd_nxt_back = 1'b1;
          end
        end
      end else if (st_synchronised) begin
        if (seg_rst) begin
          if (chk_in_window) begin
            upd.rtx_armed = 1'b0;
            upd.ka_armed = 1'b0;
            upd.tw_armed = 1'b0;
            upd.ack_pending = 1'b0;
            upd.ka_pending = 1'b0;
            upd.probing = 1'b0;
            if (st_syn_rcvd && cur.passive) begin
              upd.state = ST_LISTEN;
            end else begin
              upd.state = ST_CLOSED;
              upd.irq_flags[SIRQ_RESET] = 1'b1;
            end
          end
        end else begin
          upd.ka_count = '0;
          if (st_established) begin
            upd.ka_armed = cur.ka_enable;
            ka_load = 1'b1;
          end
          if (st_fin_wait_2) begin
            tw_load = 1'b1;
          end

          if (seg_syn && !seg_ack) begin
            if (cur.syn_unacked) begin
              snd_nxt_back = 1'b1;
            end else begin
              ack_request = 1'b1;
            end
          end else if (seg_ack) begin
            // ACKNOWLEDGEMENT
            ack_usable = 1'b1;
            if (cur.syn_unacked) begin
              if (chk_ack_is_nxt) begin
                upd.snd_una = bus_ev.ack;
                upd.snd_wnd = bus_ev.wnd;
                upd.syn_unacked = 1'b0;
                upd.retries = '0;
                upd.backoff = '0;
                upd.rtx_armed = 1'b0;
                if (st_syn_rcvd) begin
                  state_after_ack = ST_ESTABLISHED;
                  upd.irq_flags[SIRQ_CONNECTED] = 1'b1;
                  upd.ka_armed = cur.ka_enable;
                  ka_load = 1'b1;
                end
              end else begin
                ack_usable = 1'b0;
                reply_rst = 1'b1;
              end
            end else if (chk_ack_is_una) begin
              upd.snd_wnd = bus_ev.wnd;
              if (cur.probing && bus_ev.wnd == '0) begin
                upd.retries = '0;
              end
              if (chk_ack_is_nxt && st_sending) begin
                if (bus_ev.wnd == '0 && cur_desc.has_data && !cur.rtx_armed) begin
                  upd.rtx_armed = 1'b1;
                  rtx_load = 1'b1;
                end else if (bus_ev.wnd != '0) begin
                  upd.rtx_armed = 1'b0;
                end
              end
            end else if (ack_advance) begin
              upd.snd_una = bus_ev.ack;
              tx_una_add = 1'b1;
              upd.snd_wnd = bus_ev.wnd;
              upd.retries = '0;
              upd.backoff = '0;
              upd.probing = 1'b0;
              if (chk_ack_delta != {16'd0, fin_acked}) begin
                upd.irq_flags[SIRQ_SENT] = 1'b1;
              end
              if (!chk_ack_is_nxt) begin
                upd.rtx_armed = 1'b1;
                rtx_load = 1'b1;
                rtx_source = 2'd2;
              end else if (bus_ev.wnd == '0 && cur_desc.has_data && st_sending && !cur.fin_sent) begin
                upd.rtx_armed = 1'b1;
                rtx_load = 1'b1;
                rtx_source = 2'd2;
              end else begin
                upd.rtx_armed = 1'b0;
              end
              if (fin_acked) begin
                if (st_fin_wait_1) begin
                  state_after_ack = ST_FIN_WAIT_2;
                  upd.tw_armed = 1'b1;
                  tw_load = 1'b1;
                end else if (st_closing) begin
                  state_after_ack = ST_TIME_WAIT;
                  upd.tw_armed = 1'b1;
                  tw_load = 1'b1;
                end else if (st_last_ack) begin
                  state_after_ack = ST_CLOSED;
                  upd.ka_armed = 1'b0;
                  ack_usable = 1'b0;
                end
              end
            end else if (chk_ack_ahead) begin
              ack_request = 1'b1;
              ack_usable = 1'b0;
            end

            // PAYLOAD AND FIN
            upd.state = state_after_ack;
            if (ack_usable) begin
              if (seg_syn) begin
                ack_request = 1'b1;
              end else if (!seg_data && !seg_fin) begin
                ack_request = !chk_in_window;
              end else begin
                ack_request = 1'b1;
                if (seg_take) begin
                  rx_wr_add = 1'b1;
                  rcv_add = 1'b1;
                  upd.irq_flags[SIRQ_RECEIVED] = 1'b1;
                end
                if (fin_in_order) begin
                  rcv_add = 1'b1;
                  upd.irq_flags[SIRQ_PEER_CLOSED] = 1'b1;
                  if (state_after_ack == ST_ESTABLISHED) begin
                    upd.state = ST_CLOSE_WAIT;
                    upd.ka_armed = 1'b0;
                  end else if (state_after_ack == ST_FIN_WAIT_1) begin
                    upd.state = ST_CLOSING;
                  end else if (state_after_ack == ST_FIN_WAIT_2) begin
                    upd.state = ST_TIME_WAIT;
                    upd.tw_armed = 1'b1;
                    tw_load = 1'b1;
                  end
                end
                if (st_time_wait && seg_fin) begin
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
        upd.rst_pending = 1'b0;
      end else if (!st_closed) begin
        snd_nxt_add = 1'b1;
        tx_nxt_add = 1'b1;
        upd.rto = bus_ev.data[31:16];
        upd.ka_interval = bus_ev.data[15:0];
        if (seg_ack) begin
          upd.ack_pending = cur.ack_again;
          upd.ack_again = 1'b0;
        end
        if (seg_fin) begin
          upd.fin_sent = 1'b1;
        end
        if ((seg_data || seg_syn || seg_fin) && !cur.rtx_armed) begin
          upd.rtx_armed = 1'b1;
          rtx_load = 1'b1;
          rtx_source = 2'd0;
        end
      end
    end
    if (ev_tx_sent && keepalive_sent) begin
      upd.ka_pending = 1'b0;
      upd.ka_interval = bus_ev.data[15:0];
      upd.ka_armed = cur.ka_enable && st_established;
      ka_load = 1'b1;
    end

    // HOST COMMAND
    if (ev_host_cmd) begin
      upd.refused = 1'b1;
      if (command == CMD_LISTEN) begin
        if (st_closed && !tuple_busy) begin
          upd.refused = 1'b0;
          upd.state = ST_LISTEN;
          upd.passive = 1'b1;
          pointers_clear = 1'b1;
        end
      end else if (command == CMD_CONNECT) begin
        if (st_closed && !tuple_busy) begin
          upd.refused = 1'b0;
          upd.state = ST_ARP_WAIT;
          upd.passive = 1'b0;
          pointers_clear = 1'b1;
        end
      end else if (command == CMD_SEND) begin
        upd.refused = !(st_established || st_close_wait);
      end else if (command == CMD_CLOSE) begin
        if (st_listen || st_arp_wait || st_syn_sent) begin
          upd.refused = 1'b0;
          upd.state = ST_CLOSED;
          upd.rtx_armed = 1'b0;
        end else if (st_syn_rcvd || st_established) begin
          upd.refused = 1'b0;
          upd.state = ST_FIN_WAIT_1;
          upd.ka_armed = 1'b0;
        end else if (st_close_wait) begin
          upd.refused = 1'b0;
          upd.state = ST_LAST_ACK;
        end
      end else if (command == CMD_ABORT) begin
        upd.refused = 1'b0;
        upd.state = ST_CLOSED;
        upd.rtx_armed = 1'b0;
        upd.ka_armed = 1'b0;
        upd.tw_armed = 1'b0;
        upd.ack_pending = 1'b0;
        upd.ka_pending = 1'b0;
        upd.probing = 1'b0;
        upd.rst_pending = st_synchronised && !st_time_wait;
      end
    end

    // HOST REGISTER WRITE
    if (ev_host_write) begin
      case (register)
        SREG_IRQ: upd.irq_flags = cur.irq_flags & ~bus_ev.data[5:0];
        SREG_IRQ_MASK: upd.irq_mask = bus_ev.data[5:0];
        SREG_LOCAL_PORT: upd.local_port = bus_ev.data[15:0];
        SREG_REMOTE_IP: upd.remote_ip = bus_ev.data;
        SREG_REMOTE_PORT: upd.remote_port = bus_ev.data[15:0];
        SREG_RX_REGION: begin
          upd.rx_base = bus_ev.data[4:0];
          upd.rx_size = bus_ev.data[10:8];
        end
        SREG_TX_REGION: begin
          upd.tx_base = bus_ev.data[4:0];
          upd.tx_size = bus_ev.data[10:8];
        end
        SREG_RX_RD_PTR: begin
          upd.rx_rd_ptr = bus_ev.data[15:0];
          ack_request = window_opens && (st_established || st_fin_wait_1 || st_fin_wait_2);
        end
        SREG_TX_WR_PTR: begin
          upd.tx_wr_ptr = bus_ev.data[15:0];
          if (st_sending && !cur.syn_unacked && cur_desc.flight_zero && cur.snd_wnd == '0
              && !cur.rtx_armed && bus_ev.data[15:0] != cur.tx_nxt_ptr) begin
            upd.rtx_armed = 1'b1;
            rtx_load = 1'b1;
          end
        end
        SREG_MSS: upd.local_mss = bus_ev.data[15:0];
        SREG_OPTIONS: begin
          upd.ka_enable = bus_ev.data[0];
          upd.retry_limit = bus_ev.data[7:4];
          if (st_established && bus_ev.data[0] && !cur.ka_armed) begin
            upd.ka_armed = 1'b1;
            ka_load = 1'b1;
          end else if (!bus_ev.data[0]) begin
            upd.ka_armed = 1'b0;
          end
        end
        default: upd.refused = cur.refused;
      endcase
    end

    // RETRANSMIT TIMEOUT
    if (ev_timer_rtx && timer_current) begin
      upd.rtx_armed = 1'b0;
      if ((st_syn_sent || st_syn_rcvd || st_sending)
          && (!cur_desc.flight_zero || (cur_desc.has_data && cur.snd_wnd == '0))) begin
        if (cur.retries == cur.retry_limit) begin
          upd.state = ST_CLOSED;
          upd.irq_flags[SIRQ_TIMEOUT] = 1'b1;
          upd.rst_pending = 1'b1;
          upd.ka_armed = 1'b0;
          upd.ack_pending = 1'b0;
          upd.probing = 1'b0;
        end else begin
          upd.retries = cur.retries + 4'd1;
          upd.backoff = (cur.backoff == BACKOFF_MAX) ? cur.backoff : cur.backoff + 4'd1;
          snd_nxt_back = 1'b1;
          tx_nxt_back = 1'b1;
          upd.fin_sent = 1'b0;
          upd.probing = cur.snd_wnd == '0 && cur_desc.unacked_data && !cur.syn_unacked;
        end
      end
    end

    // KEEPALIVE TIMEOUT
    if (ev_timer_ka && timer_current) begin
      upd.ka_armed = 1'b0;
      if (st_established && cur.ka_enable && cur_desc.flight_zero && !cur_desc.has_data
          && !cur.ack_pending) begin
        if (cur.ka_count == cur.retry_limit) begin
          upd.state = ST_CLOSED;
          upd.irq_flags[SIRQ_TIMEOUT] = 1'b1;
          upd.rst_pending = 1'b1;
          upd.rtx_armed = 1'b0;
        end else begin
          upd.ka_count = cur.ka_count + 4'd1;
          upd.ka_pending = 1'b1;
        end
      end
    end

    // TIME_WAIT AND FIN_WAIT_2 TIMEOUT
    if (ev_timer_tw && timer_current) begin
      upd.tw_armed = 1'b0;
      if (st_time_wait || st_fin_wait_2) begin
        upd.state = ST_CLOSED;
        upd.ack_pending = 1'b0;
      end
    end

    // NEXT HOP
    if (ev_arp_done && st_arp_wait) begin
      upd.state = ST_SYN_SENT;
      upd.snd_una = iss_count;
      snd_nxt_iss = 1'b1;
      upd.syn_unacked = 1'b1;
      upd.retries = '0;
      upd.backoff = '0;
    end
    if (ev_arp_fail && st_arp_wait) begin
      upd.state = ST_CLOSED;
      upd.irq_flags[SIRQ_TIMEOUT] = 1'b1;
    end

    // ACK REQUEST
    // A descriptor the builder copied before this request carries an older
    // acknowledgement, so its TX_SENT must leave one more ACK pending.
    if (ack_request) begin
      upd.ack_pending = 1'b1;
      upd.ack_again = cur.ack_again || offered;
    end

    // OPENING
    if (pointers_clear) begin
      upd.rx_rd_ptr = '0;
      upd.tx_wr_ptr = '0;
      upd.syn_unacked = 1'b0;
      upd.fin_sent = 1'b0;
      upd.ack_pending = 1'b0;
      upd.ack_again = 1'b0;
      upd.rst_pending = 1'b0;
      upd.ka_pending = 1'b0;
      upd.probing = 1'b0;
      upd.retries = '0;
      upd.backoff = '0;
      upd.ka_count = '0;
      upd.peer_mss = DEFAULT_MSS;
      upd.snd_wnd = '0;
      upd.rtx_armed = 1'b0;
      upd.ka_armed = 1'b0;
      upd.tw_armed = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // ADDERS
  // Every sum is formed from registered operands in parallel with the
  // decisions above, which then only select among them. Where the decisions
  // pick an operand, each candidate gets its own adder.
  logic [31:0] snd_nxt_sum;
  logic [15:0] tx_nxt_sum;
  logic [15:0] tx_una_sum;
  logic [31:0] rcv_sum_syn;
  logic [31:0] rcv_sum_data;
  logic [15:0] rx_wr_sum;
  logic [15:0] rtx_sum_sent;
  logic [15:0] rtx_sum_backoff;
  logic [15:0] rtx_sum_plain;
  logic [15:0] tw_sum;
  logic [15:0] ka_sum_sent;
  logic [15:0] ka_sum_stored;
  logic [15:0] rcv_length;

  assign snd_nxt_sum = cur.snd_nxt + {16'd0, bus_ev.len} + 32'(seg_syn || seg_fin);
  assign tx_nxt_sum = cur.tx_nxt_ptr + bus_ev.len;
  assign tx_una_sum = cur.tx_una_ptr + chk_ack_delta[15:0] - 16'(fin_acked);
  assign rcv_length = seg_take ? bus_ev.len : 16'd0;
  assign rcv_sum_syn = bus_ev.seq + 32'd1;
  assign rcv_sum_data = cur.rcv_nxt + {16'd0, rcv_length} + 32'(fin_in_order);
  assign rx_wr_sum = cur.rx_wr_ptr + bus_ev.len;
  assign rtx_sum_sent = tick_now + {1'b0, sent_interval};
  assign rtx_sum_backoff = tick_now + {1'b0, rtx_interval};
  assign rtx_sum_plain = tick_now + {1'b0, rto_interval};
  assign tw_sum = tick_now + {1'b0, tw_interval};
  assign ka_sum_sent = tick_now + bus_ev.data[15:0];
  assign ka_sum_stored = tick_now + cur.ka_interval;

  // RESULT
  always_comb begin
    nxt = upd;
    if (snd_nxt_iss) begin
      nxt.snd_nxt = iss_count;
    end else if (snd_nxt_back) begin
      nxt.snd_nxt = cur.snd_una;
    end else if (snd_nxt_add) begin
      nxt.snd_nxt = snd_nxt_sum;
    end
    if (rcv_add) begin
      nxt.rcv_nxt = rcv_from_seq ? rcv_sum_syn : rcv_sum_data;
    end
    if (pointers_clear) begin
      nxt.rx_wr_ptr = '0;
      nxt.tx_una_ptr = '0;
      nxt.tx_nxt_ptr = '0;
    end else begin
      if (rx_wr_add) begin
        nxt.rx_wr_ptr = rx_wr_sum;
      end
      if (tx_una_add) begin
        nxt.tx_una_ptr = tx_una_sum;
      end
      if (tx_nxt_back) begin
        nxt.tx_nxt_ptr = cur.tx_una_ptr;
      end else if (tx_nxt_add) begin
        nxt.tx_nxt_ptr = tx_nxt_sum;
      end
    end
    if (tw_load) begin
      nxt.tw_deadline = tw_sum;
    end
    if (rtx_load) begin
      case (rtx_source)
        2'd0: nxt.rtx_deadline = rtx_sum_sent;
        2'd1: nxt.rtx_deadline = rtx_sum_backoff;
        default: nxt.rtx_deadline = rtx_sum_plain;
      endcase
    end
    if (ka_load) begin
      nxt.ka_deadline = ev_tx_sent ? ka_sum_sent : ka_sum_stored;
    end
  end

endmodule
