// Unit test of the RST responder against a byte-level reply model.
`timescale 1ns / 1ps
module rst_responder_tb;
  import toe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [47:0] local_mac = 48'h02_00_5e_10_20_30;
  logic [31:0] local_ip = 32'hc0a8_0a02;
  logic ready;
  logic valid = 1'b0;
  logic [47:0] src_mac = '0;
  logic [31:0] src_ip = '0;
  logic [15:0] src_port = '0;
  logic [15:0] dst_port = '0;
  logic [31:0] seq = '0;
  logic [31:0] ack = '0;
  logic [7:0] flags = '0;
  logic [15:0] len = '0;
  logic rw_valid;
  logic rw_ready = 1'b0;
  logic [SBUF_AW-1:0] rw_addr;
  logic [63:0] rw_data;
  logic [7:0] rw_mask;
  logic tx_req;
  logic [FRAME_LEN_W-1:0] tx_len;
  logic tx_done = 1'b0;
  logic cnt_rst_sent;

  logic [63:0] sbuf [4096];
  logic [7:0] want[$];
  int errors = 0;
  int replies = 0;
  int counted = 0;
  int cycle = 0;

  always #4 clk = ~clk;

  rst_responder u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_local_mac (local_mac),
    .cfg_local_ip  (local_ip),
    .ready         (ready),
    .valid         (valid),
    .src_mac       (src_mac),
    .src_ip        (src_ip),
    .src_port      (src_port),
    .dst_port      (dst_port),
    .seq           (seq),
    .ack           (ack),
    .flags         (flags),
    .len           (len),
    .rw_valid      (rw_valid),
    .rw_ready      (rw_ready),
    .rw_addr       (rw_addr),
    .rw_data       (rw_data),
    .rw_mask       (rw_mask),
    .tx_req        (tx_req),
    .tx_len        (tx_len),
    .tx_done       (tx_done),
    .cnt_rst_sent  (cnt_rst_sent)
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

  // SOCKET BUFFER AND BUILDER MODELS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rw_ready <= $urandom_range(0, 2) != 0;
    if (rw_valid && rw_ready) begin
      if (rw_addr < RST_REGION || rw_addr >= RST_REGION + 7) fail($sformatf("write at %h outside the frame", rw_addr));
      for (int b = 0; b < 8; b++) begin
        if (rw_mask[b]) sbuf[rw_addr][8 * b +: 8] <= rw_data[8 * b +: 8];
      end
    end
    if (cnt_rst_sent) counted++;
  end

  task automatic serve_frame();
    logic [7:0] got[$];
    int wait_cycles;
    wait_cycles = 0;
    while (!tx_req && wait_cycles < 500) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!tx_req) begin
      fail("no transmit request");
      return;
    end
    repeat ($urandom_range(0, 40)) @(posedge clk);
    if (ready) fail("ready while the frame waits");
    if (tx_len != 11'd54) fail("frame length");
    for (int i = 0; i < 54; i++) got.push_back(sbuf[RST_REGION + i / 8][63 - 8 * (i % 8) -: 8]);
    for (int i = 0; i < 54; i++) begin
      if (got[i] !== want[i]) begin
        fail($sformatf("byte %0d is %h, want %h", i, got[i], want[i]));
        break;
      end
    end
    if (ones_sum(got, 14, 34, 32'd0) != 16'hffff) fail("IP header checksum");
    if (ones_sum(got, 34, 54, {16'd0, got[26], got[27]} + {16'd0, got[28], got[29]} + {16'd0, got[30], got[31]}
                 + {16'd0, got[32], got[33]} + 32'd26) != 16'hffff) fail("TCP checksum");
    replies++;
    @(negedge clk);
    tx_done = 1'b1;
    @(negedge clk);
    tx_done = 1'b0;
    @(posedge clk);
    if (tx_req) fail("request held after tx_done");
  endtask

  // REPLY MODEL
  task automatic model_reply();
    logic [31:0] reply_seq;
    logic [31:0] reply_ack;
    logic [7:0] reply_flags;
    logic [15:0] sum;
    if (flags[TCP_ACK]) begin
      reply_seq = ack;
      reply_ack = 32'd0;
      reply_flags = 8'h04;
    end else begin
      reply_seq = 32'd0;
      reply_ack = seq + 32'(len) + 32'(flags[TCP_SYN]) + 32'(flags[TCP_FIN]);
      reply_flags = 8'h14;
    end
    want.delete();
    for (int i = 5; i >= 0; i--) want.push_back(src_mac[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) want.push_back(local_mac[8 * i +: 8]);
    want.push_back(8'h08);
    want.push_back(8'h00);
    want.push_back(8'h45);
    want.push_back(8'h00);
    want.push_back(8'h00);
    want.push_back(8'd40);
    want.push_back(8'h00);
    want.push_back(8'h00);
    want.push_back(8'h40);
    want.push_back(8'h00);
    want.push_back(8'd64);
    want.push_back(8'd6);
    want.push_back(8'h00);
    want.push_back(8'h00);
    for (int i = 3; i >= 0; i--) want.push_back(local_ip[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) want.push_back(src_ip[8 * i +: 8]);
    want.push_back(dst_port[15:8]);
    want.push_back(dst_port[7:0]);
    want.push_back(src_port[15:8]);
    want.push_back(src_port[7:0]);
    for (int i = 3; i >= 0; i--) want.push_back(reply_seq[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) want.push_back(reply_ack[8 * i +: 8]);
    want.push_back(8'h50);
    want.push_back(reply_flags);
    for (int i = 0; i < 6; i++) want.push_back(8'h00);
    sum = ~ones_sum(want, 14, 34, 32'd0);
    want[24] = sum[15:8];
    want[25] = sum[7:0];
    sum = ~ones_sum(want, 34, 54, {16'd0, local_ip[31:16]} + {16'd0, local_ip[15:0]} + {16'd0, src_ip[31:16]}
                    + {16'd0, src_ip[15:0]} + 32'd26);
    want[50] = sum[15:8];
    want[51] = sum[7:0];
  endtask

  task automatic offer(input logic [7:0] segment_flags, input logic [15:0] segment_len);
    int wait_cycles;
    wait_cycles = 0;
    while (!ready && wait_cycles < 500) begin
      @(posedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    src_mac = {$urandom, $urandom};
    src_ip = $urandom;
    src_port = 16'($urandom);
    dst_port = 16'($urandom);
    seq = $urandom;
    ack = $urandom;
    flags = segment_flags;
    len = segment_len;
    valid = 1'b1;
    model_reply();
    @(negedge clk);
    valid = 1'b0;
    src_mac = '0;
    seq = '0;
    ack = '0;
    @(posedge clk);
    if (ready) fail("ready right after a segment was taken");
    serve_frame();
  endtask

  initial begin
    for (int w = 0; w < 4096; w++) sbuf[w] = {$urandom, $urandom};

    // A RST offered in reset must not trip the interface checks
    valid = 1'b1;
    flags = 8'h04;
    repeat (3) @(posedge clk);
    @(negedge clk);
    valid = 1'b0;
    flags = '0;
    rst_n = 1'b1;
    @(posedge clk);
    if (!ready || rw_valid || tx_req) fail("not idle after reset");
    if ($isunknown({ready, rw_valid, rw_addr, rw_mask, tx_req, tx_len, cnt_rst_sent})) fail("control output unknown after reset");

    // DIRECTED CASES
    offer(8'h02, 16'd0);
    offer(8'h10, 16'd100);
    offer(8'h18, 16'd1460);
    offer(8'h01, 16'd0);
    offer(8'h03, 16'd7);
    offer(8'h00, 16'd0);
    offer(8'h11, 16'd9);

    // RANDOM SEGMENTS WITHOUT RST
    repeat (200) begin
      offer(8'($urandom) & 8'hFB, 16'($urandom_range(0, 1460)));
    end

    repeat (5) @(posedge clk);
    if (counted != replies) fail($sformatf("%0d resets counted for %0d sent", counted, replies));

    if (errors == 0) begin
      $display("rst_responder_tb: 1 passed, 0 failed (%0d resets)", replies);
    end else begin
      $display("rst_responder_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("rst_responder_tb failed");
    end
    $finish;
  end

endmodule
