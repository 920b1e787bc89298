// Round-robin arbiter granting one socket-buffer access a cycle over SOCKETS plus four channels.
module sbuf_arbiter
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  // PARSER WRITES, FIRST IN ITS CHANNEL
  input  logic pw_valid,
  output logic pw_ready,
  input  logic [CHAN_W-1:0] pw_chan,
  input  logic [SBUF_AW-1:0] pw_addr,
  input  logic [63:0] pw_data,
  input  logic [7:0] pw_mask,
  // BUILDER READS, LAST IN ITS CHANNEL
  input  logic br_valid,
  output logic br_ready,
  input  logic [CHAN_W-1:0] br_chan,
  input  logic [SBUF_AW-1:0] br_addr,
  output logic br_rvalid,
  // RESPONDER WRITES
  input  logic aw_valid,
  output logic aw_ready,
  input  logic [SBUF_AW-1:0] aw_addr,
  input  logic [63:0] aw_data,
  input  logic [7:0] aw_mask,
  input  logic iw_valid,
  output logic iw_ready,
  input  logic [SBUF_AW-1:0] iw_addr,
  input  logic [63:0] iw_data,
  input  logic [7:0] iw_mask,
  input  logic rw_valid,
  output logic rw_ready,
  input  logic [SBUF_AW-1:0] rw_addr,
  input  logic [63:0] rw_data,
  input  logic [7:0] rw_mask,
  // HOST
  input  logic hw_valid,
  output logic hw_ready,
  input  logic hw_write,
  input  logic [SBUF_AW-1:0] hw_addr,
  input  logic [63:0] hw_data,
  input  logic [7:0] hw_mask,
  output logic hw_rvalid,
  output logic [63:0] rdata,                // with br_rvalid or hw_rvalid
  // ACCESS PIPELINE
  output logic q_valid,
  output logic q_write,
  output logic [SBUF_AW-1:0] q_addr,
  output logic [63:0] q_data,
  output logic [7:0] q_mask,
  output logic q_tag,                       // 0 builder, 1 host
  input  logic r_valid,
  input  logic r_tag,
  input  logic [63:0] r_data
);

endmodule
