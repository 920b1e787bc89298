// ICMP echo responder that patches the stored request into a reply.
module icmp_responder
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  output logic ready,                       // idle: the parser may store a request
  input  logic valid,                       // a checked request is stored in the region
  input  logic [FRAME_LEN_W-1:0] len,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [15:0] csum,
  output logic iw_valid,
  input  logic iw_ready,
  output logic [SBUF_AW-1:0] iw_addr,
  output logic [63:0] iw_data,
  output logic [7:0] iw_mask,
  output logic tx_req,
  output logic [FRAME_LEN_W-1:0] tx_len,
  input  logic tx_done,
  output logic cnt_icmp_reply
);

endmodule
