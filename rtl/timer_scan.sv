// Timebase and a scan that raises each socket's expired deadlines as events.
module timer_scan
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [23:0] cfg_tick_div,         // core cycles per tick
  output logic tick,
  output logic [15:0] tick_now,
  input  logic [SOCKETS-1:0] sock_rtx_armed,
  input  logic [SOCKETS-1:0][15:0] sock_rtx_deadline,
  input  logic [SOCKETS-1:0] sock_ka_armed,
  input  logic [SOCKETS-1:0][15:0] sock_ka_deadline,
  input  logic [SOCKETS-1:0] sock_tw_armed,
  input  logic [SOCKETS-1:0][15:0] sock_tw_deadline,
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready
);

endmodule
