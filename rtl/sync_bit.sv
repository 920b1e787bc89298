// Two-flop synchroniser for one level signal.
module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,                           // from another clock domain
  output logic q
);

endmodule
