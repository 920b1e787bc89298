// Socket state machines, each a clock-gated bank of flops, updated from one event bus.
module socket_array
  import toe_pkg::*;
  import sock_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] tick_now,
  // EVENT SOURCES, FIXED PRIORITY IN THIS ORDER
  input  sock_event_t ev_parser,
  input  logic ev_parser_valid,
  output logic ev_parser_ready,
  input  sock_event_t ev_builder,
  input  logic ev_builder_valid,
  output logic ev_builder_ready,
  input  sock_event_t ev_arp,
  input  logic ev_arp_valid,
  output logic ev_arp_ready,
  input  sock_event_t ev_host,
  input  logic ev_host_valid,
  output logic ev_host_ready,
  input  sock_event_t ev_timer,
  input  logic ev_timer_valid,
  output logic ev_timer_ready,
  // HOST READ PORT
  input  logic sreg_rd_valid,
  input  logic [SOCK_W-1:0] sreg_rd_socket,
  input  logic [5:0] sreg_rd_addr,
  output logic [31:0] sreg_rd_data,         // one cycle after sreg_rd_valid
  // VIEWS
  output logic [SOCKETS-1:0][3:0] sock_state,
  output logic [SOCKETS-1:0][15:0] sock_local_port,
  output logic [SOCKETS-1:0][31:0] sock_remote_ip,
  output logic [SOCKETS-1:0][15:0] sock_remote_port,
  output logic [SOCKETS-1:0][31:0] sock_rcv_nxt,
  output logic [SOCKETS-1:0][15:0] sock_rx_wr_ptr,
  output logic [SOCKETS-1:0][15:0] sock_rx_rd_ptr,
  output logic [SOCKETS-1:0][4:0] sock_rx_base,
  output logic [SOCKETS-1:0][2:0] sock_rx_size,
  output logic [SOCKETS-1:0] sock_tx_req,
  output logic [SOCKETS-1:0][7:0] sock_tx_flags,
  output logic [SOCKETS-1:0][31:0] sock_tx_seq,
  output logic [SOCKETS-1:0][15:0] sock_tx_wnd,// advertised receive window
  output logic [SOCKETS-1:0][10:0] sock_tx_len,
  output logic [SOCKETS-1:0][15:0] sock_tx_ptr,// transmit region byte pointer of tx_seq
  output logic [SOCKETS-1:0][4:0] sock_tx_base,
  output logic [SOCKETS-1:0][2:0] sock_tx_size,
  output logic [SOCKETS-1:0][15:0] sock_mss,// local MSS, sent in a SYN option
  output logic [SOCKETS-1:0] sock_rtx_armed,
  output logic [SOCKETS-1:0][15:0] sock_rtx_deadline,
  output logic [SOCKETS-1:0] sock_ka_armed,
  output logic [SOCKETS-1:0][15:0] sock_ka_deadline,
  output logic [SOCKETS-1:0] sock_tw_armed,
  output logic [SOCKETS-1:0][15:0] sock_tw_deadline,
  output logic [SOCKETS-1:0] sock_arp_req,  // waiting for the remote MAC
  output logic [SOCKETS-1:0] sock_irq       // an unmasked interrupt flag is set
);

  localparam int IDX_W = $clog2(SOCKETS);

  // BANKS
  sock_state_t [SOCKETS-1:0] bank_state;
  sock_descriptor_t [SOCKETS-1:0] bank_descriptor;
  logic [SOCKETS-1:0] state_write;
  logic [SOCKETS-1:0] descriptor_write;
  logic [SOCKETS-1:0] settling;
  logic [SOCKETS-1:0] busy;
  logic [SOCKETS-1:0] offered;
  logic [SOCKETS-1:0][31:0] snd_una;
  logic [SOCKETS-1:0][31:0] snd_nxt;
  logic [SOCKETS-1:0][15:0] rx_free;

  // EVENT BUS
  logic parser_read;
  logic [2:0] stage_valid;
  logic [2:0][SOCK_W-1:0] stage_socket;
  logic grant;
  logic [4:0] first;
  logic bus_valid;
  sock_event_t bus_ev;
  logic [EV_ARP_FAIL:EV_RX_SEG] bus_kind;

  event_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .ev_parser         (ev_parser),
    .ev_parser_valid   (ev_parser_valid),
    .ev_parser_ready   (ev_parser_ready),
    .ev_builder        (ev_builder),
    .ev_builder_valid  (ev_builder_valid),
    .ev_builder_ready  (ev_builder_ready),
    .ev_arp            (ev_arp),
    .ev_arp_valid      (ev_arp_valid),
    .ev_arp_ready      (ev_arp_ready),
    .ev_host           (ev_host),
    .ev_host_valid     (ev_host_valid),
    .ev_host_ready     (ev_host_ready),
    .ev_timer          (ev_timer),
    .ev_timer_valid    (ev_timer_valid),
    .ev_timer_ready    (ev_timer_ready),
    .update_valid      ({stage_valid, bus_valid}),
    .update_socket     ({stage_socket, bus_ev.socket}),
    .read_hold         (sreg_rd_valid),
    .parser_read       (parser_read),
    .grant             (grant),
    .first             (first),
    .bus_valid         (bus_valid),
    .bus_ev            (bus_ev),
    .bus_kind          (bus_kind)
  );

  // SEGMENT CHECKS
  logic check_ack_is_una;
  logic check_ack_is_nxt;
  logic check_ack_is_syn;
  logic check_ack_old;
  logic check_ack_ahead;
  logic [16:0] check_ack_delta;
  logic check_seq_is_rcv;
  logic check_in_window;

  event_check #(
    .SOCKETS  (SOCKETS)
  ) u_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ev_parser           (ev_parser),
    .ev_parser_valid     (ev_parser_valid),
    .busy                (busy),
    .snd_una             (snd_una),
    .snd_nxt             (snd_nxt),
    .rcv_nxt             (sock_rcv_nxt),
    .rx_free             (rx_free),
    .parser_read         (parser_read),
    .check_ack_is_una    (check_ack_is_una),
    .check_ack_is_nxt    (check_ack_is_nxt),
    .check_ack_is_syn    (check_ack_is_syn),
    .check_ack_old       (check_ack_old),
    .check_ack_ahead     (check_ack_ahead),
    .check_ack_delta     (check_ack_delta),
    .check_seq_is_rcv    (check_seq_is_rcv),
    .check_in_window     (check_in_window)
  );

  // STATE READ
  // One read port serves the first source's event, or a host register read,
  // which holds every source for that cycle. Its select is one bit a socket,
  // formed from each source's socket compare and the valid flags, so that
  // neither the holds nor an encoded index lie ahead of its fan-out to every
  // bank. A socket past the array selects nothing.
  logic [SOCKETS-1:0] read_select;
  logic read_clk;
  logic host_read;
  logic host_range;
  logic [5:0] host_addr;
  sock_state_t current;
  sock_descriptor_t current_descriptor;

  always_comb begin
    for (int i = 0; i < SOCKETS; i++) begin
      if (sreg_rd_valid) begin
        read_select[i] = sreg_rd_socket == SOCK_W'(i);
      end else begin
        read_select[i] = (first[4] && ev_parser.socket == SOCK_W'(i))
                         || (first[3] && ev_builder.socket == SOCK_W'(i))
                         || (first[2] && ev_arp.socket == SOCK_W'(i))
                         || (first[1] && ev_host.socket == SOCK_W'(i))
                         || (first[0] && ev_timer.socket == SOCK_W'(i));
      end
    end
  end

  // The register loads whenever a source offers, taken or not, so that its
  // clock gate waits on no hold. The engine and the host read port use it
  // only in the cycle after a grant or a host read.
  clk_gate u_read_gate (
    .clk      (clk),
    .en       (|first || sreg_rd_valid),
    .scan_en  (scan_en),
    .gclk     (read_clk)
  );

  // Only the figures the engine uses are read from the descriptor bank.
  sock_state_t read_bank;
  sock_descriptor_t read_descriptor;
  logic current_has_data;
  logic current_unacked_data;
  logic current_flight_zero;
  logic current_window_short;
  logic [15:0] current_window_limit;

  logic [15:0] read_state;
  logic [ST_LAST_ACK:0] current_state;      // current.state as one bit each

  always_comb begin
    read_bank = '0;
    read_descriptor = '0;
    for (int i = 0; i < SOCKETS; i++) begin
      read_bank = read_bank | (bank_state[i] & {$bits(sock_state_t){read_select[i]}});
      read_descriptor = read_descriptor
                        | (bank_descriptor[i] & {$bits(sock_descriptor_t){read_select[i]}});
    end
  end

  assign read_state = 16'd1 << read_bank.state;

  always_ff @(posedge read_clk) begin
    current <= read_bank;
    current_state <= read_state[ST_LAST_ACK:0];
    current_has_data <= read_descriptor.has_data;
    current_unacked_data <= read_descriptor.unacked_data;
    current_flight_zero <= read_descriptor.flight_zero;
    current_window_short <= read_descriptor.window_short;
    current_window_limit <= read_descriptor.window_limit;
  end

  always_comb begin
    current_descriptor = '0;
    current_descriptor.has_data = current_has_data;
    current_descriptor.unacked_data = current_unacked_data;
    current_descriptor.flight_zero = current_flight_zero;
    current_descriptor.window_short = current_window_short;
    current_descriptor.window_limit = current_window_limit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read <= 1'b0;
      host_range <= 1'b0;
      host_addr <= '0;
    end else begin
      host_read <= sreg_rd_valid;
      if (sreg_rd_valid) begin
        host_range <= sreg_rd_socket < SOCK_W'(SOCKETS);
        host_addr <= sreg_rd_addr;
      end
    end
  end

  // 4-TUPLE IN USE
  // LISTEN is refused when another socket listens on the same local port,
  // CONNECT when another open socket has the same 4-tuple. The socket that
  // takes the command is closed, so it never matches itself.
  logic [SOCKETS-1:0] port_match;
  logic [SOCKETS-1:0] tuple_match;
  logic [SOCKETS-1:0] listening;
  logic [SOCKETS-1:0] open;
  logic tuple_busy;

  always_comb begin
    for (int i = 0; i < SOCKETS; i++) begin
      port_match[i] = bank_state[i].local_port == current.local_port;
      tuple_match[i] = port_match[i] && bank_state[i].remote_ip == current.remote_ip
                       && bank_state[i].remote_port == current.remote_port;
      listening[i] = bank_state[i].state == ST_LISTEN;
      open[i] = bank_state[i].state != ST_CLOSED && bank_state[i].state != ST_LISTEN;
    end
  end

  assign tuple_busy = (bus_ev.data[3:0] == CMD_LISTEN) ? |(port_match & listening)
                                                      : |(tuple_match & open);

  // INITIAL SEQUENCE NUMBERS
  // The ISS is a 32-bit count of core cycles, so it steps 125 times a
  // microsecond and wraps in about 34 seconds. Its upper half counts the
  // wraps of the lower half one cycle late, which keeps each incrementer at
  // 16 bits and does not matter for an ISS.
  logic [31:0] iss_count;
  logic iss_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_count <= '0;
      iss_carry <= 1'b0;
    end else begin
      iss_count[15:0] <= iss_count[15:0] + 16'd1;
      iss_carry <= iss_count[15:0] == 16'hFFFF;
      if (iss_carry) begin
        iss_count[31:16] <= iss_count[31:16] + 16'd1;
      end
    end
  end

  // UPDATE ENGINE
  logic [IDX_W-1:0] bus_index;
  sock_state_t state_next;
  logic reply_rst;
  logic reply_sent;
  logic reply_valid;
  logic [SOCK_W-1:0] reply_socket;
  logic [31:0] reply_seq;

  assign bus_index = (bus_ev.socket < SOCK_W'(SOCKETS)) ? IDX_W'(bus_ev.socket) : '0;

  socket_engine u_engine (
    .tick_now            (tick_now),
    .iss_count           (iss_count),
    .bus_ev              (bus_ev),
    .bus_kind            (bus_kind),
    .current             (current),
    .current_state       (current_state),
    .current_descriptor  (current_descriptor),
    .offered             (offered[bus_index]),
    .tuple_busy          (tuple_busy),
    .check_ack_is_una    (check_ack_is_una),
    .check_ack_is_nxt    (check_ack_is_nxt),
    .check_ack_is_syn    (check_ack_is_syn),
    .check_ack_old       (check_ack_old),
    .check_ack_ahead     (check_ack_ahead),
    .check_ack_delta     (check_ack_delta),
    .check_seq_is_rcv    (check_seq_is_rcv),
    .check_in_window     (check_in_window),
    .reply_held          (reply_valid && reply_socket == bus_ev.socket),
    .reply_seq           (reply_seq),
    .result              (state_next),
    .reply_rst           (reply_rst),
    .reply_sent          (reply_sent)
  );

  // RST REPLY SLOT
  // An unacceptable ACK in SYN_SENT or SYN_RCVD is answered with a RST whose
  // seq is that ACK. One slot serves every socket, since such replies are
  // rare; a reply that finds it taken is dropped, and the peer's next
  // retransmission draws it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_socket <= '0;
      reply_seq <= '0;
    end else if (bus_valid && reply_sent) begin
      reply_valid <= 1'b0;
    end else if (bus_valid && reply_rst && !reply_valid) begin
      reply_valid <= 1'b1;
      reply_socket <= bus_ev.socket;
      reply_seq <= bus_ev.ack;
    end
  end

  // DESCRIPTOR STAGES
  logic descriptor_valid;
  logic [SOCK_W-1:0] descriptor_socket;
  sock_descriptor_t descriptor_next;

  socket_descriptor #(
    .SOCKETS  (SOCKETS)
  ) u_descriptor (
    .clk                (clk),
    .rst_n              (rst_n),
    .update_valid       (bus_valid),
    .update_socket      (bus_ev.socket),
    .update_state       (state_next),
    .reply_valid        (reply_valid),
    .reply_socket       (reply_socket),
    .reply_seq          (reply_seq),
    .settling           (settling),
    .stage_valid        (stage_valid),
    .stage_socket       (stage_socket),
    .descriptor_write   (descriptor_valid),
    .descriptor_socket  (descriptor_socket),
    .descriptor_next    (descriptor_next)
  );

  // SOCKETS
  genvar s;
  generate
    for (s = 0; s < SOCKETS; s++) begin : g_socket
      assign state_write[s] = bus_valid && bus_ev.socket == SOCK_W'(s);
      assign descriptor_write[s] = descriptor_valid && descriptor_socket == SOCK_W'(s);
      assign busy[s] = state_write[s] || settling[s];

      socket_bank u_bank (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .state_write       (state_write[s]),
        .state_next        (state_next),
        .descriptor_write  (descriptor_write[s]),
        .descriptor_next   (descriptor_next),
        .state             (bank_state[s]),
        .descriptor        (bank_descriptor[s])
      );

      // A copy of the descriptor may be in the builder from the first cycle
      // it was shown until the builder reports the segment.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          offered[s] <= 1'b0;
        end else if (state_write[s] && bus_ev.kind == EV_TX_SENT) begin
          offered[s] <= 1'b0;
        end else if (sock_tx_req[s]) begin
          offered[s] <= 1'b1;
        end
      end

      // VIEWS
      assign snd_una[s] = bank_state[s].snd_una;
      assign snd_nxt[s] = bank_state[s].snd_nxt;
      assign rx_free[s] = bank_descriptor[s].free;
      assign sock_state[s] = bank_state[s].state;
      assign sock_local_port[s] = bank_state[s].local_port;
      assign sock_remote_ip[s] = bank_state[s].remote_ip;
      assign sock_remote_port[s] = bank_state[s].remote_port;
      assign sock_rcv_nxt[s] = bank_state[s].rcv_nxt;
      assign sock_rx_wr_ptr[s] = bank_state[s].rx_wr_ptr;
      assign sock_rx_rd_ptr[s] = bank_state[s].rx_rd_ptr;
      assign sock_rx_base[s] = bank_state[s].rx_base;
      assign sock_rx_size[s] = bank_state[s].rx_size;
      assign sock_tx_req[s] = bank_descriptor[s].req && !settling[s];
      assign sock_tx_flags[s] = 8'(bank_descriptor[s].flags);
      assign sock_tx_seq[s] = bank_descriptor[s].seq;
      assign sock_tx_wnd[s] = bank_descriptor[s].free;
      assign sock_tx_len[s] = bank_descriptor[s].len;
      assign sock_tx_ptr[s] = bank_state[s].tx_nxt_ptr;
      assign sock_tx_base[s] = bank_state[s].tx_base;
      assign sock_tx_size[s] = bank_state[s].tx_size;
      assign sock_mss[s] = bank_state[s].local_mss;
      assign sock_rtx_armed[s] = bank_state[s].rtx_armed;
      assign sock_rtx_deadline[s] = bank_state[s].rtx_deadline;
      assign sock_ka_armed[s] = bank_state[s].ka_armed;
      assign sock_ka_deadline[s] = bank_state[s].ka_deadline;
      assign sock_tw_armed[s] = bank_state[s].tw_armed;
      assign sock_tw_deadline[s] = bank_state[s].tw_deadline;
      assign sock_arp_req[s] = bank_state[s].state == ST_ARP_WAIT;
      assign sock_irq[s] = |(bank_state[s].irq_flags & bank_state[s].irq_mask);
    end
  endgenerate

  // INTERFACE CHECKS
  // A socket's state is never written while its descriptor is still being
  // built from an earlier write, and a TX_SENT never leaves snd_nxt behind
  // snd_una. A socket read for an event is settled.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((state_write & settling) == '0)
        else $error("socket_array: a socket written again before its descriptor");
      assert (!(bus_valid && state_next.snd_nxt - state_next.snd_una > 32'h0001_0001))
        else $error("socket_array: more than a window and a FIN in flight");
      assert (!(grant && (read_select & busy) != '0))
        else $error("socket_array: a socket read for an event while it is still being updated");
    end
  end

  // HOST READ PORT
  // The word is selected from the state read in the cycle of the request.
  always_comb begin
    sreg_rd_data = '0;
    if (host_read && host_range) begin
      case (host_addr)
        SREG_STATUS: sreg_rd_data = {23'd0, current.refused, 4'd0, current.state};
        SREG_IRQ: sreg_rd_data = {26'd0, current.irq_flags};
        SREG_IRQ_MASK: sreg_rd_data = {26'd0, current.irq_mask};
        SREG_LOCAL_PORT: sreg_rd_data = {16'd0, current.local_port};
        SREG_REMOTE_IP: sreg_rd_data = current.remote_ip;
        SREG_REMOTE_PORT: sreg_rd_data = {16'd0, current.remote_port};
        SREG_RX_REGION: sreg_rd_data = {21'd0, current.rx_size, 3'd0, current.rx_base};
        SREG_TX_REGION: sreg_rd_data = {21'd0, current.tx_size, 3'd0, current.tx_base};
        SREG_RX_WR_PTR: sreg_rd_data = {16'd0, current.rx_wr_ptr};
        SREG_RX_RD_PTR: sreg_rd_data = {16'd0, current.rx_rd_ptr};
        SREG_TX_WR_PTR: sreg_rd_data = {16'd0, current.tx_wr_ptr};
        SREG_TX_ACK_PTR: sreg_rd_data = {16'd0, current.tx_una_ptr};
        SREG_MSS: sreg_rd_data = {16'd0, current.local_mss};
        SREG_OPTIONS: sreg_rd_data = {24'd0, current.retry_limit, 3'd0, current.ka_enable};
        SREG_SND_UNA: sreg_rd_data = current.snd_una;
        SREG_SND_NXT: sreg_rd_data = current.snd_nxt;
        SREG_RCV_NXT: sreg_rd_data = current.rcv_nxt;
        SREG_PEER_WND: sreg_rd_data = {16'd0, current.snd_wnd};
        default: sreg_rd_data = '0;
      endcase
    end
  end

endmodule
