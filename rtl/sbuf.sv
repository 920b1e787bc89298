// Socket buffer of eight 512x64 SRAMs with a registered access slice beside each.
module sbuf
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic q_valid,
  input  logic q_write,
  input  logic [SBUF_AW-1:0] q_addr,
  input  logic [63:0] q_data,
  input  logic [7:0] q_mask,
  input  logic q_tag,
  output logic r_valid,                     // fixed latency after q_valid
  output logic r_tag,
  output logic [63:0] r_data
);

endmodule
