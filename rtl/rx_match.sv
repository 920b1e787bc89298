// Four-stage socket match and accept decision for a received TCP segment.
module rx_match
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  // SOCKET VIEWS
  input  logic [SOCKETS-1:0][3:0] sock_state,
  input  logic [SOCKETS-1:0][15:0] sock_local_port,
  input  logic [SOCKETS-1:0][31:0] sock_remote_ip,
  input  logic [SOCKETS-1:0][15:0] sock_remote_port,
  input  logic [SOCKETS-1:0][31:0] sock_rcv_nxt,
  input  logic [SOCKETS-1:0][15:0] sock_rx_wr_ptr,
  input  logic [SOCKETS-1:0][15:0] sock_rx_rd_ptr,
  input  logic [SOCKETS-1:0][4:0] sock_rx_base,
  input  logic [SOCKETS-1:0][2:0] sock_rx_size,
  // SEGMENT FIELDS
  input  logic compare,                     // the ports are at the word head
  input  logic [31:0] src_ip,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,
  input  logic seq_valid,
  input  logic [31:0] seq,
  input  logic [15:0] tcp_len,
  input  logic doff_valid,
  input  logic [3:0] doff,                  // header length in words, at least 5
  input  logic [7:0] flags,
  // DECISION
  output logic done,
  output logic hit_exact,
  output logic hit_listen,
  output logic [SOCK_W-1:0] socket,
  output logic accept,                      // in order and fits the free space
  output logic write_payload,               // accepted with at least one payload byte
  output logic [15:0] payload_len,
  // RECEIVE REGION OF THE SOCKET
  output logic [SBUF_AW-1:0] region_first,  // first word of the region
  output logic [10:0] region_last,          // last word offset in the region
  output logic [SBUF_AW-1:0] start_addr,    // word of the write pointer
  output logic [10:0] start_offset,
  output logic [2:0] start_byte
);

  // STAGE 1: COMPARE
  logic [SOCKETS-1:0] exact_vec;
  logic [SOCKETS-1:0] listen_vec;
  logic stage1_valid;

  // STAGE 2: ENCODE, THEN SELECT
  logic [SOCKETS-1:0] pick_vec;
  logic [SOCKETS-1:0] pick_onehot;
  logic any_exact;
  logic any_listen;
  logic stage2a_valid;
  logic stage2b_valid;
  logic [SOCK_W-1:0] pick_index;
  logic [3:0] pick_state;
  logic [31:0] pick_rcv_nxt;
  logic [15:0] pick_wr_ptr;
  logic [15:0] pick_rd_ptr;
  logic [4:0] pick_base;
  logic [2:0] pick_size;
  logic [SOCK_W-1:0] sel_index;
  logic [3:0] sel_state;
  logic [31:0] sel_rcv_nxt;
  logic [15:0] sel_wr_ptr;
  logic [15:0] sel_rd_ptr;
  logic [4:0] sel_base;
  logic [2:0] sel_size;

  // STAGE 3: ADDRESS AND PARTIAL SUMS
  logic stage3_valid;
  logic [14:0] size_bytes;
  logic [10:0] size_words_last;
  logic size_valid;
  logic seq_equal;
  logic sync_state;
  logic [15:0] used;
  logic [17:0] size_less_len;

  // STAGE 4: ACCEPT
  logic [17:0] room;

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exact_vec <= '0;
      listen_vec <= '0;
      stage1_valid <= 1'b0;
    end else if (clear) begin
      exact_vec <= '0;
      listen_vec <= '0;
      stage1_valid <= 1'b0;
    end else if (compare) begin
      for (int s = 0; s < SOCKETS; s++) begin
        exact_vec[s] <= (sock_state[s] != ST_CLOSED)
                     && (sock_state[s] != ST_LISTEN)
                     && (sock_state[s] != ST_ARP_WAIT)
                     && (sock_remote_ip[s] == src_ip)
                     && (sock_remote_port[s] == src_port)
                     && (sock_local_port[s] == dst_port);
        listen_vec[s] <= (sock_state[s] == ST_LISTEN) && (sock_local_port[s] == dst_port);
      end
      stage1_valid <= 1'b1;
    end
  end

  // STAGE 2A: LOWEST EXACT MATCH, ELSE LOWEST LISTENER
  assign pick_vec = (exact_vec != '0) ? exact_vec : listen_vec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_onehot <= '0;
      any_exact <= 1'b0;
      any_listen <= 1'b0;
      stage2a_valid <= 1'b0;
    end else if (clear) begin
      pick_onehot <= '0;
      any_exact <= 1'b0;
      any_listen <= 1'b0;
      stage2a_valid <= 1'b0;
    end else if (stage1_valid && !stage2a_valid) begin
      pick_onehot <= pick_vec & (~pick_vec + 1'b1);
      any_exact <= (exact_vec != '0);
      any_listen <= (listen_vec != '0);
      stage2a_valid <= 1'b1;
    end
  end

  // STAGE 2B: SELECT THE SOCKET'S FIELDS
  always_comb begin
    pick_index = '0;
    pick_state = '0;
    pick_rcv_nxt = '0;
    pick_wr_ptr = '0;
    pick_rd_ptr = '0;
    pick_base = '0;
    pick_size = '0;
    for (int s = 0; s < SOCKETS; s++) begin
      pick_index = pick_index | ({SOCK_W{pick_onehot[s]}} & SOCK_W'(s));
      pick_state = pick_state | ({4{pick_onehot[s]}} & sock_state[s]);
      pick_rcv_nxt = pick_rcv_nxt | ({32{pick_onehot[s]}} & sock_rcv_nxt[s]);
      pick_wr_ptr = pick_wr_ptr | ({16{pick_onehot[s]}} & sock_rx_wr_ptr[s]);
      pick_rd_ptr = pick_rd_ptr | ({16{pick_onehot[s]}} & sock_rx_rd_ptr[s]);
      pick_base = pick_base | ({5{pick_onehot[s]}} & sock_rx_base[s]);
      pick_size = pick_size | ({3{pick_onehot[s]}} & sock_rx_size[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2b_valid <= 1'b0;
    end else if (clear) begin
      stage2b_valid <= 1'b0;
    end else if (stage2a_valid) begin
      stage2b_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2a_valid && !stage2b_valid) begin
      sel_index <= pick_index;
      sel_state <= pick_state;
      sel_rcv_nxt <= pick_rcv_nxt;
      sel_wr_ptr <= pick_wr_ptr;
      sel_rd_ptr <= pick_rd_ptr;
      sel_base <= pick_base;
      sel_size <= pick_size;
    end
  end

  // STAGE 3
  // Size codes 6 and 7 are treated as 0, a region with no space. Payload is
  // taken only in the states that can still receive it. SYN_RCVD is among
  // them because the segment's ACK completes the handshake before its payload
  // is applied.
  assign size_valid = (sel_size != 3'd0) && (sel_size <= 3'd5);
  assign size_bytes = size_valid ? (15'd512 << sel_size) : 15'd0;
  assign size_words_last = size_valid ? ((11'd64 << sel_size) - 11'd1) : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (clear) begin
      stage3_valid <= 1'b0;
    end else if (stage2b_valid && seq_valid) begin
      stage3_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2b_valid && seq_valid && !stage3_valid) begin
      seq_equal <= (seq == sel_rcv_nxt);
      sync_state <= (sel_state == ST_SYN_RCVD) || (sel_state == ST_ESTABLISHED)
                 || (sel_state == ST_FIN_WAIT_1) || (sel_state == ST_FIN_WAIT_2);
      used <= size_valid ? (sel_wr_ptr - sel_rd_ptr) : 16'd0;
      size_less_len <= {3'd0, size_bytes} - {2'd0, tcp_len};
      region_first <= {sel_base, 7'd0};
      region_last <= size_words_last;
      start_offset <= sel_wr_ptr[13:3] & size_words_last;
      start_addr <= {sel_base, 7'd0} + {1'b0, sel_wr_ptr[13:3] & size_words_last};
      start_byte <= sel_wr_ptr[2:0];
    end
  end

  // STAGE 4
  assign room = size_less_len - {2'd0, used} + {12'd0, doff, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      hit_exact <= 1'b0;
      hit_listen <= 1'b0;
      accept <= 1'b0;
      write_payload <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
      hit_exact <= 1'b0;
      hit_listen <= 1'b0;
      accept <= 1'b0;
      write_payload <= 1'b0;
    end else if (stage3_valid && doff_valid && !done) begin
      done <= 1'b1;
      hit_exact <= any_exact;
      hit_listen <= !any_exact && any_listen && flags[TCP_SYN] && !flags[TCP_ACK];
      accept <= any_exact && !flags[TCP_SYN] && sync_state && seq_equal && !room[17];
      write_payload <= any_exact && !flags[TCP_SYN] && sync_state && seq_equal && !room[17]
                    && (tcp_len != {10'd0, doff, 2'b00});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      socket <= '0;
      payload_len <= '0;
    end else if (stage3_valid && doff_valid && !done) begin
      socket <= sel_index;
      payload_len <= tcp_len - {10'd0, doff, 2'b00};
    end
  end

  // MATCH RULES
  exact_unique: assert property (@(posedge clk) disable iff (!rst_n)
      (!stage1_valid || ((exact_vec & (exact_vec - 1'b1)) == '0)))
    else $error("rx_match: a 4-tuple matches more than one socket");

endmodule
