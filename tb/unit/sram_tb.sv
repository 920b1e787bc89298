// Unit test of the three SRAM wrappers on the kit's functional models.
`timescale 1ns / 1ps
module sram_tb;

  logic clk = 1'b0;
  logic clk_b = 1'b0;
  int errors = 0;

  always #4 clk = ~clk;
  always #7 clk_b = ~clk_b;

  // 512x64 and 64x64
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [8:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [7:0] wmask = '0;
  logic [63:0] rdata_big;
  logic [63:0] rdata_small;

  sram_1p_512x64 u_big (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .wmask(wmask), .rdata(rdata_big));
  sram_1p_64x64 u_small (.clk(clk), .ce(ce), .we(we), .addr(addr[5:0]), .wdata(wdata), .wmask(wmask), .rdata(rdata_small));

  // 512x32 TWO-PORT
  logic a_we = 1'b0;
  logic [8:0] a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic b_re = 1'b0;
  logic [8:0] b_addr = '0;
  logic [31:0] b_rdata;

  sram_2p_512x32 u_two (.a_clk(clk), .a_we(a_we), .a_addr(a_addr), .a_wdata(a_wdata),
                        .b_clk(clk_b), .b_re(b_re), .b_addr(b_addr), .b_rdata(b_rdata));

  function automatic logic [63:0] pattern(input int a);
    return {a[15:0] ^ 16'hA5C3, ~a[15:0], a[15:0] * 16'd3, a[15:0] + 16'h1234};
  endfunction

  task automatic write1p(input int a, input logic [63:0] data, input logic [7:0] mask);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = 9'(a);
    wdata = data;
    wmask = mask;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic read1p(input int a, output logic [63:0] word_big, output logic [63:0] word_small);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b0;
    addr = 9'(a);
    @(negedge clk);
    ce = 1'b0;
    word_big = rdata_big;
    word_small = rdata_small;
  endtask

  initial begin
    logic [63:0] word_big;
    logic [63:0] word_small;
    logic [63:0] wanted;

    // SINGLE-PORT FULL WORDS
    for (int a = 0; a < 64; a++) write1p(a, pattern(a), 8'hFF);
    for (int a = 0; a < 64; a++) begin
      read1p(a, word_big, word_small);
      if (word_big !== pattern(a) || word_small !== pattern(a)) begin
        $display("FAIL 1p read %0d: %h %h", a, word_big, word_small);
        errors++;
      end
    end

    // BYTE MASK, MASK BIT 7 IS THE FIRST BYTE
    write1p(5, 64'hFFEE_DDCC_BBAA_9988, 8'b1000_0011);
    read1p(5, word_big, word_small);
    wanted = pattern(5);
    wanted[63:56] = 8'hFF;
    wanted[15:0] = 16'h9988;
    if (word_big !== wanted || word_small !== wanted) begin
      $display("FAIL mask: %h %h want %h", word_big, word_small, wanted);
      errors++;
    end

    // A WRITE KEEPS THE LAST READ DATA
    write1p(6, 64'h0, 8'hFF);
    if (rdata_big !== wanted) begin
      $display("FAIL write changed DOUT: %h", rdata_big);
      errors++;
    end

    // TWO-PORT ACROSS CLOCKS
    for (int a = 0; a < 512; a += 37) begin
      @(negedge clk);
      a_we = 1'b1;
      a_addr = 9'(a);
      a_wdata = pattern(a)[31:0];
    end
    @(negedge clk);
    a_we = 1'b0;
    for (int a = 0; a < 512; a += 37) begin
      @(negedge clk_b);
      b_re = 1'b1;
      b_addr = 9'(a);
      @(negedge clk_b);
      b_re = 1'b0;
      if (b_rdata !== pattern(a)[31:0]) begin
        $display("FAIL 2p read %0d: %h", a, b_rdata);
        errors++;
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
