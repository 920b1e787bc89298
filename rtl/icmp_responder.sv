// ICMP echo responder that patches the stored request into a reply.
module icmp_responder
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  output logic ready,                       // idle: the parser may store a request
  input  logic valid,                       // a checked request is stored in the region
  input  logic [FRAME_LEN_W-1:0] len,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [15:0] csum,
  output logic iw_valid,
  input  logic iw_ready,
  output logic [SBUF_AW-1:0] iw_addr,
  output logic [63:0] iw_data,
  output logic [7:0] iw_mask,
  output logic tx_req,
  output logic [FRAME_LEN_W-1:0] tx_len,
  input  logic tx_done,
  output logic cnt_icmp_reply
);

  localparam int SUM_TERMS = 14;
  localparam int HEADER_WORDS = 5;

  typedef enum logic [1:0] {
    S_IDLE,
    S_SUMS,
    S_WRITE,
    S_SEND
  } state_t;

  state_t state;

  // STORED REQUEST
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [31:0] local_ip;
  logic [15:0] request_sum;
  logic [15:0] ip_total;

  always_ff @(posedge clk) begin
    if (ready && valid) begin
      peer_mac <= src_mac;
      peer_ip <= src_ip;
      local_ip <= cfg_local_ip;
      request_sum <= csum;
      ip_total <= {5'd0, len} - 16'd14;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_len <= '0;
    end else if (ready && valid) begin
      tx_len <= len;
    end
  end

  // CHECKSUMS
  // The ICMP checksum follows the type change from 8 to 0 by the incremental
  // form ~(~HC + ~m + m'), which keeps the result right when the sum is zero.
  logic [3:0] sum_index;
  logic sum_add;
  logic [15:0] ip_term;
  logic [15:0] icmp_term;
  logic [15:0] ip_term_q;
  logic [15:0] icmp_term_q;
  logic [15:0] ip_sum;
  logic [15:0] icmp_sum;
  logic ip_carry_unused;
  logic icmp_carry_unused;

  always_comb begin
    case (sum_index)
      4'd0: ip_term = 16'h4500;
      4'd1: ip_term = ip_total;
      4'd2: ip_term = 16'h4001;
      4'd3: ip_term = local_ip[31:16];
      4'd4: ip_term = local_ip[15:0];
      4'd5: ip_term = peer_ip[31:16];
      4'd6: ip_term = peer_ip[15:0];
      default: ip_term = 16'd0;
    endcase
  end

  always_comb begin
    case (sum_index)
      4'd0: icmp_term = ~request_sum;
      4'd1: icmp_term = ~16'h0800;
      default: icmp_term = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_add <= 1'b0;
      ip_term_q <= '0;
      icmp_term_q <= '0;
    end else begin
      sum_add <= state == S_SUMS;
      ip_term_q <= ip_term;
      icmp_term_q <= icmp_term;
    end
  end

  tx_checksum u_ip_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (ready && valid),
    .add   (sum_add),
    .term  (ip_term_q),
    .sum   (ip_sum),
    .carry (ip_carry_unused)
  );

  tx_checksum u_icmp_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (ready && valid),
    .add   (sum_add),
    .term  (icmp_term_q),
    .sum   (icmp_sum),
    .carry (icmp_carry_unused)
  );

  // HEADER WORDS
  // Word 4 keeps bytes 38 and 39, the start of the identifier, through its mask.
  logic [2:0] word_index;
  logic [63:0] header_word;

  always_comb begin
    case (word_index)
      3'd0: header_word = {peer_mac, cfg_local_mac[47:32]};
      3'd1: header_word = {cfg_local_mac[31:0], 16'h0800, 8'h45, 8'h00};
      3'd2: header_word = {ip_total, 16'd0, 16'd0, 8'd64, 8'h01};
      3'd3: header_word = {~ip_sum, local_ip, peer_ip[31:16]};
      default: header_word = {peer_ip[15:0], 8'h00, 8'h00, ~icmp_sum, 16'd0};
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      sum_index <= '0;
      word_index <= '0;
      iw_valid <= 1'b0;
      iw_addr <= '0;
      iw_data <= '0;
      iw_mask <= '0;
      tx_req <= 1'b0;
      cnt_icmp_reply <= 1'b0;
    end else begin
      cnt_icmp_reply <= 1'b0;
      case (state)
        S_IDLE: begin
          sum_index <= '0;
          word_index <= '0;
          if (valid) begin
            state <= S_SUMS;
          end
        end
        S_SUMS: begin
          sum_index <= sum_index + 4'd1;
          if (sum_index == 4'(SUM_TERMS - 1)) begin
            state <= S_WRITE;
          end
        end
        S_WRITE: begin
          if (!iw_valid || iw_ready) begin
            if (iw_valid && word_index == 3'(HEADER_WORDS)) begin
              iw_valid <= 1'b0;
              tx_req <= 1'b1;
              state <= S_SEND;
            end else begin
              iw_valid <= 1'b1;
              iw_addr <= ICMP_REGION + {9'd0, word_index};
              iw_data <= header_word;
              iw_mask <= (word_index == 3'(HEADER_WORDS - 1)) ? 8'b1111_1100 : 8'hFF;
              word_index <= word_index + 3'd1;
            end
          end
        end
        default: begin
          if (tx_done) begin
            tx_req <= 1'b0;
            cnt_icmp_reply <= 1'b1;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign ready = state == S_IDLE;

  // INTERFACE CHECKS
  // Held off in reset, where the inputs can still carry the state the
  // flops powered up in. Unknown values pass as well.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((valid && !ready) !== 1'b1)
        else $error("icmp_responder: valid while busy");
      assert ((valid && len < 11'd42) !== 1'b1)
        else $error("icmp_responder: echo request shorter than its headers");
    end
  end

endmodule
