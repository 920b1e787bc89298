// Socket engine core: MACs, staging RAMs, parser, sockets, builder, responders and host port.
module toe_core
  import toe_pkg::*;
#(
  parameter int SOCKETS = 24
) (
  input  logic       clk_sys,
  input  logic       mac_rx_clk,
  input  logic       mac_tx_clk,
  input  logic       sclk,
  input  logic       rst_n,          // pin reset, asynchronous
  input  logic       test_mode,
  input  logic       scan_en,

  // PHY
  input  logic [3:0] phy_rxd,
  input  logic       phy_rx_dv,
  input  logic       phy_rx_er,
  output logic [3:0] phy_txd,
  output logic       phy_tx_en,

  // HOST
  input  logic       spi_cs_n,
  input  logic [3:0] spi_io_in,
  output logic [3:0] spi_io_out,
  output logic [3:0] spi_io_oe,
  output logic       irq_n,

  // CLOCK MUX SELECTS (clk_sys levels, synchronised in each mux)
  output logic       sel_mii,
  output logic       sel_rmii
);

  localparam int NCHAN = SOCKETS + 4;

  // RESETS
  logic por_sys_n;                   // pin reset released on clk_sys
  logic core_rst_n;                  // core engine reset, clk_sys
  logic rx_side_rst_n;               // core-side halves of the receive crossings
  logic tx_side_rst_n;               // core-side halves of the transmit crossings
  logic macrx_rst_req;               // clk_sys level, resets the mac_rx_clk domain
  logic mactx_rst_req;
  logic mac_rx_rst_n;                // mac_rx_clk domain reset
  logic mac_tx_rst_n;

  // CHIP CONFIGURATION
  logic [47:0] cfg_local_mac;
  logic [31:0] cfg_local_ip;
  logic [31:0] cfg_netmask;
  logic [31:0] cfg_gateway;
  logic [23:0] cfg_tick_div;
  logic        cfg_speed_10;
  logic [1:0]  cfg_phy_mode;         // 0 none, 1 MII, 2 RMII
  logic        rmii_mode;            // applied mode, static while the MACs run
  logic        speed_10;
  logic        soft_core_req;
  logic        soft_macrx_req;
  logic        soft_mactx_req;
  logic        mode_busy;
  logic        tx_hold;
  logic        tx_idle;
  logic        rx_stop;              // clk_sys level to mac_rx
  logic        rx_stopped;           // mac_rx_clk level back
  logic        rx_abort_toggle;      // mac_rx_clk, a frame was cut by rx_stop
  logic        rx_drained;           // parser holds no staged frame
  logic        cnt_switch_drop;
  logic        cnt_line_reset_drop;  // a frame lost at the pads while mac_rx was held by a reset

  // RECEIVE STAGING
  logic        rxs_we;
  logic        rxs_buf;
  logic [STAGE_AW-1:0] rxs_waddr;
  logic [31:0] rxs_wdata;
  logic [1:0]  rx_done_toggle;
  logic [FRAME_LEN_W-1:0] rx_len0;
  logic [FRAME_LEN_W-1:0] rx_len1;
  logic        rx_ok0;
  logic        rx_ok1;
  logic [1:0]  rx_free_toggle;
  logic        rx_overflow_toggle;
  logic        rxp_re0;
  logic        rxp_re1;
  logic [STAGE_AW-1:0] rxp_addr;
  logic [31:0] rxp_rdata0;
  logic [31:0] rxp_rdata1;

  // TRANSMIT STAGING
  logic        txs_we;
  logic [STAGE_AW-1:0] txs_waddr;
  logic [31:0] txs_wdata;
  logic        txm_re;
  logic [STAGE_AW-1:0] txm_addr;
  logic [31:0] txm_rdata;
  logic [STAGE_AW:0] tx_wr_gray;
  logic [STAGE_AW:0] tx_rd_gray;

  // SOCKET VIEWS
  logic [SOCKETS-1:0][3:0]  sock_state;
  logic [SOCKETS-1:0][15:0] sock_local_port;
  logic [SOCKETS-1:0][31:0] sock_remote_ip;
  logic [SOCKETS-1:0][15:0] sock_remote_port;
  logic [SOCKETS-1:0][31:0] sock_rcv_nxt;
  logic [SOCKETS-1:0][15:0] sock_rx_wr_ptr;
  logic [SOCKETS-1:0][15:0] sock_rx_rd_ptr;
  logic [SOCKETS-1:0][4:0]  sock_rx_base;
  logic [SOCKETS-1:0][2:0]  sock_rx_size;
  logic [SOCKETS-1:0]       sock_tx_req;
  logic [SOCKETS-1:0][7:0]  sock_tx_flags;
  logic [SOCKETS-1:0][31:0] sock_tx_seq;
  logic [SOCKETS-1:0][15:0] sock_tx_wnd;
  logic [SOCKETS-1:0][10:0] sock_tx_len;
  logic [SOCKETS-1:0][15:0] sock_tx_ptr;
  logic [SOCKETS-1:0][4:0]  sock_tx_base;
  logic [SOCKETS-1:0][2:0]  sock_tx_size;
  logic [SOCKETS-1:0][15:0] sock_mss;
  logic [SOCKETS-1:0]       sock_rtx_armed;
  logic [SOCKETS-1:0][15:0] sock_rtx_deadline;
  logic [SOCKETS-1:0]       sock_ka_armed;
  logic [SOCKETS-1:0][15:0] sock_ka_deadline;
  logic [SOCKETS-1:0]       sock_tw_armed;
  logic [SOCKETS-1:0][15:0] sock_tw_deadline;
  logic [SOCKETS-1:0]       sock_arp_req;
  logic [SOCKETS-1:0]       sock_irq;

  // SOCKET EVENT SOURCES
  sock_event_t ev_parser;
  logic        ev_parser_valid;
  logic        ev_parser_ready;
  sock_event_t ev_builder;
  logic        ev_builder_valid;
  logic        ev_builder_ready;
  sock_event_t ev_arp;
  logic        ev_arp_valid;
  logic        ev_arp_ready;
  sock_event_t ev_host;
  logic        ev_host_valid;
  logic        ev_host_ready;
  sock_event_t ev_timer;
  logic        ev_timer_valid;
  logic        ev_timer_ready;

  // SOCKET REGISTER READ PORT
  logic        sreg_rd_valid;
  logic [SOCK_W-1:0] sreg_rd_socket;
  logic [5:0]  sreg_rd_addr;
  logic [31:0] sreg_rd_data;          // one cycle after sreg_rd_valid

  // TIMEBASE
  logic        tick;                  // one-cycle pulse every cfg_tick_div cycles
  logic [15:0] tick_now;

  // SOCKET-BUFFER CLIENTS
  logic        pw_valid;              // parser writes
  logic        pw_ready;
  logic [CHAN_W-1:0] pw_chan;
  logic [SBUF_AW-1:0] pw_addr;
  logic [63:0] pw_data;
  logic [7:0]  pw_mask;
  logic        br_valid;              // builder reads
  logic        br_ready;
  logic [CHAN_W-1:0] br_chan;
  logic [SBUF_AW-1:0] br_addr;
  logic        br_rvalid;
  logic        aw_valid;              // ARP unit writes
  logic        aw_ready;
  logic [SBUF_AW-1:0] aw_addr;
  logic [63:0] aw_data;
  logic [7:0]  aw_mask;
  logic        iw_valid;              // ICMP responder writes
  logic        iw_ready;
  logic [SBUF_AW-1:0] iw_addr;
  logic [63:0] iw_data;
  logic [7:0]  iw_mask;
  logic        rw_valid;              // RST responder writes
  logic        rw_ready;
  logic [SBUF_AW-1:0] rw_addr;
  logic [63:0] rw_data;
  logic [7:0]  rw_mask;
  logic        hw_valid;              // host reads and writes
  logic        hw_ready;
  logic        hw_write;
  logic [SBUF_AW-1:0] hw_addr;
  logic [63:0] hw_data;
  logic [7:0]  hw_mask;
  logic        hw_rvalid;
  logic [63:0] sb_rdata;              // read data to builder and host

  // SOCKET-BUFFER ACCESS PIPELINE
  logic        sbq_valid;
  logic        sbq_write;
  logic [SBUF_AW-1:0] sbq_addr;
  logic [63:0] sbq_data;
  logic [7:0]  sbq_mask;
  logic        sbq_tag;               // 0 builder, 1 host
  logic        sbr_valid;
  logic        sbr_tag;
  logic [63:0] sbr_data;

  // PARAMETER RAM CLIENTS
  logic        pp_valid;              // parser: remote MAC and MSS of a passive open
  logic        pp_ready;
  logic [PARAM_AW-1:0] pp_addr;
  logic [63:0] pp_data;
  logic [7:0]  pp_mask;
  logic        pa_valid;              // ARP unit: resolved remote MAC
  logic        pa_ready;
  logic [PARAM_AW-1:0] pa_addr;
  logic [63:0] pa_data;
  logic [7:0]  pa_mask;
  logic        pb_valid;              // builder reads
  logic        pb_ready;
  logic [PARAM_AW-1:0] pb_addr;
  logic        pb_rvalid;
  logic        ph_valid;              // host reads and writes
  logic        ph_ready;
  logic        ph_write;
  logic [PARAM_AW-1:0] ph_addr;
  logic [63:0] ph_data;
  logic [7:0]  ph_mask;
  logic        ph_rvalid;
  logic [63:0] prm_rdata;
  logic        prm_ce;
  logic        prm_we;
  logic [PARAM_AW-1:0] prm_addr;
  logic [63:0] prm_wdata;
  logic [7:0]  prm_wmask;
  logic [63:0] prm_ram_rdata;

  // RESPONDERS
  logic        arp_pkt_valid;
  logic [15:0] arp_pkt_op;
  logic [47:0] arp_pkt_sha;
  logic [31:0] arp_pkt_spa;
  logic [31:0] arp_pkt_tpa;
  logic        icmp_ready;
  logic        icmp_valid;
  logic [FRAME_LEN_W-1:0] icmp_len;
  logic [47:0] icmp_src_mac;
  logic [31:0] icmp_src_ip;
  logic [15:0] icmp_csum;
  logic        rst_ready;
  logic        rst_valid;
  logic [47:0] rst_src_mac;
  logic [31:0] rst_src_ip;
  logic [15:0] rst_src_port;
  logic [15:0] rst_dst_port;
  logic [31:0] rst_seq;
  logic [31:0] rst_ack;
  logic [7:0]  rst_flags;
  logic [15:0] rst_len;
  logic        arp_tx_req;
  logic [SBUF_AW-1:0] arp_tx_base;
  logic [FRAME_LEN_W-1:0] arp_tx_len;
  logic        arp_tx_done;
  logic        icmp_tx_req;
  logic [FRAME_LEN_W-1:0] icmp_tx_len;
  logic        icmp_tx_done;
  logic        rst_tx_req;
  logic [FRAME_LEN_W-1:0] rst_tx_len;
  logic        rst_tx_done;

  // COUNTER EVENTS
  logic        cnt_rx_frame;
  logic        cnt_rx_fcs_err;
  logic        cnt_rx_ip_err;
  logic        cnt_rx_tcp_err;
  logic        cnt_rx_nomatch;
  logic        cnt_rx_reset_drop;
  logic        cnt_rx_icmp_drop;
  logic        cnt_tx_frame;
  logic        cnt_arp_reply;
  logic [1:0]  cnt_arp_drop;
  logic        cnt_icmp_reply;
  logic        cnt_rst_sent;

  // RESET AND MODE CONTROL
  rst_sync u_rst_sys (
    .clk        (clk_sys),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n      (por_sys_n)
  );

  mode_ctrl u_mode_ctrl (
    .clk             (clk_sys),
    .por_n           (por_sys_n),
    .test_mode       (test_mode),
    .cfg_phy_mode    (cfg_phy_mode),
    .cfg_speed_10    (cfg_speed_10),
    .soft_core_req   (soft_core_req),
    .soft_macrx_req  (soft_macrx_req),
    .soft_mactx_req  (soft_mactx_req),
    .tx_idle         (tx_idle),
    .rx_stopped      (rx_stopped),
    .rx_abort_toggle (rx_abort_toggle),
    .rx_drained      (rx_drained),
    .phy_rx_dv       (phy_rx_dv),
    .core_rst_n      (core_rst_n),
    .rx_side_rst_n   (rx_side_rst_n),
    .tx_side_rst_n   (tx_side_rst_n),
    .macrx_rst_req   (macrx_rst_req),
    .mactx_rst_req   (mactx_rst_req),
    .tx_hold         (tx_hold),
    .rx_stop         (rx_stop),
    .sel_mii         (sel_mii),
    .sel_rmii        (sel_rmii),
    .rmii_mode       (rmii_mode),
    .speed_10        (speed_10),
    .mode_busy       (mode_busy),
    .cnt_switch_drop (cnt_switch_drop),
    .cnt_line_reset_drop (cnt_line_reset_drop)
  );

  rst_sync u_rst_macrx (
    .clk        (mac_rx_clk),
    .arst_n     (~macrx_rst_req & rst_n),
    .test_mode  (test_mode),
    .rst_n      (mac_rx_rst_n)
  );

  rst_sync u_rst_mactx (
    .clk        (mac_tx_clk),
    .arst_n     (~mactx_rst_req & rst_n),
    .test_mode  (test_mode),
    .rst_n      (mac_tx_rst_n)
  );

  // MAC RECEIVE AND STAGING
  mac_rx u_mac_rx (
    .clk               (mac_rx_clk),
    .rst_n             (mac_rx_rst_n),
    .rmii_mode         (rmii_mode),
    .speed_10          (speed_10),
    .phy_rxd           (phy_rxd),
    .phy_rx_dv         (phy_rx_dv),
    .phy_rx_er         (phy_rx_er),
    .rx_stop           (rx_stop),
    .rx_stopped        (rx_stopped),
    .rx_abort_toggle   (rx_abort_toggle),
    .stg_we            (rxs_we),
    .stg_buf           (rxs_buf),
    .stg_addr          (rxs_waddr),
    .stg_wdata         (rxs_wdata),
    .done_toggle       (rx_done_toggle),
    .len0              (rx_len0),
    .ok0               (rx_ok0),
    .len1              (rx_len1),
    .ok1               (rx_ok1),
    .free_toggle       (rx_free_toggle),
    .overflow_toggle   (rx_overflow_toggle)
  );

  sram_2p_512x32 u_rxstage0 (
    .a_clk   (mac_rx_clk),
    .a_we    (rxs_we & ~rxs_buf),
    .a_addr  (rxs_waddr),
    .a_wdata (rxs_wdata),
    .b_clk   (clk_sys),
    .b_re    (rxp_re0),
    .b_addr  (rxp_addr),
    .b_rdata (rxp_rdata0)
  );

  sram_2p_512x32 u_rxstage1 (
    .a_clk   (mac_rx_clk),
    .a_we    (rxs_we & rxs_buf),
    .a_addr  (rxs_waddr),
    .a_wdata (rxs_wdata),
    .b_clk   (clk_sys),
    .b_re    (rxp_re1),
    .b_addr  (rxp_addr),
    .b_rdata (rxp_rdata1)
  );

  // RECEIVE PARSER
  rx_parser #(
    .SOCKETS (SOCKETS)
  ) u_rx_parser (
    .clk                (clk_sys),
    .rst_n              (core_rst_n),
    .rx_side_rst_n      (rx_side_rst_n),
    .cfg_local_mac      (cfg_local_mac),
    .cfg_local_ip       (cfg_local_ip),
    .rx_done_toggle     (rx_done_toggle),
    .rx_len0            (rx_len0),
    .rx_ok0             (rx_ok0),
    .rx_len1            (rx_len1),
    .rx_ok1             (rx_ok1),
    .rx_free_toggle     (rx_free_toggle),
    .rx_drained         (rx_drained),
    .stg_re0            (rxp_re0),
    .stg_re1            (rxp_re1),
    .stg_addr           (rxp_addr),
    .stg_rdata0         (rxp_rdata0),
    .stg_rdata1         (rxp_rdata1),
    .sock_state         (sock_state),
    .sock_local_port    (sock_local_port),
    .sock_remote_ip     (sock_remote_ip),
    .sock_remote_port   (sock_remote_port),
    .sock_rcv_nxt       (sock_rcv_nxt),
    .sock_rx_wr_ptr     (sock_rx_wr_ptr),
    .sock_rx_rd_ptr     (sock_rx_rd_ptr),
    .sock_rx_base       (sock_rx_base),
    .sock_rx_size       (sock_rx_size),
    .ev                 (ev_parser),
    .ev_valid           (ev_parser_valid),
    .ev_ready           (ev_parser_ready),
    .pw_valid           (pw_valid),
    .pw_ready           (pw_ready),
    .pw_chan            (pw_chan),
    .pw_addr            (pw_addr),
    .pw_data            (pw_data),
    .pw_mask            (pw_mask),
    .pp_valid           (pp_valid),
    .pp_ready           (pp_ready),
    .pp_addr            (pp_addr),
    .pp_data            (pp_data),
    .pp_mask            (pp_mask),
    .arp_pkt_valid      (arp_pkt_valid),
    .arp_pkt_op         (arp_pkt_op),
    .arp_pkt_sha        (arp_pkt_sha),
    .arp_pkt_spa        (arp_pkt_spa),
    .arp_pkt_tpa        (arp_pkt_tpa),
    .icmp_ready         (icmp_ready),
    .icmp_valid         (icmp_valid),
    .icmp_len           (icmp_len),
    .icmp_src_mac       (icmp_src_mac),
    .icmp_src_ip        (icmp_src_ip),
    .icmp_csum          (icmp_csum),
    .rst_ready          (rst_ready),
    .rst_valid          (rst_valid),
    .rst_src_mac        (rst_src_mac),
    .rst_src_ip         (rst_src_ip),
    .rst_src_port       (rst_src_port),
    .rst_dst_port       (rst_dst_port),
    .rst_seq            (rst_seq),
    .rst_ack            (rst_ack),
    .rst_flags          (rst_flags),
    .rst_len            (rst_len),
    .cnt_rx_frame       (cnt_rx_frame),
    .cnt_rx_fcs_err     (cnt_rx_fcs_err),
    .cnt_rx_ip_err      (cnt_rx_ip_err),
    .cnt_rx_tcp_err     (cnt_rx_tcp_err),
    .cnt_rx_nomatch     (cnt_rx_nomatch),
    .cnt_rx_reset_drop  (cnt_rx_reset_drop),
    .cnt_rx_icmp_drop   (cnt_rx_icmp_drop)
  );

  // SOCKET STATE MACHINES AND TIMERS
  socket_array #(
    .SOCKETS (SOCKETS)
  ) u_socket_array (
    .clk                (clk_sys),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .tick_now           (tick_now),
    .ev_parser          (ev_parser),
    .ev_parser_valid    (ev_parser_valid),
    .ev_parser_ready    (ev_parser_ready),
    .ev_builder         (ev_builder),
    .ev_builder_valid   (ev_builder_valid),
    .ev_builder_ready   (ev_builder_ready),
    .ev_arp             (ev_arp),
    .ev_arp_valid       (ev_arp_valid),
    .ev_arp_ready       (ev_arp_ready),
    .ev_host            (ev_host),
    .ev_host_valid      (ev_host_valid),
    .ev_host_ready      (ev_host_ready),
    .ev_timer           (ev_timer),
    .ev_timer_valid     (ev_timer_valid),
    .ev_timer_ready     (ev_timer_ready),
    .sreg_rd_valid      (sreg_rd_valid),
    .sreg_rd_socket     (sreg_rd_socket),
    .sreg_rd_addr       (sreg_rd_addr),
    .sreg_rd_data       (sreg_rd_data),
    .sock_state         (sock_state),
    .sock_local_port    (sock_local_port),
    .sock_remote_ip     (sock_remote_ip),
    .sock_remote_port   (sock_remote_port),
    .sock_rcv_nxt       (sock_rcv_nxt),
    .sock_rx_wr_ptr     (sock_rx_wr_ptr),
    .sock_rx_rd_ptr     (sock_rx_rd_ptr),
    .sock_rx_base       (sock_rx_base),
    .sock_rx_size       (sock_rx_size),
    .sock_tx_req        (sock_tx_req),
    .sock_tx_flags      (sock_tx_flags),
    .sock_tx_seq        (sock_tx_seq),
    .sock_tx_wnd        (sock_tx_wnd),
    .sock_tx_len        (sock_tx_len),
    .sock_tx_ptr        (sock_tx_ptr),
    .sock_tx_base       (sock_tx_base),
    .sock_tx_size       (sock_tx_size),
    .sock_mss           (sock_mss),
    .sock_rtx_armed     (sock_rtx_armed),
    .sock_rtx_deadline  (sock_rtx_deadline),
    .sock_ka_armed      (sock_ka_armed),
    .sock_ka_deadline   (sock_ka_deadline),
    .sock_tw_armed      (sock_tw_armed),
    .sock_tw_deadline   (sock_tw_deadline),
    .sock_arp_req       (sock_arp_req),
    .sock_irq           (sock_irq)
  );

  timer_scan #(
    .SOCKETS (SOCKETS)
  ) u_timer_scan (
    .clk                (clk_sys),
    .rst_n              (core_rst_n),
    .cfg_tick_div       (cfg_tick_div),
    .tick               (tick),
    .tick_now           (tick_now),
    .sock_rtx_armed     (sock_rtx_armed),
    .sock_rtx_deadline  (sock_rtx_deadline),
    .sock_ka_armed      (sock_ka_armed),
    .sock_ka_deadline   (sock_ka_deadline),
    .sock_tw_armed      (sock_tw_armed),
    .sock_tw_deadline   (sock_tw_deadline),
    .ev                 (ev_timer),
    .ev_valid           (ev_timer_valid),
    .ev_ready           (ev_timer_ready)
  );

  // SOCKET BUFFER
  sbuf_arbiter #(
    .SOCKETS (SOCKETS)
  ) u_sbuf_arbiter (
    .clk        (clk_sys),
    .rst_n      (core_rst_n),
    .pw_valid   (pw_valid),
    .pw_ready   (pw_ready),
    .pw_chan    (pw_chan),
    .pw_addr    (pw_addr),
    .pw_data    (pw_data),
    .pw_mask    (pw_mask),
    .br_valid   (br_valid),
    .br_ready   (br_ready),
    .br_chan    (br_chan),
    .br_addr    (br_addr),
    .br_rvalid  (br_rvalid),
    .aw_valid   (aw_valid),
    .aw_ready   (aw_ready),
    .aw_addr    (aw_addr),
    .aw_data    (aw_data),
    .aw_mask    (aw_mask),
    .iw_valid   (iw_valid),
    .iw_ready   (iw_ready),
    .iw_addr    (iw_addr),
    .iw_data    (iw_data),
    .iw_mask    (iw_mask),
    .rw_valid   (rw_valid),
    .rw_ready   (rw_ready),
    .rw_addr    (rw_addr),
    .rw_data    (rw_data),
    .rw_mask    (rw_mask),
    .hw_valid   (hw_valid),
    .hw_ready   (hw_ready),
    .hw_write   (hw_write),
    .hw_addr    (hw_addr),
    .hw_data    (hw_data),
    .hw_mask    (hw_mask),
    .hw_rvalid  (hw_rvalid),
    .rdata      (sb_rdata),
    .q_valid    (sbq_valid),
    .q_write    (sbq_write),
    .q_addr     (sbq_addr),
    .q_data     (sbq_data),
    .q_mask     (sbq_mask),
    .q_tag      (sbq_tag),
    .r_valid    (sbr_valid),
    .r_tag      (sbr_tag),
    .r_data     (sbr_data)
  );

  sbuf u_sbuf (
    .clk        (clk_sys),
    .rst_n      (core_rst_n),
    .q_valid    (sbq_valid),
    .q_write    (sbq_write),
    .q_addr     (sbq_addr),
    .q_data     (sbq_data),
    .q_mask     (sbq_mask),
    .q_tag      (sbq_tag),
    .r_valid    (sbr_valid),
    .r_tag      (sbr_tag),
    .r_data     (sbr_data)
  );

  // PARAMETER RAM
  param_port u_param_port (
    .clk        (clk_sys),
    .rst_n      (core_rst_n),
    .pp_valid   (pp_valid),
    .pp_ready   (pp_ready),
    .pp_addr    (pp_addr),
    .pp_data    (pp_data),
    .pp_mask    (pp_mask),
    .pa_valid   (pa_valid),
    .pa_ready   (pa_ready),
    .pa_addr    (pa_addr),
    .pa_data    (pa_data),
    .pa_mask    (pa_mask),
    .pb_valid   (pb_valid),
    .pb_ready   (pb_ready),
    .pb_addr    (pb_addr),
    .pb_rvalid  (pb_rvalid),
    .ph_valid   (ph_valid),
    .ph_ready   (ph_ready),
    .ph_write   (ph_write),
    .ph_addr    (ph_addr),
    .ph_data    (ph_data),
    .ph_mask    (ph_mask),
    .ph_rvalid  (ph_rvalid),
    .rdata      (prm_rdata),
    .ram_ce     (prm_ce),
    .ram_we     (prm_we),
    .ram_addr   (prm_addr),
    .ram_wdata  (prm_wdata),
    .ram_wmask  (prm_wmask),
    .ram_rdata  (prm_ram_rdata)
  );

  sram_1p_64x64 u_params (
    .clk        (clk_sys),
    .ce         (prm_ce),
    .we         (prm_we),
    .addr       (prm_addr),
    .wdata      (prm_wdata),
    .wmask      (prm_wmask),
    .rdata      (prm_ram_rdata)
  );

  // TRANSMIT BUILDER AND STAGING
  tx_builder #(
    .SOCKETS (SOCKETS)
  ) u_tx_builder (
    .clk               (clk_sys),
    .rst_n             (core_rst_n),
    .tx_side_rst_n     (tx_side_rst_n),
    .cfg_local_mac     (cfg_local_mac),
    .cfg_local_ip      (cfg_local_ip),
    .tx_hold           (tx_hold),
    .tx_idle           (tx_idle),
    .sock_state        (sock_state),
    .sock_local_port   (sock_local_port),
    .sock_remote_ip    (sock_remote_ip),
    .sock_remote_port  (sock_remote_port),
    .sock_rcv_nxt      (sock_rcv_nxt),
    .sock_tx_req       (sock_tx_req),
    .sock_tx_flags     (sock_tx_flags),
    .sock_tx_seq       (sock_tx_seq),
    .sock_tx_wnd       (sock_tx_wnd),
    .sock_tx_len       (sock_tx_len),
    .sock_tx_ptr       (sock_tx_ptr),
    .sock_tx_base      (sock_tx_base),
    .sock_tx_size      (sock_tx_size),
    .sock_mss          (sock_mss),
    .arp_tx_req        (arp_tx_req),
    .arp_tx_base       (arp_tx_base),
    .arp_tx_len        (arp_tx_len),
    .arp_tx_done       (arp_tx_done),
    .icmp_tx_req       (icmp_tx_req),
    .icmp_tx_len       (icmp_tx_len),
    .icmp_tx_done      (icmp_tx_done),
    .rst_tx_req        (rst_tx_req),
    .rst_tx_len        (rst_tx_len),
    .rst_tx_done       (rst_tx_done),
    .pb_valid          (pb_valid),
    .pb_ready          (pb_ready),
    .pb_addr           (pb_addr),
    .pb_rvalid         (pb_rvalid),
    .prm_rdata         (prm_rdata),
    .br_valid          (br_valid),
    .br_ready          (br_ready),
    .br_chan           (br_chan),
    .br_addr           (br_addr),
    .br_rvalid         (br_rvalid),
    .sb_rdata          (sb_rdata),
    .ev                (ev_builder),
    .ev_valid          (ev_builder_valid),
    .ev_ready          (ev_builder_ready),
    .stg_we            (txs_we),
    .stg_addr          (txs_waddr),
    .stg_wdata         (txs_wdata),
    .wr_gray           (tx_wr_gray),
    .rd_gray           (tx_rd_gray),
    .cnt_tx_frame      (cnt_tx_frame)
  );

  sram_2p_512x32 u_txstage (
    .a_clk   (clk_sys),
    .a_we    (txs_we),
    .a_addr  (txs_waddr),
    .a_wdata (txs_wdata),
    .b_clk   (mac_tx_clk),
    .b_re    (txm_re),
    .b_addr  (txm_addr),
    .b_rdata (txm_rdata)
  );

  mac_tx u_mac_tx (
    .clk        (mac_tx_clk),
    .rst_n      (mac_tx_rst_n),
    .rmii_mode  (rmii_mode),
    .speed_10   (speed_10),
    .stg_re     (txm_re),
    .stg_addr   (txm_addr),
    .stg_rdata  (txm_rdata),
    .wr_gray    (tx_wr_gray),
    .rd_gray    (tx_rd_gray),
    .phy_txd    (phy_txd),
    .phy_tx_en  (phy_tx_en)
  );

  // RESPONDERS
  arp_unit #(
    .SOCKETS (SOCKETS)
  ) u_arp (
    .clk             (clk_sys),
    .rst_n           (core_rst_n),
    .cfg_local_mac   (cfg_local_mac),
    .cfg_local_ip    (cfg_local_ip),
    .cfg_netmask     (cfg_netmask),
    .cfg_gateway     (cfg_gateway),
    .tick            (tick),
    .pkt_valid       (arp_pkt_valid),
    .pkt_op          (arp_pkt_op),
    .pkt_sha         (arp_pkt_sha),
    .pkt_spa         (arp_pkt_spa),
    .pkt_tpa         (arp_pkt_tpa),
    .sock_arp_req    (sock_arp_req),
    .sock_remote_ip  (sock_remote_ip),
    .pa_valid        (pa_valid),
    .pa_ready        (pa_ready),
    .pa_addr         (pa_addr),
    .pa_data         (pa_data),
    .pa_mask         (pa_mask),
    .ev              (ev_arp),
    .ev_valid        (ev_arp_valid),
    .ev_ready        (ev_arp_ready),
    .aw_valid        (aw_valid),
    .aw_ready        (aw_ready),
    .aw_addr         (aw_addr),
    .aw_data         (aw_data),
    .aw_mask         (aw_mask),
    .tx_req          (arp_tx_req),
    .tx_base         (arp_tx_base),
    .tx_len          (arp_tx_len),
    .tx_done         (arp_tx_done),
    .cnt_arp_reply   (cnt_arp_reply),
    .cnt_arp_drop    (cnt_arp_drop)
  );

  icmp_responder u_icmp (
    .clk             (clk_sys),
    .rst_n           (core_rst_n),
    .cfg_local_mac   (cfg_local_mac),
    .cfg_local_ip    (cfg_local_ip),
    .ready           (icmp_ready),
    .valid           (icmp_valid),
    .len             (icmp_len),
    .src_mac         (icmp_src_mac),
    .src_ip          (icmp_src_ip),
    .csum            (icmp_csum),
    .iw_valid        (iw_valid),
    .iw_ready        (iw_ready),
    .iw_addr         (iw_addr),
    .iw_data         (iw_data),
    .iw_mask         (iw_mask),
    .tx_req          (icmp_tx_req),
    .tx_len          (icmp_tx_len),
    .tx_done         (icmp_tx_done),
    .cnt_icmp_reply  (cnt_icmp_reply)
  );

  rst_responder u_rst (
    .clk             (clk_sys),
    .rst_n           (core_rst_n),
    .cfg_local_mac   (cfg_local_mac),
    .cfg_local_ip    (cfg_local_ip),
    .ready           (rst_ready),
    .valid           (rst_valid),
    .src_mac         (rst_src_mac),
    .src_ip          (rst_src_ip),
    .src_port        (rst_src_port),
    .dst_port        (rst_dst_port),
    .seq             (rst_seq),
    .ack             (rst_ack),
    .flags           (rst_flags),
    .len             (rst_len),
    .rw_valid        (rw_valid),
    .rw_ready        (rw_ready),
    .rw_addr         (rw_addr),
    .rw_data         (rw_data),
    .rw_mask         (rw_mask),
    .tx_req          (rst_tx_req),
    .tx_len          (rst_tx_len),
    .tx_done         (rst_tx_done),
    .cnt_rst_sent    (cnt_rst_sent)
  );

  // HOST PORT
  host_port #(
    .SOCKETS (SOCKETS)
  ) u_host (
    .clk_sys            (clk_sys),
    .sclk               (sclk),
    .por_n              (por_sys_n),
    .core_rst_n         (core_rst_n),
    .rx_side_rst_n      (rx_side_rst_n),
    .test_mode          (test_mode),
    .spi_cs_n           (spi_cs_n),
    .spi_io_in          (spi_io_in),
    .spi_io_out         (spi_io_out),
    .spi_io_oe          (spi_io_oe),
    .irq_n              (irq_n),
    .cfg_local_mac      (cfg_local_mac),
    .cfg_local_ip       (cfg_local_ip),
    .cfg_netmask        (cfg_netmask),
    .cfg_gateway        (cfg_gateway),
    .cfg_tick_div       (cfg_tick_div),
    .cfg_speed_10       (cfg_speed_10),
    .cfg_phy_mode       (cfg_phy_mode),
    .soft_core_req      (soft_core_req),
    .soft_macrx_req     (soft_macrx_req),
    .soft_mactx_req     (soft_mactx_req),
    .mode_busy          (mode_busy),
    .rmii_mode          (rmii_mode),
    .ev                 (ev_host),
    .ev_valid           (ev_host_valid),
    .ev_ready           (ev_host_ready),
    .sreg_rd_valid      (sreg_rd_valid),
    .sreg_rd_socket     (sreg_rd_socket),
    .sreg_rd_addr       (sreg_rd_addr),
    .sreg_rd_data       (sreg_rd_data),
    .sock_irq           (sock_irq),
    .hw_valid           (hw_valid),
    .hw_ready           (hw_ready),
    .hw_write           (hw_write),
    .hw_addr            (hw_addr),
    .hw_data            (hw_data),
    .hw_mask            (hw_mask),
    .hw_rvalid          (hw_rvalid),
    .sb_rdata           (sb_rdata),
    .ph_valid           (ph_valid),
    .ph_ready           (ph_ready),
    .ph_write           (ph_write),
    .ph_addr            (ph_addr),
    .ph_data            (ph_data),
    .ph_mask            (ph_mask),
    .ph_rvalid          (ph_rvalid),
    .prm_rdata          (prm_rdata),
    .rx_overflow_toggle (rx_overflow_toggle),
    .cnt_rx_frame       (cnt_rx_frame),
    .cnt_rx_fcs_err     (cnt_rx_fcs_err),
    .cnt_rx_ip_err      (cnt_rx_ip_err),
    .cnt_rx_tcp_err     (cnt_rx_tcp_err),
    .cnt_rx_nomatch     (cnt_rx_nomatch),
    .cnt_rx_reset_drop  (cnt_rx_reset_drop),
    .cnt_rx_icmp_drop   (cnt_rx_icmp_drop),
    .cnt_switch_drop    (cnt_switch_drop),
    .cnt_line_reset_drop (cnt_line_reset_drop),
    .cnt_tx_frame       (cnt_tx_frame),
    .cnt_arp_reply      (cnt_arp_reply),
    .cnt_arp_drop       (cnt_arp_drop),
    .cnt_icmp_reply     (cnt_icmp_reply),
    .cnt_rst_sent       (cnt_rst_sent)
  );

endmodule
