// Unit test of the ARP unit: replies, learning, resolution hits, misses, retries and failures.
`timescale 1ns / 1ps
module arp_unit_tb;
  import toe_pkg::*;

  parameter int SOCKETS = 16;
  localparam int TICK_CYCLES = 4;
  localparam int WAIT_TICKS = 100;          // the unit's wait for each answer
  localparam int TRIES = 3;                 // and its requests before failing
  localparam int HOSTS = 40;

  typedef struct packed {
    logic [15:0] op;
    logic [47:0] dest;
    logic [47:0] tha;
    logic [31:0] tpa;
    logic [31:0] at;
  } frame_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [31:0] socket;
    logic [31:0] at;
  } event_t;

  typedef struct packed {
    logic [15:0] op;
    logic [47:0] sha;
    logic [31:0] spa;
    logic [31:0] tpa;
    logic [31:0] at;
  } packet_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [47:0] local_mac = 48'h02_00_5e_10_20_30;
  logic [31:0] local_ip = 32'hc0a8_0a02;
  logic [31:0] netmask = 32'hffff_ff00;
  logic [31:0] gateway = 32'hc0a8_0a01;
  logic tick = 1'b0;
  logic pkt_valid = 1'b0;
  logic [15:0] pkt_op = '0;
  logic [47:0] pkt_sha = '0;
  logic [31:0] pkt_spa = '0;
  logic [31:0] pkt_tpa = '0;
  logic [SOCKETS-1:0] sock_arp_req = '0;
  logic [SOCKETS-1:0][31:0] sock_remote_ip = '0;
  logic pa_valid;
  logic pa_ready = 1'b0;
  logic [PARAM_AW-1:0] pa_addr;
  logic [63:0] pa_data;
  logic [7:0] pa_mask;
  sock_event_t ev;
  logic ev_valid;
  logic ev_ready = 1'b0;
  logic aw_valid;
  logic aw_ready = 1'b0;
  logic [SBUF_AW-1:0] aw_addr;
  logic [63:0] aw_data;
  logic [7:0] aw_mask;
  logic tx_req;
  logic [FRAME_LEN_W-1:0] tx_len;
  logic tx_done = 1'b0;
  logic cnt_arp_reply;

  logic [63:0] sbuf [4096];
  logic [63:0] params [64];
  int param_write_at [64];
  logic [31:0] host_ip [HOSTS];
  logic [47:0] host_mac [HOSTS];
  int host_answer_from [HOSTS];             // first request that is answered, 0 never
  int host_requests [HOSTS];
  frame_t sent[$];
  event_t events[$];
  packet_t packets[$];
  int errors = 0;
  int cycle = 0;
  int replies_counted = 0;
  int tx_delay_max = 40;

  always #4 clk = ~clk;

  arp_unit #(.SOCKETS(SOCKETS)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_local_mac  (local_mac),
    .cfg_local_ip   (local_ip),
    .cfg_netmask    (netmask),
    .cfg_gateway    (gateway),
    .tick           (tick),
    .pkt_valid      (pkt_valid),
    .pkt_op         (pkt_op),
    .pkt_sha        (pkt_sha),
    .pkt_spa        (pkt_spa),
    .pkt_tpa        (pkt_tpa),
    .sock_arp_req   (sock_arp_req),
    .sock_remote_ip (sock_remote_ip),
    .pa_valid       (pa_valid),
    .pa_ready       (pa_ready),
    .pa_addr        (pa_addr),
    .pa_data        (pa_data),
    .pa_mask        (pa_mask),
    .ev             (ev),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .aw_valid       (aw_valid),
    .aw_ready       (aw_ready),
    .aw_addr        (aw_addr),
    .aw_data        (aw_data),
    .aw_mask        (aw_mask),
    .tx_req         (tx_req),
    .tx_len         (tx_len),
    .tx_done        (tx_done),
    .cnt_arp_reply  (cnt_arp_reply)
  );

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  function automatic int find_host(input logic [31:0] ip);
    for (int h = 0; h < HOSTS; h++) begin
      if (host_ip[h] == ip) return h;
    end
    return -1;
  endfunction

  // TIMEBASE
  int tick_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tick_count <= (tick_count == TICK_CYCLES - 1) ? 0 : tick_count + 1;
    tick <= tick_count == 0;
  end

  // SOCKET BUFFER AND BUILDER
  logic served = 1'b0;
  int tx_wait = -1;

  function automatic logic [7:0] frame_byte(input int i);
    return sbuf[ARP_REGION + i / 8][63 - 8 * (i % 8) -: 8];
  endfunction

  task automatic capture_frame();
    logic [7:0] f[42];
    frame_t rec;
    for (int i = 0; i < 42; i++) f[i] = frame_byte(i);
    rec.dest = {f[0], f[1], f[2], f[3], f[4], f[5]};
    rec.op = {f[20], f[21]};
    rec.tha = {f[32], f[33], f[34], f[35], f[36], f[37]};
    rec.tpa = {f[38], f[39], f[40], f[41]};
    rec.at = cycle;
    if ({f[6], f[7], f[8], f[9], f[10], f[11]} != local_mac) fail("source MAC");
    if ({f[12], f[13], f[14], f[15], f[16], f[17], f[18], f[19]} != 64'h0806_0001_0800_0604) fail("ARP header");
    if ({f[22], f[23], f[24], f[25], f[26], f[27]} != local_mac) fail("sender MAC");
    if ({f[28], f[29], f[30], f[31]} != local_ip) fail("sender IP");
    if (rec.op == 16'd1) begin
      if (rec.dest != 48'hffff_ffff_ffff || rec.tha != 48'd0) fail("request not broadcast");
    end else if (rec.op == 16'd2) begin
      if (rec.dest != rec.tha) fail("reply not sent to the asker");
    end else begin
      fail("ARP operation");
    end
    if (tx_len != 11'd42) fail("ARP frame length");
    sent.push_back(rec);

    // a host on the network answers requests for its address
    if (rec.op == 16'd1) begin
      int h;
      h = find_host(rec.tpa);
      if (h >= 0) begin
        host_requests[h]++;
        if (host_answer_from[h] != 0 && host_requests[h] >= host_answer_from[h]) begin
          packet_t p;
          p.op = 16'd2;
          p.sha = host_mac[h];
          p.spa = host_ip[h];
          p.tpa = local_ip;
          p.at = cycle + $urandom_range(20, 200);
          packets.push_back(p);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    aw_ready <= $urandom_range(0, 2) != 0;
    if (aw_valid && aw_ready) begin
      if (aw_addr < ARP_REGION || aw_addr >= ARP_REGION + 6) fail($sformatf("write at %h outside the ARP frame", aw_addr));
      for (int b = 0; b < 8; b++) begin
        if (aw_mask[b]) sbuf[aw_addr][8 * b +: 8] <= aw_data[8 * b +: 8];
      end
    end
    tx_done <= 1'b0;
    if (!tx_req) begin
      served <= 1'b0;
      tx_wait <= -1;
    end else if (!served && tx_wait < 0) begin
      tx_wait <= $urandom_range(0, tx_delay_max);
    end else if (!served && tx_wait == 0) begin
      capture_frame();
      tx_done <= 1'b1;
      served <= 1'b1;
    end else if (!served) begin
      tx_wait <= tx_wait - 1;
    end
    if (cnt_arp_reply) replies_counted++;
  end

  // PARAMETER RAM
  always @(posedge clk) begin
    pa_ready <= $urandom_range(0, 2) != 0;
    if (pa_valid && pa_ready) begin
      if (pa_mask != 8'b1111_1100) fail("parameter mask");
      if (pa_addr[0]) fail("parameter write to an odd word");
      for (int b = 0; b < 8; b++) begin
        if (pa_mask[b]) params[pa_addr][8 * b +: 8] <= pa_data[8 * b +: 8];
      end
      param_write_at[pa_addr] <= cycle;
    end
  end

  // SOCKETS
  // An accepted event clears the socket's request two cycles later.
  logic apply_valid = 1'b0;
  int apply_socket = 0;

  always @(posedge clk) begin
    ev_ready <= $urandom_range(0, 2) != 0;
    apply_valid <= 1'b0;
    if (ev_valid && ev_ready) begin
      event_t e;
      e.kind = ev.kind;
      e.socket = 32'(ev.socket);
      e.at = cycle;
      events.push_back(e);
      if (int'(ev.socket) >= SOCKETS || !sock_arp_req[ev.socket]) fail("event for a socket that is not resolving");
      apply_valid <= 1'b1;
      apply_socket <= int'(ev.socket);
    end
    if (apply_valid) sock_arp_req[apply_socket] <= 1'b0;
  end

  // PACKETS FROM THE PARSER
  int last_packet = 0;

  always @(posedge clk) begin
    pkt_valid <= 1'b0;
    if (packets.size() != 0 && int'(packets[0].at) <= cycle && cycle - last_packet >= 8) begin
      packet_t p;
      p = packets.pop_front();
      pkt_valid <= 1'b1;
      pkt_op <= p.op;
      pkt_sha <= p.sha;
      pkt_spa <= p.spa;
      pkt_tpa <= p.tpa;
      last_packet <= cycle;
    end
  end

  // TEST STEPS
  task automatic inject(input logic [15:0] op, input int h, input logic [31:0] target);
    packet_t p;
    p.op = op;
    p.sha = host_mac[h];
    p.spa = host_ip[h];
    p.tpa = target;
    p.at = cycle;
    packets.push_back(p);
  endtask

  task automatic open_socket(input int s, input logic [31:0] ip);
    @(negedge clk);
    sock_remote_ip[s] = ip;
    sock_arp_req[s] = 1'b1;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic int requests_for(input logic [31:0] ip, input int from);
    int count;
    count = 0;
    for (int i = from; i < sent.size(); i++) begin
      if (sent[i].op == 16'd1 && sent[i].tpa == ip) count++;
    end
    return count;
  endfunction

  // Wait for the socket's event and check it and the MAC written before it.
  task automatic expect_event(input int s, input logic [3:0] kind, input logic [47:0] mac, input int limit);
    int waited;
    int found;
    waited = 0;
    found = -1;
    while (found < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      for (int i = 0; i < events.size(); i++) begin
        if (int'(events[i].socket) == s) found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("no event for socket %0d", s));
      return;
    end
    if (events[found].kind != kind) fail($sformatf("socket %0d event kind %0d, want %0d", s, events[found].kind, kind));
    if (kind == EV_ARP_DONE) begin
      if (params[2 * s][63:16] != mac) fail($sformatf("socket %0d MAC %h, want %h", s, params[2 * s][63:16], mac));
      if (params[2 * s][15:0] != 16'h5a5a) fail("reserved parameter bits written");
      if (param_write_at[2 * s] >= int'(events[found].at)) fail("event before the parameter write");
    end
    events.delete(found);
    settle(4);
  endtask

  int mark;
  int first_request;

  initial begin
    for (int s = 0; s < 64; s++) begin
      params[s] = 64'h5a5a_5a5a_5a5a_5a5a;
      param_write_at[s] = 0;
    end
    for (int h = 0; h < HOSTS; h++) begin
      host_ip[h] = 32'hc0a8_0a10 + 32'(h);
      host_mac[h] = {16'h0a00, $urandom};
      host_answer_from[h] = 1;
      host_requests[h] = 0;
    end
    host_ip[0] = gateway;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (tx_req || aw_valid || pa_valid || ev_valid) fail("outputs not idle after reset");
    if ($isunknown({tx_req, tx_len, aw_valid, aw_addr, aw_mask, pa_valid, pa_addr, pa_mask, ev_valid, ev.kind, ev.socket, cnt_arp_reply})) begin
      fail("control output unknown after reset");
    end

    // REQUEST FOR US: REPLY AND LEARN
    mark = sent.size();
    inject(16'd1, 1, local_ip);
    settle(300);
    if (sent.size() != mark + 1 || sent[mark].op != 16'd2 || sent[mark].tha != host_mac[1] || sent[mark].tpa != host_ip[1]) begin
      fail("no reply to a request for us");
    end
    if (replies_counted != 1) fail("reply not counted");
    mark = sent.size();
    open_socket(0, host_ip[1]);
    expect_event(0, EV_ARP_DONE, host_mac[1], 200);
    if (sent.size() != mark) fail("request sent on a cache hit");

    // REQUEST FOR ANOTHER HOST: NO REPLY, NOT LEARNED
    mark = sent.size();
    inject(16'd1, 2, 32'hc0a8_0a63);
    settle(300);
    if (sent.size() != mark) fail("reply to a request for another address");
    open_socket(1, host_ip[2]);
    expect_event(1, EV_ARP_DONE, host_mac[2], 2000);
    if (requests_for(host_ip[2], mark) != 1) fail("one request expected on a miss");

    // NEXT HOP OFF THE SUBNET IS THE GATEWAY
    mark = sent.size();
    open_socket(2, 32'h0808_0808);
    expect_event(2, EV_ARP_DONE, host_mac[0], 2000);
    if (requests_for(gateway, mark) != 1 || requests_for(32'h0808_0808, mark) != 0) fail("request not for the gateway");

    // ANSWER ONLY TO THE THIRD REQUEST
    mark = sent.size();
    host_answer_from[3] = 3;
    open_socket(3, host_ip[3]);
    expect_event(3, EV_ARP_DONE, host_mac[3], 4 * WAIT_TICKS * TICK_CYCLES);
    if (requests_for(host_ip[3], mark) != 3) fail($sformatf("%0d requests before the answer, want 3", requests_for(host_ip[3], mark)));

    // NO ANSWER: EVERY REQUEST, THEN FAIL
    mark = sent.size();
    host_answer_from[4] = 0;
    open_socket(4, host_ip[4]);
    settle(20);
    first_request = (sent.size() > mark) ? int'(sent[mark].at) : cycle;
    expect_event(4, EV_ARP_FAIL, 48'd0, (TRIES + 1) * WAIT_TICKS * TICK_CYCLES);
    if (requests_for(host_ip[4], mark) != TRIES) begin
      fail($sformatf("%0d requests before failing, want %0d", requests_for(host_ip[4], mark), TRIES));
    end
    if (cycle - first_request < TRIES * WAIT_TICKS * TICK_CYCLES - 100) fail("failed before the last wait ended");

    // SEVERAL SOCKETS AT ONCE, WITH REQUESTS FOR US ARRIVING
    mark = sent.size();
    for (int s = 5; s < 10; s++) open_socket(s, host_ip[s]);
    for (int h = 20; h < 24; h++) inject(16'd1, h, local_ip);
    for (int s = 5; s < 10; s++) expect_event(s, EV_ARP_DONE, host_mac[s], 4000);
    settle(300);
    for (int h = 20; h < 24; h++) begin
      int replies;
      replies = 0;
      for (int i = mark; i < sent.size(); i++) begin
        if (sent[i].op == 16'd2 && sent[i].tpa == host_ip[h]) replies++;
      end
      if (replies > 1) fail("reply sent twice");
    end

    // REFRESH OF A CACHED ENTRY
    mark = sent.size();
    host_mac[1] = 48'h0a00_1111_2222;
    inject(16'd1, 1, host_ip[1]);
    settle(100);
    open_socket(10, host_ip[1]);
    expect_event(10, EV_ARP_DONE, 48'h0a00_1111_2222, 200);
    if (sent.size() != mark) fail("frame sent for a gratuitous ARP or a refreshed hit");

    // REPLACEMENT: THE SIXTEEN LATEST ENTRIES STAY
    tx_delay_max = 0;
    for (int h = 24; h < 40; h++) begin
      inject(16'd1, h, local_ip);
      settle(60);
    end
    settle(200);
    mark = sent.size();
    open_socket(11, host_ip[39]);
    expect_event(11, EV_ARP_DONE, host_mac[39], 200);
    open_socket(12, host_ip[24]);
    expect_event(12, EV_ARP_DONE, host_mac[24], 200);
    if (sent.size() != mark) fail("miss on one of the sixteen latest entries");
    open_socket(13, host_ip[5]);
    expect_event(13, EV_ARP_DONE, host_mac[5], 2000);
    if (requests_for(host_ip[5], mark) != 1) fail("an evicted entry still hit");
    tx_delay_max = 40;

    // A SOCKET THAT STOPS ASKING IS LEFT
    host_answer_from[6] = 0;
    host_ip[6] = 32'hc0a8_0a77;
    mark = sent.size();
    open_socket(14, host_ip[6]);
    settle(300);
    @(negedge clk);
    sock_arp_req[14] = 1'b0;
    open_socket(15 % SOCKETS, host_ip[24]);
    expect_event(15 % SOCKETS, EV_ARP_DONE, host_mac[24], 400);
    settle((TRIES + 1) * WAIT_TICKS * TICK_CYCLES);
    for (int i = 0; i < events.size(); i++) begin
      if (int'(events[i].socket) == 14) fail("event for a socket that stopped asking");
    end

    settle(200);
    if (events.size() != 0) fail($sformatf("%0d events not expected", events.size()));
    begin
      int replies;
      replies = 0;
      for (int i = 0; i < sent.size(); i++) begin
        if (sent[i].op == 16'd2) replies++;
      end
      if (replies != replies_counted) fail($sformatf("%0d replies counted for %0d sent", replies_counted, replies));
      $display("arp_unit_tb: %0d frames, %0d replies", sent.size(), replies);
    end

    if (errors == 0) begin
      $display("arp_unit_tb: 1 passed, 0 failed");
    end else begin
      $display("arp_unit_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("arp_unit_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("arp_unit_tb: 0 passed, 1 failed (time-out)");
    $error("arp_unit_tb time-out");
    $finish;
  end

endmodule
