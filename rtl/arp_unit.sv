// ARP cache of 16 entries in flops, replies to requests and resolves sockets' next hops.
module arp_unit
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  input  logic [31:0] cfg_netmask,
  input  logic [31:0] cfg_gateway,
  input  logic tick,
  input  logic pkt_valid,
  input  logic [15:0] pkt_op,
  input  logic [47:0] pkt_sha,
  input  logic [31:0] pkt_spa,
  input  logic [31:0] pkt_tpa,
  input  logic [SOCKETS-1:0] sock_arp_req,
  input  logic [SOCKETS-1:0][31:0] sock_remote_ip,
  output logic pa_valid,
  input  logic pa_ready,
  output logic [PARAM_AW-1:0] pa_addr,
  output logic [63:0] pa_data,
  output logic [7:0] pa_mask,
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  output logic aw_valid,
  input  logic aw_ready,
  output logic [SBUF_AW-1:0] aw_addr,
  output logic [63:0] aw_data,
  output logic [7:0] aw_mask,
  output logic tx_req,
  output logic [FRAME_LEN_W-1:0] tx_len,
  input  logic tx_done,
  output logic cnt_arp_reply
);

endmodule
