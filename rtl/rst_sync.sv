// Reset synchroniser, asynchronous assertion and synchronous release.
module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,                   // scan: pass arst_n straight through
  output logic rst_n
);

endmodule
