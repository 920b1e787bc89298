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
  assign rst_n = test_mode ? arst_n : sync_q2;

endmodule
