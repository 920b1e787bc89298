// Unit test of the transmit frame builder against a byte-level frame model.
`timescale 1ns / 1ps
module tx_builder_tb;
  import toe_pkg::*;

  parameter int SOCKETS = 16;
  localparam int SBUF_LATENCY = 4;
  localparam int PARAM_LATENCY = 2;
  localparam int RESPONDERS = 3;
  localparam int BUILDER_IDLE = 0;          // state codes inside the builder
  localparam int BUILDER_ROOM = 4;

  // DESCRIPTOR MODEL
  typedef struct packed {
    logic [7:0] flags;
    logic [31:0] seq;
    logic [31:0] rcv_nxt;
    logic [15:0] wnd;
    logic [10:0] len;
    logic [15:0] ptr;
    logic [4:0] base;
    logic [2:0] size;
    logic [15:0] mss;
  } desc_t;

  class expected_frame;
    logic [7:0] bytes[$];
    int source;
  endclass

  logic clk = 1'b0;
  logic mclk = 1'b0;
  logic rst_n = 1'b0;
  logic tx_side_rst_n = 1'b0;
  logic [47:0] local_mac = 48'h02_00_5e_10_20_30;
  logic [31:0] local_ip = 32'hc0a8_0a02;
  logic tx_hold = 1'b0;
  logic tx_idle;
  logic [SOCKETS-1:0][3:0] sock_state;
  logic [SOCKETS-1:0][15:0] sock_local_port;
  logic [SOCKETS-1:0][31:0] sock_remote_ip;
  logic [SOCKETS-1:0][15:0] sock_remote_port;
  logic [SOCKETS-1:0][31:0] sock_rcv_nxt;
  logic [SOCKETS-1:0] sock_tx_req = '0;
  logic [SOCKETS-1:0][7:0] sock_tx_flags;
  logic [SOCKETS-1:0][31:0] sock_tx_seq;
  logic [SOCKETS-1:0][15:0] sock_tx_wnd;
  logic [SOCKETS-1:0][10:0] sock_tx_len;
  logic [SOCKETS-1:0][15:0] sock_tx_ptr;
  logic [SOCKETS-1:0][4:0] sock_tx_base;
  logic [SOCKETS-1:0][2:0] sock_tx_size;
  logic [SOCKETS-1:0][15:0] sock_mss;
  logic [RESPONDERS-1:0] resp_req = '0;
  logic [FRAME_LEN_W-1:0] resp_len [RESPONDERS];
  logic [RESPONDERS-1:0] resp_done;
  logic pb_valid;
  logic pb_ready = 1'b1;
  logic [PARAM_AW-1:0] pb_addr;
  logic pb_rvalid;
  logic [63:0] prm_rdata;
  logic br_valid;
  logic br_ready = 1'b1;
  logic [CHAN_W-1:0] br_chan;
  logic [SBUF_AW-1:0] br_addr;
  logic br_rvalid;
  logic [63:0] sb_rdata;
  sock_event_t ev;
  logic ev_valid;
  logic ev_ready = 1'b1;
  logic stg_we;
  logic [STAGE_AW-1:0] stg_addr;
  logic [31:0] stg_wdata;
  logic [STAGE_AW:0] wr_gray;
  logic [STAGE_AW:0] rd_gray = '0;
  logic cnt_tx_frame;

  desc_t desc [SOCKETS];
  logic [15:0] local_port [SOCKETS];
  logic [15:0] remote_port [SOCKETS];
  logic [31:0] remote_ip [SOCKETS];
  logic [63:0] sbuf [4096];
  logic [63:0] params [64];
  logic [31:0] ring [512];
  int quota [SOCKETS];
  int resp_quota [RESPONDERS];
  int stress = 0;
  int errors = 0;
  int cycle = 0;
  int frames_checked = 0;
  int frames_committed = 0;
  int socket_frames = 0;
  int ident_model = 0;
  int room_stalls = 0;
  int aborts_seen = 0;
  expected_frame expected[$];

  always #4 clk = ~clk;
  always #20 mclk = ~mclk;

  always_comb begin
    for (int s = 0; s < SOCKETS; s++) begin
      sock_state[s] = ST_ESTABLISHED;
      sock_local_port[s] = local_port[s];
      sock_remote_port[s] = remote_port[s];
      sock_remote_ip[s] = remote_ip[s];
      sock_rcv_nxt[s] = desc[s].rcv_nxt;
      sock_tx_flags[s] = desc[s].flags;
      sock_tx_seq[s] = desc[s].seq;
      sock_tx_wnd[s] = desc[s].wnd;
      sock_tx_len[s] = desc[s].len;
      sock_tx_ptr[s] = desc[s].ptr;
      sock_tx_base[s] = desc[s].base;
      sock_tx_size[s] = desc[s].size;
      sock_mss[s] = desc[s].mss;
    end
  end

  tx_builder #(.SOCKETS(SOCKETS)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tx_side_rst_n     (tx_side_rst_n),
    .cfg_local_mac     (local_mac),
    .cfg_local_ip      (local_ip),
    .tx_hold           (tx_hold),
    .tx_idle           (tx_idle),
    .sock_state        (sock_state),
    .sock_local_port   (sock_local_port),
    .sock_remote_ip    (sock_remote_ip),
    .sock_remote_port  (sock_remote_port),
    .sock_rcv_nxt      (sock_rcv_nxt),
    .sock_tx_req       (sock_tx_req),
    .sock_tx_flags     (sock_tx_flags),
    .sock_tx_seq       (sock_tx_seq),
    .sock_tx_wnd       (sock_tx_wnd),
    .sock_tx_len       (sock_tx_len),
    .sock_tx_ptr       (sock_tx_ptr),
    .sock_tx_base      (sock_tx_base),
    .sock_tx_size      (sock_tx_size),
    .sock_mss          (sock_mss),
    .arp_tx_req        (resp_req[CHAN_ARP]),
    .arp_tx_len        (resp_len[CHAN_ARP]),
    .arp_tx_done       (resp_done[CHAN_ARP]),
    .icmp_tx_req       (resp_req[CHAN_ICMP]),
    .icmp_tx_len       (resp_len[CHAN_ICMP]),
    .icmp_tx_done      (resp_done[CHAN_ICMP]),
    .rst_tx_req        (resp_req[CHAN_RST]),
    .rst_tx_len        (resp_len[CHAN_RST]),
    .rst_tx_done       (resp_done[CHAN_RST]),
    .pb_valid          (pb_valid),
    .pb_ready          (pb_ready),
    .pb_addr           (pb_addr),
    .pb_rvalid         (pb_rvalid),
    .prm_rdata         (prm_rdata),
    .br_valid          (br_valid),
    .br_ready          (br_ready),
    .br_chan           (br_chan),
    .br_addr           (br_addr),
    .br_rvalid         (br_rvalid),
    .sb_rdata          (sb_rdata),
    .ev                (ev),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .stg_we            (stg_we),
    .stg_addr          (stg_addr),
    .stg_wdata         (stg_wdata),
    .wr_gray           (wr_gray),
    .rd_gray           (rd_gray),
    .cnt_tx_frame      (cnt_tx_frame)
  );

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  // BYTE MODEL
  function automatic logic [7:0] sbuf_byte(input int address);
    logic [63:0] word;
    word = sbuf[(address >> 3) & 4095];
    return word[63 - 8 * (address & 7) -: 8];
  endfunction

  function automatic logic [15:0] ones_sum(input logic [7:0] f[$], input int from, input int to, input logic [31:0] start);
    logic [31:0] total;
    total = start;
    for (int i = from; i < to; i += 2) begin
      total += {16'd0, f[i], (i + 1 < to) ? f[i + 1] : 8'h00};
    end
    while (total[31:16] != 16'd0) begin
      total = {16'd0, total[15:0]} + {16'd0, total[31:16]};
    end
    return total[15:0];
  endfunction

  function automatic logic [31:0] pseudo_sum(input logic [31:0] source_ip, input logic [31:0] target_ip, input int tcp_bytes);
    return {16'd0, source_ip[31:16]} + {16'd0, source_ip[15:0]} + {16'd0, target_ip[31:16]} + {16'd0, target_ip[15:0]} + 32'd6 + 32'(tcp_bytes);
  endfunction

  function automatic int region_bytes(input logic [2:0] size);
    return (size == 3'd0) ? 0 : 1024 << (size - 3'd1);
  endfunction

  function automatic expected_frame socket_frame(input int s, input int ident);
    expected_frame f;
    logic [47:0] mac;
    logic [63:0] word1;
    logic syn;
    logic [31:0] ack;
    int tcp_bytes;
    int ip_bytes;
    logic [15:0] sum;
    f = new();
    f.source = s;
    mac = params[2 * s][63:16];
    word1 = params[2 * s + 1];
    syn = desc[s].flags[TCP_SYN];
    ack = desc[s].flags[TCP_ACK] ? desc[s].rcv_nxt : 32'd0;
    tcp_bytes = (syn ? 24 : 20) + int'(desc[s].len);
    ip_bytes = 20 + tcp_bytes;
    for (int i = 5; i >= 0; i--) f.bytes.push_back(mac[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) f.bytes.push_back(local_mac[8 * i +: 8]);
    f.bytes.push_back(8'h08);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h45);
    f.bytes.push_back(word1[23:16]);
    f.bytes.push_back(8'(ip_bytes >> 8));
    f.bytes.push_back(8'(ip_bytes));
    f.bytes.push_back(8'(ident >> 8));
    f.bytes.push_back(8'(ident));
    f.bytes.push_back(8'h40);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(word1[31:24]);
    f.bytes.push_back(8'h06);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h00);
    for (int i = 3; i >= 0; i--) f.bytes.push_back(local_ip[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) f.bytes.push_back(remote_ip[s][8 * i +: 8]);
    f.bytes.push_back(local_port[s][15:8]);
    f.bytes.push_back(local_port[s][7:0]);
    f.bytes.push_back(remote_port[s][15:8]);
    f.bytes.push_back(remote_port[s][7:0]);
    for (int i = 3; i >= 0; i--) f.bytes.push_back(desc[s].seq[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) f.bytes.push_back(ack[8 * i +: 8]);
    f.bytes.push_back(syn ? 8'h60 : 8'h50);
    f.bytes.push_back(desc[s].flags);
    f.bytes.push_back(desc[s].wnd[15:8]);
    f.bytes.push_back(desc[s].wnd[7:0]);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h00);
    if (syn) begin
      f.bytes.push_back(8'h02);
      f.bytes.push_back(8'h04);
      f.bytes.push_back(desc[s].mss[15:8]);
      f.bytes.push_back(desc[s].mss[7:0]);
    end
    for (int i = 0; i < int'(desc[s].len); i++) begin
      int offset;
      offset = (int'(desc[s].ptr) + i) % region_bytes(desc[s].size);
      f.bytes.push_back(sbuf_byte(int'(desc[s].base) * 1024 + offset));
    end
    sum = ~ones_sum(f.bytes, 14, 34, 32'd0);
    f.bytes[24] = sum[15:8];
    f.bytes[25] = sum[7:0];
    sum = ~ones_sum(f.bytes, 34, f.bytes.size(), pseudo_sum(local_ip, remote_ip[s], tcp_bytes));
    f.bytes[50] = sum[15:8];
    f.bytes[51] = sum[7:0];
    return f;
  endfunction

  function automatic logic [SBUF_AW-1:0] responder_region(input int r);
    return (r == CHAN_ARP) ? ARP_REGION : (r == CHAN_ICMP) ? ICMP_REGION : RST_REGION;
  endfunction

  function automatic expected_frame responder_frame(input int r);
    expected_frame f;
    f = new();
    f.source = SOCKETS + r;
    for (int i = 0; i < int'(resp_len[r]); i++) begin
      f.bytes.push_back(sbuf_byte(int'(responder_region(r)) * 8 + i));
    end
    return f;
  endfunction

  function automatic desc_t random_desc(input int mode);
    desc_t d;
    int room;
    int pick;
    d.size = 3'($urandom_range(1, 5));
    d.base = 5'($urandom_range(0, 30 - (1 << (d.size - 1))));
    d.ptr = 16'($urandom);
    d.seq = $urandom;
    d.rcv_nxt = $urandom;
    d.wnd = 16'($urandom);
    d.mss = 16'($urandom_range(536, 1460));
    pick = $urandom_range(0, 9);
    case (pick)
      0: d.flags = 8'h02;
      1: d.flags = 8'h12;
      2: d.flags = 8'h11;
      3: d.flags = 8'h14;
      4: d.flags = 8'h04;
      5, 6: d.flags = 8'h18;
      default: d.flags = 8'h10;
    endcase
    room = region_bytes(d.size);
    if (room > 1460) room = 1460;
    pick = $urandom_range(0, 9);
    if (mode == 1 || pick < 3) begin
      d.len = 11'd0;
    end else if (pick < 6) begin
      d.len = 11'($urandom_range(1, 17));
    end else begin
      d.len = 11'($urandom_range(1, room));
    end
    return d;
  endfunction

  // PARAMETER RAM
  logic [PARAM_LATENCY-1:0] param_pipe = '0;
  logic [63:0] param_data [PARAM_LATENCY];

  always @(posedge clk) begin
    param_pipe <= {param_pipe[PARAM_LATENCY-2:0], pb_valid && pb_ready};
    param_data[0] <= params[pb_addr];
    for (int i = 1; i < PARAM_LATENCY; i++) param_data[i] <= param_data[i - 1];
    pb_ready <= (stress == 0) || ($urandom_range(0, 3) != 0);
  end

  assign pb_rvalid = param_pipe[PARAM_LATENCY-1];
  assign prm_rdata = param_data[PARAM_LATENCY-1];

  // SOCKET BUFFER
  logic [SBUF_LATENCY-1:0] read_pipe = '0;
  logic [63:0] read_data [SBUF_LATENCY];

  always @(posedge clk) begin
    read_pipe <= {read_pipe[SBUF_LATENCY-2:0], br_valid && br_ready};
    read_data[0] <= sbuf[br_addr];
    for (int i = 1; i < SBUF_LATENCY; i++) read_data[i] <= read_data[i - 1];
    br_ready <= (stress == 0) || ($urandom_range(0, 2) != 0);
    if (br_valid && br_ready) begin
      if (br_chan != u_dut.index) fail("read in another channel");
      if (int'(br_chan) < SOCKETS) begin
        int low;
        low = int'(desc[br_chan].base) * 128;
        if (int'(br_addr) < low || int'(br_addr) >= low + region_bytes(desc[br_chan].size) / 8) begin
          fail($sformatf("socket %0d read at %h outside its region", br_chan, br_addr));
        end
      end else begin
        int low;
        low = int'(responder_region(int'(br_chan) - SOCKETS));
        if (int'(br_addr) < low || int'(br_addr) >= low + 240) fail("responder read outside its region");
      end
    end
  end

  assign br_rvalid = read_pipe[SBUF_LATENCY-1];
  assign sb_rdata = read_data[SBUF_LATENCY-1];

  // STAGING RING AND MAC
  logic [STAGE_AW:0] mac_rd = '0;
  logic [STAGE_AW:0] mac_target = '0;
  logic [STAGE_AW:0] wr_sync1 = '0;
  logic [STAGE_AW:0] wr_sync2 = '0;
  int mac_wait = 0;
  int mac_state = 0;

  function automatic logic [STAGE_AW:0] gray_to_binary(input logic [STAGE_AW:0] gray);
    logic [STAGE_AW:0] value;
    value[STAGE_AW] = gray[STAGE_AW];
    for (int b = STAGE_AW - 1; b >= 0; b--) value[b] = value[b + 1] ^ gray[b];
    return value;
  endfunction

  always @(posedge clk) begin
    if (stg_we) begin
      logic [STAGE_AW:0] used;
      logic [STAGE_AW-1:0] offset;
      used = u_dut.wr_ptr - mac_rd;
      offset = stg_addr - u_dut.wr_ptr[STAGE_AW-1:0];
      if (int'(offset) >= 512 - int'(used)) fail($sformatf("staging write at %0d inside unread frames", stg_addr));
      ring[stg_addr] <= stg_wdata;
    end
  end

  task automatic check_frame(input logic [STAGE_AW:0] at);
    logic [31:0] length_word;
    int length;
    logic [7:0] got[$];
    expected_frame want;
    length_word = ring[at[STAGE_AW-1:0]];
    length = int'(length_word[10:0]);
    for (int i = 0; i < length; i++) begin
      logic [31:0] word;
      word = ring[(int'(at) + 1 + i / 4) % 512];
      got.push_back(word[31 - 8 * (i % 4) -: 8]);
    end
    if (expected.size() == 0) begin
      fail("frame in the ring with none expected");
      return;
    end
    want = expected.pop_front();
    if (length != want.bytes.size()) begin
      fail($sformatf("frame from %0d has length %0d, want %0d", want.source, length, want.bytes.size()));
      return;
    end
    begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int i = 0; i < length; i++) begin
        if (got[i] !== want.bytes[i]) begin
          if (first < 0) first = i;
          wrong++;
        end
      end
      if (wrong != 0) begin
        fail($sformatf("frame from %0d of %0d bytes: %0d bytes wrong from byte %0d (%h, want %h)",
                       want.source, length, wrong, first, got[first], want.bytes[first]));
        return;
      end
    end
    if (want.source < SOCKETS) begin
      logic [31:0] source_ip;
      logic [31:0] target_ip;
      source_ip = {got[26], got[27], got[28], got[29]};
      target_ip = {got[30], got[31], got[32], got[33]};
      if (ones_sum(got, 14, 34, 32'd0) != 16'hffff) fail("IP header checksum");
      if (ones_sum(got, 34, length, pseudo_sum(source_ip, target_ip, length - 34)) != 16'hffff) fail("TCP checksum");
    end
    frames_checked++;
  endtask

  always @(posedge mclk or negedge tx_side_rst_n) begin
    if (!tx_side_rst_n) begin
      wr_sync1 <= '0;
      wr_sync2 <= '0;
      mac_rd <= '0;
      rd_gray <= '0;
      mac_state <= 0;
    end else begin
      wr_sync1 <= wr_gray;
      wr_sync2 <= wr_sync1;
      case (mac_state)
        0: begin
          if (gray_to_binary(wr_sync2) != mac_rd) begin
            logic [31:0] length_word;
            length_word = ring[mac_rd[STAGE_AW-1:0]];
            check_frame(mac_rd);
            mac_target <= mac_rd + 10'd1 + 10'((length_word[10:0] + 11'd3) >> 2);
            mac_wait <= (stress == 0) ? 0 : int'(length_word[10:0]) / 4 + $urandom_range(0, 20);
            mac_state <= 1;
          end
        end
        1: begin
          if (mac_wait > 0) begin
            mac_wait <= mac_wait - 1;
          end else begin
            mac_state <= 2;
          end
        end
        default: begin
          mac_rd <= mac_rd + 10'd1;
          rd_gray <= (mac_rd + 10'd1) ^ ((mac_rd + 10'd1) >> 1);
          if (mac_rd + 10'd1 == mac_target) mac_state <= 0;
        end
      endcase
    end
  end

  // EXPECTED FRAMES
  // A frame is expected from the cycle after its commit; a transmit reset
  // empties the ring, and the frames in it are lost.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (int'(u_dut.state) == BUILDER_ROOM && u_dut.room_armed && !u_dut.room_ok) room_stalls++;
    if (u_dut.abort) aborts_seen++;
    if (!tx_side_rst_n) begin
      expected.delete();
    end else if (cnt_tx_frame) begin
      frames_committed++;
      if (int'(u_dut.index) < SOCKETS) begin
        expected.push_back(socket_frame(int'(u_dut.index), ident_model));
        socket_frames++;
      end else begin
        expected.push_back(responder_frame(int'(u_dut.index) - SOCKETS));
      end
    end
    if (cnt_tx_frame && int'(u_dut.index) < SOCKETS) begin
      ident_model = (ident_model + 1) % 65536;
    end
  end

  // SOCKET MODEL
  // An accepted TX_SENT is applied on the edge after the next, as the socket
  // array does, and the next descriptor appears at the same time.
  logic apply_valid = 1'b0;
  int apply_socket = 0;

  always @(posedge clk) begin
    ev_ready <= (stress == 0) || ($urandom_range(0, 2) != 0);
    apply_valid <= 1'b0;
    if (ev_valid && ev_ready) begin
      int s;
      s = int'(ev.socket);
      if (ev.kind != EV_TX_SENT) fail("event kind");
      if (s >= SOCKETS || !sock_tx_req[s]) fail("event for a socket that does not send");
      if (ev.flags != desc[s].flags || ev.seq != desc[s].seq || ev.len != {5'd0, desc[s].len}) begin
        fail($sformatf("TX_SENT fields of socket %0d", s));
      end
      if (ev.data != params[2 * s + 1][63:32]) fail("TX_SENT timers");
      apply_valid <= 1'b1;
      apply_socket <= s;
    end
    if (apply_valid) begin
      if (quota[apply_socket] > 0) begin
        desc[apply_socket] <= random_desc(stress == 0 ? 1 : 0);
        quota[apply_socket] <= quota[apply_socket] - 1;
      end else begin
        sock_tx_req[apply_socket] <= 1'b0;
      end
    end
    for (int s = 0; s < SOCKETS; s++) begin
      if (!sock_tx_req[s] && quota[s] > 0 && !(apply_valid && apply_socket == s) && $urandom_range(0, 7) == 0) begin
        desc[s] <= random_desc(stress == 0 ? 1 : 0);
        quota[s] <= quota[s] - 1;
        sock_tx_req[s] <= 1'b1;
      end
    end
  end

  // RESPONDER MODEL
  always @(posedge clk) begin
    for (int r = 0; r < RESPONDERS; r++) begin
      if (resp_done[r]) begin
        if (!resp_req[r]) fail("tx_done without a request");
        resp_req[r] <= 1'b0;
      end else if (!resp_req[r] && resp_quota[r] > 0 && $urandom_range(0, 15) == 0) begin
        int length;
        length = (r == CHAN_ARP) ? 42 : (r == CHAN_RST) ? 54 : $urandom_range(42, 1514);
        for (int w = 0; w < (length + 7) / 8; w++) begin
          sbuf[int'(responder_region(r)) + w] = {$urandom, $urandom};
        end
        resp_len[r] <= FRAME_LEN_W'(length);
        resp_req[r] <= 1'b1;
        resp_quota[r] <= resp_quota[r] - 1;
      end
    end
  end

  // TEST SEQUENCE
  function automatic int pending_work();
    int total;
    total = expected.size();
    for (int s = 0; s < SOCKETS; s++) total += quota[s] + int'(sock_tx_req[s]);
    for (int r = 0; r < RESPONDERS; r++) total += resp_quota[r] + int'(resp_req[r]);
    return total;
  endfunction

  task automatic run_until_quiet(input string phase, input int limit);
    int waited;
    waited = 0;
    while ((pending_work() != 0 || !tx_idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s did not finish (%0d left)", phase, pending_work()));
  endtask

  int start_cycle;
  int sent_cycle;
  int commit_cycle;
  int published_cycle;
  int checked_before;
  string frame_kind;

  initial begin
    for (int w = 0; w < 4096; w++) sbuf[w] = {$urandom, $urandom};
    for (int s = 0; s < SOCKETS; s++) begin
      params[2 * s] = {$urandom, $urandom} & 64'hffff_ffff_ffff_0000;
      params[2 * s + 1] = {$urandom, $urandom} & 64'hffff_ffff_ffff_0000;
      local_port[s] = 16'($urandom);
      remote_port[s] = 16'($urandom);
      remote_ip[s] = $urandom;
      desc[s] = random_desc(1);
      quota[s] = 0;
    end
    for (int r = 0; r < RESPONDERS; r++) begin
      resp_quota[r] = 0;
      resp_len[r] = '0;
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    tx_side_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (tx_idle !== 1'b1) fail("not idle after reset");
    if ($isunknown({pb_valid, pb_addr, br_valid, br_chan, br_addr, ev_valid, stg_we, stg_addr, wr_gray, cnt_tx_frame, resp_done})) begin
      fail("control output unknown after reset");
    end

    // SINGLE FRAME LATENCY
    for (int kind = 0; kind < 3; kind++) begin
      @(negedge clk);
      desc[3] = random_desc(1);
      desc[3].flags = (kind == 0) ? 8'h10 : (kind == 1) ? 8'h02 : 8'h18;
      if (kind == 2) begin
        desc[3].size = 3'd5;
        desc[3].base = 5'd0;
        desc[3].len = 11'd1460;
      end
      sock_tx_req[3] = 1'b1;
      start_cycle = cycle;
      sent_cycle = 0;
      commit_cycle = 0;
      published_cycle = 0;
      while (published_cycle == 0) begin
        @(posedge clk);
        if (cnt_tx_frame && commit_cycle == 0) commit_cycle = cycle;
        if (ev_valid && sent_cycle == 0) sent_cycle = cycle;
        if (commit_cycle != 0 && u_dut.pub_ptr == u_dut.wr_ptr) published_cycle = cycle;
        if (cycle - start_cycle > 3000) begin
          fail("single frame never published");
          published_cycle = cycle;
        end
      end
      run_until_quiet("single frame", 4000);
      case (kind)
        0: frame_kind = "ack";
        1: frame_kind = "syn";
        default: frame_kind = "1460_byte";
      endcase
      $display("FIGURE tx_frame_%0s_cycles request_to_commit %0d request_to_tx_sent %0d request_to_published %0d",
               frame_kind, commit_cycle - start_cycle, sent_cycle - start_cycle, published_cycle - start_cycle);
    end
    if (frames_checked != 3) fail("single frames not received");

    // REQUEST WITHDRAWN BEFORE THE COPY
    // The request is seen for one cycle and is low, with the old descriptor
    // still shown, in the cycle that the builder would copy it, as while a
    // socket's descriptor is rebuilt. Only the new descriptor may be sent.
    begin
      desc_t old_desc;
      int committed_before;
      committed_before = frames_committed;
      @(negedge clk);
      old_desc = random_desc(1);
      old_desc.flags = 8'h18;
      desc[5] = old_desc;
      sock_tx_req[5] = 1'b1;
      @(negedge clk);
      sock_tx_req[5] = 1'b0;
      repeat (3) @(negedge clk);
      desc[5] = random_desc(1);
      desc[5].flags = 8'h10;
      desc[5].seq = old_desc.seq + 32'd1;
      sock_tx_req[5] = 1'b1;
      run_until_quiet("withdrawn request", 4000);
      if (frames_committed != committed_before + 1) begin
        fail($sformatf("%0d frames for one request withdrawn and raised again", frames_committed - committed_before));
      end
    end

    // RANDOM TRAFFIC
    @(negedge clk);
    stress = 1;
    for (int s = 0; s < SOCKETS; s++) quota[s] = 12;
    for (int r = 0; r < RESPONDERS; r++) resp_quota[r] = 15;
    run_until_quiet("random traffic", 400000);
    if (frames_checked != frames_committed) fail("frames committed but not received");
    $display("random traffic: %0d frames checked, %0d from sockets", frames_checked, socket_frames);

    // HOLD
    @(negedge clk);
    tx_hold = 1'b1;
    for (int s = 0; s < SOCKETS; s++) quota[s] = 2;
    for (int r = 0; r < RESPONDERS; r++) resp_quota[r] = 2;
    checked_before = frames_committed;
    repeat (400) begin
      @(posedge clk);
      if (int'(u_dut.state) != BUILDER_IDLE || tx_idle !== 1'b1) begin
        fail("frame started under tx_hold");
        break;
      end
    end
    if (frames_committed != checked_before) fail("frame committed under tx_hold");
    @(negedge clk);
    tx_hold = 1'b0;
    run_until_quiet("after hold", 200000);

    // TRANSMIT RESETS IN MID-TRAFFIC
    @(negedge clk);
    for (int s = 0; s < SOCKETS; s++) quota[s] = 8;
    for (int r = 0; r < RESPONDERS; r++) resp_quota[r] = 8;
    repeat (12) begin
      repeat ($urandom_range(50, 1500)) @(posedge clk);
      @(negedge clk);
      tx_side_rst_n = 1'b0;
      repeat ($urandom_range(1, 30)) @(posedge clk);
      @(negedge clk);
      tx_side_rst_n = 1'b1;
    end
    run_until_quiet("after transmit resets", 400000);
    checked_before = frames_checked;
    @(negedge clk);
    for (int s = 0; s < SOCKETS; s++) quota[s] = 4;
    for (int r = 0; r < RESPONDERS; r++) resp_quota[r] = 4;
    run_until_quiet("traffic after resets", 400000);
    if (frames_checked - checked_before < 4 * (SOCKETS + RESPONDERS)) fail("frames lost after the transmit resets");

    // CORE RESET IN MID-FRAME
    @(negedge clk);
    for (int s = 0; s < SOCKETS; s++) quota[s] = 2;
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    tx_side_rst_n = 1'b0;
    @(posedge clk);
    if (ev_valid || br_valid || pb_valid || stg_we || cnt_tx_frame || (|resp_done)) fail("outputs not cleared by reset");
    repeat (3) @(posedge clk);
    ident_model = 0;
    @(negedge clk);
    rst_n = 1'b1;
    tx_side_rst_n = 1'b1;
    run_until_quiet("after core reset", 400000);

    $display("tx_builder_tb: SOCKETS=%0d, %0d frames checked, %0d cycles waiting for ring room, %0d frames aborted",
             SOCKETS, frames_checked, room_stalls, aborts_seen);
    if (room_stalls == 0) fail("the ring never filled");
    if (aborts_seen == 0) fail("no frame was aborted");
    if (errors == 0) begin
      $display("tx_builder_tb: 1 passed, 0 failed");
    end else begin
      $display("tx_builder_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("tx_builder_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("tx_builder_tb: 0 passed, 1 failed (time-out)");
    $error("tx_builder_tb time-out");
    $finish;
  end

endmodule
