// Reset synchroniser released on the falling edge.
module rst_sync_neg (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,                   // scan: pass arst_n straight through
  output logic rst_n
);

  logic sync_q1;
  logic sync_q2;

  always_ff @(negedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // Scan drives every reset from the pin, so the chain flops stay out of it.
  rst_bypass u_reset_bypass (
    .test_mode        (test_mode),
    .test_rst_n       (arst_n),
    .functional_rst_n (sync_q2),
    .rst_n            (rst_n)
  );

endmodule
