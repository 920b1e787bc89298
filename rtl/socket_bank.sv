// One socket's flops: its state and its transmit descriptor, each behind its own clock gate.
module socket_bank
  import sock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic state_write,                 // the update engine writes this socket
  input  sock_state_t state_next,
  input  logic descriptor_write,            // the descriptor stages write this socket
  input  sock_descriptor_t descriptor_next,
  output sock_state_t state,
  output sock_descriptor_t descriptor
);

  // CLOCK GATES
  // Every flop of a bank is loaded whenever its clock runs, so the banks need
  // no hold multiplexers. Unchanged fields come back through the engine.
  logic state_clk;
  logic descriptor_clk;

  clk_gate u_state_gate (
    .clk      (clk),
    .en       (state_write),
    .scan_en  (scan_en),
    .gclk     (state_clk)
  );

  clk_gate u_descriptor_gate (
    .clk      (clk),
    .en       (descriptor_write),
    .scan_en  (scan_en),
    .gclk     (descriptor_clk)
  );

  // STATE
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SOCK_RESET;
    end else begin
      state <= state_next;
    end
  end

  // DESCRIPTOR
  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor <= '0;
    end else begin
      descriptor <= descriptor_next;
    end
  end

endmodule
