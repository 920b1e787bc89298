// One's-complement sum of 16-bit terms with an end-around carry, one term a cycle.
module tx_checksum (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,                       // start a new sum; takes no term
  input  logic add,
  input  logic [15:0] term,
  output logic [15:0] sum,
  output logic carry                        // a carry still to fold in
);

  // The carry of one add is taken in by the next, so two adds of zero after
  // the last term leave the folded sum with carry low.
  logic [16:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (clear) begin
      total <= '0;
    end else if (add) begin
      total <= {1'b0, total[15:0]} + {1'b0, term} + {16'd0, total[16]};
    end
  end

  assign sum = total[15:0];
  assign carry = total[16];

endmodule
