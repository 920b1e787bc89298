// Unit test of the socket array and the timer scan, driven on the event bus.
`timescale 1ns / 1ps
module socket_array_tb;
  import toe_pkg::*;

  parameter int SOCKETS = 16;

  localparam logic [15:0] RTO = 16'd20;
  localparam logic [15:0] KEEPALIVE = 16'd60;
  localparam logic [31:0] PEER_IP = 32'h0A00_0001;
  localparam int TICK_DIV = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // DUT
  sock_event_t ev_parser = '0;
  logic ev_parser_valid = 1'b0;
  logic ev_parser_ready;
  sock_event_t ev_builder = '0;
  logic ev_builder_valid = 1'b0;
  logic ev_builder_ready;
  sock_event_t ev_arp = '0;
  logic ev_arp_valid = 1'b0;
  logic ev_arp_ready;
  sock_event_t ev_host = '0;
  logic ev_host_valid = 1'b0;
  logic ev_host_ready;
  sock_event_t ev_timer;
  logic ev_timer_valid;
  logic ev_timer_ready;
  sock_event_t scan_ev;
  logic scan_valid;
  logic scan_ready;
  logic timer_override = 1'b0;              // the test posts timer events itself
  sock_event_t forced_timer = '0;
  logic forced_timer_valid = 1'b0;
  logic sreg_rd_valid = 1'b0;
  logic [SOCK_W-1:0] sreg_rd_socket = '0;
  logic [5:0] sreg_rd_addr = '0;
  logic [31:0] sreg_rd_data;
  logic tick;
  logic [15:0] tick_now;
  logic [SOCKETS-1:0][3:0] sock_state;
  logic [SOCKETS-1:0][15:0] sock_local_port;
  logic [SOCKETS-1:0][31:0] sock_remote_ip;
  logic [SOCKETS-1:0][15:0] sock_remote_port;
  logic [SOCKETS-1:0][31:0] sock_rcv_nxt;
  logic [SOCKETS-1:0][15:0] sock_rx_wr_ptr;
  logic [SOCKETS-1:0][15:0] sock_rx_rd_ptr;
  logic [SOCKETS-1:0][4:0] sock_rx_base;
  logic [SOCKETS-1:0][2:0] sock_rx_size;
  logic [SOCKETS-1:0] sock_tx_req;
  logic [SOCKETS-1:0][7:0] sock_tx_flags;
  logic [SOCKETS-1:0][31:0] sock_tx_seq;
  logic [SOCKETS-1:0][15:0] sock_tx_wnd;
  logic [SOCKETS-1:0][10:0] sock_tx_len;
  logic [SOCKETS-1:0][15:0] sock_tx_ptr;
  logic [SOCKETS-1:0][4:0] sock_tx_base;
  logic [SOCKETS-1:0][2:0] sock_tx_size;
  logic [SOCKETS-1:0][15:0] sock_mss;
  logic [SOCKETS-1:0] sock_rtx_armed;
  logic [SOCKETS-1:0][15:0] sock_rtx_deadline;
  logic [SOCKETS-1:0] sock_ka_armed;
  logic [SOCKETS-1:0][15:0] sock_ka_deadline;
  logic [SOCKETS-1:0] sock_tw_armed;
  logic [SOCKETS-1:0][15:0] sock_tw_deadline;
  logic [SOCKETS-1:0] sock_arp_req;
  logic [SOCKETS-1:0] sock_irq;

  socket_array #(.SOCKETS(SOCKETS)) u_array (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tick_now           (tick_now),
    .ev_parser          (ev_parser),
    .ev_parser_valid    (ev_parser_valid),
    .ev_parser_ready    (ev_parser_ready),
    .ev_builder         (ev_builder),
    .ev_builder_valid   (ev_builder_valid),
    .ev_builder_ready   (ev_builder_ready),
    .ev_arp             (ev_arp),
    .ev_arp_valid       (ev_arp_valid),
    .ev_arp_ready       (ev_arp_ready),
    .ev_host            (ev_host),
    .ev_host_valid      (ev_host_valid),
    .ev_host_ready      (ev_host_ready),
    .ev_timer           (ev_timer),
    .ev_timer_valid     (ev_timer_valid),
    .ev_timer_ready     (ev_timer_ready),
    .sreg_rd_valid      (sreg_rd_valid),
    .sreg_rd_socket     (sreg_rd_socket),
    .sreg_rd_addr       (sreg_rd_addr),
    .sreg_rd_data       (sreg_rd_data),
    .sock_state         (sock_state),
    .sock_local_port    (sock_local_port),
    .sock_remote_ip     (sock_remote_ip),
    .sock_remote_port   (sock_remote_port),
    .sock_rcv_nxt       (sock_rcv_nxt),
    .sock_rx_wr_ptr     (sock_rx_wr_ptr),
    .sock_rx_rd_ptr     (sock_rx_rd_ptr),
    .sock_rx_base       (sock_rx_base),
    .sock_rx_size       (sock_rx_size),
    .sock_tx_req        (sock_tx_req),
    .sock_tx_flags      (sock_tx_flags),
    .sock_tx_seq        (sock_tx_seq),
    .sock_tx_wnd        (sock_tx_wnd),
    .sock_tx_len        (sock_tx_len),
    .sock_tx_ptr        (sock_tx_ptr),
    .sock_tx_base       (sock_tx_base),
    .sock_tx_size       (sock_tx_size),
    .sock_mss           (sock_mss),
    .sock_rtx_armed     (sock_rtx_armed),
    .sock_rtx_deadline  (sock_rtx_deadline),
    .sock_ka_armed      (sock_ka_armed),
    .sock_ka_deadline   (sock_ka_deadline),
    .sock_tw_armed      (sock_tw_armed),
    .sock_tw_deadline   (sock_tw_deadline),
    .sock_arp_req       (sock_arp_req),
    .sock_irq           (sock_irq)
  );

  timer_scan #(.SOCKETS(SOCKETS)) u_timer (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_tick_div       (24'(TICK_DIV)),
    .tick               (tick),
    .tick_now           (tick_now),
    .sock_rtx_armed     (sock_rtx_armed),
    .sock_rtx_deadline  (sock_rtx_deadline),
    .sock_ka_armed      (sock_ka_armed),
    .sock_ka_deadline   (sock_ka_deadline),
    .sock_tw_armed      (sock_tw_armed),
    .sock_tw_deadline   (sock_tw_deadline),
    .ev                 (scan_ev),
    .ev_valid           (scan_valid),
    .ev_ready           (scan_ready)
  );

  assign ev_timer = timer_override ? forced_timer : scan_ev;
  assign ev_timer_valid = timer_override ? forced_timer_valid : scan_valid;
  assign scan_ready = !timer_override && ev_timer_ready;

  // ---------------------------------------------------------------------------
  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("FAIL %s: got %h want %h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  task automatic expect_true(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic settle(input int cycles = 6);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // SOURCES
  // Every source drives after a falling edge and looks at its ready one step
  // later, so the rising edge that follows takes the event.
  task automatic post_parser(input sock_event_t e);
    @(negedge clk);
    ev_parser = e;
    ev_parser_valid = 1'b1;
    #1;
    while (!ev_parser_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ev_parser_valid = 1'b0;
  endtask

  task automatic post_host(input sock_event_t e);
    @(negedge clk);
    ev_host = e;
    ev_host_valid = 1'b1;
    #1;
    while (!ev_host_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ev_host_valid = 1'b0;
  endtask

  task automatic post_arp(input sock_event_t e);
    @(negedge clk);
    ev_arp = e;
    ev_arp_valid = 1'b1;
    #1;
    while (!ev_arp_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ev_arp_valid = 1'b0;
  endtask

  task automatic host_write(input int socket, input logic [5:0] register, input logic [31:0] data);
    sock_event_t e;
    e = '0;
    e.kind = EV_HOST_WRITE;
    e.socket = SOCK_W'(socket);
    e.reg_addr = register;
    e.data = data;
    post_host(e);
    settle();
  endtask

  task automatic host_command(input int socket, input logic [3:0] command);
    sock_event_t e;
    e = '0;
    e.kind = EV_HOST_CMD;
    e.socket = SOCK_W'(socket);
    e.data = {28'd0, command};
    post_host(e);
    settle();
  endtask

  task automatic host_read(input int socket, input logic [5:0] register, output logic [31:0] data);
    @(negedge clk);
    sreg_rd_valid = 1'b1;
    sreg_rd_socket = SOCK_W'(socket);
    sreg_rd_addr = register;
    @(negedge clk);
    sreg_rd_valid = 1'b0;
    data = sreg_rd_data;
  endtask

  task automatic expect_register(input string what, input int socket, input logic [5:0] register,
                                 input logic [31:0] want);
    logic [31:0] data;
    host_read(socket, register, data);
    expect_value(what, data, want);
  endtask

  task automatic arp_done(input int socket);
    sock_event_t e;
    e = '0;
    e.kind = EV_ARP_DONE;
    e.socket = SOCK_W'(socket);
    post_arp(e);
    settle();
  endtask

  // The parser's accept rule: in order, and the payload fits the free space.
  task automatic peer_segment(input int socket, input logic [7:0] flags, input logic [31:0] seq,
                              input logic [31:0] ack, input logic [15:0] wnd, input logic [15:0] len,
                              input logic [15:0] mss = 16'd0, input logic [15:0] port = 16'd5555);
    sock_event_t e;
    logic [15:0] size;
    logic [15:0] used;
    size = (sock_rx_size[socket] == '0) ? 16'd0 : 16'h0200 << sock_rx_size[socket];
    used = sock_rx_wr_ptr[socket] - sock_rx_rd_ptr[socket];
    e = '0;
    e.kind = EV_RX_SEG;
    e.socket = SOCK_W'(socket);
    e.flags = flags;
    e.seq = seq;
    e.ack = ack;
    e.wnd = wnd;
    e.len = len;
    e.accept = len != 0 && seq == sock_rcv_nxt[socket] && len <= size - used;
    e.mss = mss;
    e.remote_ip = PEER_IP;
    e.remote_port = port;
    post_parser(e);
    settle();
  endtask

  localparam logic [7:0] F_FIN = 8'h01;
  localparam logic [7:0] F_SYN = 8'h02;
  localparam logic [7:0] F_RST = 8'h04;
  localparam logic [7:0] F_PSH = 8'h08;
  localparam logic [7:0] F_ACK = 8'h10;

  // ---------------------------------------------------------------------------
  // BUILDER MODEL
  // It copies a requesting socket's descriptor, takes a while to build, and
  // reports the segment. A test can hold it between the copy and the report.
  typedef struct {
    int socket;
    logic [7:0] flags;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [10:0] len;
    logic [15:0] wnd;
    logic [15:0] ptr;
    logic [15:0] tick;
  } segment_t;

  segment_t sent [$];
  bit builder_on = 1'b1;
  bit builder_pause = 1'b0;                 // hold after the next copy
  bit builder_paused = 1'b0;
  int builder_last = SOCKETS - 1;
  int build_cycles = 12;
  int builder_gap = 1;                      // cycles after a report before the next copy
  logic [15:0] builder_rto = RTO;
  logic [15:0] builder_keepalive = KEEPALIVE;

  initial begin
    segment_t g;
    sock_event_t e;
    int pick;
    forever begin
      @(negedge clk);
      pick = -1;
      if (builder_on) begin
        for (int k = 1; k <= SOCKETS; k++) begin
          int i;
          i = (builder_last + k) % SOCKETS;
          if (pick < 0 && sock_tx_req[i]) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        builder_last = pick;
        g.socket = pick;
        g.flags = sock_tx_flags[pick];
        g.seq = sock_tx_seq[pick];
        g.ack = sock_rcv_nxt[pick];
        g.len = sock_tx_len[pick];
        g.wnd = sock_tx_wnd[pick];
        g.ptr = sock_tx_ptr[pick];
        g.tick = tick_now;
        repeat (build_cycles) @(negedge clk);
        if (builder_pause) begin
          builder_paused = 1'b1;
          while (builder_pause) begin
            @(negedge clk);
          end
          builder_paused = 1'b0;
        end
        sent.push_back(g);
        e = '0;
        e.kind = EV_TX_SENT;
        e.socket = SOCK_W'(pick);
        e.flags = g.flags;
        e.seq = g.seq;
        e.len = {5'd0, g.len};
        e.data = {builder_rto, builder_keepalive};
        ev_builder = e;
        ev_builder_valid = 1'b1;
        #1;
        while (!ev_builder_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        ev_builder_valid = 1'b0;
        repeat (builder_gap) @(negedge clk);
      end
    end
  end

  // Wait for the next segment of a socket, or fail after a number of cycles.
  task automatic next_segment(input int socket, output segment_t g, input int limit = 4000);
    int waited;
    int found;
    waited = 0;
    found = -1;
    while (found < 0 && waited < limit) begin
      foreach (sent[k]) begin
        if (found < 0 && sent[k].socket == socket) begin
          found = k;
        end
      end
      if (found < 0) begin
        @(negedge clk);
        waited++;
      end
    end
    if (found < 0) begin
      $display("FAIL no segment from socket %0d within %0d cycles at %0t", socket, limit, $time);
      errors++;
      g.socket = -1;
      g.flags = '0;
      g.seq = '0;
      g.ack = '0;
      g.len = '0;
      g.wnd = '0;
      g.ptr = '0;
      g.tick = '0;
    end else begin
      g = sent[found];
      sent.delete(found);
    end
  endtask

  task automatic expect_segment(input string what, input int socket, input logic [7:0] flags,
                                input logic [31:0] seq, input logic [10:0] len, output segment_t g);
    next_segment(socket, g);
    expect_value({what, " flags"}, {24'd0, g.flags}, {24'd0, flags});
    expect_value({what, " seq"}, g.seq, seq);
    expect_value({what, " len"}, {21'd0, g.len}, {21'd0, len});
  endtask

  task automatic expect_quiet(input string what, input int socket, input int cycles);
    int count;
    settle(cycles);
    count = 0;
    foreach (sent[k]) begin
      if (sent[k].socket == socket) begin
        count++;
      end
    end
    expect_value({what, ": no segment"}, count, 0);
  endtask

  task automatic expect_state(input string what, input int socket, input logic [3:0] state);
    expect_value({what, " state"}, {28'd0, sock_state[socket]}, {28'd0, state});
  endtask

  // ---------------------------------------------------------------------------
  // CONNECTION HELPERS
  task automatic configure(input int socket, input logic [15:0] port, input logic [31:0] options);
    host_write(socket, SREG_LOCAL_PORT, {16'd0, port});
    host_write(socket, SREG_RX_REGION, {21'd0, 3'd2, 3'd0, 5'(2 * socket)});
    host_write(socket, SREG_TX_REGION, {21'd0, 3'd1, 3'd0, 5'(2 * socket + 1)});
    host_write(socket, SREG_IRQ_MASK, 32'h3F);
    host_write(socket, SREG_OPTIONS, options);
  endtask

  // Passive open to ESTABLISHED; returns our ISS and the peer's next seq.
  task automatic passive_open(input int socket, input logic [15:0] port, input logic [31:0] peer_iss,
                              input logic [15:0] peer_wnd, output logic [31:0] iss);
    segment_t g;
    configure(socket, port, 32'h0000_0030);
    host_command(socket, CMD_LISTEN);
    expect_state("listen", socket, ST_LISTEN);
    peer_segment(socket, F_SYN, peer_iss, 32'd0, peer_wnd, 16'd0, 16'd1000, 16'(5000 + socket));
    expect_state("syn to listener", socket, ST_SYN_RCVD);
    next_segment(socket, g);
    expect_value("syn-ack flags", {24'd0, g.flags}, {24'd0, F_SYN | F_ACK});
    expect_value("syn-ack ack", g.ack, peer_iss + 1);
    iss = g.seq;
    peer_segment(socket, F_ACK, peer_iss + 1, iss + 1, peer_wnd, 16'd0);
    expect_state("handshake done", socket, ST_ESTABLISHED);
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // Each test takes its own socket numbers, folded into the array's size, and
  // leaves them closed with nothing queued.
  function automatic int slot(input int n);
    return n % SOCKETS;
  endfunction

  task automatic cleanup(input int s);
    host_command(s, CMD_ABORT);
    settle(100);
    for (int k = sent.size() - 1; k >= 0; k--) begin
      if (sent[k].socket == s) begin
        sent.delete(k);
      end
    end
    host_write(s, SREG_IRQ, 32'h3F);
    host_write(s, SREG_LOCAL_PORT, 32'd0);
  endtask
  logic [31:0] value;
  logic [31:0] iss;
  logic [31:0] peer;
  segment_t g;
  segment_t g2;

  task automatic test_passive_open_and_data();
    int s;
    s = slot(1);
    $display("test: passive open, data both ways, peer closes first");
    configure(s, 16'd80, 32'h0000_0030);
    host_write(s, SREG_TX_REGION, {21'd0, 3'd3, 3'd0, 5'd20});
    host_command(s, CMD_LISTEN);
    expect_state("listen", s, ST_LISTEN);
    expect_register("status after listen", s, SREG_STATUS, {28'd0, ST_LISTEN});

    // SYN TO THE LISTENER
    peer = 32'hFFFF_FF00;
    peer_segment(s, F_SYN, peer, 32'd0, 16'd4000, 16'd0, 16'd1000, 16'd5555);
    expect_state("syn", s, ST_SYN_RCVD);
    expect_value("remote ip", sock_remote_ip[s], PEER_IP);
    expect_value("remote port", {16'd0, sock_remote_port[s]}, 32'd5555);
    expect_value("rcv_nxt after syn", sock_rcv_nxt[s], peer + 1);
    next_segment(s, g);
    expect_value("syn-ack flags", {24'd0, g.flags}, {24'd0, F_SYN | F_ACK});
    expect_value("syn-ack len", {21'd0, g.len}, 32'd0);
    expect_value("syn-ack window", {16'd0, g.wnd}, 32'd2048);
    iss = g.seq;
    settle();
    expect_register("snd_nxt after syn-ack", s, SREG_SND_NXT, iss + 1);
    expect_true("rtx armed after syn-ack", sock_rtx_armed[s]);

    // THIRD SEGMENT
    peer = peer + 1;
    peer_segment(s, F_ACK, peer, iss + 1, 16'd4000, 16'd0);
    expect_state("established", s, ST_ESTABLISHED);
    expect_register("irq connected", s, SREG_IRQ, 32'h01);
    expect_true("irq line", sock_irq[s]);
    expect_true("rtx disarmed", !sock_rtx_armed[s]);
    host_write(s, SREG_IRQ, 32'h01);
    expect_register("irq cleared", s, SREG_IRQ, 32'h00);

    // DATA FROM THE PEER
    peer_segment(s, F_ACK | F_PSH, peer, iss + 1, 16'd4000, 16'd100);
    expect_value("rcv_nxt after data", sock_rcv_nxt[s], peer + 100);
    expect_value("rx_wr after data", {16'd0, sock_rx_wr_ptr[s]}, 32'd100);
    expect_register("irq received", s, SREG_IRQ, 32'h02);
    expect_segment("ack of data", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("ack number", g.ack, peer + 100);
    expect_value("advertised window", {16'd0, g.wnd}, 32'd1948);
    peer = peer + 100;

    // DUPLICATE AND OUT OF ORDER
    peer_segment(s, F_ACK | F_PSH, peer - 100, iss + 1, 16'd4000, 16'd100);
    expect_value("duplicate not taken", sock_rcv_nxt[s], peer);
    expect_segment("ack of duplicate", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("ack of duplicate number", g.ack, peer);
    peer_segment(s, F_ACK | F_PSH, peer + 50, iss + 1, 16'd4000, 16'd10);
    expect_value("out of order not taken", sock_rcv_nxt[s], peer);
    expect_segment("ack of gap", s, F_ACK, iss + 1, 11'd0, g);
    peer_segment(s, F_ACK, peer + 20000, iss + 1, 16'd4000, 16'd0);
    expect_segment("ack of a bare ACK outside the window", s, F_ACK, iss + 1, 11'd0, g);
    peer_segment(s, F_ACK, peer, iss + 1, 16'd4000, 16'd0);
    expect_quiet("a bare ACK in the window draws nothing", s, 40);

    // HOST READS AND WINDOW UPDATE
    // 2048 bytes of region: fill to 1900 used so the window falls below one MSS.
    peer_segment(s, F_ACK, peer, iss + 1, 16'd4000, 16'd1000);
    expect_segment("ack 1000", s, F_ACK, iss + 1, 11'd0, g);
    peer = peer + 1000;
    peer_segment(s, F_ACK, peer, iss + 1, 16'd4000, 16'd800);
    expect_segment("ack 800", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("window 148", {16'd0, g.wnd}, 32'd148);
    peer = peer + 800;
    host_write(s, SREG_RX_RD_PTR, 32'd500);
    expect_quiet("no update below one MSS", s, 60);
    host_write(s, SREG_RX_RD_PTR, 32'd1900);
    expect_segment("window update", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("window after read", {16'd0, g.wnd}, 32'd2048);

    // DATA TO THE PEER
    host_write(s, SREG_TX_WR_PTR, 32'd300);
    host_command(s, CMD_SEND);
    expect_register("send accepted", s, SREG_STATUS, {28'd0, ST_ESTABLISHED});
    expect_segment("first data", s, F_ACK | F_PSH, iss + 1, 11'd300, g);
    expect_value("first data pointer", {16'd0, g.ptr}, 32'd0);
    peer_segment(s, F_ACK, peer, iss + 301, 16'd4000, 16'd0);
    expect_register("tx ack pointer", s, SREG_TX_ACK_PTR, 32'd300);
    expect_register("irq sent", s, SREG_IRQ, 32'h06);
    expect_true("rtx disarmed when all acked", !sock_rtx_armed[s]);

    // POINTER WRITES OUT OF RANGE ARE IGNORED
    host_write(s, SREG_TX_WR_PTR, 32'd200);
    expect_register("write pointer never moves back", s, SREG_TX_WR_PTR, 32'd300);
    host_write(s, SREG_TX_WR_PTR, 32'd300 + 32'd4097);
    expect_register("write pointer never passes the region", s, SREG_TX_WR_PTR, 32'd300);
    host_write(s, SREG_RX_RD_PTR, 32'd1901);
    expect_register("read pointer never passes the write pointer", s, SREG_RX_RD_PTR, 32'd1900);
    expect_quiet("no segment for ignored writes", s, 40);

    // SEGMENTS LIMITED BY THE PEER'S MSS AND WINDOW
    host_write(s, SREG_TX_WR_PTR, 32'd2800);
    expect_segment("mss segment 1", s, F_ACK | F_PSH, iss + 301, 11'd1000, g);
    expect_segment("mss segment 2", s, F_ACK | F_PSH, iss + 1301, 11'd1000, g);
    expect_value("mss segment 2 pointer", {16'd0, g.ptr}, 32'd1300);
    expect_segment("tail segment", s, F_ACK | F_PSH, iss + 2301, 11'd500, g);
    peer_segment(s, F_ACK, peer, iss + 1301, 16'd500, 16'd0);
    expect_register("partial ack", s, SREG_SND_UNA, iss + 1301);
    expect_true("rtx restarted", sock_rtx_armed[s]);
    peer_segment(s, F_ACK, peer, iss + 2801, 16'd4000, 16'd0);
    expect_register("all acked", s, SREG_TX_ACK_PTR, 32'd2800);

    // THE PEER CLOSES FIRST
    peer_segment(s, F_FIN | F_ACK, peer, iss + 2801, 16'd4000, 16'd0);
    expect_state("close wait", s, ST_CLOSE_WAIT);
    expect_value("rcv_nxt after fin", sock_rcv_nxt[s], peer + 1);
    expect_true("irq peer closed", sock_irq[s]);
    expect_segment("ack of fin", s, F_ACK, iss + 2801, 11'd0, g);
    expect_value("ack of fin number", g.ack, peer + 1);
    host_command(s, CMD_CLOSE);
    expect_state("last ack", s, ST_LAST_ACK);
    expect_segment("our fin", s, F_FIN | F_ACK, iss + 2801, 11'd0, g);
    peer_segment(s, F_ACK, peer + 1, iss + 2802, 16'd4000, 16'd0);
    expect_state("closed after last ack", s, ST_CLOSED);
    expect_register("closed status", s, SREG_STATUS, 32'd0);
    cleanup(s);
  endtask

  task automatic test_active_open_and_close();
    int s;
    s = slot(2);
    $display("test: active open, we close first, TIME_WAIT");
    configure(s, 16'd4321, 32'h0000_0030);
    host_write(s, SREG_REMOTE_IP, PEER_IP);
    host_write(s, SREG_REMOTE_PORT, 32'd80);
    host_command(s, CMD_CONNECT);
    expect_state("arp wait", s, ST_ARP_WAIT);
    expect_true("arp request", sock_arp_req[s]);
    arp_done(s);
    expect_state("syn sent", s, ST_SYN_SENT);
    next_segment(s, g);
    expect_value("syn flags", {24'd0, g.flags}, {24'd0, F_SYN});
    iss = g.seq;
    peer = 32'h1234_0000;

    // A SYN-ACK WITH THE WRONG ACK IS DROPPED, THE RIGHT ONE OPENS
    peer_segment(s, F_SYN | F_ACK, peer, iss + 7, 16'd3000, 16'd0, 16'd400, 16'd80);
    expect_state("bad syn-ack keeps syn_sent", s, ST_SYN_SENT);
    expect_segment("rst answers a bad syn-ack", s, F_RST, iss + 7, 11'd0, g);
    peer_segment(s, F_SYN | F_ACK, peer, iss + 1, 16'd3000, 16'd0, 16'd400, 16'd80);
    expect_state("established", s, ST_ESTABLISHED);
    expect_segment("ack of syn-ack", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("ack of syn-ack number", g.ack, peer + 1);
    peer = peer + 1;

    // PEER MSS LIMITS THE SEGMENT
    host_write(s, SREG_TX_WR_PTR, 32'd1000);
    expect_segment("peer mss segment", s, F_ACK | F_PSH, iss + 1, 11'd400, g);
    expect_segment("peer mss segment 2", s, F_ACK | F_PSH, iss + 401, 11'd400, g);
    expect_segment("peer mss segment 3", s, F_ACK | F_PSH, iss + 801, 11'd200, g);
    peer_segment(s, F_ACK, peer, iss + 1001, 16'd3000, 16'd0);

    // WE CLOSE FIRST
    host_command(s, CMD_CLOSE);
    expect_state("fin wait 1", s, ST_FIN_WAIT_1);
    host_write(s, SREG_TX_WR_PTR, 32'd1010);
    expect_register("no data after CLOSE", s, SREG_TX_WR_PTR, 32'd1000);
    expect_segment("fin", s, F_FIN | F_ACK, iss + 1001, 11'd0, g);
    peer_segment(s, F_ACK, peer, iss + 1002, 16'd3000, 16'd0);
    expect_state("fin wait 2", s, ST_FIN_WAIT_2);
    expect_true("fin wait 2 timer", sock_tw_armed[s]);
    peer_segment(s, F_ACK | F_PSH, peer, iss + 1002, 16'd3000, 16'd20);
    expect_value("data in fin wait 2", {16'd0, sock_rx_wr_ptr[s]}, 32'd20);
    expect_segment("ack in fin wait 2", s, F_ACK, iss + 1002, 11'd0, g);
    peer = peer + 20;
    peer_segment(s, F_FIN | F_ACK, peer, iss + 1002, 16'd3000, 16'd0);
    expect_state("time wait", s, ST_TIME_WAIT);
    expect_segment("ack of fin", s, F_ACK, iss + 1002, 11'd0, g);
    expect_value("ack of fin number", g.ack, peer + 1);

    // RETRANSMITTED FIN IN TIME_WAIT IS ACKNOWLEDGED
    peer_segment(s, F_FIN | F_ACK, peer, iss + 1002, 16'd3000, 16'd0);
    value = {16'd0, tick_now};
    expect_segment("ack of repeated fin", s, F_ACK, iss + 1002, 11'd0, g);
    expect_state("still time wait", s, ST_TIME_WAIT);
    while (sock_state[s] == ST_TIME_WAIT) begin
      @(negedge clk);
    end
    expect_state("time wait over", s, ST_CLOSED);
    expect_true("time wait lasted four timeouts", 16'(tick_now - value[15:0]) >= 4 * RTO - 2
                && 16'(tick_now - value[15:0]) <= 4 * RTO + 16'(SOCKETS / TICK_DIV) + 3);
    expect_value("no irq at the end of time wait", {26'd0, sock_irq[s]}, 32'd1);
    cleanup(s);
  endtask

  task automatic test_retransmission();
    int s;
    logic [15:0] sent_tick [5];
    s = slot(3);
    $display("test: retransmission with backoff and the retry limit");
    passive_open(s, 16'd81, 32'd7000, 16'd5000, iss);
    host_write(s, SREG_OPTIONS, 32'h0000_0030);
    host_write(s, SREG_TX_WR_PTR, 32'd200);
    expect_segment("original", s, F_ACK | F_PSH, iss + 1, 11'd200, g);
    sent_tick[0] = g.tick;
    for (int r = 1; r <= 3; r++) begin
      expect_segment($sformatf("retransmission %0d", r), s, F_ACK | F_PSH, iss + 1, 11'd200, g);
      sent_tick[r] = g.tick;
    end
    expect_true("backoff doubles 1",
                16'(sent_tick[2] - sent_tick[1]) > 16'(sent_tick[1] - sent_tick[0]) + RTO / 2);
    expect_true("backoff doubles 2",
                16'(sent_tick[3] - sent_tick[2]) > 16'(sent_tick[2] - sent_tick[1]) + RTO);
    expect_register("retry count reached", s, SREG_STATUS, {28'd0, ST_ESTABLISHED});
    next_segment(s, g, 20000);
    expect_value("rst after the limit flags", {24'd0, g.flags}, {24'd0, F_RST});
    expect_value("rst seq is snd_nxt", g.seq, iss + 201);
    expect_state("closed by timeout", s, ST_CLOSED);
    expect_register("timeout irq", s, SREG_IRQ, 32'h21);
    expect_quiet("nothing after the rst", s, 300);
    cleanup(s);
  endtask

  task automatic test_ack_resets_backoff();
    int s;
    s = slot(4);
    $display("test: an ACK of new data resets the backoff");
    passive_open(s, 16'd82, 32'd100, 16'd5000, iss);
    host_write(s, SREG_TX_WR_PTR, 32'd100);
    expect_segment("original", s, F_ACK | F_PSH, iss + 1, 11'd100, g);
    expect_segment("retransmission", s, F_ACK | F_PSH, iss + 1, 11'd100, g);
    peer_segment(s, F_ACK, 32'd101, iss + 51, 16'd5000, 16'd0);
    expect_register("partial ack moves snd_una", s, SREG_SND_UNA, iss + 51);
    expect_register("partial ack moves the pointer", s, SREG_TX_ACK_PTR, 32'd50);
    expect_segment("resend from the ack", s, F_ACK | F_PSH, iss + 51, 11'd50, g);
    expect_value("resend pointer", {16'd0, g.ptr}, 32'd50);
    peer_segment(s, F_ACK, 32'd101, iss + 101, 16'd5000, 16'd0);
    expect_true("all acked", !sock_rtx_armed[s]);
    host_command(s, CMD_ABORT);
    expect_segment("abort rst", s, F_RST, iss + 101, 11'd0, g);
    cleanup(s);
  endtask

  task automatic test_zero_window();
    int s;
    int probes;
    s = slot(5);
    $display("test: zero-window probe with a lost window update");
    passive_open(s, 16'd83, 32'd9000, 16'd5000, iss);
    host_write(s, SREG_OPTIONS, 32'h0000_0020);
    host_write(s, SREG_TX_WR_PTR, 32'd100);
    expect_segment("data before the window closes", s, F_ACK | F_PSH, iss + 1, 11'd100, g);
    peer_segment(s, F_ACK, 32'd9001, iss + 101, 16'd0, 16'd0);
    expect_true("probe timer runs", !sock_rtx_armed[s]);
    host_write(s, SREG_TX_WR_PTR, 32'd400);
    expect_true("probe timer armed by new data", sock_rtx_armed[s]);
    expect_quiet("nothing sent into a zero window", s, 40);

    // PROBES, ANSWERED WITH A ZERO WINDOW, NEVER RUN OUT
    for (probes = 0; probes < 4; probes++) begin
      expect_segment($sformatf("probe %0d", probes), s, F_ACK | F_PSH, iss + 101, 11'd1, g);
      peer_segment(s, F_ACK, 32'd9001, iss + 101, 16'd0, 16'd0);
    end
    expect_state("probed past the retry limit", s, ST_ESTABLISHED);

    // THE WINDOW UPDATE IS LOST, THE NEXT PROBE FINDS THE WINDOW OPEN
    expect_segment("probe after lost update", s, F_ACK | F_PSH, iss + 101, 11'd1, g);
    peer_segment(s, F_ACK, 32'd9001, iss + 102, 16'd1000, 16'd0);
    expect_segment("rest of the data", s, F_ACK | F_PSH, iss + 102, 11'd299, g);
    expect_value("rest pointer", {16'd0, g.ptr}, 32'd101);
    peer_segment(s, F_ACK, 32'd9001, iss + 401, 16'd1000, 16'd0);
    expect_register("all data acked", s, SREG_TX_ACK_PTR, 32'd400);
    expect_true("timer stopped", !sock_rtx_armed[s]);
    cleanup(s);
  endtask

  task automatic test_keepalive();
    int s;
    s = slot(6);
    $display("test: keepalive, answered and then unanswered");
    passive_open(s, 16'd84, 32'd300, 16'd5000, iss);
    host_write(s, SREG_OPTIONS, 32'h0000_0021);
    expect_true("keepalive armed", sock_ka_armed[s]);
    expect_segment("keepalive", s, F_ACK, iss, 11'd0, g);
    peer_segment(s, F_ACK, 32'd301, iss + 1, 16'd5000, 16'd0);
    expect_segment("keepalive after the answer", s, F_ACK, iss, 11'd0, g);
    expect_segment("second unanswered keepalive", s, F_ACK, iss, 11'd0, g);
    next_segment(s, g, 20000);
    expect_value("keepalive abort rst", {24'd0, g.flags}, {24'd0, F_RST});
    expect_state("closed by keepalive", s, ST_CLOSED);
    expect_register("keepalive timeout irq", s, SREG_IRQ, 32'h21);
    cleanup(s);
  endtask

  task automatic test_simultaneous_close();
    int s;
    s = slot(7);
    $display("test: both sides close at once");
    passive_open(s, 16'd85, 32'd500, 16'd5000, iss);
    host_command(s, CMD_CLOSE);
    expect_segment("our fin", s, F_FIN | F_ACK, iss + 1, 11'd0, g);
    peer_segment(s, F_FIN | F_ACK, 32'd501, iss + 1, 16'd5000, 16'd0);
    expect_state("closing", s, ST_CLOSING);
    expect_segment("ack of their fin", s, F_ACK, iss + 2, 11'd0, g);
    peer_segment(s, F_ACK, 32'd502, iss + 2, 16'd5000, 16'd0);
    expect_state("time wait", s, ST_TIME_WAIT);
    cleanup(s);
  endtask

  task automatic rst_into(input int s, input logic [31:0] seq, input string what,
                          input logic [3:0] want);
    peer_segment(s, F_RST, seq, 32'd0, 16'd0, 16'd0);
    expect_state(what, s, want);
  endtask

  task automatic test_resets();
    int s;
    s = slot(8);
    $display("test: RST in each state");

    // LISTEN IGNORES A RST
    configure(s, 16'd90, 32'h0000_0030);
    host_command(s, CMD_LISTEN);
    rst_into(s, 32'd1, "listen ignores rst", ST_LISTEN);

    // SYN_RCVD OF A PASSIVE OPEN RETURNS TO LISTEN
    peer_segment(s, F_SYN, 32'd1000, 32'd0, 16'd5000, 16'd0);
    next_segment(s, g);
    peer_segment(s, F_ACK, 32'd1001, g.seq + 9, 16'd5000, 16'd0);
    expect_state("bad ack keeps syn_rcvd", s, ST_SYN_RCVD);
    expect_segment("rst answers a bad ack", s, F_RST, g.seq + 9, 11'd0, g2);
    rst_into(s, 32'd5000, "out-of-window rst ignored", ST_SYN_RCVD);
    rst_into(s, 32'd1001, "syn_rcvd back to listen", ST_LISTEN);
    expect_register("no reset irq for a passive open", s, SREG_IRQ, 32'h00);

    // ESTABLISHED
    peer_segment(s, F_SYN, 32'd1000, 32'd0, 16'd5000, 16'd0);
    next_segment(s, g);
    iss = g.seq;
    peer_segment(s, F_ACK, 32'd1001, iss + 1, 16'd5000, 16'd0);
    expect_state("established", s, ST_ESTABLISHED);
    rst_into(s, 32'd1500, "rst in window but not at rcv_nxt", ST_CLOSED);
    expect_register("reset irq", s, SREG_IRQ, 32'h11);
    host_write(s, SREG_IRQ, 32'h3F);

    // SYN_SENT: ONLY A RST THAT ACKS OUR SYN
    host_write(s, SREG_REMOTE_IP, PEER_IP);
    host_write(s, SREG_REMOTE_PORT, 32'd7);
    host_command(s, CMD_CONNECT);
    arp_done(s);
    next_segment(s, g);
    iss = g.seq;
    peer_segment(s, F_RST, 32'd0, 32'd0, 16'd0, 16'd0);
    expect_state("rst without ack ignored in syn_sent", s, ST_SYN_SENT);
    peer_segment(s, F_RST | F_ACK, 32'd0, iss + 5, 16'd0, 16'd0);
    expect_state("rst with a wrong ack ignored", s, ST_SYN_SENT);
    peer_segment(s, F_RST | F_ACK, 32'd0, iss + 1, 16'd0, 16'd0);
    expect_state("rst acking the syn closes", s, ST_CLOSED);
    expect_quiet("no reply to a rst", s, 40);
    host_write(s, SREG_IRQ, 32'h3F);

    // FIN_WAIT_1, FIN_WAIT_2, CLOSE_WAIT, CLOSING, LAST_ACK, TIME_WAIT
    for (int k = 0; k < 6; k++) begin
      logic [31:0] p;
      logic [3:0] target;
      p = 32'd2000 + 32'(k) * 32'd100;
      host_command(s, CMD_LISTEN);
      peer_segment(s, F_SYN, p, 32'd0, 16'd5000, 16'd0);
      next_segment(s, g);
      iss = g.seq;
      p = p + 1;
      peer_segment(s, F_ACK, p, iss + 1, 16'd5000, 16'd0);
      case (k)
        0: begin
          target = ST_FIN_WAIT_1;
          host_command(s, CMD_CLOSE);
          next_segment(s, g);
        end
        1: begin
          target = ST_FIN_WAIT_2;
          host_command(s, CMD_CLOSE);
          next_segment(s, g);
          peer_segment(s, F_ACK, p, iss + 2, 16'd5000, 16'd0);
        end
        2: begin
          target = ST_CLOSE_WAIT;
          peer_segment(s, F_FIN | F_ACK, p, iss + 1, 16'd5000, 16'd0);
          next_segment(s, g);
          p = p + 1;
        end
        3: begin
          target = ST_CLOSING;
          host_command(s, CMD_CLOSE);
          next_segment(s, g);
          peer_segment(s, F_FIN | F_ACK, p, iss + 1, 16'd5000, 16'd0);
          next_segment(s, g);
          p = p + 1;
        end
        4: begin
          target = ST_LAST_ACK;
          peer_segment(s, F_FIN | F_ACK, p, iss + 1, 16'd5000, 16'd0);
          next_segment(s, g);
          p = p + 1;
          host_command(s, CMD_CLOSE);
          next_segment(s, g);
        end
        default: begin
          target = ST_TIME_WAIT;
          host_command(s, CMD_CLOSE);
          next_segment(s, g);
          peer_segment(s, F_FIN | F_ACK, p, iss + 2, 16'd5000, 16'd0);
          next_segment(s, g);
          p = p + 1;
        end
      endcase
      expect_state($sformatf("reached state %0d", target), s, target);
      rst_into(s, p + 32'd100000, $sformatf("out-of-window rst in state %0d", target), target);
      rst_into(s, p, $sformatf("rst in state %0d", target), ST_CLOSED);
      expect_register($sformatf("reset irq in state %0d", target), s, SREG_IRQ,
                      (k >= 2) ? 32'h19 : 32'h11);
      expect_quiet($sformatf("no reply to a rst in state %0d", target), s, 30);
      host_write(s, SREG_IRQ, 32'h3F);
    end
    cleanup(s);
  endtask

  task automatic test_stale_sent();
    int s;
    s = slot(9);
    $display("test: a stale TX_SENT after a retransmit timeout");
    passive_open(s, 16'd86, 32'd40, 16'd5000, iss);
    host_write(s, SREG_TX_WR_PTR, 32'd100);
    expect_segment("first", s, F_ACK | F_PSH, iss + 1, 11'd100, g);
    host_write(s, SREG_TX_WR_PTR, 32'd150);
    builder_pause = 1'b1;
    while (!builder_paused) begin
      @(negedge clk);
    end
    // The copied descriptor is for seq iss + 101. Let the timer go back.
    while (!(sock_tx_req[s] == 1'b0 && sock_rtx_armed[s] == 1'b0)) begin
      @(negedge clk);
    end
    settle();
    expect_register("snd_nxt went back", s, SREG_SND_NXT, iss + 1);
    builder_pause = 1'b0;
    next_segment(s, g);
    expect_value("stale segment seq", g.seq, iss + 101);
    settle();
    expect_register("stale report changes nothing", s, SREG_SND_NXT, iss + 1);
    expect_segment("resend from snd_una", s, F_ACK | F_PSH, iss + 1, 11'd150, g);
    peer_segment(s, F_ACK, 32'd41, iss + 151, 16'd5000, 16'd0);
    expect_register("acked", s, SREG_TX_ACK_PTR, 32'd150);
    cleanup(s);
  endtask

  task automatic test_refusals();
    int a;
    int b;
    int c;
    int d;
    $display("test: refused commands");
    a = slot(10);
    b = slot(11);
    c = slot(12);
    d = slot(13);
    configure(a, 16'd80, 32'h0000_0030);
    host_command(a, CMD_LISTEN);
    expect_state("listener on a port whose last socket closed", a, ST_LISTEN);
    configure(b, 16'd95, 32'h0000_0030);
    host_command(b, CMD_LISTEN);
    configure(c, 16'd95, 32'h0000_0030);
    host_command(c, CMD_LISTEN);
    expect_state("listen on a taken port refused", c, ST_CLOSED);
    expect_register("refused flag", c, SREG_STATUS, 32'h100);
    host_command(c, CMD_SEND);
    expect_register("send in closed refused", c, SREG_STATUS, 32'h100);

    // CONNECT ON A 4-TUPLE IN USE
    host_write(c, SREG_LOCAL_PORT, 32'd4321);
    host_write(c, SREG_REMOTE_IP, PEER_IP);
    host_write(c, SREG_REMOTE_PORT, 32'd5013);
    host_command(c, CMD_CONNECT);
    expect_state("connect accepted", c, ST_ARP_WAIT);
    rst_into(c, 32'd0, "arp_wait ignores a rst", ST_ARP_WAIT);
    expect_register("refused flag cleared", c, SREG_STATUS, {28'd0, ST_ARP_WAIT});
    host_write(d, SREG_LOCAL_PORT, 32'd4321);
    host_write(d, SREG_REMOTE_IP, PEER_IP);
    host_write(d, SREG_REMOTE_PORT, 32'd5013);
    host_command(d, CMD_CONNECT);
    expect_state("duplicate connect refused", d, ST_CLOSED);
    expect_register("duplicate refused flag", d, SREG_STATUS, 32'h100);
    host_command(c, CMD_CLOSE);
    expect_state("close in arp wait", c, ST_CLOSED);
    host_command(d, CMD_CONNECT);
    expect_state("connect after the other closed", d, ST_ARP_WAIT);
    host_command(d, CMD_ABORT);
    expect_state("abort in arp wait", d, ST_CLOSED);
    expect_quiet("silent abort", d, 30);
    cleanup(a);
    cleanup(b);
    cleanup(c);
    cleanup(d);
  endtask

  task automatic test_ack_race();
    int s;
    s = slot(0);
    $display("test: data arriving while an ACK is being built");
    passive_open(s, 16'd87, 32'd60, 16'd5000, iss);
    builder_pause = 1'b1;
    peer_segment(s, F_ACK, 32'd61, iss + 1, 16'd5000, 16'd10);
    while (!builder_paused) begin
      @(negedge clk);
    end
    peer_segment(s, F_ACK, 32'd71, iss + 1, 16'd5000, 16'd10);
    builder_pause = 1'b0;
    expect_segment("ack of the first", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("first ack number", g.ack, 32'd71);
    expect_segment("ack of the second", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("second ack number", g.ack, 32'd81);
    host_command(s, CMD_ABORT);
    next_segment(s, g);
    cleanup(s);
  endtask

  // A data segment and a TX_WR_PTR write for one socket, offered in the same
  // cycle; each source drops its valid once taken.
  task automatic segment_and_write(input int socket, input logic [31:0] seq, input logic [31:0] ack,
                                   input logic [15:0] len, input logic [31:0] pointer);
    sock_event_t segment;
    sock_event_t write;
    logic parser_done;
    logic host_done;
    segment = '0;
    segment.kind = EV_RX_SEG;
    segment.socket = SOCK_W'(socket);
    segment.flags = F_ACK;
    segment.seq = seq;
    segment.ack = ack;
    segment.wnd = 16'd5000;
    segment.len = len;
    segment.accept = seq == sock_rcv_nxt[socket];
    write = '0;
    write.kind = EV_HOST_WRITE;
    write.socket = SOCK_W'(socket);
    write.reg_addr = SREG_TX_WR_PTR;
    write.data = pointer;
    @(negedge clk);
    ev_parser = segment;
    ev_parser_valid = 1'b1;
    ev_host = write;
    ev_host_valid = 1'b1;
    parser_done = 1'b0;
    host_done = 1'b0;
    while (!(parser_done && host_done)) begin
      #1;
      if (ev_parser_ready) begin
        parser_done = 1'b1;
      end
      if (ev_host_ready) begin
        host_done = 1'b1;
      end
      @(negedge clk);
      if (parser_done) begin
        ev_parser_valid = 1'b0;
      end
      if (host_done) begin
        ev_host_valid = 1'b0;
      end
    end
    settle();
  endtask

  task automatic test_same_cycle();
    int s;
    int t;
    s = slot(11);
    t = slot(12);
    $display("test: events of several sources in one cycle");
    passive_open(s, 16'd88, 32'd800, 16'd5000, iss);
    passive_open(t, 16'd89, 32'd900, 16'd5000, peer);
    segment_and_write(s, 32'd801, iss + 1, 16'd40, 32'd30);
    segment_and_write(t, 32'd901, peer + 1, 16'd10, 32'd20);
    settle();
    expect_value("segment taken beside a host write", {16'd0, sock_rx_wr_ptr[s]}, 32'd40);
    expect_value("second socket's segment taken", {16'd0, sock_rx_wr_ptr[t]}, 32'd10);
    for (int k = 0; k < 2; k++) begin
      logic data_seen;
      logic ack_seen;
      int socket;
      logic [31:0] first;
      logic [31:0] received;
      socket = (k == 0) ? s : t;
      first = (k == 0) ? iss + 1 : peer + 1;
      received = (k == 0) ? 32'd841 : 32'd911;
      data_seen = 1'b0;
      ack_seen = 1'b0;
      for (int n = 0; n < 2 && !(data_seen && ack_seen); n++) begin
        next_segment(socket, g);
        if (g.len != '0) begin
          expect_value("data of the host write", g.seq, first);
          data_seen = 1'b1;
        end
        ack_seen = ack_seen || g.ack == received;
      end
      expect_true("data sent beside the segment", data_seen);
      expect_true("the segment acknowledged", ack_seen);
    end
    peer_segment(s, F_ACK, 32'd841, iss + 31, 16'd5000, 16'd0);
    peer_segment(t, F_ACK, 32'd911, peer + 21, 16'd5000, 16'd0);
    expect_register("first socket's data acknowledged", s, SREG_TX_ACK_PTR, 32'd30);
    expect_register("second socket's data acknowledged", t, SREG_TX_ACK_PTR, 32'd20);
    expect_register("first socket took the segment", s, SREG_RCV_NXT, 32'd841);
    cleanup(s);
    cleanup(t);
  endtask

  task automatic test_syn_ack_after_timeout();
    int s;
    s = slot(14);
    $display("test: the SYN-ACK of the first SYN arrives after its timeout");
    configure(s, 16'd4400, 32'h0000_0030);
    host_write(s, SREG_REMOTE_IP, PEER_IP);
    host_write(s, SREG_REMOTE_PORT, 32'd81);
    host_command(s, CMD_CONNECT);
    arp_done(s);
    expect_segment("first syn", s, F_SYN, sock_tx_seq[s], 11'd0, g);
    iss = g.seq;
    builder_pause = 1'b1;
    while (!builder_paused) begin
      @(negedge clk);
    end
    expect_register("syn timed out", s, SREG_SND_NXT, iss);
    peer_segment(s, F_SYN | F_ACK, 32'd5000, iss + 1, 16'd3000, 16'd0, 16'd1000, 16'd81);
    expect_state("established by the late syn-ack", s, ST_ESTABLISHED);
    expect_register("snd_nxt past the syn", s, SREG_SND_NXT, iss + 1);
    builder_pause = 1'b0;
    expect_segment("the second syn was already copied", s, F_SYN, iss, 11'd0, g);
    expect_segment("ack of the syn-ack", s, F_ACK, iss + 1, 11'd0, g);
    expect_value("ack of the syn-ack number", g.ack, 32'd5001);
    settle(100);
    foreach (sent[k]) begin
      if (sent[k].socket == s) begin
        expect_value("only ACKs follow", {24'd0, sent[k].flags}, {24'd0, F_ACK});
      end
    end
    cleanup(s);
  endtask

  task automatic test_late_ack();
    int s;
    s = slot(15);
    $display("test: an ACK of data sent before a timeout arrives after it");
    passive_open(s, 16'd4500, 32'd70, 16'd5000, iss);
    host_write(s, SREG_TX_WR_PTR, 32'd200);
    expect_segment("data", s, F_ACK | F_PSH, iss + 1, 11'd200, g);
    builder_pause = 1'b1;
    while (!builder_paused) begin
      @(negedge clk);
    end
    expect_register("timeout moved snd_nxt back", s, SREG_SND_NXT, iss + 1);
    peer_segment(s, F_ACK, 32'd71, iss + 151, 16'd5000, 16'd0);
    expect_register("an ack past snd_nxt is ignored", s, SREG_SND_UNA, iss + 1);
    expect_register("snd_nxt stays at the rewind", s, SREG_SND_NXT, iss + 1);
    builder_pause = 1'b0;
    next_segment(s, g);
    expect_value("the copy in the builder was the resend", g.seq, iss + 1);
    settle();
    expect_register("the resend counts", s, SREG_SND_NXT, iss + 201);
    peer_segment(s, F_ACK, 32'd71, iss + 151, 16'd5000, 16'd0);
    expect_register("the same ack now taken", s, SREG_SND_UNA, iss + 151);
    expect_register("pointer follows the ack", s, SREG_TX_ACK_PTR, 32'd150);
    expect_true("timer restarted for the rest", sock_rtx_armed[s]);
    peer_segment(s, F_ACK, 32'd71, iss + 201, 16'd5000, 16'd0);
    expect_true("timer stopped when all is acked", !sock_rtx_armed[s]);

    // AN ACK PAST EVERYTHING SENT IS IGNORED, ITS PAYLOAD TAKEN
    peer_segment(s, F_ACK, 32'd71, iss + 32'd100000, 16'd5000, 16'd10);
    expect_register("ack past everything sent ignored", s, SREG_SND_UNA, iss + 201);
    expect_register("its payload taken", s, SREG_RCV_NXT, 32'd81);
    expect_segment("ack of that payload", s, F_ACK, iss + 201, 11'd0, g);
    expect_value("ack of that payload number", g.ack, 32'd81);

    // FIN ACKED ONLY AFTER A TIMEOUT
    host_command(s, CMD_CLOSE);
    expect_segment("fin", s, F_FIN | F_ACK, iss + 201, 11'd0, g);
    builder_pause = 1'b1;
    while (!builder_paused) begin
      @(negedge clk);
    end
    peer_segment(s, F_ACK, 32'd81, iss + 202, 16'd5000, 16'd0);
    expect_state("ack of a fin sent before the rewind ignored", s, ST_FIN_WAIT_1);
    builder_pause = 1'b0;
    expect_segment("fin resent", s, F_FIN | F_ACK, iss + 201, 11'd0, g);
    peer_segment(s, F_ACK, 32'd81, iss + 202, 16'd5000, 16'd0);
    expect_state("ack of the resent fin", s, ST_FIN_WAIT_2);
    expect_register("all data acked", s, SREG_TX_ACK_PTR, 32'd200);
    expect_register("snd_nxt past the fin", s, SREG_SND_NXT, iss + 202);
    cleanup(s);
  endtask

  task automatic test_sent_after_reopen();
    int s;
    s = slot(16);
    $display("test: a segment sent before an abort and a new LISTEN is reported after them");
    passive_open(s, 16'd4600, 32'd90, 16'd5000, iss);
    builder_pause = 1'b1;
    host_write(s, SREG_TX_WR_PTR, 32'd60);
    while (!builder_paused) begin
      @(negedge clk);
    end
    host_command(s, CMD_ABORT);
    host_command(s, CMD_LISTEN);
    expect_state("listening again", s, ST_LISTEN);
    builder_pause = 1'b0;
    expect_segment("the data copied before the abort", s, F_ACK | F_PSH, iss + 1, 11'd60, g);
    settle();
    expect_register("its report changes nothing in LISTEN", s, SREG_SND_NXT, iss + 1);
    expect_quiet("nothing to send in LISTEN", s, 60);
    cleanup(s);
  endtask

  task automatic test_fin_overtaken();
    int s;
    s = slot(17);
    $display("test: a FIN overtaken by a timeout, and old SYNs in ESTABLISHED");
    passive_open(s, 16'd4700, 32'd3000, 16'd5000, iss);

    // OLD SYNS DRAW AN ACK AND CHANGE NOTHING
    peer_segment(s, F_SYN, 32'd3000, 32'd0, 16'd5000, 16'd0);
    expect_segment("ack of an old syn", s, F_ACK, iss + 1, 11'd0, g);
    peer_segment(s, F_SYN, 32'd3001 + 32'h8000_0000, 32'd0, 16'd5000, 16'd0);
    expect_segment("ack of a syn half the space away", s, F_ACK, iss + 1, 11'd0, g);
    expect_state("old syns change nothing", s, ST_ESTABLISHED);
    expect_value("rcv_nxt kept", sock_rcv_nxt[s], 32'd3001);

    // THE FIN'S REPORT COMES AFTER THE TIMEOUT
    host_write(s, SREG_TX_WR_PTR, 32'd30);
    expect_segment("segment", s, F_ACK | F_PSH, iss + 1, 11'd30, g);
    builder_pause = 1'b1;
    host_command(s, CMD_CLOSE);
    while (!builder_paused) begin
      @(negedge clk);
    end
    while (sock_rtx_armed[s]) begin
      @(negedge clk);
    end
    settle();
    builder_pause = 1'b0;
    expect_segment("the fin copied before the timeout", s, F_FIN | F_ACK, iss + 31, 11'd0, g);
    settle();
    expect_register("its report changes nothing", s, SREG_SND_NXT, iss + 1);
    expect_segment("segment resent", s, F_ACK | F_PSH, iss + 1, 11'd30, g);
    expect_segment("fin resent", s, F_FIN | F_ACK, iss + 31, 11'd0, g);
    peer_segment(s, F_ACK, 32'd3001, iss + 32, 16'd5000, 16'd0);
    expect_state("fin acknowledged", s, ST_FIN_WAIT_2);
    cleanup(s);
  endtask

  // ---------------------------------------------------------------------------
  // STREAMS WITH A FAST BUILDER
  // The builder model copies again two cycles after its report was accepted,
  // the earliest that any builder could, or once the descriptor is rebuilt.
  task automatic fast_builder(input logic on, input int gap = 0);
    if (on) begin
      builder_rto = 16'd2000;
      build_cycles = 4;
      builder_gap = gap;
    end else begin
      builder_rto = RTO;
      build_cycles = 12;
      builder_gap = 1;
    end
  endtask

  task automatic test_long_stream();
    int s;
    int total;
    int acked;
    int segments;
    logic [31:0] next_seq;
    s = slot(18);
    $display("test: a 64 KB stream, the builder back two cycles after each report");
    fast_builder(1'b1);
    passive_open(s, 16'd4800, 32'd100, 16'd16384, iss);
    host_write(s, SREG_TX_REGION, {21'd0, 3'd5, 3'd0, 5'd16});
    total = 65536;
    acked = 0;
    segments = 0;
    next_seq = iss + 1;
    host_write(s, SREG_TX_WR_PTR, 32'd16384);
    while (acked < total && errors == 0) begin
      next_segment(s, g);
      if (g.socket < 0) begin
        break;
      end
      if (g.len == '0) begin
        continue;
      end
      segments++;
      if (g.seq != next_seq) begin
        $display("FAIL stream segment at seq %h, want %h (%0d bytes) at %0t", g.seq, next_seq, g.len, $time);
        errors++;
      end
      next_seq = g.seq + 32'(g.len);
      acked = int'(next_seq - iss - 1);
      peer_segment(s, F_ACK, 32'd101, next_seq, 16'd16384, 16'd0);
      host_write(s, SREG_TX_WR_PTR, 32'((acked + 16384 < total) ? acked + 16384 : total) & 32'hFFFF);
    end
    checks++;
    expect_value("stream acknowledged", next_seq, iss + 1 + 32'(total));
    expect_quiet("nothing after the stream", s, 100);
    $display("stream: %0d segments", segments);
    fast_builder(1'b0);
    cleanup(s);
  endtask

  // End of everything that a socket has sent so far, as the peer sees it.
  function automatic logic [31:0] sent_end(input int socket, input logic [31:0] floor);
    logic [31:0] last;
    last = floor;
    foreach (sent[k]) begin
      if (sent[k].socket == socket && sent[k].len != '0
          && $signed(sent[k].seq + 32'(sent[k].len) - last) > 0) begin
        last = sent[k].seq + 32'(sent[k].len);
      end
    end
    return last;
  endfunction

  // Both ends send at once while the host holds its reads. The builder comes
  // back after a varying pause, so that its copy falls on every cycle around
  // the update of a peer segment. The right edge of the window (ACK plus
  // window) that the socket advertises never moves back.
  task automatic test_two_way();
    int s;
    int taken;
    logic [31:0] right_edge;
    logic [31:0] edge_now;
    logic [31:0] next_seq;
    logic [15:0] read_ptr;
    logic [15:0] size;
    logic [15:0] used;
    sock_event_t e;
    s = slot(19);
    $display("test: data both ways, the builder copying while segments arrive");
    fast_builder(1'b1, 3);
    passive_open(s, 16'd4900, 32'd5000, 16'd60000, iss);
    host_write(s, SREG_TX_REGION, {21'd0, 3'd5, 3'd0, 5'd16});
    host_write(s, SREG_MSS, 32'd100);
    host_write(s, SREG_TX_WR_PTR, 32'd16000);
    peer = 32'd5001;
    read_ptr = '0;
    taken = 0;
    for (int round = 0; round < 48; round++) begin
      // TIMED TO THE BUILDER
      #1;
      while (!(ev_builder_valid && ev_builder_ready && int'(ev_builder.socket) == s)) begin
        @(negedge clk);
        #1;
      end
      builder_gap = 3 + round % 8;

      // PEER SEGMENT
      size = 16'h0200 << sock_rx_size[s];
      used = sock_rx_wr_ptr[s] - sock_rx_rd_ptr[s];
      e = '0;
      e.kind = EV_RX_SEG;
      e.socket = SOCK_W'(s);
      e.flags = F_ACK;
      e.seq = peer;
      e.ack = sent_end(s, iss + 1);
      e.wnd = 16'd60000;
      e.len = 16'd100;
      e.accept = peer == sock_rcv_nxt[s] && 16'd100 <= size - used;
      post_parser(e);
      repeat (2) @(negedge clk);
      if (e.accept) begin
        peer = peer + 32'd100;
        taken++;
      end

      // THE HOST READS ONLY WHEN THE REGION IS NEARLY FULL
      if (16'(sock_rx_wr_ptr[s] - read_ptr) >= 16'd1900) begin
        read_ptr = sock_rx_wr_ptr[s];
        host_write(s, SREG_RX_RD_PTR, {16'd0, read_ptr});
      end
    end
    settle(300);

    // EVERY SEGMENT IN SENDING ORDER
    right_edge = '0;
    next_seq = iss + 1;
    for (int k = 0; k < sent.size(); k++) begin
      if (sent[k].socket == s) begin
        edge_now = sent[k].ack + {16'd0, sent[k].wnd};
        checks++;
        if (right_edge != '0 && $signed(edge_now - right_edge) < 0) begin
          $display("FAIL right edge moved back from %h to %h (ack %h, window %0d) at segment %0d",
                   right_edge, edge_now, sent[k].ack, sent[k].wnd, k);
          errors++;
        end
        if (right_edge == '0 || $signed(edge_now - right_edge) > 0) begin
          right_edge = edge_now;
        end
        if (sent[k].len != '0) begin
          checks++;
          if (sent[k].seq != next_seq) begin
            $display("FAIL two-way segment at seq %h, want %h", sent[k].seq, next_seq);
            errors++;
          end
          next_seq = sent[k].seq + 32'(sent[k].len);
        end
      end
    end
    expect_true("the peer's segments were taken", taken >= 30);
    expect_value("right edge after the last read", right_edge, sock_rcv_nxt[s] + 32'd2048 - 32'(16'(sock_rx_wr_ptr[s] - read_ptr)));
    $display("two-way: %0d peer segments taken, data sent to %0d", taken, int'(next_seq - iss - 1));
    fast_builder(1'b0);
    cleanup(s);
  endtask

  // ---------------------------------------------------------------------------
  // ALL FIVE SOURCES ON ONE SOCKET
  // Every source offers an event for one socket in the same cycle. They are
  // taken in priority order, one every five cycles, since a source waits
  // until the socket's previous update has left the descriptor stages.
  task automatic test_five_sources();
    int s;
    int cycle;
    int taken [5];
    logic [4:0] offered;
    logic [4:0] ready;
    sock_event_t e;
    s = slot(20);
    $display("test: all five sources offer an event for one socket in one cycle");
    passive_open(s, 16'd5100, 32'd700, 16'd5000, iss);
    builder_on = 1'b0;
    settle(40);
    timer_override = 1'b1;

    @(negedge clk);
    e = '0;
    e.kind = EV_RX_SEG;
    e.socket = SOCK_W'(s);
    e.flags = F_ACK;
    e.seq = 32'd701;
    e.ack = iss + 1;
    e.wnd = 16'd4000;
    ev_parser = e;
    e = '0;
    e.kind = EV_TX_SENT;
    e.socket = SOCK_W'(s);
    e.flags = F_ACK;
    e.seq = iss;
    e.data = {RTO, KEEPALIVE};
    ev_builder = e;
    e = '0;
    e.kind = EV_ARP_DONE;
    e.socket = SOCK_W'(s);
    ev_arp = e;
    e = '0;
    e.kind = EV_HOST_WRITE;
    e.socket = SOCK_W'(s);
    e.reg_addr = SREG_IRQ_MASK;
    e.data = 32'h15;
    ev_host = e;
    e = '0;
    e.kind = EV_TIMER_KA;
    e.socket = SOCK_W'(s);
    e.data = {16'd0, 16'h1234};
    forced_timer = e;
    {ev_parser_valid, ev_builder_valid, ev_arp_valid, ev_host_valid, forced_timer_valid} = 5'b11111;
    for (int k = 0; k < 5; k++) begin
      taken[k] = -1;
    end
    cycle = 0;
    while ((ev_parser_valid || ev_builder_valid || ev_arp_valid || ev_host_valid || forced_timer_valid)
           && cycle < 60) begin
      #1;
      offered = {ev_parser_valid, ev_builder_valid, ev_arp_valid, ev_host_valid, forced_timer_valid};
      ready = {ev_parser_ready, ev_builder_ready, ev_arp_ready, ev_host_ready, ev_timer_ready};
      for (int k = 0; k < 5; k++) begin
        if (offered[4 - k] && ready[4 - k]) begin
          taken[k] = cycle;
        end
      end
      @(negedge clk);
      cycle++;
      if (taken[0] == cycle - 1) ev_parser_valid = 1'b0;
      if (taken[1] == cycle - 1) ev_builder_valid = 1'b0;
      if (taken[2] == cycle - 1) ev_arp_valid = 1'b0;
      if (taken[3] == cycle - 1) ev_host_valid = 1'b0;
      if (taken[4] == cycle - 1) forced_timer_valid = 1'b0;
    end
    $display("five sources taken at cycles %0d %0d %0d %0d %0d (parser, builder, ARP, host, timer)",
             taken[0], taken[1], taken[2], taken[3], taken[4]);
    expect_true("the segment is taken after one cycle for its checks", taken[0] == 1);
    for (int k = 1; k < 5; k++) begin
      expect_value($sformatf("source %0d taken five cycles after the one before", k), taken[k], taken[k - 1] + 5);
    end
    timer_override = 1'b0;
    builder_on = 1'b1;
    settle();
    expect_state("the events changed nothing else", s, ST_ESTABLISHED);
    expect_register("the host write applied", s, SREG_IRQ_MASK, 32'h15);
    expect_register("the segment's window applied", s, SREG_PEER_WND, 32'd4000);
    cleanup(s);
  endtask

  // ---------------------------------------------------------------------------
  // RETRANSMIT DEADLINE AGAINST THE TICK
  // A deadline lies exactly the interval after the tick count of the cycle in
  // which the engine applies the report, and it is raised only once the count
  // reaches it. It can therefore pass up to one tick early in time, never more.
  task automatic test_deadline_phase();
    int s;
    int report_cycle;
    int cycle;
    logic [15:0] tick_before;
    logic [15:0] deadline;
    logic [15:0] interval;
    s = slot(21);
    $display("test: retransmit deadlines against the phase of the tick");
    passive_open(s, 16'd5200, 32'd800, 16'd5000, iss);
    host_write(s, SREG_OPTIONS, 32'h0000_0060);
    host_write(s, SREG_TX_WR_PTR, 32'd50);
    for (int r = 0; r < 5; r++) begin
      interval = RTO << r;

      // THE REPORT AND THE LOAD
      build_cycles = 12 + r;
      #1;
      while (!(ev_builder_valid && ev_builder_ready && int'(ev_builder.socket) == s)) begin
        @(negedge clk);
        #1;
      end
      report_cycle = 0;
      tick_before = tick_now;
      @(negedge clk);
      report_cycle++;
      tick_before = tick_now;
      @(negedge clk);
      report_cycle++;
      deadline = sock_rtx_deadline[s];
      expect_true($sformatf("retransmit %0d armed by the report", r), sock_rtx_armed[s]);
      expect_value($sformatf("retransmit %0d deadline from the tick of the report", r),
                   {16'd0, 16'(deadline - tick_before)}, {16'd0, interval});

      // THE EXPIRY
      cycle = report_cycle;
      while (sock_rtx_armed[s] && cycle < 64 * int'(interval) + 200) begin
        @(negedge clk);
        cycle++;
      end
      expect_true($sformatf("retransmit %0d expired", r), !sock_rtx_armed[s]);
      expect_true($sformatf("retransmit %0d not before the tick count reached it", r),
                  $signed(16'(tick_now - deadline)) >= 0);
      expect_true($sformatf("retransmit %0d at most one tick early (%0d cycles)", r, cycle),
                  cycle >= (int'(interval) - 1) * TICK_DIV + 1);
      expect_true($sformatf("retransmit %0d late by at most one scan (%0d cycles)", r, cycle),
                  cycle <= int'(interval) * TICK_DIV + SOCKETS + 8);
    end
    build_cycles = 12;
    cleanup(s);
  endtask

  // ---------------------------------------------------------------------------
  // LONG INTERVALS
  // Deadlines are compared in 16-bit serial arithmetic, so none may be armed
  // more than 7FFF ticks ahead. A keepalive interval of 45,000 and a
  // retransmit field of 12,000 (TIME_WAIT of 48,000) are limited to that.
  function automatic logic [15:0] ahead(input logic [15:0] deadline);
    return 16'(deadline - tick_now);
  endfunction

  function automatic logic near_limit(input logic [15:0] deadline, input logic [15:0] margin);
    return ahead(deadline) <= 16'h7FFF && ahead(deadline) >= 16'h7FFF - margin;
  endfunction

  task automatic test_long_intervals();
    int s;
    int waited;
    logic [15:0] start_tick;
    s = slot(22);
    $display("test: a keepalive interval of 45000 ticks and a retransmit field of 12000");
    builder_rto = 16'd12000;
    builder_keepalive = 16'd45000;
    passive_open(s, 16'd5300, 32'd900, 16'd5000, iss);

    // KEEPALIVE FROM THE OPTIONS WRITE, THE SEGMENT SENT AND THE ANSWER
    host_write(s, SREG_OPTIONS, 32'h0000_0021);
    expect_true("keepalive armed", sock_ka_armed[s]);
    expect_true("keepalive armed 7FFF ahead", near_limit(sock_ka_deadline[s], 16'd2));
    start_tick = tick_now;
    expect_quiet("no keepalive at once", s, 2000);
    expect_state("the socket stays open", s, ST_ESTABLISHED);
    next_segment(s, g, 4 * 32768 + 2000);
    expect_value("keepalive flags", {24'd0, g.flags}, {24'd0, F_ACK});
    expect_true($sformatf("keepalive after 7FFF ticks (%0d)", 16'(g.tick - start_tick)),
                16'(g.tick - start_tick) >= 16'h7FFD && 16'(g.tick - start_tick) <= 16'h8010);
    settle();
    expect_true("keepalive rearmed 7FFF ahead by its report", near_limit(sock_ka_deadline[s], 16'd16));
    peer_segment(s, F_ACK, 32'd901, iss + 1, 16'd5000, 16'd0);
    expect_true("keepalive rearmed 7FFF ahead by the answer", near_limit(sock_ka_deadline[s], 16'd4));

    // RETRANSMIT FIELD BELOW THE LIMIT IS KEPT
    host_write(s, SREG_TX_WR_PTR, 32'd40);
    expect_segment("data", s, F_ACK | F_PSH, iss + 1, 11'd40, g);
    settle();
    expect_true("retransmit armed 12000 ahead", ahead(sock_rtx_deadline[s]) >= 16'd11998
                && ahead(sock_rtx_deadline[s]) <= 16'd12000);
    peer_segment(s, F_ACK, 32'd901, iss + 41, 16'd5000, 16'd0);

    // FOUR TIMEOUTS OF FIN_WAIT_2
    host_command(s, CMD_CLOSE);
    expect_segment("fin", s, F_FIN | F_ACK, iss + 41, 11'd0, g);
    peer_segment(s, F_ACK, 32'd901, iss + 42, 16'd5000, 16'd0);
    expect_state("fin wait 2", s, ST_FIN_WAIT_2);
    expect_true("fin wait 2 timer 7FFF ahead", near_limit(sock_tw_deadline[s], 16'd4));
    settle(2000);
    expect_state("fin wait 2 lasts", s, ST_FIN_WAIT_2);
    builder_rto = RTO;
    builder_keepalive = KEEPALIVE;
    cleanup(s);
  endtask

  // ---------------------------------------------------------------------------
  // SEQUENCE
  // The reset falls after time zero, so the gated banks, whose clocks do not
  // run during reset, see its edge.
  initial begin
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    settle(10);

    // RESET VALUES
    for (int s = 0; s < SOCKETS; s++) begin
      expect_state("after reset", s, ST_CLOSED);
      expect_true("no request after reset", !sock_tx_req[s]);
      expect_true("no irq after reset", !sock_irq[s]);
    end
    // In a four-state run every control output must be known after reset.
    checks++;
    if ((^{sock_state, sock_tx_req, sock_tx_flags, sock_tx_len, sock_rtx_armed, sock_ka_armed,
           sock_tw_armed, sock_arp_req, sock_irq, ev_parser_ready, ev_builder_ready,
           ev_arp_ready, ev_host_ready, ev_timer_ready, ev_timer_valid, tick, tick_now,
           sreg_rd_data}) === 1'bx) begin
      $display("FAIL a control output is unknown after reset");
      errors++;
    end
    expect_register("mss reset", 0, SREG_MSS, 32'd1460);
    expect_register("options reset", 0, SREG_OPTIONS, 32'h80);
    expect_register("socket past the last reads 0", 31, SREG_MSS, 32'd0);

    test_passive_open_and_data();
    test_active_open_and_close();
    test_retransmission();
    test_ack_resets_backoff();
    test_zero_window();
    test_keepalive();
    test_simultaneous_close();
    test_resets();
    test_stale_sent();
    test_refusals();
    test_ack_race();
    test_same_cycle();
    test_syn_ack_after_timeout();
    test_late_ack();
    test_sent_after_reopen();
    test_fin_overtaken();
    test_long_stream();
    test_two_way();
    test_five_sources();
    test_deadline_phase();
    test_long_intervals();

    settle(20);
    $display("socket_array_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("socket_array_tb: 1 passed, 0 failed");
    end else begin
      $display("socket_array_tb: 0 passed, 1 failed");
      $error("socket_array_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("socket_array_tb: 0 passed, 1 failed");
    $error("socket_array_tb timed out");
    $finish;
  end

endmodule
