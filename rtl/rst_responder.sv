// RST responder for segments that match no socket.
module rst_responder
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  output logic ready,
  input  logic valid,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,
  input  logic [31:0] seq,
  input  logic [31:0] ack,
  input  logic [7:0] flags,
  input  logic [15:0] len,
  output logic rw_valid,
  input  logic rw_ready,
  output logic [SBUF_AW-1:0] rw_addr,
  output logic [63:0] rw_data,
  output logic [7:0] rw_mask,
  output logic tx_req,
  output logic [FRAME_LEN_W-1:0] tx_len,
  input  logic tx_done,
  output logic cnt_rst_sent
);

endmodule
