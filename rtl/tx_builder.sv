// Transmit frame builder: TCP headers and checksums, payload from the socket buffer, into transmit staging.
module tx_builder
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tx_side_rst_n,               // MAC transmit reset: abort and empty the ring
  input  logic [47:0] cfg_local_mac,
  input  logic [31:0] cfg_local_ip,
  input  logic tx_hold,                     // start no new frame
  output logic tx_idle,                     // no frame in work and the ring empty
  input  logic [SOCKETS-1:0][3:0] sock_state,
  input  logic [SOCKETS-1:0][15:0] sock_local_port,
  input  logic [SOCKETS-1:0][31:0] sock_remote_ip,
  input  logic [SOCKETS-1:0][15:0] sock_remote_port,
  input  logic [SOCKETS-1:0][31:0] sock_rcv_nxt,
  input  logic [SOCKETS-1:0] sock_tx_req,
  input  logic [SOCKETS-1:0][7:0] sock_tx_flags,
  input  logic [SOCKETS-1:0][31:0] sock_tx_seq,
  input  logic [SOCKETS-1:0][15:0] sock_tx_wnd,
  input  logic [SOCKETS-1:0][10:0] sock_tx_len,
  input  logic [SOCKETS-1:0][15:0] sock_tx_ptr,
  input  logic [SOCKETS-1:0][4:0] sock_tx_base,
  input  logic [SOCKETS-1:0][2:0] sock_tx_size,
  input  logic [SOCKETS-1:0][15:0] sock_mss,
  // RESPONDER FRAMES, COPIED FROM THEIR REGIONS
  input  logic arp_tx_req,
  input  logic [FRAME_LEN_W-1:0] arp_tx_len,
  output logic arp_tx_done,
  input  logic icmp_tx_req,
  input  logic [FRAME_LEN_W-1:0] icmp_tx_len,
  output logic icmp_tx_done,
  input  logic rst_tx_req,
  input  logic [FRAME_LEN_W-1:0] rst_tx_len,
  output logic rst_tx_done,
  // PARAMETER READS
  output logic pb_valid,
  input  logic pb_ready,
  output logic [PARAM_AW-1:0] pb_addr,
  input  logic pb_rvalid,
  input  logic [63:0] prm_rdata,
  // SOCKET-BUFFER READS
  output logic br_valid,
  input  logic br_ready,
  output logic [CHAN_W-1:0] br_chan,
  output logic [SBUF_AW-1:0] br_addr,
  input  logic br_rvalid,
  input  logic [63:0] sb_rdata,
  // SOCKET EVENTS
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  // STAGING RING
  output logic stg_we,
  output logic [STAGE_AW-1:0] stg_addr,
  output logic [31:0] stg_wdata,
  output logic [STAGE_AW:0] wr_gray,
  input  logic [STAGE_AW:0] rd_gray,        // mac_tx_clk
  output logic cnt_tx_frame
);

endmodule
