// Socket state record held in each bank and the transmit descriptor derived from it.
package sock_pkg;

  import toe_pkg::*;

  localparam logic [10:0] DEFAULT_MSS = 11'd536;
  localparam logic [10:0] FRAME_MSS = 11'd1460;

  // ONE SOCKET'S BANK
  typedef struct packed {
    logic [3:0] state;
    logic refused;                          // the last command was refused
    logic passive;                          // opened by LISTEN
    logic syn_unacked;                      // our SYN is not acknowledged yet
    logic fin_sent;                         // snd_nxt lies past our FIN
    logic ack_pending;
    logic ack_again;                        // an older descriptor copy may be in flight
    logic rst_pending;
    logic ka_pending;
    logic probing;
    logic [15:0] local_port;
    logic [31:0] remote_ip;
    logic [15:0] remote_port;
    logic [31:0] snd_una;
    logic [31:0] snd_nxt;
    logic [15:0] snd_wnd;
    logic [31:0] rcv_nxt;
    logic [4:0] rx_base;
    logic [2:0] rx_size;
    logic [15:0] rx_wr_ptr;
    logic [15:0] rx_rd_ptr;
    logic [4:0] tx_base;
    logic [2:0] tx_size;
    logic [15:0] tx_wr_ptr;
    logic [15:0] tx_una_ptr;
    logic [15:0] tx_nxt_ptr;
    logic [15:0] local_mss;
    logic [10:0] peer_mss;
    logic ka_enable;
    logic [3:0] retry_limit;
    logic [3:0] retries;
    logic [3:0] backoff;
    logic [3:0] ka_count;
    logic [5:0] irq_flags;
    logic [5:0] irq_mask;
    logic [15:0] rto;                       // ticks, from the last segment sent
    logic [15:0] ka_interval;
    logic rtx_armed;
    logic [15:0] rtx_deadline;
    logic ka_armed;
    logic [15:0] ka_deadline;
    logic tw_armed;
    logic [15:0] tw_deadline;
  } sock_state_t;

  function automatic sock_state_t reset_state();
    sock_state_t value;
    value = '0;
    value.state = ST_CLOSED;
    value.local_mss = 16'd1460;
    value.peer_mss = DEFAULT_MSS;
    value.retry_limit = 4'd8;
    return value;
  endfunction

  localparam sock_state_t SOCK_RESET = reset_state();

  // TRANSMIT DESCRIPTOR AND FIGURES DERIVED WITH IT
  typedef struct packed {
    logic req;
    logic [TCP_ACK:0] flags;                // FIN to ACK; the header's upper flags stay 0
    logic [10:0] len;
    logic [31:0] seq;
    logic [15:0] free;                      // receive region free space, the advertised window
    logic has_data;                         // bytes wait between snd_nxt and the host's end
    logic unacked_data;                     // bytes wait between snd_una and the host's end
    logic flight_zero;                      // snd_nxt equals snd_una
    logic window_short;                     // free space below one MSS
    logic [15:0] window_limit;              // size minus one MSS, or 0
  } sock_descriptor_t;

endpackage
