// Transmit descriptor of the socket just updated, built over two stages and written into its bank.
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
  output logic desc_write,
  output logic [SOCK_W-1:0] desc_socket,
  output sock_desc_t desc_next
);

  // UPDATED STATE
  logic u_valid;
  logic [SOCK_W-1:0] u_socket;
  logic [3:0] u_state;
  logic u_syn_unacked;
  logic u_fin_sent;
  logic u_ack_pending;
  logic u_rst_pending;
  logic u_ka_pending;
  logic u_probing;
  logic [16:0] u_snd_una;
  logic [31:0] u_snd_nxt;
  logic [15:0] u_snd_wnd;
  logic [15:0] u_tx_wr_ptr;
  logic [15:0] u_tx_una_ptr;
  logic [15:0] u_tx_nxt_ptr;
  logic [15:0] u_rx_wr_ptr;
  logic [15:0] u_rx_rd_ptr;
  logic [2:0] u_rx_size;
  logic [15:0] u_local_mss;
  logic [10:0] u_peer_mss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_socket <= '0;
    end else begin
      u_valid <= update_valid;
      u_socket <= update_socket;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      u_state <= update_state.state;
      u_syn_unacked <= update_state.syn_unacked;
      u_fin_sent <= update_state.fin_sent;
      u_ack_pending <= update_state.ack_pending;
      u_rst_pending <= update_state.rst_pending;
      u_ka_pending <= update_state.ka_pending;
      u_probing <= update_state.probing;
      u_snd_una <= update_state.snd_una[16:0];
      u_snd_nxt <= update_state.snd_nxt;
      u_snd_wnd <= update_state.snd_wnd;
      u_tx_wr_ptr <= update_state.tx_wr_ptr;
      u_tx_una_ptr <= update_state.tx_una_ptr;
      u_tx_nxt_ptr <= update_state.tx_nxt_ptr;
      u_rx_wr_ptr <= update_state.rx_wr_ptr;
      u_rx_rd_ptr <= update_state.rx_rd_ptr;
      u_rx_size <= update_state.rx_size;
      u_local_mss <= update_state.local_mss;
      u_peer_mss <= update_state.peer_mss;
    end
  end

  // FIRST STAGE: DIFFERENCES
  // usable = wnd - (nxt - una) is taken as wnd + (una - nxt) in 18 bits, so
  // it needs one adder. A carry out of bit 17 means the window covers the
  // bytes in flight.
  logic [16:0] flight_back;
  logic [17:0] window_sum;
  logic [15:0] size_bytes;

  assign flight_back = u_snd_una - u_snd_nxt[16:0];
  assign window_sum = {2'b00, u_snd_wnd} + {1'b0, flight_back};
  assign size_bytes = (u_rx_size == '0) ? 16'd0 : 16'h0200 << u_rx_size;

  logic f_valid;
  logic [SOCK_W-1:0] f_socket;
  logic [3:0] f_state;
  logic f_syn_unacked;
  logic f_fin_sent;
  logic f_ack_pending;
  logic f_rst_pending;
  logic f_ka_pending;
  logic f_probing;
  logic [31:0] f_snd_nxt;
  logic [15:0] f_avail;                     // bytes from snd_nxt to the host's end
  logic f_has_data;
  logic f_unacked_data;
  logic f_flight_zero;
  logic [15:0] f_usable;                    // peer window left after the bytes in flight
  logic [10:0] f_mss;
  logic [15:0] f_size;
  logic [15:0] f_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_socket <= '0;
    end else begin
      f_valid <= u_valid;
      f_socket <= u_socket;
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid) begin
      f_state <= u_state;
      f_syn_unacked <= u_syn_unacked;
      f_fin_sent <= u_fin_sent;
      f_ack_pending <= u_ack_pending;
      f_rst_pending <= u_rst_pending;
      f_ka_pending <= u_ka_pending;
      f_probing <= u_probing;
      f_snd_nxt <= u_snd_nxt;
      f_avail <= u_tx_wr_ptr - u_tx_nxt_ptr;
      f_has_data <= u_tx_wr_ptr != u_tx_nxt_ptr;
      f_unacked_data <= u_tx_wr_ptr != u_tx_una_ptr;
      f_flight_zero <= u_snd_una == u_snd_nxt[16:0];
      if (u_snd_una == u_snd_nxt[16:0]) begin
        f_usable <= u_snd_wnd;
      end else if (window_sum[17]) begin
        f_usable <= window_sum[15:0];
      end else begin
        f_usable <= '0;
      end
      f_mss <= (u_local_mss < 16'(u_peer_mss)) ? u_local_mss[10:0] : u_peer_mss;
      f_size <= size_bytes;
      f_free <= size_bytes + u_rx_rd_ptr - u_rx_wr_ptr;
    end
  end

  // SECOND STAGE: WHAT TO SEND
  logic st_syn_state;
  logic st_established;
  logic st_sending;
  logic st_fin_queued;
  logic st_synchronised;

  assign st_syn_state = f_state == ST_SYN_SENT || f_state == ST_SYN_RCVD || f_state == ST_FIN_WAIT_1;
  assign st_established = f_state == ST_ESTABLISHED;
  assign st_fin_queued = f_state == ST_FIN_WAIT_1 || f_state == ST_CLOSING || f_state == ST_LAST_ACK;
  assign st_sending = st_established || f_state == ST_CLOSE_WAIT || st_fin_queued;
  assign st_synchronised = f_state != ST_CLOSED && f_state != ST_LISTEN && f_state != ST_ARP_WAIT
                           && f_state != ST_SYN_SENT;

  logic send_rst;
  logic send_reply;
  logic send_syn;
  logic send_data;
  logic send_fin;
  logic send_keepalive;
  logic send_ack;
  logic probe_now;
  logic [10:0] data_length;
  logic [15:0] threshold;

  assign probe_now = f_probing && f_flight_zero && f_usable == '0;
  assign send_rst = f_rst_pending;
  assign send_reply = reply_valid && reply_socket == f_socket;
  assign send_syn = f_syn_unacked && f_flight_zero && st_syn_state;
  assign send_data = st_sending && !f_syn_unacked && !f_fin_sent && f_has_data && f_mss != '0
                     && (f_usable != '0 || probe_now);
  assign send_fin = st_fin_queued && !f_syn_unacked && !f_fin_sent && !f_has_data;
  assign send_keepalive = f_ka_pending && st_established;
  assign send_ack = f_ack_pending && st_synchronised;

  always_comb begin
    if (probe_now) begin
      data_length = 11'd1;
    end else if (f_avail <= 16'(f_mss) && f_avail <= f_usable) begin
      data_length = f_avail[10:0];
    end else if (16'(f_mss) <= f_usable) begin
      data_length = f_mss;
    end else begin
      data_length = f_usable[10:0];
    end
  end

  assign threshold = (f_size < 16'(f_mss)) ? f_size : 16'(f_mss);

  always_comb begin
    desc_next.req = send_rst || send_reply || send_syn || send_data || send_fin || send_keepalive
                    || send_ack;
    desc_next.len = '0;
    desc_next.seq = f_snd_nxt;
    if (send_rst) begin
      desc_next.flags = 8'(1 << TCP_RST);
    end else if (send_reply) begin
      desc_next.flags = 8'(1 << TCP_RST);
      desc_next.seq = reply_seq;
    end else if (send_syn) begin
      desc_next.flags = (f_state == ST_SYN_SENT) ? 8'(1 << TCP_SYN) : 8'((1 << TCP_SYN) | (1 << TCP_ACK));
    end else if (send_data) begin
      desc_next.flags = 8'((1 << TCP_ACK) | (1 << TCP_PSH));
      desc_next.len = data_length;
    end else if (send_fin) begin
      desc_next.flags = 8'((1 << TCP_FIN) | (1 << TCP_ACK));
    end else if (send_keepalive) begin
      desc_next.flags = 8'(1 << TCP_ACK);
      desc_next.seq = f_snd_nxt - 32'd1;
    end else begin
      desc_next.flags = 8'(1 << TCP_ACK);
    end
    desc_next.free = f_free;
    desc_next.has_data = f_has_data;
    desc_next.unacked_data = f_unacked_data;
    desc_next.flight_zero = f_flight_zero;
    desc_next.window_short = f_free < threshold;
    desc_next.window_limit = f_size - threshold;
  end

  assign desc_write = f_valid;
  assign desc_socket = f_socket;

  // SETTLING SOCKETS
  always_comb begin
    for (int i = 0; i < SOCKETS; i++) begin
      settling[i] = (u_valid && u_socket == SOCK_W'(i)) || (f_valid && f_socket == SOCK_W'(i));
    end
  end

endmodule
