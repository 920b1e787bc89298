// Ones' complement sum of 16-bit words, two per cycle, folded to 16 bits.
module rx_csum (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic add,
  input  logic [31:0] word,                 // two halfwords, bytes not summed already zero
  output logic [15:0] sum                   // valid six cycles after the last add
);

  logic [31:0] word_q;
  logic [16:0] pair;
  logic [15:0] low;
  logic low_carry;
  logic pair_carry;
  logic [9:0] carries;                      // carries out of bit 15, worth 1 each
  logic [16:0] low_sum;
  logic [16:0] fold;

  // INPUT, PAIR, THEN RUNNING SUM
  // The running sum keeps 16 bits and counts its carries apart, so that no
  // adder is wider than 17 bits. A carry out of bit 15 is worth 1 in ones'
  // complement, and the count is added back when folding.
  assign low_sum = {1'b0, low} + {1'b0, pair[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      pair <= '0;
      low <= '0;
      low_carry <= 1'b0;
      pair_carry <= 1'b0;
      carries <= '0;
    end else if (clear) begin
      word_q <= '0;
      pair <= '0;
      low <= '0;
      low_carry <= 1'b0;
      pair_carry <= 1'b0;
      carries <= '0;
    end else begin
      word_q <= add ? word : '0;
      pair <= {1'b0, word_q[31:16]} + {1'b0, word_q[15:0]};
      low <= low_sum[15:0];
      low_carry <= low_sum[16];
      pair_carry <= pair[16];
      carries <= carries + {9'd0, low_carry} + {9'd0, pair_carry};
    end
  end

  // FOLD
  // The second fold cannot carry again, because after a carry the low half
  // holds at most 1022.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold <= '0;
      sum <= '0;
    end else begin
      fold <= {1'b0, low} + {7'd0, carries};
      sum <= fold[15:0] + {15'd0, fold[16]};
    end
  end

endmodule
