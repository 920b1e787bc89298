// ARP cache of 16 entries in flops, replies to requests and resolves sockets' next hops.
module arp_unit
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  input  logic [31:0] cfg_netmask,
  input  logic [31:0] cfg_gateway,
  input  logic tick,
  input  logic pkt_valid,
  input  logic [15:0] pkt_op,
  input  logic [47:0] pkt_sha,
  input  logic [31:0] pkt_spa,
  input  logic [31:0] pkt_tpa,
  input  logic [SOCKETS-1:0] sock_arp_req,
  input  logic [SOCKETS-1:0][31:0] sock_remote_ip,
  output logic pa_valid,
  input  logic pa_ready,
  output logic [PARAM_AW-1:0] pa_addr,
  output logic [63:0] pa_data,
  output logic [7:0] pa_mask,
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  output logic aw_valid,
  input  logic aw_ready,
  output logic [SBUF_AW-1:0] aw_addr,
  output logic [63:0] aw_data,
  output logic [7:0] aw_mask,
  output logic tx_req,
  output logic [SBUF_AW-1:0] tx_base,
  output logic [FRAME_LEN_W-1:0] tx_len,
  input  logic tx_done,
  output logic cnt_arp_reply,
  output logic [1:0] cnt_arp_drop
);

  localparam int ENTRIES = 16;
  localparam int SOCKET_W = $clog2(SOCKETS);
  localparam int TRIES = 3;                 // requests sent before ARP_FAIL
  localparam int WAIT_TICKS = 100;          // ticks to wait for each answer
  localparam int TRY_W = $clog2(TRIES + 1);
  localparam int TIMER_W = $clog2(WAIT_TICKS + 1);
  localparam int FRAME_WORDS = 6;
  localparam logic [FRAME_LEN_W-1:0] FRAME_BYTES = 11'd42;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOOK1,
    S_LOOK2,
    S_LEARN,
    S_STORE,
    S_DECIDE,
    S_FRAME,
    S_PARAM,
    S_EVENT,
    S_COOL
  } state_t;

  state_t state;
  logic for_packet;
  logic event_fail;
  logic [SOCKET_W-1:0] event_socket;                         // the lookup serves a packet, not a socket

  // PACKET QUEUE
  // The parser does not wait, so the packet in work and one behind it are
  // held. A packet that finds both places taken is dropped and counted.
  logic [1:0] packet_count;
  logic packet_full;
  logic packet_release;
  logic packet_push;
  logic packet_drop;
  logic packet_slot;
  logic [1:0] queued_request;
  logic [1:0] queued_for_us;
  logic [1:0][47:0] queued_sha;
  logic [1:0][31:0] queued_spa;
  logic packet_request;
  logic packet_to_local;
  logic [47:0] packet_sha;
  logic [31:0] packet_spa;

  assign packet_full = packet_count != 2'd0;
  assign packet_push = pkt_valid && (packet_count != 2'd2 || packet_release);
  assign packet_drop = pkt_valid && !packet_push;
  assign packet_slot = (packet_count == 2'd2) || (packet_count == 2'd1 && !packet_release);

  always_ff @(posedge clk) begin
    if (packet_release) begin
      queued_request[0] <= queued_request[1];
      queued_for_us[0] <= queued_for_us[1];
      queued_sha[0] <= queued_sha[1];
      queued_spa[0] <= queued_spa[1];
    end
    if (packet_push) begin
      queued_request[packet_slot] <= pkt_op == 16'd1;
      queued_for_us[packet_slot] <= pkt_tpa == cfg_local_ip;
      queued_sha[packet_slot] <= pkt_sha;
      queued_spa[packet_slot] <= pkt_spa;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= '0;
    end else if (packet_push && !packet_release) begin
      packet_count <= packet_count + 2'd1;
    end else if (packet_release && !packet_push) begin
      packet_count <= packet_count - 2'd1;
    end
  end

  assign packet_request = queued_request[0];
  assign packet_to_local = queued_for_us[0];
  assign packet_sha = queued_sha[0];
  assign packet_spa = queued_spa[0];

  // CACHE
  logic [ENTRIES-1:0] entry_valid;
  logic [31:0] entry_ip [ENTRIES];
  logic [47:0] entry_mac [ENTRIES];
  logic [3:0] replace_next;
  logic learn_write;
  logic [3:0] learn_index;
  logic [ENTRIES-1:0] store;                // entry written in the cycle after the decision

  // The write enables are registered, because each one fans out to 80 flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        store[i] <= learn_write && (learn_index == 4'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (store[i]) begin
        entry_ip[i] <= packet_spa;
        entry_mac[i] <= packet_sha;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | store;
    end
  end

  // LOOKUP
  logic [31:0] lookup_ip;
  logic [ENTRIES-1:0] match;
  logic hit;
  logic [3:0] hit_index;
  logic [47:0] hit_mac;
  logic [3:0] free_index;
  logic [3:0] match_code;
  logic [47:0] match_mac;
  logic [3:0] first_free;

  always_comb begin
    match_code = '0;
    match_mac = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_code = match_code | (4'(i) & {4{match[i]}});
      match_mac = match_mac | (entry_mac[i] & {48{match[i]}});
    end
  end

  always_comb begin
    first_free = replace_next;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free = 4'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
      hit <= 1'b0;
      hit_index <= '0;
      free_index <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] <= entry_valid[i] && (entry_ip[i] == lookup_ip);
      end
      hit <= |match;
      hit_index <= match_code;
      free_index <= first_free;
    end
  end

  always_ff @(posedge clk) begin
    hit_mac <= match_mac;
  end

  // SOCKET SCAN
  // One socket a cycle is sampled; a requesting one is taken when the unit is free.
  logic [SOCKET_W-1:0] scan_index;
  logic candidate;
  logic [SOCKET_W-1:0] candidate_index;
  logic [31:0] candidate_ip;

  // The requests and addresses are read through copies padded with zeros to a
  // power of two, so that every value of an index register reads a defined entry.
  localparam int SLOTS = 1 << SOCKET_W;

  logic [SLOTS-1:0] slot_arp_req;
  logic [SLOTS-1:0][31:0] slot_remote_ip;

  assign slot_arp_req = SLOTS'(sock_arp_req);
  assign slot_remote_ip = (SLOTS * 32)'(sock_remote_ip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
      candidate <= 1'b0;
      candidate_index <= '0;
    end else begin
      scan_index <= (scan_index == SOCKET_W'(SOCKETS - 1)) ? '0 : scan_index + 1'b1;
      candidate <= slot_arp_req[scan_index];
      candidate_index <= scan_index;
    end
  end

  always_ff @(posedge clk) begin
    candidate_ip <= slot_remote_ip[scan_index];
  end

  // RESOLUTION
  logic resolving;
  logic [SOCKET_W-1:0] res_socket;
  logic [31:0] res_hop;
  logic [TRY_W-1:0] res_tries;
  logic res_waiting;
  logic res_found;
  logic res_send;
  logic [TIMER_W-1:0] res_timer;
  logic res_fail;
  logic on_subnet;

  assign on_subnet = ((candidate_ip ^ cfg_local_ip) & cfg_netmask) == 32'd0;
  assign lookup_ip = for_packet ? packet_spa : res_hop;

  // FRAME RING
  // Frames wait in eight slots of the ARP region for the builder, which
  // takes one at a time in order. A request for the local address that
  // finds every slot taken is learned, then dropped and counted.
  localparam int FRAME_SLOTS = 8;
  localparam int SLOT_W = $clog2(FRAME_SLOTS);

  logic [SLOT_W:0] slot_count;
  logic [SLOT_W-1:0] slot_head;
  logic [SLOT_W-1:0] slot_tail;
  logic [FRAME_SLOTS-1:0] slot_reply;       // the slot holds a reply, not a request
  logic slot_free;
  logic frame_end;
  logic [SBUF_AW-1:0] tail_base;
  logic reply_wanted;
  logic reply_drop;
  logic reply_now;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic frame_reply;
  logic [2:0] word_index;
  logic [63:0] frame_word;
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [47:0] dest_mac;

  assign slot_free = slot_count != (SLOT_W + 1)'(FRAME_SLOTS);
  assign tail_base = ARP_REGION + SBUF_AW'({slot_tail, 2'b00}) + SBUF_AW'({slot_tail, 1'b0});
  assign tx_base = ARP_REGION + SBUF_AW'({slot_head, 2'b00}) + SBUF_AW'({slot_head, 1'b0});
  assign tx_req = slot_count != '0;
  assign frame_end = (state == S_FRAME) && aw_valid && aw_ready && (word_index == 3'(FRAME_WORDS));

  assign target_mac = frame_reply ? reply_mac : 48'd0;
  assign target_ip = frame_reply ? reply_ip : res_hop;
  assign dest_mac = frame_reply ? reply_mac : 48'hFFFF_FFFF_FFFF;

  always_comb begin
    case (word_index)
      3'd0: frame_word = {dest_mac, cfg_local_mac[47:32]};
      3'd1: frame_word = {cfg_local_mac[31:0], 16'h0806, 16'h0001};
      3'd2: frame_word = {16'h0800, 8'd6, 8'd4, 14'd0, frame_reply, !frame_reply, cfg_local_mac[47:32]};
      3'd3: frame_word = {cfg_local_mac[31:0], cfg_local_ip};
      3'd4: frame_word = {target_mac, target_ip[31:16]};
      default: frame_word = {target_ip[15:0], 48'd0};
    endcase
  end

  // PACKET DECISIONS
  logic packet_for_us;
  logic packet_is_hop;
  logic packet_known;

  always_ff @(posedge clk) begin
    if (state == S_LOOK1) begin
      packet_for_us <= packet_to_local;
      packet_known <= packet_spa != 32'd0;
      packet_is_hop <= resolving && res_waiting && (packet_spa == res_hop);
    end
  end

  assign packet_release = state == S_STORE;
  assign reply_wanted = (state == S_LEARN) && packet_for_us && packet_request;
  assign reply_drop = reply_wanted && !slot_free;
  assign learn_write = (state == S_LEARN) && packet_known && (hit || packet_for_us);
  assign learn_index = hit ? hit_index : free_index;

  // SEQUENCE
  logic cool;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      for_packet <= 1'b0;
      replace_next <= '0;
      resolving <= 1'b0;
      res_socket <= '0;
      res_hop <= '0;
      res_tries <= '0;
      res_waiting <= 1'b0;
      res_found <= 1'b0;
      res_send <= 1'b0;
      res_timer <= '0;
      res_fail <= 1'b0;
      slot_count <= '0;
      slot_head <= '0;
      slot_tail <= '0;
      slot_reply <= '0;
      reply_now <= 1'b0;
      reply_mac <= '0;
      reply_ip <= '0;
      frame_reply <= 1'b0;
      word_index <= '0;
      cool <= 1'b0;
      aw_valid <= 1'b0;
      aw_addr <= '0;
      aw_data <= '0;
      cnt_arp_reply <= 1'b0;
      cnt_arp_drop <= '0;
      pa_valid <= 1'b0;
      pa_addr <= '0;
      event_fail <= 1'b0;
      event_socket <= '0;
      ev_valid <= 1'b0;
    end else begin
      cnt_arp_reply <= 1'b0;
      cnt_arp_drop <= {packet_drop && reply_drop, packet_drop ^ reply_drop};

      // answer timer
      if (tick && res_waiting && res_timer != '0) begin
        res_timer <= res_timer - 1'b1;
      end

      // frames taken by the builder
      if (tx_done) begin
        slot_head <= slot_head + 1'b1;
        cnt_arp_reply <= slot_reply[slot_head];
      end
      if (frame_end && !tx_done) begin
        slot_count <= slot_count + 1'b1;
      end else if (tx_done && !frame_end) begin
        slot_count <= slot_count - 1'b1;
      end

      case (state)
        S_IDLE: begin
          word_index <= '0;
          if (packet_full) begin
            for_packet <= 1'b1;
            state <= S_LOOK1;
          end else if (resolving && res_send && slot_free) begin
            res_send <= 1'b0;
            res_tries <= res_tries + 1'b1;
            res_waiting <= 1'b1;
            res_timer <= TIMER_W'(WAIT_TICKS);
            frame_reply <= 1'b0;
            state <= S_FRAME;
          end else if (resolving && res_found) begin
            res_found <= 1'b0;
            for_packet <= 1'b0;
            state <= S_LOOK1;
          end else if (resolving && res_waiting && res_timer == '0) begin
            res_waiting <= 1'b0;
            if (res_tries == TRY_W'(TRIES)) begin
              res_fail <= 1'b1;
              state <= S_EVENT;
            end else begin
              res_send <= 1'b1;
            end
          end else if (resolving && !slot_arp_req[res_socket]) begin
            resolving <= 1'b0;
            res_waiting <= 1'b0;
            res_send <= 1'b0;
          end else if (!resolving && candidate) begin
            resolving <= 1'b1;
            res_socket <= candidate_index;
            res_hop <= on_subnet ? candidate_ip : cfg_gateway;
            res_tries <= '0;
            res_waiting <= 1'b0;
            res_found <= 1'b0;
            res_send <= 1'b0;
            res_fail <= 1'b0;
            for_packet <= 1'b0;
            state <= S_LOOK1;
          end
        end
        S_LOOK1: begin
          state <= S_LOOK2;
        end
        S_LOOK2: begin
          state <= for_packet ? S_LEARN : S_DECIDE;
        end
        S_LEARN: begin
          if (learn_write && !hit && learn_index == replace_next) begin
            replace_next <= replace_next + 4'd1;
          end
          if (packet_is_hop && learn_write) begin
            res_found <= 1'b1;
            res_waiting <= 1'b0;
          end
          if (reply_wanted && slot_free) begin
            reply_now <= 1'b1;
            reply_mac <= packet_sha;
            reply_ip <= packet_spa;
          end
          state <= S_STORE;
        end
        S_STORE: begin
          if (reply_now) begin
            reply_now <= 1'b0;
            frame_reply <= 1'b1;
            state <= S_FRAME;
          end else begin
            state <= S_IDLE;
          end
        end
        S_DECIDE: begin
          if (hit) begin
            pa_valid <= 1'b1;
            pa_addr <= PARAM_AW'({res_socket, 1'b0});
            state <= S_PARAM;
          end else begin
            res_send <= 1'b1;
            state <= S_IDLE;
          end
        end
        S_FRAME: begin
          if (!aw_valid || aw_ready) begin
            if (aw_valid && word_index == 3'(FRAME_WORDS)) begin
              aw_valid <= 1'b0;
              slot_tail <= slot_tail + 1'b1;
              slot_reply[slot_tail] <= frame_reply;
              state <= S_IDLE;
            end else begin
              aw_valid <= 1'b1;
              aw_addr <= tail_base + {9'd0, word_index};
              aw_data <= frame_word;
              word_index <= word_index + 3'd1;
            end
          end
        end
        S_PARAM: begin
          if (pa_ready) begin
            pa_valid <= 1'b0;
            state <= S_EVENT;
          end
        end
        S_EVENT: begin
          if (!ev_valid) begin
            ev_valid <= 1'b1;
            event_fail <= res_fail;
            event_socket <= res_socket;
          end else if (ev_ready) begin
            ev_valid <= 1'b0;
            resolving <= 1'b0;
            cool <= 1'b0;
            state <= S_COOL;
          end
        end
        default: begin
          cool <= 1'b1;
          if (cool) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    ev = '0;
    ev.kind = event_fail ? EV_ARP_FAIL : EV_ARP_DONE;
    ev.socket = SOCK_W'(event_socket);
  end

  // hit_mac holds while the write waits, since no lookup or learning runs then
  assign pa_data = {hit_mac, 16'd0};
  assign pa_mask = 8'b1111_1100;
  assign aw_mask = 8'hFF;
  assign tx_len = FRAME_BYTES;

  // INTERFACE CHECKS
  // A check fails only on a known violation, so unknown values before reset pass.
  always_ff @(posedge clk) begin
    assert ((tx_done && !tx_req) !== 1'b1)
      else $error("arp_unit: tx_done with no frame requested");
    assert ((learn_write && hit && packet_spa != entry_ip[hit_index]) !== 1'b1)
      else $error("arp_unit: refresh of an entry with another address");
  end

endmodule
