// Shared widths, codes and address map of the socket engine.
package toe_pkg;

  // SIZES
  localparam int SOCK_W = 5;                // socket index, up to 32 sockets
  localparam int CHAN_W = 5;                // socket-buffer arbiter channel index
  localparam int SBUF_AW = 12;              // socket-buffer word address (4096 x 64)
  localparam int STAGE_AW = 9;              // staging word address (512 x 32)
  localparam int PARAM_AW = 6;              // parameter RAM word address (64 x 64)
  localparam int FRAME_LEN_W = 11;          // frame length in bytes, up to 2047

  // ARBITER CHANNELS ABOVE THE SOCKETS
  localparam int CHAN_ARP = 0;              // added to SOCKETS
  localparam int CHAN_ICMP = 1;
  localparam int CHAN_RST = 2;
  localparam int CHAN_HOST = 3;

  // RESERVED SOCKET-BUFFER REGIONS (word addresses)
  localparam logic [SBUF_AW-1:0] ICMP_REGION = 12'hF00;   // 200 words, one echo frame
  localparam logic [SBUF_AW-1:0] ARP_REGION = 12'hFC8;    // 48 words, eight ARP frames of 6 words
  localparam logic [SBUF_AW-1:0] RST_REGION = 12'hFF8;    // 8 words, one RST frame

  // SOCKET STATES
  localparam logic [3:0] ST_CLOSED = 4'd0;
  localparam logic [3:0] ST_LISTEN = 4'd1;
  localparam logic [3:0] ST_ARP_WAIT = 4'd2;
  localparam logic [3:0] ST_SYN_SENT = 4'd3;
  localparam logic [3:0] ST_SYN_RCVD = 4'd4;
  localparam logic [3:0] ST_ESTABLISHED = 4'd5;
  localparam logic [3:0] ST_FIN_WAIT_1 = 4'd6;
  localparam logic [3:0] ST_FIN_WAIT_2 = 4'd7;
  localparam logic [3:0] ST_CLOSING = 4'd8;
  localparam logic [3:0] ST_TIME_WAIT = 4'd9;
  localparam logic [3:0] ST_CLOSE_WAIT = 4'd10;
  localparam logic [3:0] ST_LAST_ACK = 4'd11;

  // TCP FLAG BITS (as in the header's low byte)
  localparam int TCP_FIN = 0;
  localparam int TCP_SYN = 1;
  localparam int TCP_RST = 2;
  localparam int TCP_PSH = 3;
  localparam int TCP_ACK = 4;

  // SOCKET EVENT KINDS
  localparam logic [3:0] EV_RX_SEG = 4'd1;      // parser: a TCP segment for this socket
  localparam logic [3:0] EV_TX_SENT = 4'd2;     // builder: a segment was written to staging
  localparam logic [3:0] EV_HOST_CMD = 4'd3;    // host: command register write
  localparam logic [3:0] EV_HOST_WRITE = 4'd4;  // host: other socket register write
  localparam logic [3:0] EV_TIMER_RTX = 4'd5;   // timer scan: retransmit or probe deadline passed
  localparam logic [3:0] EV_TIMER_KA = 4'd6;    // timer scan: keepalive deadline passed
  localparam logic [3:0] EV_TIMER_TW = 4'd7;    // timer scan: TIME_WAIT or FIN_WAIT_2 deadline passed
  localparam logic [3:0] EV_ARP_DONE = 4'd8;    // ARP unit: remote MAC written to the parameter RAM
  localparam logic [3:0] EV_ARP_FAIL = 4'd9;    // ARP unit: no answer after the retries

  // HOST SOCKET COMMANDS
  localparam logic [3:0] CMD_LISTEN = 4'd1;
  localparam logic [3:0] CMD_CONNECT = 4'd2;
  localparam logic [3:0] CMD_SEND = 4'd3;
  localparam logic [3:0] CMD_CLOSE = 4'd4;
  localparam logic [3:0] CMD_ABORT = 4'd5;

  // TRANSMIT SOURCES OF THE BUILDER
  localparam logic [1:0] TXSRC_SOCKET = 2'd0;
  localparam logic [1:0] TXSRC_ARP = 2'd1;
  localparam logic [1:0] TXSRC_ICMP = 2'd2;
  localparam logic [1:0] TXSRC_RST = 2'd3;


  // SOCKET REGISTER WORD OFFSETS (host view, 32-bit registers)
  localparam logic [5:0] SREG_CMD = 6'h00;          // W: command code [3:0]
  localparam logic [5:0] SREG_STATUS = 6'h01;       // R: state [3:0]
  localparam logic [5:0] SREG_IRQ = 6'h02;          // R, write 1 to clear
  localparam logic [5:0] SREG_IRQ_MASK = 6'h03;     // R/W
  localparam logic [5:0] SREG_LOCAL_PORT = 6'h04;   // R/W [15:0]
  localparam logic [5:0] SREG_REMOTE_IP = 6'h05;    // R/W
  localparam logic [5:0] SREG_REMOTE_PORT = 6'h06;  // R/W [15:0]
  localparam logic [5:0] SREG_RX_REGION = 6'h07;    // R/W base [4:0] in KB, size code [10:8]
  localparam logic [5:0] SREG_TX_REGION = 6'h08;    // R/W base [4:0] in KB, size code [10:8]
  localparam logic [5:0] SREG_RX_WR_PTR = 6'h09;    // R [15:0]
  localparam logic [5:0] SREG_RX_RD_PTR = 6'h0A;    // R/W [15:0]
  localparam logic [5:0] SREG_TX_WR_PTR = 6'h0B;    // R/W [15:0]
  localparam logic [5:0] SREG_TX_ACK_PTR = 6'h0C;   // R [15:0]
  localparam logic [5:0] SREG_MSS = 6'h0D;          // R/W [15:0], local limit
  localparam logic [5:0] SREG_OPTIONS = 6'h0E;      // R/W [0] keepalive, [7:4] retry limit
  localparam logic [5:0] SREG_SND_UNA = 6'h0F;      // R
  localparam logic [5:0] SREG_SND_NXT = 6'h10;      // R
  localparam logic [5:0] SREG_RCV_NXT = 6'h11;      // R
  localparam logic [5:0] SREG_PEER_WND = 6'h12;     // R [15:0]

  // SOCKET IRQ BITS
  localparam int SIRQ_CONNECTED = 0;
  localparam int SIRQ_RECEIVED = 1;
  localparam int SIRQ_SENT = 2;
  localparam int SIRQ_PEER_CLOSED = 3;
  localparam int SIRQ_RESET = 4;
  localparam int SIRQ_TIMEOUT = 5;

  // SOCKET EVENT RECORD
  typedef struct packed {
    logic [3:0] kind;
    logic [SOCK_W-1:0] socket;
    logic [7:0] flags;          // TCP flags received or sent
    logic [31:0] seq;           // RX_SEG: segment seq; TX_SENT: seq sent
    logic [31:0] ack;           // RX_SEG: segment ack
    logic [15:0] wnd;           // RX_SEG: peer window
    logic [15:0] len;           // payload bytes
    logic accept;               // RX_SEG: payload in order, fits, checksums good
    logic [15:0] mss;           // RX_SEG: MSS option of a SYN, 0 if none
    logic [31:0] remote_ip;     // RX_SEG: source of a SYN to a listener
    logic [15:0] remote_port;
    logic [5:0] reg_addr;       // HOST_CMD and HOST_WRITE: socket register
    logic [31:0] data;          // HOST: write data; TX_SENT: {rto, keepalive}
  } sock_event_t;

endpackage
