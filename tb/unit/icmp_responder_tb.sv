// Unit test of the ICMP echo responder on stored requests.
`timescale 1ns / 1ps
module icmp_responder_tb;
  import toe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [47:0] local_mac = 48'h02_00_5e_10_20_30;
  logic [31:0] local_ip = 32'hc0a8_0a02;
  logic ready;
  logic valid = 1'b0;
  logic [FRAME_LEN_W-1:0] len = '0;
  logic [47:0] src_mac = '0;
  logic [31:0] src_ip = '0;
  logic [15:0] csum = '0;
  logic iw_valid;
  logic iw_ready = 1'b0;
  logic [SBUF_AW-1:0] iw_addr;
  logic [63:0] iw_data;
  logic [7:0] iw_mask;
  logic tx_req;
  logic [FRAME_LEN_W-1:0] tx_len;
  logic tx_done = 1'b0;
  logic cnt_icmp_reply;

  logic [63:0] sbuf [4096];
  logic [7:0] request[$];
  int errors = 0;
  int replies = 0;
  int counted = 0;
  int cycle = 0;

  always #4 clk = ~clk;

  icmp_responder u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_local_mac  (local_mac),
    .cfg_local_ip   (local_ip),
    .ready          (ready),
    .valid          (valid),
    .len            (len),
    .src_mac        (src_mac),
    .src_ip         (src_ip),
    .csum           (csum),
    .iw_valid       (iw_valid),
    .iw_ready       (iw_ready),
    .iw_addr        (iw_addr),
    .iw_data        (iw_data),
    .iw_mask        (iw_mask),
    .tx_req         (tx_req),
    .tx_len         (tx_len),
    .tx_done        (tx_done),
    .cnt_icmp_reply (cnt_icmp_reply)
  );

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  function automatic logic [15:0] ones_sum(input logic [7:0] f[$], input int from, input int to, input logic [31:0] start);
    logic [31:0] total;
    total = start;
    for (int i = from; i < to; i += 2) total += {16'd0, f[i], (i + 1 < to) ? f[i + 1] : 8'h00};
    while (total[31:16] != 16'd0) total = {16'd0, total[15:0]} + {16'd0, total[31:16]};
    return total[15:0];
  endfunction

  // SOCKET BUFFER MODEL
  always @(posedge clk) begin
    cycle <= cycle + 1;
    iw_ready <= $urandom_range(0, 2) != 0;
    if (iw_valid && iw_ready) begin
      if (iw_addr < ICMP_REGION || iw_addr > ICMP_REGION + 4) fail($sformatf("write at %h outside the headers", iw_addr));
      for (int b = 0; b < 8; b++) begin
        if (iw_mask[b]) sbuf[iw_addr][8 * b +: 8] <= iw_data[8 * b +: 8];
      end
    end
    if (cnt_icmp_reply) counted++;
  end

  // REQUEST AND REPLY
  // The sum of identifier, sequence and data decides the corner cases: a sum of
  // 0xFFFF makes the reply checksum 0x0000.
  task automatic make_request(input int length, input int kind);
    logic [15:0] sum;
    int ip_length;
    request.delete();
    ip_length = length - 14;
    for (int i = 5; i >= 0; i--) request.push_back(local_mac[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) request.push_back(src_mac[8 * i +: 8]);
    request.push_back(8'h08);
    request.push_back(8'h00);
    request.push_back(8'h45);
    request.push_back(8'($urandom));
    request.push_back(8'(ip_length >> 8));
    request.push_back(8'(ip_length));
    request.push_back(8'($urandom));
    request.push_back(8'($urandom));
    request.push_back(8'h40);
    request.push_back(8'h00);
    request.push_back(8'($urandom_range(1, 255)));
    request.push_back(8'd1);
    request.push_back(8'h00);
    request.push_back(8'h00);
    for (int i = 3; i >= 0; i--) request.push_back(src_ip[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) request.push_back(local_ip[8 * i +: 8]);
    request.push_back(8'd8);
    request.push_back(8'd0);
    request.push_back(8'h00);
    request.push_back(8'h00);
    for (int i = 38; i < length; i++) request.push_back(8'($urandom));
    if (kind == 1) begin
      // last two bytes chosen so the data sums to 0xFFFF (even lengths only)
      logic [15:0] rest;
      request[length - 2] = 8'h00;
      request[length - 1] = 8'h00;
      rest = ones_sum(request, 38, length, 32'd0);
      if ((length % 2) == 0) begin
        request[length - 2] = 8'(16'(~rest) >> 8);
        request[length - 1] = 8'(~rest);
      end
    end
    sum = ~ones_sum(request, 14, 34, 32'd0);
    request[24] = sum[15:8];
    request[25] = sum[7:0];
    sum = ~ones_sum(request, 34, length, 32'd0);
    request[36] = sum[15:8];
    request[37] = sum[7:0];
    for (int w = 0; w < 240; w++) sbuf[ICMP_REGION + w] = {$urandom, $urandom};
    for (int i = 0; i < length; i++) sbuf[ICMP_REGION + i / 8][63 - 8 * (i % 8) -: 8] = request[i];
    csum = sum;
  endtask

  task automatic check_reply(input int length);
    logic [7:0] got[$];
    logic [7:0] want[$];
    logic [15:0] sum;
    for (int i = 0; i < length; i++) got.push_back(sbuf[ICMP_REGION + i / 8][63 - 8 * (i % 8) -: 8]);
    for (int i = 0; i < length; i++) want.push_back(request[i]);
    for (int i = 0; i < 6; i++) want[i] = request[6 + i];
    for (int i = 0; i < 6; i++) want[6 + i] = local_mac[47 - 8 * i -: 8];
    want[15] = 8'h00;
    want[18] = 8'h00;
    want[19] = 8'h00;
    want[20] = 8'h00;
    want[21] = 8'h00;
    want[22] = 8'd64;
    want[24] = 8'h00;
    want[25] = 8'h00;
    for (int i = 0; i < 4; i++) want[26 + i] = local_ip[31 - 8 * i -: 8];
    for (int i = 0; i < 4; i++) want[30 + i] = src_ip[31 - 8 * i -: 8];
    want[34] = 8'h00;
    want[36] = 8'h00;
    want[37] = 8'h00;
    sum = ~ones_sum(want, 14, 34, 32'd0);
    want[24] = sum[15:8];
    want[25] = sum[7:0];
    sum = ~ones_sum(want, 34, length, 32'd0);
    want[36] = sum[15:8];
    want[37] = sum[7:0];
    for (int i = 0; i < length; i++) begin
      if (got[i] !== want[i]) begin
        fail($sformatf("reply of %0d bytes: byte %0d is %h, want %h", length, i, got[i], want[i]));
        break;
      end
    end
    if (ones_sum(got, 14, 34, 32'd0) != 16'hffff) fail("IP header checksum");
    if (ones_sum(got, 34, length, 32'd0) != 16'hffff) fail("ICMP checksum");
  endtask

  task automatic offer(input int length, input int kind);
    int wait_cycles;
    wait_cycles = 0;
    while (!ready && wait_cycles < 500) begin
      @(posedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    src_mac = {$urandom, $urandom};
    src_ip = $urandom;
    make_request(length, kind);
    len = FRAME_LEN_W'(length);
    valid = 1'b1;
    @(negedge clk);
    valid = 1'b0;
    wait_cycles = 0;
    while (!tx_req && wait_cycles < 500) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!tx_req) begin
      fail("no transmit request");
      return;
    end
    if (tx_len != len) fail("transmit length");
    if (ready) fail("ready while the reply waits");
    repeat ($urandom_range(0, 40)) @(posedge clk);
    check_reply(length);
    replies++;
    @(negedge clk);
    tx_done = 1'b1;
    @(negedge clk);
    tx_done = 1'b0;
    @(posedge clk);
    if (tx_req) fail("request held after tx_done");
  endtask

  initial begin
    // A short request offered in reset must not trip the interface checks
    valid = 1'b1;
    len = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    valid = 1'b0;
    rst_n = 1'b1;
    @(posedge clk);
    if (!ready || iw_valid || tx_req) fail("not idle after reset");
    if ($isunknown({ready, iw_valid, iw_addr, iw_mask, tx_req, tx_len, cnt_icmp_reply})) fail("control output unknown after reset");

    // DIRECTED CASES
    offer(42, 0);
    offer(43, 0);
    offer(98, 0);
    offer(1514, 0);
    offer(100, 1);
    offer(74, 1);

    // RANDOM REQUESTS
    repeat (150) begin
      offer($urandom_range(42, 1514), $urandom_range(0, 3) == 0 ? 1 : 0);
    end

    repeat (5) @(posedge clk);
    if (counted != replies) fail($sformatf("%0d replies counted for %0d sent", counted, replies));

    if (errors == 0) begin
      $display("icmp_responder_tb: 1 passed, 0 failed (%0d replies)", replies);
    end else begin
      $display("icmp_responder_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("icmp_responder_tb failed");
    end
    $finish;
  end

endmodule
