// Acknowledgement and sequence checks of a waiting segment against its socket, registered with the bus.
module event_check
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  sock_event_t ev_parser,
  input  logic ev_parser_valid,
  input  logic [SOCKETS-1:0] busy,          // the socket is still being updated
  input  logic [SOCKETS-1:0][31:0] snd_una,
  input  logic [SOCKETS-1:0][31:0] snd_nxt,
  input  logic [SOCKETS-1:0][31:0] rcv_nxt,
  input  logic [SOCKETS-1:0][15:0] rx_free,
  output logic parser_read,                 // the socket's figures were read a cycle ago and still hold
  output logic check_ack_is_una,
  output logic check_ack_is_nxt,
  output logic check_ack_is_syn,            // ack = snd_una + 1, the ACK of our SYN
  output logic check_ack_old,
  output logic check_ack_ahead,             // ack beyond snd_nxt
  output logic [16:0] check_ack_delta,      // ack - snd_una
  output logic check_seq_is_rcv,
  output logic check_in_window              // seq lies in the receive window
);

  localparam int IDX_W = $clog2(SOCKETS);

  // ADDRESSED SOCKET
  // The socket's figures are read a cycle ahead of the checks, so that the
  // multiplexer and the subtractions fall in different cycles. The read
  // counts only while the event and the socket have not changed since, so
  // the arbiter holds a segment for at least one cycle.
  logic [IDX_W-1:0] socket;
  logic [IDX_W-1:0] read_socket;
  logic read_valid;
  logic [31:0] socket_una;
  logic [31:0] socket_nxt;
  logic [31:0] socket_rcv;
  logic [15:0] socket_free;

  assign socket = (ev_parser.socket < SOCK_W'(SOCKETS)) ? IDX_W'(ev_parser.socket) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_socket <= '0;
    end else begin
      read_valid <= ev_parser_valid && !busy[socket];
      read_socket <= socket;
    end
  end

  always_ff @(posedge clk) begin
    socket_una <= snd_una[socket];
    socket_nxt <= snd_nxt[socket];
    socket_rcv <= rcv_nxt[socket];
    socket_free <= rx_free[socket];
  end

  assign parser_read = read_valid && read_socket == socket;

  // DIFFERENCES
  // In-window is seq - rcv_nxt < free, taken as the sign of one
  // three-operand difference, so that no compare follows a subtraction.
  logic [31:0] ack_minus_una;
  logic [31:0] ack_minus_nxt;
  logic [31:0] seq_minus_rcv;
  logic [31:0] seq_past_window;

  assign ack_minus_una = ev_parser.ack - socket_una;
  assign ack_minus_nxt = ev_parser.ack - socket_nxt;
  assign seq_minus_rcv = ev_parser.seq - socket_rcv;
  assign seq_past_window = ev_parser.seq - socket_rcv - {16'd0, socket_free};

  // CHECK REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ack_is_una <= 1'b0;
      check_ack_is_nxt <= 1'b0;
      check_ack_is_syn <= 1'b0;
      check_ack_old <= 1'b0;
      check_ack_ahead <= 1'b0;
      check_ack_delta <= '0;
      check_seq_is_rcv <= 1'b0;
      check_in_window <= 1'b0;
    end else begin
      check_ack_is_una <= ev_parser.ack == socket_una;
      check_ack_is_nxt <= ev_parser.ack == socket_nxt;
      check_ack_is_syn <= ack_minus_una == 32'd1;
      check_ack_old <= ack_minus_una[31];
      check_ack_ahead <= !ack_minus_nxt[31] && ev_parser.ack != socket_nxt;
      check_ack_delta <= ack_minus_una[16:0];
      check_seq_is_rcv <= ev_parser.seq == socket_rcv;
      if (socket_free == '0) begin
        check_in_window <= ev_parser.seq == socket_rcv;
      end else begin
        check_in_window <= !seq_minus_rcv[31] && seq_past_window[31];
      end
    end
  end

endmodule
