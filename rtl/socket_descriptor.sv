// Transmit descriptor of the socket just updated, built over two stages and registered for its bank.
module socket_descriptor
  import toe_pkg::*;
  import sock_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic update_valid,                // the engine writes a socket this cycle
  input  logic [SOCK_W-1:0] update_socket,
  input  sock_state_t update_state,
  input  logic reply_valid,                 // a RST reply waits for a socket
  input  logic [SOCK_W-1:0] reply_socket,
  input  logic [31:0] reply_seq,
  output logic [SOCKETS-1:0] settling,      // the descriptor of this socket is not written yet
  output logic [2:0] stage_valid,           // the sockets in the three stages
  output logic [2:0][SOCK_W-1:0] stage_socket,
  output logic descriptor_write,
  output logic [SOCK_W-1:0] descriptor_socket,
  output sock_descriptor_t descriptor_next
);

  // UPDATED STATE
  logic record_valid;
  logic [SOCK_W-1:0] record_socket;
  logic [3:0] record_state;
  logic record_syn_unacked;
  logic record_fin_sent;
  logic record_ack_pending;
  logic record_rst_pending;
  logic record_ka_pending;
  logic record_probing;
  logic [16:0] record_snd_una;
  logic [31:0] record_snd_nxt;
  logic [15:0] record_snd_wnd;
  logic [15:0] record_tx_wr_ptr;
  logic [15:0] record_tx_una_ptr;
  logic [15:0] record_tx_nxt_ptr;
  logic [15:0] record_rx_wr_ptr;
  logic [15:0] record_rx_rd_ptr;
  logic [2:0] record_rx_size;
  logic [15:0] record_local_mss;
  logic [10:0] record_peer_mss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_socket <= '0;
    end else begin
      record_valid <= update_valid;
      record_socket <= update_socket;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      record_state <= update_state.state;
      record_syn_unacked <= update_state.syn_unacked;
      record_fin_sent <= update_state.fin_sent;
      record_ack_pending <= update_state.ack_pending;
      record_rst_pending <= update_state.rst_pending;
      record_ka_pending <= update_state.ka_pending;
      record_probing <= update_state.probing;
      record_snd_una <= update_state.snd_una[16:0];
      record_snd_nxt <= update_state.snd_nxt;
      record_snd_wnd <= update_state.snd_wnd;
      record_tx_wr_ptr <= update_state.tx_wr_ptr;
      record_tx_una_ptr <= update_state.tx_una_ptr;
      record_tx_nxt_ptr <= update_state.tx_nxt_ptr;
      record_rx_wr_ptr <= update_state.rx_wr_ptr;
      record_rx_rd_ptr <= update_state.rx_rd_ptr;
      record_rx_size <= update_state.rx_size;
      record_local_mss <= update_state.local_mss;
      record_peer_mss <= update_state.peer_mss;
    end
  end

  // FIRST STAGE: DIFFERENCES
  // usable = wnd - (result - una) is taken as wnd + (una - result) in 18 bits, so
  // it needs one adder. A carry out of bit 17 means the window covers the
  // bytes in flight.
  logic [16:0] flight_back;
  logic [17:0] window_sum;
  logic [15:0] size_bytes;

  assign flight_back = record_snd_una - record_snd_nxt[16:0];
  assign window_sum = {2'b00, record_snd_wnd} + {1'b0, flight_back};
  assign size_bytes = (record_rx_size == '0) ? 16'd0 : 16'h0200 << record_rx_size;

  logic local_below_peer;
  logic local_below_size;
  logic peer_below_size;

  assign local_below_peer = record_local_mss < 16'(record_peer_mss);
  assign local_below_size = record_local_mss < size_bytes;
  assign peer_below_size = 16'(record_peer_mss) < size_bytes;

  logic figure_valid;
  logic [SOCK_W-1:0] figure_socket;
  logic [3:0] figure_state;
  logic figure_syn_unacked;
  logic figure_fin_sent;
  logic figure_ack_pending;
  logic figure_rst_pending;
  logic figure_ka_pending;
  logic figure_probing;
  logic [31:0] figure_snd_nxt;
  logic [15:0] figure_avail;                // bytes from snd_nxt to the host's end
  logic figure_has_data;
  logic figure_unacked_data;
  logic figure_flight_zero;
  logic [15:0] figure_usable;               // peer window left after the bytes in flight
  logic [10:0] figure_mss;
  logic [15:0] figure_threshold;            // one MSS, or the region if it is smaller
  logic [15:0] figure_size;
  logic [15:0] figure_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      figure_valid <= 1'b0;
      figure_socket <= '0;
    end else begin
      figure_valid <= record_valid;
      figure_socket <= record_socket;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      figure_state <= record_state;
      figure_syn_unacked <= record_syn_unacked;
      figure_fin_sent <= record_fin_sent;
      figure_ack_pending <= record_ack_pending;
      figure_rst_pending <= record_rst_pending;
      figure_ka_pending <= record_ka_pending;
      figure_probing <= record_probing;
      figure_snd_nxt <= record_snd_nxt;
      figure_avail <= record_tx_wr_ptr - record_tx_nxt_ptr;
      figure_has_data <= record_tx_wr_ptr != record_tx_nxt_ptr;
      figure_unacked_data <= record_tx_wr_ptr != record_tx_una_ptr;
      figure_flight_zero <= record_snd_una == record_snd_nxt[16:0];
      if (record_snd_una == record_snd_nxt[16:0]) begin
        figure_usable <= record_snd_wnd;
      end else if (window_sum[17]) begin
        figure_usable <= window_sum[15:0];
      end else begin
        figure_usable <= '0;
      end
      figure_mss <= local_below_peer ? record_local_mss[10:0] : record_peer_mss;
      if (local_below_peer && local_below_size) begin
        figure_threshold <= record_local_mss;
      end else if (!local_below_peer && peer_below_size) begin
        figure_threshold <= 16'(record_peer_mss);
      end else begin
        figure_threshold <= size_bytes;
      end
      figure_size <= size_bytes;
      figure_free <= size_bytes + record_rx_rd_ptr - record_rx_wr_ptr;
    end
  end

  // SECOND STAGE: WHAT TO SEND
  logic is_syn_state;
  logic is_established;
  logic is_sending;
  logic is_fin_queued;
  logic is_synchronised;

  assign is_syn_state = figure_state == ST_SYN_SENT || figure_state == ST_SYN_RCVD
                        || figure_state == ST_FIN_WAIT_1;
  assign is_established = figure_state == ST_ESTABLISHED;
  assign is_fin_queued = figure_state == ST_FIN_WAIT_1 || figure_state == ST_CLOSING
                         || figure_state == ST_LAST_ACK;
  assign is_sending = is_established || figure_state == ST_CLOSE_WAIT || is_fin_queued;
  assign is_synchronised = figure_state != ST_CLOSED && figure_state != ST_LISTEN
                           && figure_state != ST_ARP_WAIT && figure_state != ST_SYN_SENT;

  logic send_rst;
  logic send_reply;
  logic send_syn;
  logic send_data;
  logic send_fin;
  logic send_keepalive;
  logic send_ack;
  logic probe_now;
  logic [10:0] data_length;

  assign probe_now = figure_probing && figure_flight_zero && figure_usable == '0;
  assign send_rst = figure_rst_pending;
  assign send_reply = reply_valid && reply_socket == figure_socket;
  assign send_syn = figure_syn_unacked && figure_flight_zero && is_syn_state;
  assign send_data = is_sending && !figure_syn_unacked && !figure_fin_sent && figure_has_data
                     && figure_mss != '0 && (figure_usable != '0 || probe_now);
  assign send_fin = is_fin_queued && !figure_syn_unacked && !figure_fin_sent && !figure_has_data;
  assign send_keepalive = figure_ka_pending && is_established;
  assign send_ack = figure_ack_pending && is_synchronised;

  always_comb begin
    if (probe_now) begin
      data_length = 11'd1;
    end else if (figure_avail <= 16'(figure_mss) && figure_avail <= figure_usable) begin
      data_length = figure_avail[10:0];
    end else if (16'(figure_mss) <= figure_usable) begin
      data_length = figure_mss;
    end else begin
      data_length = figure_usable[10:0];
    end
  end

  sock_descriptor_t built;

  always_comb begin
    built.req = send_rst || send_reply || send_syn || send_data || send_fin || send_keepalive
                    || send_ack;
    built.len = '0;
    built.seq = figure_snd_nxt;
    if (send_rst) begin
      built.flags = (TCP_ACK + 1)'(1 << TCP_RST);
    end else if (send_reply) begin
      built.flags = (TCP_ACK + 1)'(1 << TCP_RST);
      built.seq = reply_seq;
    end else if (send_syn) begin
      built.flags = (TCP_ACK + 1)'(1 << TCP_SYN);
      built.flags[TCP_ACK] = figure_state != ST_SYN_SENT;
    end else if (send_data) begin
      built.flags = (TCP_ACK + 1)'((1 << TCP_ACK) | (1 << TCP_PSH));
      built.len = data_length;
    end else if (send_fin) begin
      built.flags = (TCP_ACK + 1)'((1 << TCP_FIN) | (1 << TCP_ACK));
    end else if (send_keepalive) begin
      built.flags = (TCP_ACK + 1)'(1 << TCP_ACK);
      built.seq = figure_snd_nxt - 32'd1;
    end else begin
      built.flags = (TCP_ACK + 1)'(1 << TCP_ACK);
    end
    built.free = figure_free;
    built.has_data = figure_has_data;
    built.unacked_data = figure_unacked_data;
    built.flight_zero = figure_flight_zero;
    built.window_short = figure_free < figure_threshold;
    built.window_limit = figure_size - figure_threshold;
  end

  // OUTPUT REGISTER
  // The descriptor is registered once more before it fans out to every
  // bank, so that the wide broadcast starts from a flop.
  logic out_valid;
  logic [SOCK_W-1:0] out_socket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_socket <= '0;
    end else begin
      out_valid <= figure_valid;
      out_socket <= figure_socket;
    end
  end

  always_ff @(posedge clk) begin
    if (figure_valid) begin
      descriptor_next <= built;
    end
  end

  assign descriptor_write = out_valid;
  assign descriptor_socket = out_socket;
  assign stage_valid = {out_valid, figure_valid, record_valid};
  assign stage_socket = {out_socket, figure_socket, record_socket};

  // SETTLING SOCKETS
  always_comb begin
    for (int i = 0; i < SOCKETS; i++) begin
      settling[i] = (record_valid && record_socket == SOCK_W'(i))
                    || (figure_valid && figure_socket == SOCK_W'(i))
                    || (out_valid && out_socket == SOCK_W'(i));
    end
  end

endmodule
