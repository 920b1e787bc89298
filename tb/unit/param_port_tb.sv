// Unit bench of the parameter RAM port: fixed priority, byte masks and read latency.
`timescale 1ns / 10ps
module param_port_tb;
  import toe_pkg::*;

  localparam int LATENCY = 3;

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

  // CLIENTS: host, parser, ARP unit, builder
  logic [3:0] valid = '0;
  logic [3:0] ready;
  logic host_write = 1'b0;
  logic [3:0][PARAM_AW-1:0] addr;
  logic [3:0][63:0] data;
  logic [3:0][7:0] mask;
  logic pb_rvalid;
  logic ph_rvalid;
  logic [63:0] rdata;
  logic ram_ce;
  logic ram_we;
  logic [PARAM_AW-1:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [7:0] ram_wmask;
  logic [63:0] ram_rdata;

  param_port dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pp_valid  (valid[1]),
    .pp_ready  (ready[1]),
    .pp_addr   (addr[1]),
    .pp_data   (data[1]),
    .pp_mask   (mask[1]),
    .pa_valid  (valid[2]),
    .pa_ready  (ready[2]),
    .pa_addr   (addr[2]),
    .pa_data   (data[2]),
    .pa_mask   (mask[2]),
    .pb_valid  (valid[3]),
    .pb_ready  (ready[3]),
    .pb_addr   (addr[3]),
    .pb_rvalid (pb_rvalid),
    .ph_valid  (valid[0]),
    .ph_ready  (ready[0]),
    .ph_write  (host_write),
    .ph_addr   (addr[0]),
    .ph_data   (data[0]),
    .ph_mask   (mask[0]),
    .ph_rvalid (ph_rvalid),
    .rdata     (rdata),
    .ram_ce    (ram_ce),
    .ram_we    (ram_we),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_wmask (ram_wmask),
    .ram_rdata (ram_rdata)
  );

  sram_1p_64x64 u_params (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .wmask (ram_wmask),
    .rdata (ram_rdata)
  );

  // REFERENCE
  logic [63:0] model[64];
  logic [63:0] expect_data[$];
  logic expect_host[$];
  int expect_cycle[$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      check($countones(ready) <= 1, "one grant a cycle");
      for (int i = 0; i < 4; i++) begin
        if (ready[i]) begin
          check(valid[i], "ready without valid");
          for (int j = 0; j < i; j++) check(!valid[j], $sformatf("client %0d granted over client %0d", i, j));
          if (i == 1 || i == 2 || (i == 0 && host_write)) begin
            for (int b = 0; b < 8; b++) begin
              if (mask[i][b]) model[addr[i]][8*b +: 8] = data[i][8*b +: 8];
            end
          end else begin
            expect_data.push_back(model[addr[i]]);
            expect_host.push_back(i == 0);
            expect_cycle.push_back(cycle + LATENCY);
          end
        end
      end
      if (ph_rvalid || pb_rvalid) begin
        check(expect_data.size() > 0, "read data with no read outstanding");
        if (expect_data.size() > 0) begin
          check(!(ph_rvalid && pb_rvalid), "one return a cycle");
          check(ph_rvalid == expect_host[0], "return goes to the reader");
          check(expect_cycle[0] == cycle, $sformatf("read returned at %0d, due %0d", cycle, expect_cycle[0]));
          check(rdata == expect_data[0], $sformatf("read %h, expected %h", rdata, expect_data[0]));
          void'(expect_data.pop_front());
          void'(expect_host.pop_front());
          void'(expect_cycle.pop_front());
        end
      end
    end
  end

  // RANDOM CLIENTS
  logic running = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      for (int i = 0; i < 4; i++) begin
        if (!valid[i] || ready[i]) begin
          valid[i] <= ($urandom_range(0, 99) < 40);
          addr[i] <= PARAM_AW'($urandom_range(0, 15));
          data[i] <= {$urandom, $urandom};
          mask[i] <= 8'($urandom);
          if (i == 0) host_write <= $urandom_range(0, 1);
        end
      end
    end
  end

  initial begin
    // The RAM is not reset, so the bench writes every word first.
    for (int w = 0; w < 64; w++) begin
      u_params.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = {32'(w), 32'hCAFE0000};
      model[w] = {32'(w), 32'hCAFE0000};
    end
    repeat (2) @(posedge clk);
    check(!$isunknown({ready, ram_ce, ram_we, ph_rvalid, pb_rvalid}), "control output unknown after reset");
    rst_n <= 1'b1;
    running <= 1'b1;
    repeat (20000) @(posedge clk);
    running <= 1'b0;
    @(posedge clk);
    valid <= '0;
    repeat (10) @(posedge clk);
    check(expect_data.size() == 0, "every read returned");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
