// Unit test of the receive parser with hand-made frames in the staging buffers.
`timescale 1ns / 1ps
module rx_parser_tb;
  import toe_pkg::*;

  parameter int SOCKETS = 16;

  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] LOCAL_MAC = 48'h02_00_5E_10_20_30;
  localparam logic [31:0] LOCAL_IP = 32'hC0A8_0164;           // 192.168.1.100
  localparam logic [47:0] PEER_MAC = 48'h00_1B_21_AA_BB_CC;
  localparam logic [31:0] PEER_IP = 32'hC0A8_0105;            // 192.168.1.5
  localparam logic [47:0] OTHER_MAC = 48'h00_1B_21_DD_EE_FF;
  localparam logic [31:0] OTHER_IP = 32'hC0A8_0107;

  // DUT SIGNALS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_side_rst_n = 1'b0;
  logic [1:0] rx_done_toggle = '0;
  logic [FRAME_LEN_W-1:0] rx_len0 = '0;
  logic rx_ok0 = 1'b0;
  logic [FRAME_LEN_W-1:0] rx_len1 = '0;
  logic rx_ok1 = 1'b0;
  logic [1:0] rx_free_toggle;
  logic rx_drained;
  logic stg_re0;
  logic stg_re1;
  logic [STAGE_AW-1:0] stg_addr;
  logic [31:0] stg_rdata0 = '0;
  logic [31:0] stg_rdata1 = '0;
  logic [SOCKETS-1:0][3:0] sock_state = '0;
  logic [SOCKETS-1:0][15:0] sock_local_port = '0;
  logic [SOCKETS-1:0][31:0] sock_remote_ip = '0;
  logic [SOCKETS-1:0][15:0] sock_remote_port = '0;
  logic [SOCKETS-1:0][31:0] sock_rcv_nxt = '0;
  logic [SOCKETS-1:0][15:0] sock_rx_wr_ptr = '0;
  logic [SOCKETS-1:0][15:0] sock_rx_rd_ptr = '0;
  logic [SOCKETS-1:0][4:0] sock_rx_base = '0;
  logic [SOCKETS-1:0][2:0] sock_rx_size = '0;
  sock_event_t ev;
  logic ev_valid;
  logic ev_ready = 1'b1;
  logic pw_valid;
  logic pw_ready = 1'b1;
  logic [CHAN_W-1:0] pw_chan;
  logic [SBUF_AW-1:0] pw_addr;
  logic [63:0] pw_data;
  logic [7:0] pw_mask;
  logic pp_valid;
  logic pp_ready = 1'b1;
  logic [PARAM_AW-1:0] pp_addr;
  logic [63:0] pp_data;
  logic [7:0] pp_mask;
  logic arp_pkt_valid;
  logic [15:0] arp_pkt_op;
  logic [47:0] arp_pkt_sha;
  logic [31:0] arp_pkt_spa;
  logic [31:0] arp_pkt_tpa;
  logic icmp_ready = 1'b1;
  logic icmp_valid;
  logic [FRAME_LEN_W-1:0] icmp_len;
  logic [47:0] icmp_src_mac;
  logic [31:0] icmp_src_ip;
  logic [15:0] icmp_csum;
  logic rst_ready = 1'b1;
  logic rst_valid;
  logic [47:0] rst_src_mac;
  logic [31:0] rst_src_ip;
  logic [15:0] rst_src_port;
  logic [15:0] rst_dst_port;
  logic [31:0] rst_seq;
  logic [31:0] rst_ack;
  logic [7:0] rst_flags;
  logic [15:0] rst_len;
  logic cnt_rx_frame;
  logic cnt_rx_fcs_err;
  logic cnt_rx_ip_err;
  logic cnt_rx_tcp_err;
  logic cnt_rx_nomatch;
  logic cnt_rx_reset_drop;
  logic cnt_rx_icmp_drop;

  always #4 clk = ~clk;

  rx_parser #(.SOCKETS(SOCKETS)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rx_side_rst_n     (rx_side_rst_n),
    .cfg_local_mac     (LOCAL_MAC),
    .cfg_local_ip      (LOCAL_IP),
    .rx_done_toggle    (rx_done_toggle),
    .rx_len0           (rx_len0),
    .rx_ok0            (rx_ok0),
    .rx_len1           (rx_len1),
    .rx_ok1            (rx_ok1),
    .rx_free_toggle    (rx_free_toggle),
    .rx_drained        (rx_drained),
    .stg_re0           (stg_re0),
    .stg_re1           (stg_re1),
    .stg_addr          (stg_addr),
    .stg_rdata0        (stg_rdata0),
    .stg_rdata1        (stg_rdata1),
    .sock_state        (sock_state),
    .sock_local_port   (sock_local_port),
    .sock_remote_ip    (sock_remote_ip),
    .sock_remote_port  (sock_remote_port),
    .sock_rcv_nxt      (sock_rcv_nxt),
    .sock_rx_wr_ptr    (sock_rx_wr_ptr),
    .sock_rx_rd_ptr    (sock_rx_rd_ptr),
    .sock_rx_base      (sock_rx_base),
    .sock_rx_size      (sock_rx_size),
    .ev                (ev),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .pw_valid          (pw_valid),
    .pw_ready          (pw_ready),
    .pw_chan           (pw_chan),
    .pw_addr           (pw_addr),
    .pw_data           (pw_data),
    .pw_mask           (pw_mask),
    .pp_valid          (pp_valid),
    .pp_ready          (pp_ready),
    .pp_addr           (pp_addr),
    .pp_data           (pp_data),
    .pp_mask           (pp_mask),
    .arp_pkt_valid     (arp_pkt_valid),
    .arp_pkt_op        (arp_pkt_op),
    .arp_pkt_sha       (arp_pkt_sha),
    .arp_pkt_spa       (arp_pkt_spa),
    .arp_pkt_tpa       (arp_pkt_tpa),
    .icmp_ready        (icmp_ready),
    .icmp_valid        (icmp_valid),
    .icmp_len          (icmp_len),
    .icmp_src_mac      (icmp_src_mac),
    .icmp_src_ip       (icmp_src_ip),
    .icmp_csum         (icmp_csum),
    .rst_ready         (rst_ready),
    .rst_valid         (rst_valid),
    .rst_src_mac       (rst_src_mac),
    .rst_src_ip        (rst_src_ip),
    .rst_src_port      (rst_src_port),
    .rst_dst_port      (rst_dst_port),
    .rst_seq           (rst_seq),
    .rst_ack           (rst_ack),
    .rst_flags         (rst_flags),
    .rst_len           (rst_len),
    .cnt_rx_frame      (cnt_rx_frame),
    .cnt_rx_fcs_err    (cnt_rx_fcs_err),
    .cnt_rx_ip_err     (cnt_rx_ip_err),
    .cnt_rx_tcp_err    (cnt_rx_tcp_err),
    .cnt_rx_nomatch    (cnt_rx_nomatch),
    .cnt_rx_reset_drop (cnt_rx_reset_drop),
    .cnt_rx_icmp_drop  (cnt_rx_icmp_drop)
  );

  // BOOKKEEPING
  int errors = 0;
  int cycle = 0;
  int cnt_frame = 0;
  int cnt_fcs = 0;
  int cnt_ip = 0;
  int cnt_tcp = 0;
  int cnt_nomatch = 0;
  int cnt_reset = 0;
  int cnt_icmp_drop = 0;
  int drop_run = 0;
  int drop_run_max = 0;
  int pw_count = 0;
  int pw_stalls = 0;
  int budget_max = 0;
  int budget_samples = 0;
  int budget_header = -1;
  int budget_first = -1;
  int stall_mode = 0;
  int frame_cycles = 0;
  int read_cycle [512];
  sock_event_t events [$];
  int event_cycle [$];
  logic [63:0] pp_log_data [$];
  logic [PARAM_AW-1:0] pp_log_addr [$];
  logic [7:0] pp_log_mask [$];
  int pp_cycle [$];
  int arp_seen = 0;
  int icmp_seen = 0;
  int rst_seen = 0;
  logic [15:0] arp_op_seen;
  logic [47:0] arp_sha_seen;
  logic [31:0] arp_spa_seen;
  logic [31:0] arp_tpa_seen;
  logic [FRAME_LEN_W-1:0] icmp_len_seen;
  logic [47:0] icmp_mac_seen;
  logic [31:0] icmp_ip_seen;
  logic [15:0] icmp_csum_seen;
  logic [47:0] rst_mac_seen;
  logic [31:0] rst_ip_seen;
  logic [15:0] rst_sport_seen;
  logic [15:0] rst_dport_seen;
  logic [31:0] rst_seq_seen;
  logic [7:0] rst_flags_seen;
  logic [15:0] rst_len_seen;

  // SOCKET BUFFER MODEL
  logic [7:0] sbuf_byte [32768];
  bit sbuf_written [32768];
  logic [CHAN_W-1:0] chan_seen [$];

  // STAGING MODEL
  logic [31:0] stage0 [512];
  logic [31:0] stage1 [512];
  int mac_turn = 0;
  logic [1:0] free_seen;

  always @(posedge clk) begin
    if (stg_re0) begin
      stg_rdata0 <= stage0[stg_addr];
    end
    if (stg_re1) begin
      stg_rdata1 <= stage1[stg_addr];
    end
  end

  // MONITORS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stg_re0 || stg_re1) begin
      read_cycle[stg_addr] <= cycle;
    end
    if (pw_valid && !pw_ready) begin
      pw_stalls <= pw_stalls + 1;
    end
    if (pw_valid && pw_ready) begin
      pw_count <= pw_count + 1;
      chan_seen.push_back(pw_chan);
      if (budget_first < 0) begin
        budget_first <= cycle;
      end
      for (int b = 0; b < 8; b++) begin
        if (pw_mask[7 - b]) begin
          sbuf_byte[{pw_addr, 3'(b)}] <= pw_data[63 - 8 * b -: 8];
          sbuf_written[{pw_addr, 3'(b)}] <= 1'b1;
        end
      end
    end
    if (ev_valid && ev_ready) begin
      events.push_back(ev);
      event_cycle.push_back(cycle);
    end
    if (pp_valid && pp_ready) begin
      pp_log_addr.push_back(pp_addr);
      pp_log_data.push_back(pp_data);
      pp_log_mask.push_back(pp_mask);
      pp_cycle.push_back(cycle);
    end
    if (arp_pkt_valid) begin
      arp_seen <= arp_seen + 1;
      arp_op_seen <= arp_pkt_op;
      arp_sha_seen <= arp_pkt_sha;
      arp_spa_seen <= arp_pkt_spa;
      arp_tpa_seen <= arp_pkt_tpa;
    end
    if (icmp_valid) begin
      icmp_seen <= icmp_seen + 1;
      icmp_len_seen <= icmp_len;
      icmp_mac_seen <= icmp_src_mac;
      icmp_ip_seen <= icmp_src_ip;
      icmp_csum_seen <= icmp_csum;
      if (!icmp_ready) begin
        errors <= errors + 1;
        $display("ERROR: icmp_valid while the responder is busy");
      end
    end
    if (rst_valid) begin
      rst_seen <= rst_seen + 1;
      rst_mac_seen <= rst_src_mac;
      rst_ip_seen <= rst_src_ip;
      rst_sport_seen <= rst_src_port;
      rst_dport_seen <= rst_dst_port;
      rst_seq_seen <= rst_seq;
      rst_flags_seen <= rst_flags;
      rst_len_seen <= rst_len;
      if (!rst_ready) begin
        errors <= errors + 1;
        $display("ERROR: rst_valid while the RST responder is busy");
      end
    end
    cnt_frame <= cnt_frame + int'(cnt_rx_frame);
    cnt_fcs <= cnt_fcs + int'(cnt_rx_fcs_err);
    cnt_ip <= cnt_ip + int'(cnt_rx_ip_err);
    cnt_tcp <= cnt_tcp + int'(cnt_rx_tcp_err);
    cnt_nomatch <= cnt_nomatch + int'(cnt_rx_nomatch);
    cnt_reset <= cnt_reset + int'(cnt_rx_reset_drop);
    cnt_icmp_drop <= cnt_icmp_drop + int'(cnt_rx_icmp_drop);
    if (cnt_rx_reset_drop) begin
      drop_run <= drop_run + 1;
      if (drop_run + 1 > drop_run_max) begin
        drop_run_max <= drop_run + 1;
      end
    end else begin
      drop_run <= 0;
    end
  end

  // HANDSHAKE PARTNERS
  always @(posedge clk) begin
    if (stall_mode != 0) begin
      pw_ready <= ($urandom_range(0, 3) != 0);
      ev_ready <= ($urandom_range(0, 2) != 0);
      pp_ready <= ($urandom_range(0, 2) != 0);
    end
  end

  // SOCKET MODEL
  // An accepted segment moves rcv_nxt and the write pointer two cycles after
  // the event was taken, as the socket array does.
  sock_event_t apply_q [2];
  logic [1:0] apply_v = '0;

  always @(posedge clk) begin
    apply_v <= {apply_v[0], ev_valid && ev_ready};
    apply_q[1] <= apply_q[0];
    apply_q[0] <= ev;
    if (apply_v[1] && apply_q[1].accept) begin
      sock_rcv_nxt[apply_q[1].socket] <= sock_rcv_nxt[apply_q[1].socket] + 32'(apply_q[1].len);
      sock_rx_wr_ptr[apply_q[1].socket] <= sock_rx_wr_ptr[apply_q[1].socket] + apply_q[1].len;
    end
  end

  // HELPERS
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [15:0] ones_sum(bytes_t b, int first, int count, logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2) begin
      sum += {16'd0, b[first + i], ((i + 1 < count) ? b[first + i + 1] : 8'd0)};
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    end
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t b, input logic [15:0] v);
    b.push_back(v[15:8]);
    b.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t b, input logic [31:0] v);
    put16(b, v[31:16]);
    put16(b, v[15:0]);
  endfunction

  function automatic void put48(ref bytes_t b, input logic [47:0] v);
    put16(b, v[47:32]);
    put32(b, v[31:0]);
  endfunction

  function automatic bytes_t pattern(int count, int seed);
    bytes_t p;
    for (int i = 0; i < count; i++) begin
      p.push_back(8'((i * 7 + seed * 13 + (i >> 3)) & 255));
    end
    return p;
  endfunction

  // FRAME BUILDERS
  // An IPv4 datagram in an Ethernet frame, padded to 60 bytes.
  function automatic bytes_t ip_frame(logic [47:0] dst_mac, logic [47:0] src_mac, logic [31:0] src_ip,
                                      logic [31:0] dst_ip, logic [7:0] proto, bytes_t l4, int ihl,
                                      logic [15:0] frag, bit bad_ip_sum);
    bytes_t f;
    bytes_t h;
    logic [15:0] sum;
    int total;
    total = 4 * ihl + l4.size();
    put48(f, dst_mac);
    put48(f, src_mac);
    put16(f, 16'h0800);
    h.push_back(8'(8'h40 | 8'(ihl)));
    h.push_back(8'h00);
    put16(h, 16'(total));
    put16(h, 16'h1234);
    put16(h, frag);
    h.push_back(8'd64);
    h.push_back(proto);
    put16(h, 16'h0000);
    put32(h, src_ip);
    put32(h, dst_ip);
    for (int i = 5; i < ihl; i++) begin
      put32(h, 32'h0101_0101);
    end
    sum = ~ones_sum(h, 0, h.size(), 32'd0);
    if (bad_ip_sum) begin
      sum = sum ^ 16'h0100;
    end
    h[10] = sum[15:8];
    h[11] = sum[7:0];
    foreach (h[i]) f.push_back(h[i]);
    foreach (l4[i]) f.push_back(l4[i]);
    while (f.size() < 60) begin
      f.push_back(8'hA5);
    end
    return f;
  endfunction

  function automatic bytes_t tcp_segment(logic [31:0] src_ip, logic [31:0] dst_ip, logic [15:0] sport,
                                         logic [15:0] dport, logic [31:0] seq, logic [31:0] ack,
                                         logic [7:0] flags, bytes_t opts, bytes_t payload, bit bad_sum);
    bytes_t t;
    logic [15:0] sum;
    logic [31:0] pseudo;
    int doff;
    doff = 5 + (opts.size() + 3) / 4;
    put16(t, sport);
    put16(t, dport);
    put32(t, seq);
    put32(t, ack);
    t.push_back(8'(doff << 4));
    t.push_back(flags);
    put16(t, 16'd8192);
    put16(t, 16'h0000);
    put16(t, 16'h0000);
    foreach (opts[i]) t.push_back(opts[i]);
    while (t.size() < 4 * doff) begin
      t.push_back(8'h00);
    end
    foreach (payload[i]) t.push_back(payload[i]);
    pseudo = {16'd0, src_ip[31:16]} + {16'd0, src_ip[15:0]} + {16'd0, dst_ip[31:16]} + {16'd0, dst_ip[15:0]}
           + 32'd6 + 32'(t.size());
    sum = ~ones_sum(t, 0, t.size(), pseudo);
    if (bad_sum) begin
      sum = sum + 16'd1;
    end
    t[16] = sum[15:8];
    t[17] = sum[7:0];
    return t;
  endfunction

  function automatic bytes_t icmp_echo(int data_len, bit bad_sum);
    bytes_t m;
    bytes_t d;
    logic [15:0] sum;
    m.push_back(8'd8);
    m.push_back(8'd0);
    put16(m, 16'h0000);
    put16(m, 16'h4D54);
    put16(m, 16'h0007);
    d = pattern(data_len, 5);
    foreach (d[i]) m.push_back(d[i]);
    sum = ~ones_sum(m, 0, m.size(), 32'd0);
    if (bad_sum) begin
      sum = sum ^ 16'h0001;
    end
    m[2] = sum[15:8];
    m[3] = sum[7:0];
    return m;
  endfunction

  function automatic bytes_t arp_frame(logic [47:0] dst_mac, logic [15:0] op, logic [47:0] sha,
                                       logic [31:0] spa, logic [47:0] tha, logic [31:0] tpa);
    bytes_t f;
    put48(f, dst_mac);
    put48(f, sha);
    put16(f, 16'h0806);
    put16(f, 16'h0001);
    put16(f, 16'h0800);
    f.push_back(8'd6);
    f.push_back(8'd4);
    put16(f, op);
    put48(f, sha);
    put32(f, spa);
    put48(f, tha);
    put32(f, tpa);
    while (f.size() < 60) begin
      f.push_back(8'h00);
    end
    return f;
  endfunction

  // Options of a typical SYN: MSS, SACK permitted, timestamps, NOP, window scale.
  function automatic bytes_t syn_options(logic [15:0] mss);
    bytes_t o;
    o.push_back(8'd2);
    o.push_back(8'd4);
    put16(o, mss);
    o.push_back(8'd4);
    o.push_back(8'd2);
    o.push_back(8'd8);
    o.push_back(8'd10);
    put32(o, 32'h0001_E240);
    put32(o, 32'h0000_0000);
    o.push_back(8'd1);
    o.push_back(8'd3);
    o.push_back(8'd3);
    o.push_back(8'd7);
    return o;
  endfunction

  // STAGING
  // Writes a frame and four FCS bytes into the next buffer, as mac_rx does.
  task automatic stage(input bytes_t f, input bit ok);
    int words;
    logic [31:0] w;
    while (rx_done_toggle[mac_turn] != rx_free_toggle[mac_turn]) begin
      @(posedge clk);
    end
    words = (f.size() + 4 + 3) / 4;
    for (int k = 0; k < words; k++) begin
      for (int b = 0; b < 4; b++) begin
        w[31 - 8 * b -: 8] = (4 * k + b < f.size()) ? f[4 * k + b] : 8'($urandom_range(0, 255));
      end
      if (mac_turn == 0) begin
        stage0[k] = w;
      end else begin
        stage1[k] = w;
      end
    end
    @(posedge clk);
    if (mac_turn == 0) begin
      rx_len0 <= FRAME_LEN_W'(f.size());
      rx_ok0 <= ok;
    end else begin
      rx_len1 <= FRAME_LEN_W'(f.size());
      rx_ok1 <= ok;
    end
    @(posedge clk);
    rx_done_toggle[mac_turn] <= !rx_done_toggle[mac_turn];
    mac_turn = 1 - mac_turn;
  endtask

  task automatic wait_done();
    int quiet;
    repeat (8) @(posedge clk);
    quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      if (rx_drained && !pw_valid && !ev_valid && !pp_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic clear_logs();
    events.delete();
    event_cycle.delete();
    pp_log_addr.delete();
    pp_log_data.delete();
    pp_log_mask.delete();
    pp_cycle.delete();
    chan_seen.delete();
    for (int i = 0; i < 32768; i++) begin
      sbuf_written[i] = 1'b0;
    end
    pw_count = 0;
    arp_seen = 0;
    icmp_seen = 0;
    rst_seen = 0;
    cnt_frame = 0;
    cnt_fcs = 0;
    cnt_ip = 0;
    cnt_tcp = 0;
    cnt_nomatch = 0;
    cnt_reset = 0;
    cnt_icmp_drop = 0;
    drop_run_max = 0;
    budget_first = -1;
  endtask

  task automatic set_socket(input int s, input logic [3:0] st, input logic [15:0] lport, input logic [31:0] rip,
                            input logic [15:0] rport, input logic [31:0] rcv, input logic [15:0] wr,
                            input logic [15:0] rd, input logic [4:0] base, input logic [2:0] size);
    sock_state[s] = st;
    sock_local_port[s] = lport;
    sock_remote_ip[s] = rip;
    sock_remote_port[s] = rport;
    sock_rcv_nxt[s] = rcv;
    sock_rx_wr_ptr[s] = wr;
    sock_rx_rd_ptr[s] = rd;
    sock_rx_base[s] = base;
    sock_rx_size[s] = size;
  endtask

  task automatic clear_sockets();
    for (int s = 0; s < SOCKETS; s++) begin
      set_socket(s, ST_CLOSED, 16'd0, 32'd0, 16'd0, 32'd0, 16'd0, 16'd0, 5'd0, 3'd0);
    end
  endtask

  // Checks that exactly the payload bytes landed at the write pointer.
  task automatic check_payload(input bytes_t payload, input int base, input int size_code, input logic [15:0] wr,
                               input string what);
    int size;
    int addr;
    int wrong;
    int extra;
    int total;
    bit expect_byte [32768];
    size = 512 << size_code;
    wrong = 0;
    extra = 0;
    foreach (payload[k]) begin
      addr = base * 1024 + ((int'(wr) + k) % size);
      expect_byte[addr] = 1'b1;
      if (!sbuf_written[addr] || sbuf_byte[addr] !== payload[k]) begin
        wrong++;
      end
    end
    total = 0;
    for (int a = 0; a < 32768; a++) begin
      if (sbuf_written[a]) begin
        total++;
        if (!expect_byte[a]) begin
          extra++;
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d payload bytes wrong or missing", what, wrong));
    check(extra == 0, $sformatf("%s: %0d bytes written outside the payload", what, extra));
    check(total == payload.size(), $sformatf("%s: %0d bytes written, %0d expected", what, total, payload.size()));
  endtask

  // Measures the staging budget of the last frame: the read of the word that
  // holds the last header byte to the first payload write, without stalls.
  task automatic note_budget(input int header_end);
    int used;
    if (budget_first >= 0 && stall_mode == 0) begin
      used = budget_first - read_cycle[header_end / 4];
      budget_samples++;
      if (used > budget_max) begin
        budget_max = used;
      end
      check(used <= 8, $sformatf("staging budget %0d cycles", used));
    end
  endtask

  // TESTS
  task automatic test_arp();
    bytes_t f;
    clear_logs();
    f = arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, PEER_MAC, PEER_IP, 48'd0, LOCAL_IP);
    stage(f, 1'b1);
    repeat (3) @(posedge clk);
    #1;
    check(!rx_drained, "drained three cycles after a done toggle");
    wait_done();
    check(arp_seen == 1, "ARP request: no arp_pkt_valid");
    check(arp_op_seen == 16'd1 && arp_sha_seen == PEER_MAC && arp_spa_seen == PEER_IP && arp_tpa_seen == LOCAL_IP,
          "ARP request: fields");
    check(cnt_frame == 1 && pw_count == 0 && events.size() == 0, "ARP request: side effects");

    clear_logs();
    f = arp_frame(LOCAL_MAC, 16'd2, OTHER_MAC, OTHER_IP, LOCAL_MAC, LOCAL_IP);
    stage(f, 1'b1);
    wait_done();
    check(arp_seen == 1 && arp_op_seen == 16'd2 && arp_sha_seen == OTHER_MAC && arp_spa_seen == OTHER_IP,
          "ARP reply: fields");

    clear_logs();
    f = arp_frame(OTHER_MAC, 16'd1, PEER_MAC, PEER_IP, 48'd0, LOCAL_IP);
    stage(f, 1'b1);
    wait_done();
    check(arp_seen == 0, "ARP to another MAC was passed on");
  endtask

  task automatic test_icmp();
    bytes_t f;
    bytes_t m;
    int wrong;
    logic [7:0] b;
    for (int variant = 0; variant < 4; variant++) begin
      clear_logs();
      m = icmp_echo((variant == 0) ? 32 : ((variant == 1) ? 1 : ((variant == 2) ? 1472 : 0)), 1'b0);
      f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd1, m, 5, 16'h4000, 1'b0);
      stage(f, 1'b1);
      wait_done();
      check(icmp_seen == 1, $sformatf("echo %0d: no icmp_valid", variant));
      check(icmp_len_seen == FRAME_LEN_W'(34 + m.size()) && icmp_mac_seen == PEER_MAC && icmp_ip_seen == PEER_IP
            && icmp_csum_seen == {m[2], m[3]}, $sformatf("echo %0d: fields", variant));
      wrong = 0;
      foreach (f[k]) begin
        b = sbuf_byte[{ICMP_REGION, 3'b000} + k];
        if (b !== f[k] || !sbuf_written[{ICMP_REGION, 3'b000} + k]) begin
          wrong++;
        end
      end
      check(wrong == 0, $sformatf("echo %0d: %0d stored bytes wrong", variant, wrong));
      foreach (chan_seen[i]) begin
        check(chan_seen[i] == CHAN_W'(SOCKETS + CHAN_ICMP), "echo: write outside the ICMP channel");
      end
    end

    clear_logs();
    m = icmp_echo(40, 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd1, m, 6, 16'h0000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(icmp_seen == 0 && cnt_icmp_drop == 0 && cnt_ip == 0 && pw_count == 0, "echo with IPv4 options");

    clear_logs();
    m = icmp_echo(40, 1'b1);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd1, m, 5, 16'h0000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(icmp_seen == 0 && cnt_icmp_drop == 0, "echo with a bad checksum was answered or counted as busy");

    clear_logs();
    icmp_ready = 1'b0;
    m = icmp_echo(40, 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd1, m, 5, 16'h0000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(icmp_seen == 0 && cnt_icmp_drop == 1 && pw_count == 0, "echo while busy: not dropped and counted");
    icmp_ready = 1'b1;
  endtask

  task automatic test_syn_listener();
    bytes_t f;
    bytes_t t;
    bytes_t o;
    clear_logs();
    clear_sockets();
    set_socket(5, ST_LISTEN, 16'd8080, 32'd0, 16'd0, 32'd0, 16'd0, 16'd0, 5'd4, 3'd2);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd40000, 16'd8080, 32'h1000_0000, 32'd0, 8'h02, syn_options(16'd1460),
                    pattern(6, 1), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(pp_log_addr.size() == 1, "SYN to listener: no parameter write");
    if (pp_log_addr.size() == 1) begin
      check(pp_log_addr[0] == PARAM_AW'(10) && pp_log_data[0][63:16] == PEER_MAC && pp_log_mask[0] == 8'hFC,
            "SYN to listener: parameter write");
    end
    check(events.size() == 1, "SYN to listener: no event");
    if (events.size() == 1) begin
      check(events[0].kind == EV_RX_SEG && events[0].socket == SOCK_W'(5) && events[0].flags == 8'h02
            && events[0].seq == 32'h1000_0000 && events[0].mss == 16'd1460 && !events[0].accept
            && events[0].remote_ip == PEER_IP && events[0].remote_port == 16'd40000 && events[0].len == 16'd6,
            "SYN to listener: event fields");
      if (pp_cycle.size() == 1) begin
        check(pp_cycle[0] < event_cycle[0], "SYN to listener: event before the parameter write");
      end
    end
    check(pw_count == 0, "SYN payload was written");

    clear_logs();
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd40001, 16'd8080, 32'h2000_0000, 32'd0, 8'h02, pattern(0, 0), pattern(0, 0), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1 && events[0].mss == 16'd0, "SYN without options: event or MSS");

    // MSS behind three NOPs and a window scale, so it spans two words.
    clear_logs();
    o.delete();
    o.push_back(8'd1);
    o.push_back(8'd3);
    o.push_back(8'd3);
    o.push_back(8'd2);
    o.push_back(8'd1);
    o.push_back(8'd2);
    o.push_back(8'd4);
    put16(o, 16'd1400);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd40002, 16'd8080, 32'h3000_0000, 32'd0, 8'h02, o, pattern(0, 0), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1 && events[0].mss == 16'd1400, "SYN with the MSS across two words");

    // An option of length 0 ends the scan without an MSS.
    clear_logs();
    o.delete();
    o.push_back(8'd8);
    o.push_back(8'd0);
    o.push_back(8'd2);
    o.push_back(8'd4);
    put16(o, 16'd1200);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd40003, 16'd8080, 32'h3000_0000, 32'd0, 8'h02, o, pattern(0, 0), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1 && events[0].mss == 16'd0, "SYN with a malformed option");
  endtask

  task automatic data_case(input int offset, input int len, input int doff_extra, input int ihl, input string what);
    bytes_t f;
    bytes_t t;
    bytes_t p;
    bytes_t o;
    logic [15:0] wr;
    clear_logs();
    clear_sockets();
    wr = 16'(1000 + offset);
    set_socket(2, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, wr, 16'd990, 5'd8, 3'd2);
    if (doff_extra == 3) begin
      o.push_back(8'd1);
      o.push_back(8'd1);
      o.push_back(8'd8);
      o.push_back(8'd10);
      put32(o, 32'h0102_0304);
      put32(o, 32'h0506_0708);
    end else begin
      for (int i = 0; i < 4 * doff_extra; i++) begin
        o.push_back(8'd1);
      end
    end
    p = pattern(len, offset + len);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'hA000_0000, 32'h5000_0000, 8'h18, o, p, 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, ihl, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1, {what, ": no event"});
    if (events.size() == 1) begin
      check(events[0].socket == SOCK_W'(2) && events[0].accept && events[0].len == 16'(len)
            && events[0].seq == 32'hA000_0000 && events[0].ack == 32'h5000_0000 && events[0].flags == 8'h18
            && events[0].wnd == 16'd8192, {what, ": event fields"});
      if (pw_count > 0) begin
        check(event_cycle[0] > budget_first, {what, ": event before the payload"});
      end
    end
    check_payload(p, 8, 2, wr, what);
    note_budget(14 + 4 * ihl + 4 * (5 + doff_extra) - 1);
  endtask

  task automatic test_data();
    int lens [6] = '{1, 3, 8, 13, 100, 733};
    for (int offset = 0; offset < 8; offset++) begin
      foreach (lens[i]) begin
        data_case(offset, lens[i], 0, 5, $sformatf("data offset %0d len %0d", offset, lens[i]));
      end
    end
    data_case(3, 200, 3, 5, "data with timestamps");
    data_case(6, 57, 0, 7, "data with IP options");
    data_case(1, 1380, 10, 15, "data with the longest headers");
  endtask

  task automatic test_wrap();
    bytes_t f;
    bytes_t t;
    bytes_t p;
    logic [15:0] wr;
    for (int offset = 0; offset < 8; offset++) begin
      clear_logs();
      clear_sockets();
      wr = 16'(65536 - 20 + offset);   // 1 KB region: byte 1004 + offset, pointer wraps too
      set_socket(0, ST_ESTABLISHED, 16'd443, PEER_IP, 16'd6000, 32'h0000_0010, wr, 16'(65536 - 100), 5'd3, 3'd1);
      p = pattern(50, offset);
      t = tcp_segment(PEER_IP, LOCAL_IP, 16'd6000, 16'd443, 32'h0000_0010, 32'h1, 8'h10, pattern(0, 0), p, 1'b0);
      f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h0000, 1'b0);
      stage(f, 1'b1);
      wait_done();
      check(events.size() == 1 && events[0].accept, $sformatf("wrap %0d: not accepted", offset));
      check_payload(p, 3, 1, wr, $sformatf("wrap %0d", offset));
    end
  endtask

  task automatic reject_case(input logic [31:0] seq, input logic [15:0] rd, input int len, input bit expect_accept,
                             input string what, input logic [3:0] st = ST_ESTABLISHED);
    bytes_t f;
    bytes_t t;
    bytes_t p;
    clear_logs();
    clear_sockets();
    set_socket(9 % SOCKETS, st, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd3000, rd, 5'd2, 3'd2);
    p = pattern(len, 3);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, seq, 32'h5000_0000, 8'h10, pattern(0, 0), p, 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1, {what, ": no event"});
    if (events.size() == 1) begin
      check(events[0].accept == expect_accept && events[0].len == 16'(len), {what, ": accept"});
    end
    if (expect_accept) begin
      check_payload(p, 2, 2, 16'd3000, what);
    end else begin
      check(pw_count == 0, {what, ": a rejected segment wrote"});
    end
  endtask

  task automatic test_reject();
    // 2 KB region, write pointer 3000: free space is 2048 - (3000 - rd)
    reject_case(32'hA000_0000, 16'd953, 1, 1'b1, "last free byte");
    reject_case(32'hA000_0064, 16'd1000, 100, 1'b0, "out of order");
    reject_case(32'h9FFF_FFF0, 16'd1000, 100, 1'b0, "duplicate");
    reject_case(32'hA000_0000, 16'd963, 12, 1'b0, "one byte too long");
    reject_case(32'hA000_0000, 16'd963, 11, 1'b1, "exact fit");
    reject_case(32'hA000_0000, 16'd952, 1, 1'b0, "zero-window probe");
    reject_case(32'hA000_0000, 16'd952, 0, 1'b1, "empty segment into a full region");
    reject_case(32'hA000_0000, 16'd1000, 0, 1'b1, "pure ACK");
    reject_case(32'hA000_0000, 16'd1000, 20, 1'b1, "data with the handshake's ACK", ST_SYN_RCVD);
    reject_case(32'hA000_0000, 16'd1000, 20, 1'b1, "data after our FIN", ST_FIN_WAIT_2);
    reject_case(32'hA000_0000, 16'd1000, 20, 1'b0, "data after the peer's FIN", ST_CLOSE_WAIT);
    reject_case(32'hA000_0000, 16'd1000, 20, 1'b0, "data to a socket still in SYN_SENT", ST_SYN_SENT);
  endtask

  task automatic test_errors();
    bytes_t f;
    bytes_t t;
    clear_logs();
    clear_sockets();
    set_socket(1, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd0, 16'd0, 5'd0, 3'd1);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'hA000_0000, 32'd1, 8'h18, pattern(0, 0), pattern(40, 2), 1'b1);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(cnt_tcp == 1 && events.size() == 0 && rst_seen == 0, "bad TCP checksum");

    clear_logs();
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'hA000_0000, 32'd1, 8'h18, pattern(0, 0), pattern(40, 2), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b1);
    stage(f, 1'b1);
    wait_done();
    check(cnt_ip == 1 && cnt_tcp == 0 && events.size() == 0, "bad IP checksum");

    clear_logs();
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, OTHER_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(cnt_ip == 1 && events.size() == 0, "other destination address");

    clear_logs();
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h2000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(cnt_ip == 1 && events.size() == 0, "first fragment");

    clear_logs();
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h0010, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(cnt_ip == 1 && events.size() == 0, "later fragment");

    clear_logs();
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    f.push_back(8'h00);
    f.push_back(8'h00);
    stage(f, 1'b1);
    wait_done();
    check(cnt_ip == 1 && events.size() == 0, "frame longer than the datagram");

    clear_logs();
    f = ip_frame(OTHER_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(cnt_frame == 1 && cnt_ip == 0 && events.size() == 0 && pw_count == 0, "other MAC");

    clear_logs();
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b0);
    wait_done();
    check(cnt_fcs == 1 && cnt_frame == 0 && events.size() == 0 && pw_count == 0, "bad FCS");
  endtask

  task automatic nomatch_case(input logic [7:0] flags, input bit ready, input bit expect_rst, input string what);
    bytes_t f;
    bytes_t t;
    clear_logs();
    rst_ready = ready;
    t = tcp_segment(OTHER_IP, LOCAL_IP, 16'd7777, 16'd81, 32'h0BAD_F00D, 32'h1111_2222, flags, pattern(0, 0), pattern(9, 4), 1'b0);
    f = ip_frame(LOCAL_MAC, OTHER_MAC, OTHER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(cnt_nomatch == 1 && events.size() == 0 && pw_count == 0, {what, ": count or side effects"});
    check(rst_seen == int'(expect_rst), {what, ": RST responder"});
    if (expect_rst && rst_seen == 1) begin
      check(rst_mac_seen == OTHER_MAC && rst_ip_seen == OTHER_IP && rst_sport_seen == 16'd7777
            && rst_dport_seen == 16'd81 && rst_seq_seen == 32'h0BAD_F00D && rst_flags_seen == flags
            && rst_len_seen == 16'd9, {what, ": RST fields"});
    end
    rst_ready = 1'b1;
  endtask

  task automatic test_nomatch();
    clear_sockets();
    set_socket(4, ST_LISTEN, 16'd81, 32'd0, 16'd0, 32'd0, 16'd0, 16'd0, 5'd0, 3'd1);
    nomatch_case(8'h10, 1'b1, 1'b1, "ACK to a listener");
    nomatch_case(8'h12, 1'b1, 1'b1, "SYN-ACK to a listener");
    clear_sockets();
    nomatch_case(8'h02, 1'b1, 1'b1, "SYN to a closed port");
    nomatch_case(8'h18, 1'b0, 1'b0, "data while the RST responder is busy");
    nomatch_case(8'h04, 1'b1, 1'b0, "RST to a closed port");
    nomatch_case(8'h14, 1'b1, 1'b0, "RST-ACK to a closed port");
  endtask

  task automatic test_exact_beside_listener();
    bytes_t f;
    bytes_t t;
    bytes_t p;
    clear_logs();
    clear_sockets();
    set_socket(1, ST_LISTEN, 16'd80, 32'd0, 16'd0, 32'd0, 16'd0, 16'd0, 5'd0, 3'd1);
    set_socket(SOCKETS - 1, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'h7000_0000, 16'd0, 16'd0, 5'd1, 3'd1);
    p = pattern(30, 9);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'h7000_0000, 32'd1, 8'h18, pattern(0, 0), p, 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1 && events[0].socket == SOCK_W'(SOCKETS - 1) && events[0].accept,
          "exact match beside a listener");
    check(pp_log_addr.size() == 0 && rst_seen == 0, "exact match beside a listener: listener touched");
    check_payload(p, 1, 1, 16'd0, "exact match beside a listener");

    clear_logs();
    t = tcp_segment(OTHER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'h8000_0000, 32'd0, 8'h02, syn_options(16'd536), pattern(0, 0),
                    1'b0);
    f = ip_frame(LOCAL_MAC, OTHER_MAC, OTHER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1 && events[0].socket == SOCK_W'(1) && events[0].mss == 16'd536,
          "new peer's SYN beside an exact match");
    check(pp_log_addr.size() == 1 && pp_log_addr[0] == PARAM_AW'(2) && pp_log_data[0][63:16] == OTHER_MAC,
          "new peer's SYN: parameter write");
  endtask

  task automatic test_short_ack();
    bytes_t f;
    bytes_t t;
    logic [1:0] free_before;
    int start;
    clear_logs();
    clear_sockets();
    set_socket(6, ST_ESTABLISHED, 16'd23, PEER_IP, 16'd1234, 32'h0000_0100, 16'd40, 16'd40, 5'd0, 3'd1);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd1234, 16'd23, 32'h0000_0100, 32'd77, 8'h11, pattern(0, 0), pattern(0, 0), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    free_before = rx_free_toggle;
    stage(f, 1'b1);
    start = cycle;
    while (rx_free_toggle == free_before) begin
      @(posedge clk);
    end
    frame_cycles = cycle - start;
    wait_done();
    check(f.size() == 60 && events.size() == 1 && events[0].accept && events[0].len == 16'd0
          && events[0].flags == 8'h11 && pw_count == 0, "padded FIN-ACK");
  endtask

  task automatic test_back_to_back();
    bytes_t f [4];
    bytes_t t;
    bytes_t p [4];
    bytes_t all;
    logic [31:0] seq;
    clear_logs();
    clear_sockets();
    set_socket(3, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'h0000_1000, 16'd5, 16'd5, 5'd12, 3'd3);
    seq = 32'h0000_1000;
    for (int i = 0; i < 4; i++) begin
      p[i] = pattern(17 + 300 * i, i);
      t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, seq, 32'd1, 8'h18, pattern(0, 0), p[i], 1'b0);
      f[i] = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
      seq = seq + 32'(p[i].size());
      for (int k = 0; k < p[i].size(); k++) begin
        all.push_back(p[i][k]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      stage(f[i], 1'b1);
    end
    wait_done();
    check(events.size() == 4, "back to back: events");
    foreach (events[i]) begin
      check(events[i].accept, $sformatf("back to back: segment %0d rejected", i));
    end
    check_payload(all, 12, 3, 16'd5, "back to back");
    check(sock_rcv_nxt[3] == seq, "back to back: rcv_nxt");
  endtask

  task automatic test_stalls();
    stall_mode = 1;
    data_case(5, 1400, 3, 5, "data under stalls");
    data_case(2, 9, 0, 5, "short data under stalls");
    test_back_to_back();
    stall_mode = 0;
    pw_ready = 1'b1;
    ev_ready = 1'b1;
    pp_ready = 1'b1;
  endtask

  task automatic receive_reset(input int hold);
    @(posedge clk);
    rx_side_rst_n <= 1'b0;
    repeat (hold) @(posedge clk);
    rx_done_toggle <= '0;
    mac_turn = 0;
    repeat (4) @(posedge clk);
    rx_side_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic test_receive_reset();
    bytes_t f;
    bytes_t t;
    clear_logs();
    clear_sockets();
    set_socket(2, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd0, 16'd0, 5'd8, 3'd3);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'hA000_0000, 32'd1, 8'h18, pattern(0, 0), pattern(1400, 1), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    pw_ready = 1'b0;
    stage(f, 1'b1);
    stage(f, 1'b1);
    repeat (60) @(posedge clk);
    check(pw_valid, "receive reset: frame not in work");
    receive_reset(1);
    pw_ready = 1'b1;
    wait_done();
    check(cnt_reset == 2 && drop_run_max == 2, $sformatf("receive reset: %0d drops counted", cnt_reset));
    check(events.size() == 0 && rx_free_toggle == 2'b00, "receive reset: event or stale release");

    clear_logs();
    set_socket(2, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd0, 16'd0, 5'd8, 3'd3);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'hA000_0000, 32'd1, 8'h18, pattern(0, 0), pattern(20, 1), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(events.size() == 1 && events[0].accept && rx_free_toggle == 2'b01, "after receive reset: first frame");
    check_payload(pattern(20, 1), 8, 3, 16'd0, "after receive reset");

    // A reset while the event is offered lets the event complete, counts
    // nothing for that frame and hands no buffer back afterwards.
    clear_logs();
    receive_reset(1);
    set_socket(2, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd0, 16'd0, 5'd8, 3'd3);
    ev_ready = 1'b0;
    stage(f, 1'b1);
    while (!ev_valid) begin
      @(posedge clk);
    end
    receive_reset(3);
    repeat (5) @(posedge clk);
    ev_ready = 1'b1;
    wait_done();
    check(cnt_reset == 0 && events.size() == 1 && rx_free_toggle == 2'b00, "reset while the event is offered");

    clear_logs();
    stage(f, 1'b0);
    stage(f, 1'b1);
    wait_done();
    check(cnt_fcs == 1 && events.size() == 1 && rx_free_toggle == 2'b11, "both buffers after the reset");

    // Mid-frame reset with the second buffer still empty.
    clear_logs();
    set_socket(2, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd0, 16'd0, 5'd8, 3'd3);
    t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'hA000_0000, 32'd1, 8'h18, pattern(0, 0), pattern(600, 1), 1'b0);
    f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
    stage(f, 1'b1);
    repeat (40) @(posedge clk);
    receive_reset(2);
    wait_done();
    check(cnt_reset == 1 && events.size() == 0 && rx_free_toggle == 2'b00, "mid-frame reset, one frame");
  endtask

  // Control outputs must be known from the first cycle after a reset.
  task automatic check_known(input string what);
    check(!$isunknown({rx_free_toggle, rx_drained, stg_re0, stg_re1, ev_valid, pw_valid, pp_valid, arp_pkt_valid,
                       icmp_valid, rst_valid, cnt_rx_frame, cnt_rx_fcs_err, cnt_rx_ip_err, cnt_rx_tcp_err,
                       cnt_rx_nomatch, cnt_rx_reset_drop, cnt_rx_icmp_drop, pw_chan, stg_addr}),
          {what, ": a control output is unknown"});
  endtask

  // A core reset drops the receive crossing reset with it. The held frames
  // are counted only when the crossing reset leads by three cycles or more.
  task automatic core_reset(input int lead);
    @(posedge clk);
    rx_side_rst_n <= 1'b0;
    repeat (lead) @(posedge clk);
    rst_n <= 1'b0;
    rx_done_toggle <= '0;
    mac_turn = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    #1;
    check_known("first cycle after a core reset");
    rx_side_rst_n <= 1'b1;
    @(posedge clk);
    #1;
    check_known("first cycle after the crossing reset");
  endtask

  task automatic test_core_reset();
    bytes_t f;
    bytes_t t;
    for (int lead = 0; lead < 5; lead += 4) begin
      clear_logs();
      clear_sockets();
      set_socket(2, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd0, 16'd0, 5'd8, 3'd3);
      t = tcp_segment(PEER_IP, LOCAL_IP, 16'd5555, 16'd80, 32'hA000_0000, 32'd1, 8'h18, pattern(0, 0),
                      pattern(900, 1), 1'b0);
      f = ip_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 8'd6, t, 5, 16'h4000, 1'b0);
      pw_ready = 1'b0;
      stage(f, 1'b1);
      stage(f, 1'b1);
      repeat (50) @(posedge clk);
      core_reset(lead);
      pw_ready = 1'b1;
      wait_done();
      check(events.size() == 0 && rx_free_toggle == 2'b00, $sformatf("core reset lead %0d: event or release", lead));
      if (lead >= 3) begin
        check(cnt_reset == 2, $sformatf("core reset lead %0d: %0d drops", lead, cnt_reset));
      end

      clear_logs();
      set_socket(2, ST_ESTABLISHED, 16'd80, PEER_IP, 16'd5555, 32'hA000_0000, 16'd0, 16'd0, 5'd8, 3'd3);
      stage(f, 1'b1);
      wait_done();
      check(events.size() == 1 && events[0].accept && rx_free_toggle == 2'b01,
            $sformatf("core reset lead %0d: next frame", lead));
    end
  endtask

  // RUN
  initial begin
    $display("rx_parser_tb: SOCKETS=%0d", SOCKETS);
    clear_sockets();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    #1;
    check_known("first cycle after reset");
    @(posedge clk);
    rx_side_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    check(rx_drained === 1'b1, "not drained after reset");

    test_arp();
    test_icmp();
    test_syn_listener();
    test_data();
    test_wrap();
    test_reject();
    test_errors();
    test_nomatch();
    test_exact_beside_listener();
    test_short_ack();
    test_back_to_back();
    test_stalls();
    test_receive_reset();
    test_core_reset();

    $display("rx_parser_tb: staging budget at most %0d cycles over %0d frames", budget_max, budget_samples);
    $display("rx_parser_tb: a minimum TCP frame holds its buffer for %0d cycles", frame_cycles);
    if (errors == 0) begin
      $display("rx_parser_tb: 1 passed, 0 failed");
    end else begin
      $display("rx_parser_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("rx_parser_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("rx_parser_tb: 0 passed, 1 failed (time-out)");
    $error("rx_parser_tb time-out");
    $finish;
  end

endmodule
