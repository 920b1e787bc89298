// Glitch-free clock mux: two latch clock gates and an OR, each gate enabled on its own falling edge.
module clk_switch (
  input  logic clk_mii,
  input  logic clk_rmii,
  input  logic rst_n,                       // pin reset, asynchronous
  input  logic test_mode,                   // scan: MII gate open, RMII gate shut
  input  logic sel_mii,                     // clk_sys level
  input  logic sel_rmii,                    // clk_sys level
  output logic clk_out
);

  logic rst_mii_n;
  logic rst_rmii_n;
  logic sel_mii_sync;
  logic sel_rmii_sync;
  logic rmii_enabled_sync;
  logic mii_enabled_sync;
  logic enable_mii;
  logic enable_rmii;
  logic gate_mii;
  logic gate_rmii;
  logic gclk_mii;
  logic gclk_rmii;

  // MII SIDE
  rst_sync_neg u_sync_rst_mii (
    .clk       (clk_mii),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_mii_n)
  );

  sync_bit_neg u_sync_sel_mii (
    .clk   (clk_mii),
    .rst_n (rst_mii_n),
    .d     (sel_mii),
    .q     (sel_mii_sync)
  );

  sync_bit_neg u_sync_rmii_enabled (
    .clk   (clk_mii),
    .rst_n (rst_mii_n),
    .d     (enable_rmii),
    .q     (rmii_enabled_sync)
  );

  // The enable rises only once the other side's enable is seen low.
  always_ff @(negedge clk_mii or negedge rst_mii_n) begin
    if (!rst_mii_n) begin
      enable_mii <= 1'b0;
    end else begin
      enable_mii <= sel_mii_sync & ~rmii_enabled_sync;
    end
  end

  // RMII SIDE
  rst_sync_neg u_sync_rst_rmii (
    .clk       (clk_rmii),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_rmii_n)
  );

  sync_bit_neg u_sync_sel_rmii (
    .clk   (clk_rmii),
    .rst_n (rst_rmii_n),
    .d     (sel_rmii),
    .q     (sel_rmii_sync)
  );

  sync_bit_neg u_sync_mii_enabled (
    .clk   (clk_rmii),
    .rst_n (rst_rmii_n),
    .d     (enable_mii),
    .q     (mii_enabled_sync)
  );

  always_ff @(negedge clk_rmii or negedge rst_rmii_n) begin
    if (!rst_rmii_n) begin
      enable_rmii <= 1'b0;
    end else begin
      enable_rmii <= sel_rmii_sync & ~mii_enabled_sync;
    end
  end

  // GATES AND OR
  // Test mode forces the gate enables, so case analysis on test_mode fixes them.
  assign gate_mii = enable_mii | test_mode;
  assign gate_rmii = enable_rmii & ~test_mode;

  sg13g2_lgcp_1 u_gate_mii (
    .CLK  (clk_mii),
    .GATE (gate_mii),
    .GCLK (gclk_mii)
  );

  sg13g2_lgcp_1 u_gate_rmii (
    .CLK  (clk_rmii),
    .GATE (gate_rmii),
    .GCLK (gclk_rmii)
  );

  sg13g2_or2_1 u_or (
    .A (gclk_mii),
    .B (gclk_rmii),
    .X (clk_out)
  );

endmodule
