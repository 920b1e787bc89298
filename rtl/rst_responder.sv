// RST responder for segments that match no socket.
module rst_responder
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  output logic ready,
  input  logic valid,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,
  input  logic [31:0] seq,
  input  logic [31:0] ack,
  input  logic [7:0] flags,
  input  logic [15:0] len,
  output logic rw_valid,
  input  logic rw_ready,
  output logic [SBUF_AW-1:0] rw_addr,
  output logic [63:0] rw_data,
  output logic [7:0] rw_mask,
  output logic tx_req,
  output logic [FRAME_LEN_W-1:0] tx_len,
  input  logic tx_done,
  output logic cnt_rst_sent
);

  localparam logic [FRAME_LEN_W-1:0] FRAME_BYTES = 11'd54;
  localparam int SUM_TERMS = 18;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CARRY,
    S_NUMBERS,
    S_SUMS,
    S_WRITE,
    S_SEND
  } state_t;

  state_t state;

  // OFFENDING SEGMENT
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] our_port;
  logic [31:0] local_ip;
  logic [31:0] segment_seq;
  logic [16:0] segment_span;                // payload plus SYN and FIN
  logic had_ack;

  always_ff @(posedge clk) begin
    if (ready && valid) begin
      peer_mac <= src_mac;
      peer_ip <= src_ip;
      peer_port <= src_port;
      our_port <= dst_port;
      local_ip <= cfg_local_ip;
      segment_seq <= seq;
      segment_span <= {1'b0, len} + {16'd0, flags[TCP_SYN]} + {16'd0, flags[TCP_FIN]};
      had_ack <= flags[TCP_ACK];
    end
  end

  // REPLY NUMBERS
  // With ACK the reset takes the segment's acknowledgement as its sequence;
  // without, it acknowledges everything the segment occupied. The sum is
  // split over two cycles at bit 16.
  logic [31:0] reply_seq;
  logic [31:0] reply_ack;
  logic [7:0] reply_flags;
  logic [16:0] ack_low;

  always_ff @(posedge clk) begin
    if (ready && valid) begin
      reply_seq <= flags[TCP_ACK] ? ack : 32'd0;
      reply_flags <= flags[TCP_ACK] ? 8'h04 : 8'h14;
    end
    if (state == S_CARRY) begin
      ack_low <= {1'b0, segment_seq[15:0]} + {1'b0, segment_span[15:0]};
    end
    if (state == S_NUMBERS) begin
      reply_ack[15:0] <= had_ack ? 16'd0 : ack_low[15:0];
      reply_ack[31:16] <= had_ack ? 16'd0 : segment_seq[31:16] + {15'd0, segment_span[16]} + {15'd0, ack_low[16]};
    end
  end

  // CHECKSUMS
  logic [4:0] sum_index;
  logic sum_add;
  logic [15:0] ip_term;
  logic [15:0] tcp_term;
  logic [15:0] ip_term_q;
  logic [15:0] tcp_term_q;
  logic [15:0] ip_sum;
  logic [15:0] tcp_sum;
  logic ip_carry_unused;
  logic tcp_carry_unused;

  always_comb begin
    case (sum_index)
      5'd0: ip_term = 16'h4500;
      5'd1: ip_term = 16'd40;
      5'd2: ip_term = 16'h4000;
      5'd3: ip_term = 16'h4006;
      5'd4: ip_term = local_ip[31:16];
      5'd5: ip_term = local_ip[15:0];
      5'd6: ip_term = peer_ip[31:16];
      5'd7: ip_term = peer_ip[15:0];
      default: ip_term = 16'd0;
    endcase
  end

  always_comb begin
    case (sum_index)
      5'd0: tcp_term = local_ip[31:16];
      5'd1: tcp_term = local_ip[15:0];
      5'd2: tcp_term = peer_ip[31:16];
      5'd3: tcp_term = peer_ip[15:0];
      5'd4: tcp_term = 16'd6 + 16'd20;
      5'd5: tcp_term = our_port;
      5'd6: tcp_term = peer_port;
      5'd7: tcp_term = reply_seq[31:16];
      5'd8: tcp_term = reply_seq[15:0];
      5'd9: tcp_term = reply_ack[31:16];
      5'd10: tcp_term = reply_ack[15:0];
      5'd11: tcp_term = {8'h50, reply_flags};
      default: tcp_term = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_add <= 1'b0;
      ip_term_q <= '0;
      tcp_term_q <= '0;
    end else begin
      sum_add <= state == S_SUMS;
      ip_term_q <= ip_term;
      tcp_term_q <= tcp_term;
    end
  end

  tx_checksum u_ip_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (state == S_NUMBERS),
    .add   (sum_add),
    .term  (ip_term_q),
    .sum   (ip_sum),
    .carry (ip_carry_unused)
  );

  tx_checksum u_tcp_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (state == S_NUMBERS),
    .add   (sum_add),
    .term  (tcp_term_q),
    .sum   (tcp_sum),
    .carry (tcp_carry_unused)
  );

  // FRAME WORDS
  logic [2:0] word_index;
  logic [63:0] frame_word;

  always_comb begin
    case (word_index)
      3'd0: frame_word = {peer_mac, cfg_local_mac[47:32]};
      3'd1: frame_word = {cfg_local_mac[31:0], 16'h0800, 8'h45, 8'h00};
      3'd2: frame_word = {16'd40, 16'd0, 16'h4000, 8'd64, 8'h06};
      3'd3: frame_word = {~ip_sum, local_ip, peer_ip[31:16]};
      3'd4: frame_word = {peer_ip[15:0], our_port, peer_port, reply_seq[31:16]};
      3'd5: frame_word = {reply_seq[15:0], reply_ack, 8'h50, reply_flags};
      default: frame_word = {16'd0, ~tcp_sum, 16'd0, 16'd0};
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      sum_index <= '0;
      word_index <= '0;
      rw_valid <= 1'b0;
      rw_addr <= '0;
      rw_data <= '0;
      tx_req <= 1'b0;
      cnt_rst_sent <= 1'b0;
    end else begin
      cnt_rst_sent <= 1'b0;
      case (state)
        S_IDLE: begin
          sum_index <= '0;
          word_index <= '0;
          if (valid) begin
            state <= S_CARRY;
          end
        end
        S_CARRY: begin
          state <= S_NUMBERS;
        end
        S_NUMBERS: begin
          state <= S_SUMS;
        end
        S_SUMS: begin
          sum_index <= sum_index + 5'd1;
          if (sum_index == 5'(SUM_TERMS - 1)) begin
            state <= S_WRITE;
          end
        end
        S_WRITE: begin
          if (!rw_valid || rw_ready) begin
            if (rw_valid && word_index == 3'd7) begin
              rw_valid <= 1'b0;
              tx_req <= 1'b1;
              state <= S_SEND;
            end else begin
              rw_valid <= 1'b1;
              rw_addr <= RST_REGION + {9'd0, word_index};
              rw_data <= frame_word;
              word_index <= word_index + 3'd1;
            end
          end
        end
        default: begin
          if (tx_done) begin
            tx_req <= 1'b0;
            cnt_rst_sent <= 1'b1;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign ready = state == S_IDLE;
  assign rw_mask = 8'hFF;
  assign tx_len = FRAME_BYTES;

  // INTERFACE CHECKS
  // Held off in reset, where the inputs can still carry the state the
  // flops powered up in. Unknown values pass as well.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((valid && flags[TCP_RST]) !== 1'b1)
        else $error("rst_responder: asked to answer a segment that carries RST");
      assert ((valid && !ready) !== 1'b1)
        else $error("rst_responder: valid while busy");
    end
  end

endmodule
