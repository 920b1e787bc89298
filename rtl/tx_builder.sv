// Transmit frame builder: TCP headers and checksums, payload from the socket buffer, into transmit staging.
module tx_builder
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tx_side_rst_n,               // MAC transmit reset: abort and empty the ring
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  input  logic tx_hold,                     // start no new frame
  output logic tx_idle,                     // no frame in work and the ring empty
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SOCKETS-1:0][3:0] sock_state,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SOCKETS-1:0][15:0] sock_local_port,
  input  logic [SOCKETS-1:0][31:0] sock_remote_ip,
  input  logic [SOCKETS-1:0][15:0] sock_remote_port,
  input  logic [SOCKETS-1:0][31:0] sock_rcv_nxt,
  input  logic [SOCKETS-1:0] sock_tx_req,
  input  logic [SOCKETS-1:0][7:0] sock_tx_flags,
  input  logic [SOCKETS-1:0][31:0] sock_tx_seq,
  input  logic [SOCKETS-1:0][15:0] sock_tx_wnd,
  input  logic [SOCKETS-1:0][10:0] sock_tx_len,
  input  logic [SOCKETS-1:0][15:0] sock_tx_ptr,
  input  logic [SOCKETS-1:0][4:0] sock_tx_base,
  input  logic [SOCKETS-1:0][2:0] sock_tx_size,
  input  logic [SOCKETS-1:0][15:0] sock_mss,
  // RESPONDER FRAMES, COPIED FROM THEIR REGIONS
  input  logic arp_tx_req,
  input  logic [SBUF_AW-1:0] arp_tx_base,
  input  logic [FRAME_LEN_W-1:0] arp_tx_len,
  output logic arp_tx_done,
  input  logic icmp_tx_req,
  input  logic [FRAME_LEN_W-1:0] icmp_tx_len,
  output logic icmp_tx_done,
  input  logic rst_tx_req,
  input  logic [FRAME_LEN_W-1:0] rst_tx_len,
  output logic rst_tx_done,
  // PARAMETER READS
  output logic pb_valid,
  input  logic pb_ready,
  output logic [PARAM_AW-1:0] pb_addr,
  input  logic pb_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] prm_rdata,            // reserved and unused bits [15:0]
  /* verilator lint_on UNUSEDSIGNAL */
  // SOCKET-BUFFER READS
  output logic br_valid,
  input  logic br_ready,
  output logic [CHAN_W-1:0] br_chan,
  output logic [SBUF_AW-1:0] br_addr,
  input  logic br_rvalid,
  input  logic [63:0] sb_rdata,
  // SOCKET EVENTS
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  // STAGING RING
  output logic stg_we,
  output logic [STAGE_AW-1:0] stg_addr,
  output logic [31:0] stg_wdata,
  output logic [STAGE_AW:0] wr_gray,
  input  logic [STAGE_AW:0] rd_gray,        // mac_tx_clk
  output logic cnt_tx_frame
);

  localparam int REQUESTS = SOCKETS + 3;
  localparam int SOCKET_W = $clog2(SOCKETS);
  localparam int RING_WORDS = 1 << STAGE_AW;
  localparam int FIFO_DEPTH = 2;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SELECT,
    S_PREP,
    S_SIZE,
    S_ROOM,
    S_BODY,
    S_TAIL,
    S_SUMS,
    S_HEADER,
    S_LENGTH,
    S_COMMIT,
    S_EVENT,
    S_COOL,
    S_DRAIN
  } state_t;

  state_t state;
  logic abort;

  // RING POINTERS
  // These flops belong to the crossing and are reset with the MAC side.
  logic [STAGE_AW:0] wr_ptr;                // end of the last whole frame
  logic [STAGE_AW:0] pub_ptr;               // published, one step a cycle
  logic [STAGE_AW:0] rd_gray_sync;
  logic [STAGE_AW:0] rd_bin;
  logic [STAGE_AW:0] rd_bin_next;
  logic [STAGE_AW:0] pub_next;
  logic [STAGE_AW:0] need;                  // ring words of the frame in work
  logic commit;

  for (genvar b = 0; b <= STAGE_AW; b++) begin : g_rd_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (tx_side_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_sync[b])
    );
  end

  always_comb begin
    rd_bin_next[STAGE_AW] = rd_gray_sync[STAGE_AW];
    for (int b = STAGE_AW - 1; b >= 0; b--) begin
      rd_bin_next[b] = rd_bin_next[b + 1] ^ rd_gray_sync[b];
    end
  end

  assign pub_next = pub_ptr + 1'b1;

  // The published pointer moves one step a cycle, so exactly one bit of
  // wr_gray changes at a time while mac_tx samples it.
  always_ff @(posedge clk or negedge tx_side_rst_n) begin
    if (!tx_side_rst_n) begin
      rd_bin <= '0;
      wr_ptr <= '0;
      pub_ptr <= '0;
      wr_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      if (commit) begin
        wr_ptr <= wr_ptr + need;
      end
      if (pub_ptr != wr_ptr) begin
        pub_ptr <= pub_next;
        wr_gray <= pub_next ^ (pub_next >> 1);
      end
    end
  end

  // RING ROOM
  logic [STAGE_AW:0] used;
  logic room_ok;
  logic room_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      room_ok <= 1'b0;
      tx_idle <= 1'b0;
    end else begin
      used <= wr_ptr - rd_bin;
      room_ok <= ({1'b0, used} + {1'b0, need}) <= (STAGE_AW + 2)'(RING_WORDS);
      tx_idle <= (state == S_IDLE) && (pub_ptr == wr_ptr) && (rd_bin == wr_ptr);
    end
  end

  // REQUEST ARBITRATION
  logic [REQUESTS-1:0] request;
  logic [REQUESTS-1:0] after_last;
  logic [REQUESTS-1:0] request_after;
  logic [CHAN_W-1:0] last_index;
  logic [CHAN_W-1:0] first_after;
  logic [CHAN_W-1:0] first_any;
  logic [CHAN_W-1:0] grant_index;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= {rst_tx_req, icmp_tx_req, arp_tx_req, sock_tx_req};
    end
  end

  always_comb begin
    for (int i = 0; i < REQUESTS; i++) begin
      after_last[i] = CHAN_W'(i) > last_index;
    end
  end

  assign request_after = request & after_last;

  always_comb begin
    first_after = '0;
    first_any = '0;
    for (int i = REQUESTS - 1; i >= 0; i--) begin
      if (request_after[i]) begin
        first_after = CHAN_W'(i);
      end
      if (request[i]) begin
        first_any = CHAN_W'(i);
      end
    end
  end

  assign grant_index = (|request_after) ? first_after : first_any;
  assign start = (state == S_IDLE) && (|request) && !tx_hold && tx_side_rst_n;

  // FRAME DESCRIPTOR
  logic [CHAN_W-1:0] index;
  logic [SOCKET_W-1:0] socket;
  logic is_socket;
  logic [1:0] responder;                    // CHAN_ARP, CHAN_ICMP or CHAN_RST
  logic [7:0] flags;
  logic [31:0] seq;
  logic [31:0] ack;
  logic [15:0] window;
  logic [10:0] length;                      // payload, or whole responder frame
  logic [13:0] pointer;                     // byte pointer within a 16 KB region
  logic [4:0] region_base;
  logic [2:0] region_size;
  logic [15:0] mss;
  logic [15:0] local_port;
  logic [15:0] remote_port;
  logic [31:0] remote_ip;
  logic [31:0] local_ip;
  logic [15:0] ident;
  logic [15:0] ident_next;
  logic syn;

  assign syn = flags[TCP_SYN];

  // SOCKET FIELDS BY INDEX
  // The fields are read through copies padded with zeros to a power of two, so
  // that every value of the index register reads a defined entry.
  localparam int SLOTS = 1 << SOCKET_W;

  logic [SLOTS-1:0] slot_tx_req;
  logic [SLOTS-1:0][7:0] slot_tx_flags;
  logic [SLOTS-1:0][31:0] slot_tx_seq;
  logic [SLOTS-1:0][31:0] slot_rcv_nxt;
  logic [SLOTS-1:0][15:0] slot_tx_wnd;
  logic [SLOTS-1:0][10:0] slot_tx_len;
  logic [SLOTS-1:0][15:0] slot_tx_ptr;
  logic [SLOTS-1:0][4:0] slot_tx_base;
  logic [SLOTS-1:0][2:0] slot_tx_size;
  logic [SLOTS-1:0][15:0] slot_mss;
  logic [SLOTS-1:0][15:0] slot_local_port;
  logic [SLOTS-1:0][15:0] slot_remote_port;
  logic [SLOTS-1:0][31:0] slot_remote_ip;

  assign slot_tx_req = SLOTS'(sock_tx_req);
  assign slot_tx_flags = (SLOTS * 8)'(sock_tx_flags);
  assign slot_tx_seq = (SLOTS * 32)'(sock_tx_seq);
  assign slot_rcv_nxt = (SLOTS * 32)'(sock_rcv_nxt);
  assign slot_tx_wnd = (SLOTS * 16)'(sock_tx_wnd);
  assign slot_tx_len = (SLOTS * 11)'(sock_tx_len);
  assign slot_tx_ptr = (SLOTS * 16)'(sock_tx_ptr);
  assign slot_tx_base = (SLOTS * 5)'(sock_tx_base);
  assign slot_tx_size = (SLOTS * 3)'(sock_tx_size);
  assign slot_mss = (SLOTS * 16)'(sock_mss);
  assign slot_local_port = (SLOTS * 16)'(sock_local_port);
  assign slot_remote_port = (SLOTS * 16)'(sock_remote_port);
  assign slot_remote_ip = (SLOTS * 32)'(sock_remote_ip);

  always_ff @(posedge clk) begin
    if (state == S_SELECT) begin
      flags <= slot_tx_flags[socket];
      seq <= slot_tx_seq[socket];
      ack <= slot_tx_flags[socket][TCP_ACK] ? slot_rcv_nxt[socket] : 32'd0;
      window <= slot_tx_wnd[socket];
      pointer <= slot_tx_ptr[socket][13:0];
      region_base <= slot_tx_base[socket];
      region_size <= slot_tx_size[socket];
      mss <= slot_mss[socket];
      local_port <= slot_local_port[socket];
      remote_port <= slot_remote_port[socket];
      remote_ip <= slot_remote_ip[socket];
      local_ip <= cfg_local_ip;
      ident <= ident_next;
      if (is_socket) begin
        length <= slot_tx_len[socket];
      end else if (responder == 2'(CHAN_ARP)) begin
        length <= arp_tx_len;
      end else if (responder == 2'(CHAN_ICMP)) begin
        length <= icmp_tx_len;
      end else begin
        length <= rst_tx_len;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= CHAN_W'(REQUESTS - 1);
      index <= '0;
      socket <= '0;
      is_socket <= 1'b0;
      responder <= '0;
      ident_next <= '0;
    end else begin
      if (start) begin
        last_index <= grant_index;
        index <= grant_index;
        is_socket <= grant_index < CHAN_W'(SOCKETS);
        socket <= (grant_index < CHAN_W'(SOCKETS)) ? SOCKET_W'(grant_index) : '0;
        responder <= 2'(grant_index - CHAN_W'(SOCKETS));
      end
      if (commit && is_socket) begin
        ident_next <= ident_next + 16'd1;
      end
    end
  end

  // PARAMETER WORDS 2s AND 2s+1
  logic [47:0] remote_mac;
  logic [31:0] timers;                      // retransmit timeout, keepalive interval
  logic [7:0] ttl;
  logic [7:0] tos;
  logic [1:0] param_count;
  logic [1:0] param_pending;
  logic params_done;

  assign params_done = param_count == 2'd2;

  always_ff @(posedge clk) begin
    if (pb_rvalid) begin
      if (param_count == 2'd0) begin
        remote_mac <= prm_rdata[63:16];
      end else begin
        timers <= prm_rdata[63:32];
        ttl <= prm_rdata[31:24];
        tos <= prm_rdata[23:16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
      pb_addr <= '0;
      param_count <= '0;
      param_pending <= '0;
    end else begin
      if (state == S_SELECT) begin
        param_count <= '0;
      end else if (pb_rvalid) begin
        param_count <= param_count + 2'd1;
      end
      param_pending <= param_pending + 2'(pb_valid && pb_ready) - 2'(pb_rvalid);
      if (state == S_SELECT && is_socket && slot_tx_req[socket]) begin
        pb_valid <= 1'b1;
        pb_addr <= PARAM_AW'({socket, 1'b0});
      end else if (pb_valid && pb_ready) begin
        pb_valid <= !pb_addr[0] && state != S_DRAIN;
        pb_addr[0] <= 1'b1;
      end
    end
  end

  // FRAME SIZES
  logic [11:0] frame_length;
  logic [15:0] ip_total;
  logic [15:0] tcp_length;
  logic [8:0] source_words;
  logic [9:0] out_words;
  logic [1:0] last_lanes;                   // lanes minus one in the last payload word
  logic [3:0] start_position;
  logic [10:0] size_mask;
  logic [11:0] base_word;
  logic [8:0] body_start;

  always_comb begin
    case (region_size)
      3'd0: size_mask = 11'h000;
      3'd1: size_mask = 11'h07F;
      3'd2: size_mask = 11'h0FF;
      3'd3: size_mask = 11'h1FF;
      3'd4: size_mask = 11'h3FF;
      default: size_mask = 11'h7FF;
    endcase
  end

  // Payload starts at byte 54, or 58 behind the MSS option, so it always sits
  // two bytes into a staging word. The stream has one zero word in front, so
  // position counts bytes from its start and never goes below zero.
  always_ff @(posedge clk) begin
    if (state == S_PREP) begin
      ip_total <= 16'd40 + {13'd0, syn, 2'b00} + {5'd0, length};
      tcp_length <= 16'd20 + {13'd0, syn, 2'b00} + {5'd0, length};
      if (is_socket) begin
        frame_length <= 12'd54 + {9'd0, syn, 2'b00} + {1'b0, length};
        source_words <= (length == '0) ? 9'd0 : 9'((12'(pointer[2:0]) + {1'b0, length} + 12'd7) >> 3);
        out_words <= (length == '0) ? 10'd0 : 10'(({1'b0, length} + 12'd1) >> 2) + 10'd1;
        last_lanes <= 2'(length + 11'd1);
        start_position <= {1'b0, pointer[2:0]} + 4'd6;
        base_word <= {region_base, 7'd0};
        body_start <= wr_ptr[STAGE_AW-1:0] + 9'd14 + {8'd0, syn};
      end else begin
        frame_length <= {1'b0, length};
        source_words <= 9'(({1'b0, length} + 12'd7) >> 3);
        out_words <= 10'(({1'b0, length} + 12'd3) >> 2);
        last_lanes <= 2'(length - 11'd1);
        start_position <= 4'd8;
        base_word <= (responder == 2'(CHAN_ARP)) ? arp_tx_base : (responder == 2'(CHAN_ICMP)) ? ICMP_REGION : RST_REGION;
        body_start <= wr_ptr[STAGE_AW-1:0] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need <= '0;
    end else if (state == S_SIZE) begin
      need <= (STAGE_AW + 1)'((frame_length + 12'd3) >> 2) + 1'b1;
    end
  end

  // SOCKET-BUFFER READS
  // A read is presented only while the words already asked for, presented or
  // waiting, leave room in the return buffer. The count is taken from
  // registers alone, so the issue path stays short.
  logic [10:0] word_offset;
  logic [8:0] reads_left;                   // reads not yet presented
  logic [1:0] read_pending;                 // accepted and not yet taken into the window
  logic read_present;
  logic take_word;

  assign read_present = ((state == S_ROOM) || (state == S_BODY)) && (!br_valid || br_ready) && (reads_left != '0)
                        && ((read_pending + 2'(br_valid)) < 2'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      br_chan <= '0;
      br_addr <= '0;
      word_offset <= '0;
      reads_left <= '0;
      read_pending <= '0;
    end else begin
      read_pending <= read_pending + 2'(br_valid && br_ready) - 2'(take_word);
      if (state == S_SELECT) begin
        br_chan <= index;
      end
      if (state == S_SIZE) begin
        reads_left <= source_words;
        word_offset <= is_socket ? pointer[13:3] & size_mask : 11'd0;
      end else if (read_present) begin
        reads_left <= reads_left - 9'd1;
        word_offset <= (word_offset + 11'd1) & (is_socket ? size_mask : 11'h7FF);
      end
      if (read_present) begin
        br_valid <= 1'b1;
        br_addr <= base_word + {1'b0, word_offset};
      end else if (br_ready) begin
        br_valid <= 1'b0;
      end
    end
  end

  // READ RETURNS
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic fifo_write;
  logic fifo_read;
  logic [1:0] fifo_count;

  always_ff @(posedge clk) begin
    if (br_rvalid) begin
      fifo_data[fifo_write] <= sb_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_read <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (br_rvalid) begin
        fifo_write <= !fifo_write;
      end
      if (take_word) begin
        fifo_read <= !fifo_read;
      end
      fifo_count <= fifo_count + 2'(br_rvalid) - 2'(take_word);
    end
  end

  // REALIGNMENT WINDOW
  // Two source words side by side; each output word is four bytes taken at
  // position, and the window moves on by a source word once position passes 8.
  logic [63:0] window_now;
  logic [63:0] window_next;
  logic next_valid;
  logic [3:0] position;
  logic [8:0] source_left;                  // source words not yet in the window
  logic [9:0] words_left;                   // output words still to make
  logic first_out;
  logic [8:0] body_addr;
  logic input_ready;
  logic [63:0] input_word;
  logic fill;
  logic shift_only;
  logic extract;
  logic extract_shift;
  logic advance;
  logic [87:0] window_pair;
  logic [31:0] picked;
  logic [3:0] lane_keep;
  logic [31:0] out_word;

  assign input_ready = (source_left == '0) || (fifo_count != '0);
  assign input_word = (source_left == '0) ? 64'd0 : fifo_data[fifo_read];
  assign fill = (state == S_BODY) && !next_valid;
  assign shift_only = (state == S_BODY) && next_valid && position[3];
  assign extract = (state == S_BODY) && next_valid && !position[3] && (words_left != '0);
  assign extract_shift = extract && position[2];
  assign advance = input_ready && (fill || shift_only || extract_shift);
  assign take_word = (advance && (source_left != '0)) || ((state == S_DRAIN) && (fifo_count != '0));
  assign window_pair = {window_now, window_next[63:40]};

  always_comb begin
    case (position[2:0])
      3'd0: picked = window_pair[87:56];
      3'd1: picked = window_pair[79:48];
      3'd2: picked = window_pair[71:40];
      3'd3: picked = window_pair[63:32];
      3'd4: picked = window_pair[55:24];
      3'd5: picked = window_pair[47:16];
      3'd6: picked = window_pair[39:8];
      default: picked = window_pair[31:0];
    endcase
  end

  always_comb begin
    lane_keep = 4'b1111;
    if (words_left == 10'd1) begin
      case (last_lanes)
        2'd0: lane_keep = 4'b1000;
        2'd1: lane_keep = 4'b1100;
        2'd2: lane_keep = 4'b1110;
        default: lane_keep = 4'b1111;
      endcase
    end
  end

  assign out_word = picked & {{8{lane_keep[3]}}, {8{lane_keep[2]}}, {8{lane_keep[1]}}, {8{lane_keep[0]}}};

  always_ff @(posedge clk) begin
    if (state == S_SIZE) begin
      window_now <= '0;
    end else if (advance && next_valid) begin
      window_now <= window_next;
    end
    if (advance) begin
      window_next <= input_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      position <= '0;
      source_left <= '0;
      words_left <= '0;
      first_out <= 1'b0;
      body_addr <= '0;
    end else if (state == S_SIZE) begin
      next_valid <= 1'b0;
      position <= start_position;
      source_left <= source_words;
      words_left <= out_words;
      first_out <= 1'b1;
      body_addr <= body_start;
    end else begin
      if (advance) begin
        next_valid <= 1'b1;
      end
      if (take_word && state != S_DRAIN) begin
        source_left <= source_left - 9'd1;
      end
      if (extract) begin
        words_left <= words_left - 10'd1;
        first_out <= 1'b0;
        body_addr <= body_addr + 9'd1;
        position <= (extract_shift && input_ready) ? position - 4'd4 : position + 4'd4;
      end else if (shift_only && input_ready) begin
        position <= position - 4'd8;
      end
    end
  end

  // PAYLOAD SUMS
  // Payload words are summed as two halves; the first word of a TCP payload
  // holds two header bytes in its upper half, which are left out.
  logic payload_add;
  logic [15:0] payload_high_term;
  logic [15:0] payload_low_term;
  logic [15:0] payload_high;
  logic [15:0] payload_low;
  logic payload_ready;
  logic [1:0] tail_count;
  logic [15:0] first_pair;                  // payload bytes 0 and 1
  logic high_carry_unused;
  logic low_carry_unused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_add <= 1'b0;
      payload_high_term <= '0;
      payload_low_term <= '0;
      first_pair <= '0;
    end else begin
      payload_add <= extract || (state == S_TAIL && tail_count != 2'd2);
      payload_high_term <= (extract && !(is_socket && first_out)) ? out_word[31:16] : 16'd0;
      payload_low_term <= extract ? out_word[15:0] : 16'd0;
      if (state == S_SIZE) begin
        first_pair <= '0;
      end else if (extract && first_out) begin
        first_pair <= out_word[15:0];
      end
    end
  end

  tx_checksum u_payload_high (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (state == S_PREP),
    .add   (payload_add),
    .term  (payload_high_term),
    .sum   (payload_high),
    .carry (high_carry_unused)
  );

  tx_checksum u_payload_low (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (state == S_PREP),
    .add   (payload_add),
    .term  (payload_low_term),
    .sum   (payload_low),
    .carry (low_carry_unused)
  );

  // HEADER SUMS
  // One IP and one TCP term a cycle; the TCP sum waits at term 16 for the payload
  // halves, and the zero terms at the end fold the last carries in.
  localparam int SUM_TERMS = 22;

  logic sum_armed;
  logic [4:0] sum_index;
  logic sum_step;
  logic sum_add;
  logic [15:0] ip_term;
  logic [15:0] tcp_term;
  logic [15:0] ip_term_q;
  logic [15:0] tcp_term_q;
  logic [15:0] ip_sum;
  logic [15:0] tcp_sum;
  logic sums_done;
  logic ip_carry_unused;
  logic tcp_carry_unused;

  assign sum_step = sum_armed && params_done && (sum_index < 5'(SUM_TERMS)) && ((sum_index < 5'd16) || payload_ready);
  assign sums_done = (sum_index == 5'(SUM_TERMS)) && !sum_add;

  always_comb begin
    case (sum_index)
      5'd0: ip_term = {8'h45, tos};
      5'd1: ip_term = ip_total;
      5'd2: ip_term = ident;
      5'd3: ip_term = 16'h4000;
      5'd4: ip_term = {ttl, 8'h06};
      5'd5: ip_term = local_ip[31:16];
      5'd6: ip_term = local_ip[15:0];
      5'd7: ip_term = remote_ip[31:16];
      5'd8: ip_term = remote_ip[15:0];
      default: ip_term = 16'd0;
    endcase
  end

  always_comb begin
    case (sum_index)
      5'd0: tcp_term = local_ip[31:16];
      5'd1: tcp_term = local_ip[15:0];
      5'd2: tcp_term = remote_ip[31:16];
      5'd3: tcp_term = remote_ip[15:0];
      5'd4: tcp_term = 16'd6;
      5'd5: tcp_term = tcp_length;
      5'd6: tcp_term = local_port;
      5'd7: tcp_term = remote_port;
      5'd8: tcp_term = seq[31:16];
      5'd9: tcp_term = seq[15:0];
      5'd10: tcp_term = ack[31:16];
      5'd11: tcp_term = ack[15:0];
      5'd12: tcp_term = {syn ? 8'h60 : 8'h50, flags};
      5'd13: tcp_term = window;
      5'd14: tcp_term = syn ? 16'h0204 : 16'd0;
      5'd15: tcp_term = syn ? mss : 16'd0;
      5'd16: tcp_term = payload_high;
      5'd17: tcp_term = payload_low;
      default: tcp_term = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_armed <= 1'b0;
      sum_index <= '0;
      sum_add <= 1'b0;
      ip_term_q <= '0;
      tcp_term_q <= '0;
    end else begin
      if (state == S_SELECT) begin
        sum_armed <= is_socket;
        sum_index <= '0;
      end else if (state == S_DRAIN) begin
        sum_armed <= 1'b0;
      end else if (sum_step) begin
        sum_index <= sum_index + 5'd1;
      end
      sum_add <= sum_step;
      ip_term_q <= ip_term;
      tcp_term_q <= tcp_term;
    end
  end

  tx_checksum u_ip_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (state == S_PREP),
    .add   (sum_add),
    .term  (ip_term_q),
    .sum   (ip_sum),
    .carry (ip_carry_unused)
  );

  tx_checksum u_tcp_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (state == S_PREP),
    .add   (sum_add),
    .term  (tcp_term_q),
    .sum   (tcp_sum),
    .carry (tcp_carry_unused)
  );

  // HEADER WORDS
  logic [3:0] header_index;
  logic header_last;
  logic [31:0] header_word;

  assign header_last = header_index == (4'd13 + {3'd0, syn});

  always_comb begin
    case (header_index)
      4'd0: header_word = remote_mac[47:16];
      4'd1: header_word = {remote_mac[15:0], cfg_local_mac[47:32]};
      4'd2: header_word = cfg_local_mac[31:0];
      4'd3: header_word = {16'h0800, 8'h45, tos};
      4'd4: header_word = {ip_total, ident};
      4'd5: header_word = {16'h4000, ttl, 8'h06};
      4'd6: header_word = {~ip_sum, local_ip[31:16]};
      4'd7: header_word = {local_ip[15:0], remote_ip[31:16]};
      4'd8: header_word = {remote_ip[15:0], local_port};
      4'd9: header_word = {remote_port, seq[31:16]};
      4'd10: header_word = {seq[15:0], ack[31:16]};
      4'd11: header_word = {ack[15:0], syn ? 8'h60 : 8'h50, flags};
      4'd12: header_word = {window, ~tcp_sum};
      4'd13: header_word = {16'd0, syn ? 16'h0204 : first_pair};
      default: header_word = {mss, first_pair};
    endcase
  end

  // STAGING WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_we <= 1'b0;
      stg_addr <= '0;
      stg_wdata <= '0;
    end else begin
      stg_we <= 1'b0;
      if (extract) begin
        stg_we <= !(is_socket && first_out);
        stg_addr <= body_addr;
        stg_wdata <= out_word;
      end else if (state == S_HEADER) begin
        stg_we <= 1'b1;
        stg_addr <= wr_ptr[STAGE_AW-1:0] + 9'd1 + {5'd0, header_index};
        stg_wdata <= header_word;
      end else if (state == S_LENGTH) begin
        stg_we <= 1'b1;
        stg_addr <= wr_ptr[STAGE_AW-1:0];
        stg_wdata <= {20'd0, frame_length};
      end
    end
  end

  // FRAME SEQUENCE
  logic [1:0] cool_count;
  logic drained;

  assign commit = (state == S_COMMIT) && tx_side_rst_n;
  assign abort = !tx_side_rst_n && (state != S_IDLE) && (state != S_EVENT) && (state != S_COOL) && (state != S_DRAIN);
  assign drained = !br_valid && (read_pending == '0) && !pb_valid && (param_pending == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      room_armed <= 1'b0;
      payload_ready <= 1'b0;
      tail_count <= '0;
      header_index <= '0;
      cool_count <= '0;
    end else if (abort) begin
      state <= S_DRAIN;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_SELECT;
          end
        end
        S_SELECT: begin
          payload_ready <= 1'b0;
          if (is_socket && !slot_tx_req[socket]) begin
            state <= S_IDLE;
          end else begin
            state <= S_PREP;
          end
        end
        S_PREP: begin
          state <= S_SIZE;
        end
        S_SIZE: begin
          room_armed <= 1'b0;
          payload_ready <= out_words == '0;
          state <= S_ROOM;
        end
        S_ROOM: begin
          room_armed <= 1'b1;
          tail_count <= '0;
          header_index <= '0;
          if (room_armed && room_ok) begin
            if (words_left != '0) begin
              state <= S_BODY;
            end else if (is_socket) begin
              state <= S_SUMS;
            end else begin
              state <= S_LENGTH;
            end
          end
        end
        S_BODY: begin
          if (extract && words_left == 10'd1) begin
            state <= is_socket ? S_TAIL : S_LENGTH;
          end
        end
        S_TAIL: begin
          tail_count <= tail_count + 2'd1;
          if (tail_count == 2'd2) begin
            payload_ready <= 1'b1;
            state <= S_SUMS;
          end
        end
        S_SUMS: begin
          if (sums_done) begin
            state <= S_HEADER;
          end
        end
        S_HEADER: begin
          header_index <= header_index + 4'd1;
          if (header_last) begin
            state <= S_LENGTH;
          end
        end
        S_LENGTH: begin
          state <= S_COMMIT;
        end
        S_COMMIT: begin
          cool_count <= '0;
          state <= is_socket ? S_EVENT : S_COOL;
        end
        S_EVENT: begin
          cool_count <= '0;
          if (ev_ready) begin
            state <= S_COOL;
          end
        end
        S_COOL: begin
          cool_count <= cool_count + 2'd1;
          if (cool_count == 2'd1) begin
            state <= S_IDLE;
          end
        end
        default: begin
          cool_count <= '0;
          if (drained) begin
            state <= S_COOL;
          end
        end
      endcase
    end
  end

  // EVENT AND DONE PULSES
  // The event fields come straight from the descriptor registers, which hold
  // until the next frame is selected.
  always_comb begin
    ev = '0;
    ev.kind = EV_TX_SENT;
    ev.socket = SOCK_W'(socket);
    ev.flags = flags;
    ev.seq = seq;
    ev.len = {5'd0, length};
    ev.data = timers;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      cnt_tx_frame <= 1'b0;
      arp_tx_done <= 1'b0;
      icmp_tx_done <= 1'b0;
      rst_tx_done <= 1'b0;
    end else begin
      cnt_tx_frame <= commit;
      arp_tx_done <= commit && !is_socket && responder == 2'(CHAN_ARP);
      icmp_tx_done <= commit && !is_socket && responder == 2'(CHAN_ICMP);
      rst_tx_done <= commit && !is_socket && responder == 2'(CHAN_RST);
      if (commit && is_socket) begin
        ev_valid <= 1'b1;
      end else if (ev_ready) begin
        ev_valid <= 1'b0;
      end
    end
  end

  // INTERFACE CHECKS
  // A check fails only on a known violation, so unknown values before reset pass.
  always_ff @(posedge clk) begin
    assert ((br_rvalid && fifo_count == 2'(FIFO_DEPTH)) !== 1'b1)
      else $error("tx_builder: read return with the window buffer full");
    assert ((pb_rvalid && param_pending == '0) !== 1'b1)
      else $error("tx_builder: parameter data with no read pending");
    assert ((state == S_ROOM && need > (STAGE_AW + 1)'(RING_WORDS)) !== 1'b1)
      else $error("tx_builder: frame larger than the staging ring");
    assert ((state == S_SELECT && (read_pending != '0 || fifo_count != '0)) !== 1'b1)
      else $error("tx_builder: read data left over from the last frame");
  end

endmodule
