// Receive parser: header checks, checksums, 4-tuple match and dispatch.
module rx_parser
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_side_rst_n,               // MAC receive reset: abort and drop staged frames
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  // STAGING HANDSHAKE
  input  logic [1:0] rx_done_toggle,        // mac_rx_clk
  input  logic [FRAME_LEN_W-1:0] rx_len0,   // held while buffer 0 is full
  input  logic rx_ok0,
  input  logic [FRAME_LEN_W-1:0] rx_len1,
  input  logic rx_ok1,
  output logic [1:0] rx_free_toggle,
  output logic rx_drained,                  // no staged frame waiting or in work
  output logic stg_re0,
  output logic stg_re1,
  output logic [STAGE_AW-1:0] stg_addr,
  input  logic [31:0] stg_rdata0,           // one cycle after stg_re0
  input  logic [31:0] stg_rdata1,
  // SOCKET VIEWS
  input  logic [SOCKETS-1:0][3:0] sock_state,
  input  logic [SOCKETS-1:0][15:0] sock_local_port,
  input  logic [SOCKETS-1:0][31:0] sock_remote_ip,
  input  logic [SOCKETS-1:0][15:0] sock_remote_port,
  input  logic [SOCKETS-1:0][31:0] sock_rcv_nxt,
  input  logic [SOCKETS-1:0][15:0] sock_rx_wr_ptr,
  input  logic [SOCKETS-1:0][15:0] sock_rx_rd_ptr,
  input  logic [SOCKETS-1:0][4:0] sock_rx_base,
  input  logic [SOCKETS-1:0][2:0] sock_rx_size,
  // SOCKET EVENTS
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  // SOCKET-BUFFER WRITES
  output logic pw_valid,
  input  logic pw_ready,
  output logic [CHAN_W-1:0] pw_chan,
  output logic [SBUF_AW-1:0] pw_addr,
  output logic [63:0] pw_data,
  output logic [7:0] pw_mask,
  // PARAMETER WRITES
  output logic pp_valid,
  input  logic pp_ready,
  output logic [PARAM_AW-1:0] pp_addr,
  output logic [63:0] pp_data,
  output logic [7:0] pp_mask,
  // RESPONDERS
  output logic arp_pkt_valid,
  output logic [15:0] arp_pkt_op,
  output logic [47:0] arp_pkt_sha,
  output logic [31:0] arp_pkt_spa,
  output logic [31:0] arp_pkt_tpa,
  input  logic icmp_ready,
  output logic icmp_valid,
  output logic [FRAME_LEN_W-1:0] icmp_len,
  output logic [47:0] icmp_src_mac,
  output logic [31:0] icmp_src_ip,
  output logic [15:0] icmp_csum,
  input  logic rst_ready,
  output logic rst_valid,
  output logic [47:0] rst_src_mac,
  output logic [31:0] rst_src_ip,
  output logic [15:0] rst_src_port,
  output logic [15:0] rst_dst_port,
  output logic [31:0] rst_seq,
  output logic [31:0] rst_ack,
  output logic [7:0] rst_flags,
  output logic [15:0] rst_len,
  // COUNTER EVENTS
  output logic cnt_rx_frame,
  output logic cnt_rx_fcs_err,
  output logic cnt_rx_ip_err,
  output logic cnt_rx_tcp_err,
  output logic cnt_rx_nomatch,
  output logic cnt_rx_reset_drop,
  output logic cnt_rx_icmp_drop
);

endmodule
