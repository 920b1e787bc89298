// Receive parser: header checks, checksums, 4-tuple match and dispatch.
module rx_parser
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_side_rst_n,               // MAC receive reset: abort and drop staged frames
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  // STAGING HANDSHAKE
  input  logic [1:0] rx_done_toggle,        // mac_rx_clk
  input  logic [FRAME_LEN_W-1:0] rx_len0,   // held while buffer 0 is full
  input  logic rx_ok0,
  input  logic [FRAME_LEN_W-1:0] rx_len1,
  input  logic rx_ok1,
  output logic [1:0] rx_free_toggle,
  output logic rx_drained,                  // no staged frame waiting or in work
  output logic stg_re0,
  output logic stg_re1,
  output logic [STAGE_AW-1:0] stg_addr,
  input  logic [31:0] stg_rdata0,           // one cycle after stg_re0
  input  logic [31:0] stg_rdata1,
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
  // SOCKET EVENTS
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  // SOCKET-BUFFER WRITES
  output logic pw_valid,
  input  logic pw_ready,
  output logic [CHAN_W-1:0] pw_chan,
  output logic [SBUF_AW-1:0] pw_addr,
  output logic [63:0] pw_data,
  output logic [7:0] pw_mask,
  // PARAMETER WRITES
  output logic pp_valid,
  input  logic pp_ready,
  output logic [PARAM_AW-1:0] pp_addr,
  output logic [63:0] pp_data,
  output logic [7:0] pp_mask,
  // RESPONDERS
  output logic arp_pkt_valid,
  output logic [15:0] arp_pkt_op,
  output logic [47:0] arp_pkt_sha,
  output logic [31:0] arp_pkt_spa,
  output logic [31:0] arp_pkt_tpa,
  input  logic icmp_ready,
  output logic icmp_valid,
  output logic [FRAME_LEN_W-1:0] icmp_len,
  output logic [47:0] icmp_src_mac,
  output logic [31:0] icmp_src_ip,
  output logic [15:0] icmp_csum,
  input  logic rst_ready,
  output logic rst_valid,
  output logic [47:0] rst_src_mac,
  output logic [31:0] rst_src_ip,
  output logic [15:0] rst_src_port,
  output logic [15:0] rst_dst_port,
  output logic [31:0] rst_seq,
  output logic [31:0] rst_ack,
  output logic [7:0] rst_flags,
  output logic [15:0] rst_len,
  // COUNTER EVENTS
  output logic cnt_rx_frame,
  output logic cnt_rx_fcs_err,
  output logic cnt_rx_ip_err,
  output logic cnt_rx_tcp_err,
  output logic cnt_rx_nomatch,
  output logic cnt_rx_reset_drop,
  output logic cnt_rx_icmp_drop
);

  localparam logic [CHAN_W-1:0] ICMP_CHAN = CHAN_W'(SOCKETS + CHAN_ICMP);

  typedef enum logic [2:0] {
    PS_IDLE,
    PS_TAKE,
    PS_RUN,
    PS_FLUSH,
    PS_DECIDE,
    PS_PARAM,
    PS_EVENT
  } parse_state_t;

  typedef enum logic [1:0] {
    RG_ETH,                                 // Ethernet header
    RG_NET,                                 // IPv4 header or ARP body
    RG_L4,                                  // TCP or ICMP header
    RG_PAY                                  // TCP payload
  } region_t;

  // CONTROL
  parse_state_t state;
  logic abort;
  logic side_active;                        // rx_side_rst_n one cycle ago
  logic dead;                               // a reset dropped the frame in its last step
  logic copy_mode;                          // second pass of an echo request, copied without IPv4 options
  logic restart;
  logic init;
  logic [2:0] flush_wait;
  logic [1:0] drop_count;

  // FETCH
  logic frame_waiting;
  logic [1:0] frames_held;
  logic done_arriving;
  logic fetch_take;
  logic fetch_start;
  logic fetch_free;
  logic fetch_idle;
  logic [FRAME_LEN_W-1:0] frame_len;
  logic frame_ok;
  logic head_valid;
  logic [31:0] head_word;
  logic pop;

  // WORD POSITION
  logic [STAGE_AW-1:0] word_index;          // index of the head word
  logic [15:0] previous_low;
  logic [31:0] shifted;                     // frame bytes 4*word_index-2 to 4*word_index+1
  region_t region;
  logic [3:0] ip_left;                      // IPv4 header words still to come
  logic [3:0] l4_word;                      // TCP or ICMP header word, saturating
  logic [16:0] remain;                      // bytes from the head word to the IPv4 end
  logic [16:0] remain_next;
  logic [2:0] head_bytes;                   // bytes of the head word before the IPv4 end
  logic [2:0] head_bytes_next;
  logic last_word;
  logic [3:0] ihl_used;
  logic [3:0] doff_used;
  logic [31:0] word_summed;

  // FIELDS
  logic mac_high_local;
  logic mac_high_bcast;
  logic mac_local;
  logic mac_bcast;
  logic is_ipv4;
  logic is_arp;
  logic version_ok;
  logic [3:0] ihl;
  logic [15:0] ip_total;
  logic not_fragment;
  logic proto_tcp;
  logic proto_icmp;
  logic dst_ip_ok;
  logic arp_format_ok;
  logic arp_length_ok;
  logic [15:0] arp_op;
  logic [47:0] arp_sha;
  logic [31:0] arp_tpa;
  logic [47:0] src_mac;
  logic [31:0] src_ip;
  logic [15:0] l4_len;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [15:0] icmp_kind;                   // type and code
  logic [15:0] icmp_sum_field;
  logic [31:0] seq;
  logic [31:0] ack;
  logic [3:0] doff;
  logic [7:0] flags;
  logic [15:0] wnd;
  logic seq_got;
  logic doff_got;
  logic icmp_busy;

  // CHECKSUMS
  logic ip_sum_add;
  logic l4_sum_add;
  logic [31:0] l4_sum_word;
  logic [15:0] ip_sum;
  logic [15:0] l4_sum;
  logic pseudo_inject;

  // MATCH
  logic match_compare;
  logic match_done;
  logic hit_exact;
  logic hit_listen;
  logic [SOCK_W-1:0] match_socket;
  logic accept;
  logic write_payload;
  logic [15:0] payload_len;
  logic [SBUF_AW-1:0] region_first;
  logic [10:0] region_last;
  logic [SBUF_AW-1:0] start_addr;
  logic [10:0] start_offset;
  logic [2:0] start_byte;

  // OPTIONS
  logic option_active;
  logic option_hold;
  logic [15:0] mss;
  logic mss_found;

  // PAYLOAD AND COPY WRITES
  logic for_us;
  logic in_payload;
  logic payload_write;
  logic payload_take;
  logic payload_ready;
  logic payload_push;
  logic [SBUF_AW-1:0] payload_addr;
  logic [63:0] payload_data;
  logic [7:0] payload_mask;
  logic payload_busy;
  logic [31:0] pair_high;
  logic pair_pending;
  logic [3:0] option_words;
  logic copy_skip;
  logic copy_join;
  logic copy_emit;
  logic [STAGE_AW-1:0] copy_index;          // reply word of the next copied word
  logic [15:0] option_start;
  logic [31:0] copy_word;
  logic copy_push;
  logic copy_flush;
  logic queue_push;
  logic [SBUF_AW-1:0] queue_addr;
  logic [63:0] queue_data;
  logic [7:0] queue_mask;
  logic queue_space;
  logic queue_empty;

  // HOLDS
  logic hold_payload;
  logic hold_copy;

  // DECISION
  logic [16:0] ip_end;
  logic len_ok;
  logic ip_frame;
  logic ip_header_ok;
  logic arp_ok;
  logic tcp_frame;
  logic tcp_ok;
  logic icmp_echo;
  logic icmp_ok;
  logic match_pending;
  logic flush_done;

  assign abort = !rx_side_rst_n;

  // STAGING FETCH
  rx_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .side_rst_n    (rx_side_rst_n),
    .done_toggle   (rx_done_toggle),
    .len0          (rx_len0),
    .ok0           (rx_ok0),
    .len1          (rx_len1),
    .ok1           (rx_ok1),
    .free_toggle   (rx_free_toggle),
    .frame_waiting (frame_waiting),
    .frames_held   (frames_held),
    .done_arriving (done_arriving),
    .take          (fetch_take),
    .frame_len     (frame_len),
    .frame_ok      (frame_ok),
    .start         (fetch_start),
    .free_buf      (fetch_free),
    .idle          (fetch_idle),
    .stg_re0       (stg_re0),
    .stg_re1       (stg_re1),
    .stg_addr      (stg_addr),
    .stg_rdata0    (stg_rdata0),
    .stg_rdata1    (stg_rdata1),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .pop           (pop)
  );

  // FRAME STEPS
  assign fetch_take = (state == PS_IDLE) && frame_waiting && queue_empty && !abort;
  assign fetch_start = ((state == PS_TAKE) && frame_ok) || restart;
  assign init = fetch_start || abort;

  assign match_pending = is_ipv4 && proto_tcp && doff_got && !match_done;
  // The checksums settle six cycles after their last word, which for TCP is
  // the pseudo-header length injected in the first cycle of the flush.
  assign flush_done = (flush_wait == 3'd6) && !payload_busy && !pair_pending && queue_empty && !match_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PS_IDLE;
      dead <= 1'b0;
      copy_mode <= 1'b0;
      flush_wait <= '0;
    end else if (abort) begin
      copy_mode <= 1'b0;
      case (state)
        PS_PARAM: begin
          dead <= 1'b1;
          if (pp_ready) begin
            state <= PS_IDLE;
          end
        end

        PS_EVENT: begin
          dead <= 1'b1;
          if (ev_ready) begin
            state <= PS_IDLE;
          end
        end

        default: begin
          state <= PS_IDLE;
        end
      endcase
    end else begin
      case (state)
        PS_IDLE: begin
          dead <= 1'b0;
          if (fetch_take) begin
            state <= PS_TAKE;
          end
        end

        PS_TAKE: begin
          copy_mode <= 1'b0;
          state <= frame_ok ? PS_RUN : PS_IDLE;
        end

        PS_RUN: begin
          flush_wait <= '0;
          if (restart) begin
            copy_mode <= 1'b1;
          end else if (fetch_idle) begin
            state <= PS_FLUSH;
          end
        end

        PS_FLUSH: begin
          if (flush_wait != 3'd6) begin
            flush_wait <= flush_wait + 1'b1;
          end
          if (flush_done) begin
            state <= PS_DECIDE;
          end
        end

        PS_DECIDE: begin
          if (tcp_frame && tcp_ok && hit_exact) begin
            state <= PS_EVENT;
          end else if (tcp_frame && tcp_ok && hit_listen) begin
            state <= PS_PARAM;
          end else begin
            state <= PS_IDLE;
          end
        end

        PS_PARAM: begin
          if (pp_ready) begin
            state <= dead ? PS_IDLE : PS_EVENT;
          end
        end

        PS_EVENT: begin
          if (ev_ready) begin
            state <= PS_IDLE;
          end
        end

        default: begin
          state <= PS_IDLE;
        end
      endcase
    end
  end

  // A buffer is handed back only by the frame that took it, never after a
  // reset of the crossing, so a late release cannot advance the new handshake.
  assign fetch_free = !abort && !dead
                   && (((state == PS_TAKE) && !frame_ok)
                    || ((state == PS_DECIDE) && !(tcp_frame && tcp_ok && (hit_exact || hit_listen)))
                    || ((state == PS_EVENT) && ev_ready));

  // WORD HEAD
  assign shifted = {previous_low, head_word[31:16]};
  assign pop = head_valid && (state == PS_RUN) && !restart && !option_hold && !hold_payload && !hold_copy;

  // IPv4 END TRACKING
  // Counts the bytes of the head word that lie before the end of the IPv4
  // datagram. The count starts at word 6, and earlier words are summed whole.
  assign remain_next = (word_index == 9'd5) ? ({1'b0, ip_total} - 17'd8) : (remain - 17'd4);

  always_comb begin
    if (remain_next[16] || (remain_next == '0)) begin
      head_bytes_next = 3'd0;
    end else if (remain_next >= 17'd4) begin
      head_bytes_next = 3'd4;
    end else begin
      head_bytes_next = remain_next[2:0];
    end
  end

  assign ihl_used = (shifted[27:24] < 4'd5) ? 4'd5 : shifted[27:24];
  assign doff_used = (doff < 4'd5) ? 4'd5 : doff;

  // WORD POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      previous_low <= '0;
      region <= RG_ETH;
      ip_left <= '0;
      l4_word <= '0;
      remain <= '0;
      head_bytes <= '0;
      last_word <= 1'b0;
    end else if (init) begin
      word_index <= '0;
      previous_low <= '0;
      region <= RG_ETH;
      ip_left <= '0;
      l4_word <= '0;
      remain <= '0;
      head_bytes <= '0;
      last_word <= 1'b0;
    end else if (pop) begin
      word_index <= word_index + 1'b1;
      previous_low <= head_word[15:0];
      remain <= remain_next;
      head_bytes <= head_bytes_next;
      last_word <= (head_bytes_next != 3'd0) && (remain_next <= 17'd4);
      case (region)
        RG_ETH: begin
          if (word_index == 9'd3) begin
            region <= RG_NET;
          end
        end

        RG_NET: begin
          if (word_index == 9'd4) begin
            ip_left <= ihl_used - 1'b1;
          end else if (is_ipv4) begin
            ip_left <= ip_left - 1'b1;
            if (ip_left == 4'd1) begin
              region <= RG_L4;
            end
          end
        end

        RG_L4: begin
          if (l4_word != 4'd15) begin
            l4_word <= l4_word + 1'b1;
          end
          if (proto_tcp && doff_got && (l4_word == (doff_used - 1'b1))) begin
            region <= RG_PAY;
          end
        end

        default: begin
          region <= RG_PAY;
        end
      endcase
    end
  end

  // ETHERNET, IPv4 AND ARP FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_high_local <= 1'b0;
      mac_high_bcast <= 1'b0;
      mac_local <= 1'b0;
      mac_bcast <= 1'b0;
      is_ipv4 <= 1'b0;
      is_arp <= 1'b0;
      version_ok <= 1'b0;
      ihl <= '0;
      ip_total <= '0;
      not_fragment <= 1'b0;
      proto_tcp <= 1'b0;
      proto_icmp <= 1'b0;
      dst_ip_ok <= 1'b0;
      arp_format_ok <= 1'b0;
      arp_length_ok <= 1'b0;
      arp_op <= '0;
    end else if (init) begin
      mac_local <= 1'b0;
      mac_bcast <= 1'b0;
      is_ipv4 <= 1'b0;
      is_arp <= 1'b0;
      version_ok <= 1'b0;
      not_fragment <= 1'b0;
      proto_tcp <= 1'b0;
      proto_icmp <= 1'b0;
      dst_ip_ok <= 1'b0;
      arp_format_ok <= 1'b0;
      arp_length_ok <= 1'b0;
    end else if (pop && (region != RG_L4) && (region != RG_PAY)) begin
      case (word_index)
        9'd0: begin
          mac_high_local <= (shifted[15:0] == cfg_local_mac[47:32]);
          mac_high_bcast <= (shifted[15:0] == 16'hFFFF);
        end

        9'd1: begin
          mac_local <= mac_high_local && (shifted == cfg_local_mac[31:0]);
          mac_bcast <= mac_high_bcast && (shifted == 32'hFFFF_FFFF);
        end

        9'd3: begin
          is_ipv4 <= (shifted[15:0] == 16'h0800);
          is_arp <= (shifted[15:0] == 16'h0806);
        end

        9'd4: begin
          version_ok <= (shifted[31:28] == 4'd4);
          ihl <= shifted[27:24];
          ip_total <= shifted[15:0];
          arp_format_ok <= (shifted == 32'h0001_0800);
        end

        9'd5: begin
          not_fragment <= (shifted[13:0] == 14'd0);
          arp_length_ok <= (shifted[31:16] == 16'h0604);
          arp_op <= shifted[15:0];
        end

        9'd6: begin
          proto_tcp <= (shifted[23:16] == 8'd6);
          proto_icmp <= (shifted[23:16] == 8'd1);
        end

        9'd8: begin
          dst_ip_ok <= (shifted == cfg_local_ip);
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (region != RG_L4) && (region != RG_PAY)) begin
      case (word_index)
        9'd2: begin
          src_mac[47:16] <= shifted;
        end

        9'd3: begin
          src_mac[15:0] <= shifted[31:16];
        end

        9'd6: begin
          arp_sha[47:16] <= shifted;
        end

        9'd7: begin
          if (is_arp) begin
            arp_sha[15:0] <= shifted[31:16];
            src_ip[31:16] <= shifted[15:0];
          end else begin
            src_ip <= shifted;
          end
        end

        9'd8: begin
          if (is_arp) begin
            src_ip[15:0] <= shifted[31:16];
          end
        end

        9'd10: begin
          arp_tpa <= shifted;
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    l4_len <= ip_total - {10'd0, ihl, 2'b00};
  end

  // TCP AND ICMP HEADER FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_got <= 1'b0;
      doff_got <= 1'b0;
      icmp_kind <= '0;
      icmp_busy <= 1'b0;
      restart <= 1'b0;
      doff <= '0;
      flags <= '0;
    end else if (init) begin
      seq_got <= 1'b0;
      doff_got <= 1'b0;
      icmp_kind <= '0;
      icmp_busy <= 1'b0;
      restart <= 1'b0;
      doff <= '0;
      flags <= '0;
    end else begin
      restart <= 1'b0;
      if (pop && (region == RG_L4)) begin
        case (l4_word)
          4'd0: begin
            icmp_kind <= shifted[31:16];
            if (!copy_mode && is_ipv4 && proto_icmp && mac_local && dst_ip_ok && version_ok && not_fragment
                && (ihl >= 4'd5) && (shifted[31:16] == 16'h0800)) begin
              restart <= icmp_ready;
              icmp_busy <= !icmp_ready;
            end
          end

          4'd1: begin
            seq_got <= 1'b1;
          end

          4'd3: begin
            doff <= shifted[31:28];
            flags <= shifted[23:16];
            doff_got <= 1'b1;
          end

          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (region == RG_L4)) begin
      case (l4_word)
        4'd0: begin
          src_port <= shifted[31:16];
          dst_port <= shifted[15:0];
          icmp_sum_field <= shifted[15:0];
        end

        4'd1: begin
          seq <= shifted;
        end

        4'd2: begin
          ack <= shifted;
        end

        4'd3: begin
          wnd <= shifted[15:0];
        end

        default: begin
        end
      endcase
    end
  end

  // CHECKSUMS
  assign word_summed = shifted & {{8{head_bytes > 3'd0}}, {8{head_bytes > 3'd1}}, {8{head_bytes > 3'd2}}, {8{head_bytes > 3'd3}}};
  assign ip_sum_add = pop && is_ipv4 && (region == RG_NET);
  assign pseudo_inject = (state == PS_FLUSH) && (flush_wait == 3'd0) && proto_tcp;
  assign l4_sum_add = (pop && is_ipv4 && ((region == RG_L4) || (region == RG_PAY)))
                   || (pop && is_ipv4 && proto_tcp && (region == RG_NET) && ((word_index == 9'd7) || (word_index == 9'd8)))
                   || pseudo_inject;

  always_comb begin
    if (pseudo_inject) begin
      l4_sum_word = {16'd6, l4_len};
    end else if (region == RG_NET) begin
      l4_sum_word = shifted;
    end else begin
      l4_sum_word = word_summed;
    end
  end

  rx_csum u_ip_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (init),
    .add   (ip_sum_add),
    .word  (shifted),
    .sum   (ip_sum)
  );

  rx_csum u_l4_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (init),
    .add   (l4_sum_add),
    .word  (l4_sum_word),
    .sum   (l4_sum)
  );

  // SOCKET MATCH
  assign match_compare = pop && (region == RG_L4) && (l4_word == 4'd0) && is_ipv4 && proto_tcp;

  rx_match #(
    .SOCKETS (SOCKETS)
  ) u_match (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (init),
    .sock_state       (sock_state),
    .sock_local_port  (sock_local_port),
    .sock_remote_ip   (sock_remote_ip),
    .sock_remote_port (sock_remote_port),
    .sock_rcv_nxt     (sock_rcv_nxt),
    .sock_rx_wr_ptr   (sock_rx_wr_ptr),
    .sock_rx_rd_ptr   (sock_rx_rd_ptr),
    .sock_rx_base     (sock_rx_base),
    .sock_rx_size     (sock_rx_size),
    .compare          (match_compare),
    .src_ip           (src_ip),
    .src_port         (shifted[31:16]),
    .dst_port         (shifted[15:0]),
    .seq_valid        (seq_got),
    .seq              (seq),
    .tcp_len          (l4_len),
    .doff_valid       (doff_got),
    .doff             (doff_used),
    .flags            (flags),
    .done             (match_done),
    .hit_exact        (hit_exact),
    .hit_listen       (hit_listen),
    .socket           (match_socket),
    .accept           (accept),
    .write_payload    (write_payload),
    .payload_len      (payload_len),
    .region_first     (region_first),
    .region_last      (region_last),
    .start_addr       (start_addr),
    .start_offset     (start_offset),
    .start_byte       (start_byte)
  );

  // MSS OPTION OF A SYN
  assign option_active = head_valid && (state == PS_RUN) && (region == RG_L4) && proto_tcp && doff_got
                   && flags[TCP_SYN] && (l4_word >= 4'd5);

  rx_options u_options (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (init),
    .active    (option_active),
    .word      (shifted),
    .hold      (option_hold),
    .mss       (mss),
    .mss_found (mss_found)
  );

  // PAYLOAD
  // Payload is written only for a frame addressed to this host, from checks
  // that are complete before the TCP header. The header checksum is still
  // open then, but no pointer moves until it is known.
  assign for_us = mac_local && dst_ip_ok && version_ok && not_fragment && (ihl >= 4'd5);
  assign in_payload = (region == RG_PAY) && !copy_mode;
  assign payload_write = write_payload && for_us && (head_bytes != 3'd0);
  assign hold_payload = in_payload && (!match_done || (payload_write && !payload_ready));
  assign payload_take = pop && in_payload && payload_write;

  rx_realign u_realign (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (init),
    .region_first (region_first),
    .region_last  (region_last),
    .start_addr   (start_addr),
    .start_offset (start_offset),
    .start_byte   (start_byte),
    .ready        (payload_ready),
    .take         (payload_take),
    .word         (shifted),
    .byte_count   (head_bytes),
    .last         (last_word),
    .space        (queue_space),
    .push         (payload_push),
    .push_addr    (payload_addr),
    .push_data    (payload_data),
    .push_mask    (payload_mask),
    .busy         (payload_busy)
  );

  // ECHO REQUEST COPY
  // The reply gets a plain 20-byte IPv4 header, so the option words are left
  // out of the copy. They start in the low half of staging word 8, whose
  // high half is held and joined to the low half of the word after them.
  // Copied words 2k and 2k+1 form socket-buffer word k of the ICMP region.
  assign option_words = (ihl > 4'd5) ? ihl - 4'd5 : 4'd0;
  assign copy_skip = (option_words != 4'd0) && (word_index >= 9'd8) && (word_index < 9'd8 + {5'd0, option_words});
  assign copy_join = (option_words != 4'd0) && (word_index == 9'd8 + {5'd0, option_words});
  assign copy_emit = copy_mode && !copy_skip;
  assign copy_word = copy_join ? {option_start, head_word[15:0]} : head_word;
  assign hold_copy = copy_emit && copy_index[0] && !queue_space;
  assign copy_push = pop && copy_emit && copy_index[0];
  assign copy_flush = (state == PS_FLUSH) && pair_pending && queue_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_index <= '0;
    end else if (init) begin
      copy_index <= '0;
    end else if (pop && copy_emit) begin
      copy_index <= copy_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && copy_mode && (word_index == 9'd8)) begin
      option_start <= head_word[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= 1'b0;
    end else if (init) begin
      pair_pending <= 1'b0;
    end else if (pop && copy_emit) begin
      pair_pending <= !copy_index[0];
    end else if (copy_flush) begin
      pair_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && copy_emit && !copy_index[0]) begin
      pair_high <= copy_word;
    end
  end

  // WRITE QUEUE
  assign queue_push = payload_push || copy_push || copy_flush;
  assign queue_addr = copy_mode ? (ICMP_REGION + {4'd0, copy_index[8:1]}) : payload_addr;
  assign queue_data = copy_mode ? {pair_high, (copy_flush ? 32'd0 : copy_word)} : payload_data;
  assign queue_mask = copy_mode ? 8'hFF : payload_mask;

  rx_write_queue u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .push      (queue_push),
    .push_addr (queue_addr),
    .push_data (queue_data),
    .push_mask (queue_mask),
    .space     (queue_space),
    .empty     (queue_empty),
    .pw_valid  (pw_valid),
    .pw_ready  (pw_ready),
    .pw_addr   (pw_addr),
    .pw_data   (pw_data),
    .pw_mask   (pw_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_chan <= '0;
    end else if (queue_push) begin
      pw_chan <= copy_mode ? ICMP_CHAN : CHAN_W'(match_socket);
    end
  end

  // DECISION
  assign ip_end = {1'b0, ip_total} + 17'd14;
  assign len_ok = (ip_total >= {10'd0, ihl, 2'b00})
               && ((ip_end == {6'd0, frame_len}) || ((frame_len == 11'd60) && (ip_end < 17'd60)));
  assign ip_frame = is_ipv4 && mac_local;
  assign ip_header_ok = version_ok && (ihl >= 4'd5) && (ip_sum == 16'hFFFF) && dst_ip_ok && not_fragment && len_ok;
  assign arp_ok = is_arp && (mac_local || mac_bcast) && arp_format_ok && arp_length_ok
               && ((arp_op == 16'd1) || (arp_op == 16'd2));
  assign tcp_frame = ip_frame && ip_header_ok && proto_tcp;
  assign tcp_ok = (l4_sum == 16'hFFFF) && (doff >= 4'd5) && (l4_len >= 16'd20) && ({10'd0, doff, 2'b00} <= l4_len);
  assign icmp_echo = ip_frame && ip_header_ok && proto_icmp && (icmp_kind == 16'h0800);
  assign icmp_ok = copy_mode && (l4_sum == 16'hFFFF) && (l4_len >= 16'd8);

  // DISPATCH PULSES AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arp_pkt_valid <= 1'b0;
      icmp_valid <= 1'b0;
      rst_valid <= 1'b0;
      cnt_rx_frame <= 1'b0;
      cnt_rx_fcs_err <= 1'b0;
      cnt_rx_ip_err <= 1'b0;
      cnt_rx_tcp_err <= 1'b0;
      cnt_rx_nomatch <= 1'b0;
      cnt_rx_icmp_drop <= 1'b0;
    end else begin
      arp_pkt_valid <= !abort && (state == PS_DECIDE) && arp_ok;
      icmp_valid <= !abort && (state == PS_DECIDE) && icmp_echo && icmp_ok;
      rst_valid <= !abort && (state == PS_DECIDE) && tcp_frame && tcp_ok && !hit_exact && !hit_listen
                && !flags[TCP_RST] && rst_ready;
      cnt_rx_frame <= !abort && (state == PS_TAKE) && frame_ok;
      cnt_rx_fcs_err <= !abort && (state == PS_TAKE) && !frame_ok;
      cnt_rx_ip_err <= !abort && (state == PS_DECIDE) && ip_frame && !ip_header_ok;
      cnt_rx_tcp_err <= !abort && (state == PS_DECIDE) && tcp_frame && !tcp_ok;
      cnt_rx_nomatch <= !abort && (state == PS_DECIDE) && tcp_frame && tcp_ok && !hit_exact && !hit_listen;
      cnt_rx_icmp_drop <= !abort && (state == PS_DECIDE) && icmp_echo && !copy_mode && icmp_busy;
    end
  end

  // FRAMES DROPPED BY A RECEIVE RESET
  // Every frame still held when the reset starts is counted, except one whose
  // event is already offered, because that event completes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_active <= 1'b0;
      drop_count <= '0;
      cnt_rx_reset_drop <= 1'b0;
    end else begin
      side_active <= rx_side_rst_n;
      cnt_rx_reset_drop <= (drop_count != '0);
      if (abort && side_active) begin
        drop_count <= frames_held - {1'b0, (state == PS_EVENT) && !dead};
      end else if (drop_count != '0) begin
        drop_count <= drop_count - 1'b1;
      end
    end
  end

  // Drained is decoded from flops without a further register, so a frame that
  // the MAC finished just before it reports stopped is seen here first.
  assign rx_drained = (state == PS_IDLE) && (frames_held == '0) && !done_arriving;

  // OUTPUT RECORDS
  assign pp_valid = (state == PS_PARAM);
  assign pp_addr = {match_socket, 1'b0};
  assign pp_data = {src_mac, 16'd0};
  assign pp_mask = 8'hFC;

  assign ev_valid = (state == PS_EVENT);
  always_comb begin
    ev = '0;
    ev.kind = EV_RX_SEG;
    ev.socket = match_socket;
    ev.flags = flags;
    ev.seq = seq;
    ev.ack = ack;
    ev.wnd = wnd;
    ev.len = payload_len;
    ev.accept = accept;
    ev.mss = (flags[TCP_SYN] && mss_found) ? mss : 16'd0;
    ev.remote_ip = src_ip;
    ev.remote_port = src_port;
  end

  assign arp_pkt_op = arp_op;
  assign arp_pkt_sha = arp_sha;
  assign arp_pkt_spa = src_ip;
  assign arp_pkt_tpa = arp_tpa;

  // The datagram end less the options, which differs from the frame length
  // only for a padded minimum frame or options, so that the reply carries no
  // padding.
  assign icmp_len = ip_end[FRAME_LEN_W-1:0] - {5'd0, option_words, 2'b00};
  assign icmp_src_mac = src_mac;
  assign icmp_src_ip = src_ip;
  assign icmp_csum = icmp_sum_field;

  assign rst_src_mac = src_mac;
  assign rst_src_ip = src_ip;
  assign rst_src_port = src_port;
  assign rst_dst_port = dst_port;
  assign rst_seq = seq;
  assign rst_ack = ack;
  assign rst_flags = flags;
  assign rst_len = payload_len;

  // INTERFACE RULES AND THE STAGING BUDGET
  // Helper registers below feed only the assertions and are removed by
  // synthesis.
  logic [7:0] cycle;
  logic [3:0][7:0] read_cycle;
  logic [7:0] header_read;
  logic [7:0] budget_stall;
  logic budget_armed;
  logic [7:0] budget_used;
  logic [1:0] event_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      read_cycle <= '0;
      header_read <= '0;
      budget_stall <= '0;
      budget_armed <= 1'b0;
      event_age <= 2'd3;
    end else begin
      cycle <= cycle + 1'b1;
      if (stg_re0 || stg_re1) begin
        read_cycle[stg_addr[1:0]] <= cycle;
      end
      if (init || (pw_valid && pw_ready)) begin
        budget_armed <= 1'b0;
      end else if (pop && (region == RG_L4) && proto_tcp && doff_got && (l4_word == (doff_used - 1'b1))) begin
        header_read <= read_cycle[word_index[1:0]];
        budget_stall <= '0;
        budget_armed <= 1'b1;
      end else if (budget_armed && pw_valid && !pw_ready) begin
        budget_stall <= budget_stall + 1'b1;
      end
      if (ev_valid && ev_ready) begin
        event_age <= '0;
      end else if (event_age != 2'd3) begin
        event_age <= event_age + 1'b1;
      end
    end
  end

  assign budget_used = cycle - header_read - budget_stall;

  staging_budget: assert property (@(posedge clk) disable iff (!rst_n)
      (!(budget_armed && !copy_mode && pw_valid && pw_ready) || (budget_used <= 8'd8)))
    else $error("rx_parser: first payload write %0d cycles after the last header read, over 8", budget_used);

  snapshot_after_event: assert property (@(posedge clk) disable iff (!rst_n)
      (!match_compare || (event_age >= 2'd2)))
    else $error("rx_parser: socket views sampled before the previous event was applied");
endmodule
