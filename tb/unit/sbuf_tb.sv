// Unit bench of the socket-buffer arbiter and the socket buffer: order, fairness, latency and read-after-write.
`timescale 1ns / 10ps
module sbuf_tb;
  import toe_pkg::*;

  parameter int SOCKETS = 16;
  localparam int NCHAN = SOCKETS + 4;
  localparam int LATENCY = 7;               // acceptance to read data, one repeater stage
  localparam int CLIENTS = 6;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // CLIENTS: parser, builder, ARP, ICMP, RST, host
  logic [CLIENTS-1:0] valid = '0;
  logic [CLIENTS-1:0] ready;
  logic [CLIENTS-1:0] write;
  logic [CLIENTS-1:0][CHAN_W-1:0] chan;
  logic [CLIENTS-1:0][SBUF_AW-1:0] addr;
  logic [CLIENTS-1:0][63:0] data;
  logic [CLIENTS-1:0][7:0] mask;
  logic br_rvalid;
  logic hw_rvalid;
  logic [63:0] rdata;
  logic q_valid;
  logic q_write;
  logic [SBUF_AW-1:0] q_addr;
  logic [63:0] q_data;
  logic [7:0] q_mask;
  logic q_tag;
  logic r_valid;
  logic r_tag;
  logic [63:0] r_data;

  sbuf_arbiter #(
    .SOCKETS (SOCKETS)
  ) u_arbiter (
    .clk       (clk),
    .rst_n     (rst_n),
    .pw_valid  (valid[0]),
    .pw_ready  (ready[0]),
    .pw_chan   (chan[0]),
    .pw_addr   (addr[0]),
    .pw_data   (data[0]),
    .pw_mask   (mask[0]),
    .br_valid  (valid[1]),
    .br_ready  (ready[1]),
    .br_chan   (chan[1]),
    .br_addr   (addr[1]),
    .br_rvalid (br_rvalid),
    .aw_valid  (valid[2]),
    .aw_ready  (ready[2]),
    .aw_addr   (addr[2]),
    .aw_data   (data[2]),
    .aw_mask   (mask[2]),
    .iw_valid  (valid[3]),
    .iw_ready  (ready[3]),
    .iw_addr   (addr[3]),
    .iw_data   (data[3]),
    .iw_mask   (mask[3]),
    .rw_valid  (valid[4]),
    .rw_ready  (ready[4]),
    .rw_addr   (addr[4]),
    .rw_data   (data[4]),
    .rw_mask   (mask[4]),
    .hw_valid  (valid[5]),
    .hw_ready  (ready[5]),
    .hw_write  (write[5]),
    .hw_addr   (addr[5]),
    .hw_data   (data[5]),
    .hw_mask   (mask[5]),
    .hw_rvalid (hw_rvalid),
    .rdata     (rdata),
    .q_valid   (q_valid),
    .q_write   (q_write),
    .q_addr    (q_addr),
    .q_data    (q_data),
    .q_mask    (q_mask),
    .q_tag     (q_tag),
    .r_valid   (r_valid),
    .r_tag     (r_tag),
    .r_data    (r_data)
  );

  sbuf u_sbuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .q_valid (q_valid),
    .q_write (q_write),
    .q_addr  (q_addr),
    .q_data  (q_data),
    .q_mask  (q_mask),
    .q_tag   (q_tag),
    .r_valid (r_valid),
    .r_tag   (r_tag),
    .r_data  (r_data)
  );

  // Only the builder reads, the host reads or writes, every other client writes.
  assign write[0] = 1'b1;
  assign write[1] = 1'b0;
  assign write[2] = 1'b1;
  assign write[3] = 1'b1;
  assign write[4] = 1'b1;

  // REFERENCE
  // Accepted accesses apply in acceptance order; a read expects the model's
  // word LATENCY cycles later.
  logic [63:0] model[4096];
  logic [63:0] expect_data[$];
  logic expect_tag[$];
  int expect_cycle[$];
  int cycle = 0;
  int wait_now[CLIENTS];
  int wait_max[CLIENTS];
  int grants[CLIENTS];
  int grant_chan[$];
  int grant_client[$];

  function automatic logic [63:0] merge(input logic [63:0] old_value, input logic [63:0] value, input logic [7:0] bytes);
    logic [63:0] result;
    result = old_value;
    for (int b = 0; b < 8; b++) begin
      if (bytes[b]) result[8*b +: 8] = value[8*b +: 8];
    end
    return result;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int i = 0; i < CLIENTS; i++) begin
        if (valid[i] && ready[i]) begin
          grants[i]++;
          grant_chan.push_back(chan[i]);
          grant_client.push_back(i);
          if (write[i]) begin
            model[addr[i]] = merge(model[addr[i]], data[i], mask[i]);
          end else begin
            expect_data.push_back(model[addr[i]]);
            expect_tag.push_back(i == 5);
            expect_cycle.push_back(cycle + LATENCY);
          end
        end
        if (valid[i] && !ready[i]) begin
          wait_now[i]++;
          if (wait_now[i] > wait_max[i]) wait_max[i] = wait_now[i];
        end else begin
          wait_now[i] = 0;
        end
      end
      if (r_valid) begin
        if (expect_data.size() == 0) begin
          check(0, "read data with no read outstanding");
        end else begin
          check(expect_cycle[0] == cycle, $sformatf("read data at cycle %0d, due %0d", cycle, expect_cycle[0]));
          check(r_data == expect_data[0], $sformatf("read data %h, expected %h", r_data, expect_data[0]));
          check(r_tag == expect_tag[0], "read tag");
          check(br_rvalid == !expect_tag[0] && hw_rvalid == expect_tag[0], "read valid split");
          void'(expect_data.pop_front());
          void'(expect_tag.pop_front());
          void'(expect_cycle.pop_front());
        end
      end
    end
  end

  // DIRECTED DRIVER
  logic directed = 1'b0;

  always @(posedge clk) begin
    if (directed) begin
      for (int i = 0; i < CLIENTS; i++) begin
        if (valid[i] && ready[i]) valid[i] <= 1'b0;
      end
    end
  end

  // CLIENT DRIVERS
  // A client holds its request until it is taken, then draws a new one.
  logic random_on = 1'b0;
  int rate = 50;

  function automatic logic [SBUF_AW-1:0] random_addr();
    return SBUF_AW'($urandom_range(0, 63) * 64 + $urandom_range(0, 3));
  endfunction

  always @(posedge clk) begin
    if (random_on) begin
      for (int i = 0; i < CLIENTS; i++) begin
        if (!valid[i] || ready[i]) begin
          valid[i] <= ($urandom_range(0, 99) < rate);
          addr[i] <= random_addr();
          data[i] <= {$urandom, $urandom};
          mask[i] <= (i == 0 || i == 5) ? 8'($urandom) : 8'hFF;
          if (i == 0) chan[i] <= CHAN_W'($urandom_range(0, SOCKETS - 1));
          if (i == 1) chan[i] <= CHAN_W'($urandom_range(0, SOCKETS - 1));
          if (i == 5) write[5] <= $urandom_range(0, 1);
        end
      end
    end
  end

  initial begin
    for (int i = 0; i < 4096; i++) model[i] = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      wait_now[i] = 0;
      wait_max[i] = 0;
      grants[i] = 0;
    end
    chan[2] = CHAN_W'(SOCKETS + CHAN_ARP);
    chan[3] = CHAN_W'(SOCKETS + CHAN_ICMP);
    chan[4] = CHAN_W'(SOCKETS + CHAN_RST);
    chan[5] = CHAN_W'(SOCKETS + CHAN_HOST);
    chan[0] = '0;
    chan[1] = '0;
    write[5] = 1'b1;

    // Fill all 32 KB so that every later read has a defined value
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    check(!$isunknown({ready, q_valid, q_write, q_tag, r_valid, r_tag, br_rvalid, hw_rvalid}),
          "control output unknown after reset");
    for (int w = 0; w < 4096; w++) begin
      valid[5] <= 1'b1;
      addr[5] <= SBUF_AW'(w);
      data[5] <= {20'(w), 44'hA5A5_0000_000};
      mask[5] <= 8'hFF;
      @(posedge clk);
      while (!ready[5]) @(posedge clk);
    end
    valid[5] <= 1'b0;
    repeat (10) @(posedge clk);
    for (int w = 0; w < 4096; w++) begin
      check(model[w] == {20'(w), 44'hA5A5_0000_000}, "fill in the model");
    end

    // DIRECTED ORDER
    // Every client at once, the parser and the builder in channel 2, after
    // the host's channel was granted last: the parser first, then the
    // responders and the host in channel order, and the builder only in the
    // next round because its channel was served in this one.
    grant_chan = {};
    grant_client = {};
    @(posedge clk);
    chan[0] <= CHAN_W'(2);
    chan[1] <= CHAN_W'(2);
    write[5] <= 1'b0;
    for (int i = 0; i < CLIENTS; i++) begin
      addr[i] <= SBUF_AW'(i);
      data[i] <= '0;
      mask[i] <= '0;
    end
    valid <= '1;
    directed = 1'b1;
    repeat (20) @(posedge clk);
    directed = 1'b0;
    check(grant_client.size() == CLIENTS, $sformatf("%0d grants in the directed case", grant_client.size()));
    if (grant_client.size() == CLIENTS) begin
      check(grant_client[0] == 0 && grant_client[1] == 2 && grant_client[2] == 3 && grant_client[3] == 4
            && grant_client[4] == 5 && grant_client[5] == 1,
            $sformatf("directed grant order %0d %0d %0d %0d %0d %0d", grant_client[0], grant_client[1],
                      grant_client[2], grant_client[3], grant_client[4], grant_client[5]));
    end

    // RANDOM TRAFFIC, LIGHT AND SATURATED
    for (int i = 0; i < CLIENTS; i++) wait_max[i] = 0;
    random_on = 1'b1;
    rate = 30;
    repeat (20000) @(posedge clk);
    rate = 100;
    repeat (20000) @(posedge clk);
    random_on = 1'b0;
    valid <= '0;
    repeat (20) @(posedge clk);
    check(expect_data.size() == 0, "every read returned");
    // The responders and the host own their channels, so each waits less
    // than one round. The parser and builder may share a socket channel,
    // where the parser goes first.
    for (int i = 2; i < CLIENTS; i++) begin
      check(wait_max[i] < NCHAN, $sformatf("client %0d waited %0d cycles, a round is %0d", i, wait_max[i], NCHAN));
    end
    $display("SOCKETS %0d: longest waits %0d %0d %0d %0d %0d %0d cycles, grants %0d %0d %0d %0d %0d %0d",
             SOCKETS, wait_max[0], wait_max[1], wait_max[2], wait_max[3], wait_max[4], wait_max[5],
             grants[0], grants[1], grants[2], grants[3], grants[4], grants[5]);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
