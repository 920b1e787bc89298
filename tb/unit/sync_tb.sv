// Unit test of the synchronisers, the reset synchronisers and the clock gate.
`timescale 1ns / 1ps
module sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic d = 1'b0;
  logic q;
  logic q_neg;
  logic arst_n = 1'b0;
  logic test_mode = 1'b0;
  logic srst_n;
  logic srst_neg_n;
  logic en = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int errors = 0;
  int gclk_edges = 0;

  always #5 clk = ~clk;

  sync_bit u_sync (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_bit_neg u_sync_neg (.clk(clk), .rst_n(rst_n), .d(d), .q(q_neg));
  rst_sync u_rst (.clk(clk), .arst_n(arst_n), .test_mode(test_mode), .rst_n(srst_n));
  rst_sync_neg u_rst_neg (.clk(clk), .arst_n(arst_n), .test_mode(test_mode), .rst_n(srst_neg_n));
  clk_gate u_gate (.clk(clk), .en(en), .scan_en(scan_en), .gclk(gclk));

  always @(posedge gclk) gclk_edges++;

  task automatic check(input logic got, input logic want, input string what);
    if (got !== want) begin
      $display("FAIL %s: got %b want %b at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  initial begin
    // SYNC_BIT LATENCY
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    d = 1'b1;
    @(posedge clk);
    #1 check(q, 1'b0, "sync after one edge");
    @(posedge clk);
    #1 check(q, 1'b1, "sync after two edges");
    @(negedge clk);
    #1 check(q_neg, 1'b1, "falling-edge sync after two falling edges");
    rst_n = 1'b0;
    #1 check(q, 1'b0, "sync reset");
    check(q_neg, 1'b0, "falling-edge sync reset");
    rst_n = 1'b1;

    // RESET SYNCHRONISER
    #1 check(srst_n, 1'b0, "rst_sync held");
    check(srst_neg_n, 1'b0, "rst_sync_neg held");
    arst_n = 1'b1;
    @(posedge clk);
    #1 check(srst_n, 1'b0, "rst_sync after one edge");
    @(posedge clk);
    #1 check(srst_n, 1'b1, "rst_sync released after two edges");
    check(srst_neg_n, 1'b0, "rst_sync_neg after one falling edge");
    @(negedge clk);
    #1 check(srst_neg_n, 1'b1, "rst_sync_neg released after two falling edges");
    #2 arst_n = 1'b0;
    #0.1 check(srst_n, 1'b0, "rst_sync asserts at once");
    check(srst_neg_n, 1'b0, "rst_sync_neg asserts at once");
    test_mode = 1'b1;
    arst_n = 1'b1;
    #0.1 check(srst_n, 1'b1, "rst_sync passes arst_n in test mode");
    check(srst_neg_n, 1'b1, "rst_sync_neg passes arst_n in test mode");
    arst_n = 1'b0;
    #0.1 check(srst_n, 1'b0, "rst_sync follows arst_n in test mode");
    check(srst_neg_n, 1'b0, "rst_sync_neg follows arst_n in test mode");
    test_mode = 1'b0;
    arst_n = 1'b1;

    // CLOCK GATE
    @(negedge clk);
    gclk_edges = 0;
    repeat (4) @(posedge clk);
    #1 check(gclk_edges == 0, 1'b1, "gate closed");
    @(negedge clk);
    en = 1'b1;
    repeat (4) @(posedge clk);
    #1 check(gclk_edges == 4, 1'b1, "gate open");
    @(negedge clk);
    en = 1'b0;
    scan_en = 1'b1;
    gclk_edges = 0;
    repeat (3) @(posedge clk);
    #1 check(gclk_edges == 3, 1'b1, "scan enable opens the gate");
    // A gate enable that changes while the clock is high must not cut the pulse.
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    #2 en = 1'b1;
    #1 check(gclk, 1'b0, "enable raised in the high phase waits for the low phase");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
