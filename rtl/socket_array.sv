// Socket state machines, each a clock-gated bank of flops, updated from one event bus.
module socket_array
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] tick_now,
  // EVENT SOURCES, FIXED PRIORITY IN THIS ORDER
  input  sock_event_t ev_parser,
  input  logic ev_parser_valid,
  output logic ev_parser_ready,
  input  sock_event_t ev_builder,
  input  logic ev_builder_valid,
  output logic ev_builder_ready,
  input  sock_event_t ev_arp,
  input  logic ev_arp_valid,
  output logic ev_arp_ready,
  input  sock_event_t ev_host,
  input  logic ev_host_valid,
  output logic ev_host_ready,
  input  sock_event_t ev_timer,
  input  logic ev_timer_valid,
  output logic ev_timer_ready,
  // HOST READ PORT
  input  logic sreg_rd_valid,
  input  logic [SOCK_W-1:0] sreg_rd_socket,
  input  logic [5:0] sreg_rd_addr,
  output logic [31:0] sreg_rd_data,         // one cycle after sreg_rd_valid
  // VIEWS
  output logic [SOCKETS-1:0][3:0] sock_state,
  output logic [SOCKETS-1:0][15:0] sock_local_port,
  output logic [SOCKETS-1:0][31:0] sock_remote_ip,
  output logic [SOCKETS-1:0][15:0] sock_remote_port,
  output logic [SOCKETS-1:0][31:0] sock_rcv_nxt,
  output logic [SOCKETS-1:0][15:0] sock_rx_wr_ptr,
  output logic [SOCKETS-1:0][15:0] sock_rx_rd_ptr,
  output logic [SOCKETS-1:0][4:0] sock_rx_base,
  output logic [SOCKETS-1:0][2:0] sock_rx_size,
  output logic [SOCKETS-1:0] sock_tx_req,
  output logic [SOCKETS-1:0][7:0] sock_tx_flags,
  output logic [SOCKETS-1:0][31:0] sock_tx_seq,
  output logic [SOCKETS-1:0][15:0] sock_tx_wnd,// advertised receive window
  output logic [SOCKETS-1:0][10:0] sock_tx_len,
  output logic [SOCKETS-1:0][15:0] sock_tx_ptr,// transmit region byte pointer of tx_seq
  output logic [SOCKETS-1:0][4:0] sock_tx_base,
  output logic [SOCKETS-1:0][2:0] sock_tx_size,
  output logic [SOCKETS-1:0][15:0] sock_mss,// local MSS, sent in a SYN option
  output logic [SOCKETS-1:0] sock_rtx_armed,
  output logic [SOCKETS-1:0][15:0] sock_rtx_deadline,
  output logic [SOCKETS-1:0] sock_ka_armed,
  output logic [SOCKETS-1:0][15:0] sock_ka_deadline,
  output logic [SOCKETS-1:0] sock_tw_armed,
  output logic [SOCKETS-1:0][15:0] sock_tw_deadline,
  output logic [SOCKETS-1:0] sock_arp_req,  // waiting for the remote MAC
  output logic [SOCKETS-1:0] sock_irq       // an unmasked interrupt flag is set
);

endmodule
