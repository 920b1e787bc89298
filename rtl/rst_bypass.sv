// Test-mode reset bypass, one sg13g2_mux2_1.
module rst_bypass (
  input  logic test_mode,
  input  logic test_rst_n,                  // taken in test mode
  input  logic functional_rst_n,            // taken in mii and rmii
  output logic rst_n
);

  // The choice is one kit cell, because a mux built of gates keeps a consensus
  // term that lets test_rst_n reach rst_n in the functional modes.
  sg13g2_mux2_1 u_mux (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
