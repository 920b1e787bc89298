// Host port: quad SPI slave, crossing to the core, chip and socket registers.
module host_port
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk_sys,
  input  logic sclk,
  input  logic por_n,                       // pin reset on clk_sys
  input  logic core_rst_n,
  input  logic rx_side_rst_n,               // core side of the receive crossings
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic [3:0] spi_io_in,
  output logic [3:0] spi_io_out,
  output logic [3:0] spi_io_oe,
  output logic irq_n,
  output logic [47:0] cfg_local_mac,
  output logic [31:0] cfg_local_ip,
  output logic [31:0] cfg_netmask,
  output logic [31:0] cfg_gateway,
  output logic [23:0] cfg_tick_div,
  output logic cfg_speed_10,
  output logic [1:0] cfg_phy_mode,
  output logic soft_core_req,
  output logic soft_macrx_req,
  output logic soft_mactx_req,
  input  logic mode_busy,
  input  logic rmii_mode,
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  output logic sreg_rd_valid,
  output logic [SOCK_W-1:0] sreg_rd_socket,
  output logic [5:0] sreg_rd_addr,
  input  logic [31:0] sreg_rd_data,
  input  logic [SOCKETS-1:0] sock_irq,
  output logic hw_valid,
  input  logic hw_ready,
  output logic hw_write,
  output logic [SBUF_AW-1:0] hw_addr,
  output logic [63:0] hw_data,
  output logic [7:0] hw_mask,
  input  logic hw_rvalid,
  input  logic [63:0] sb_rdata,
  output logic ph_valid,
  input  logic ph_ready,
  output logic ph_write,
  output logic [PARAM_AW-1:0] ph_addr,
  output logic [63:0] ph_data,
  output logic [7:0] ph_mask,
  input  logic ph_rvalid,
  input  logic [63:0] prm_rdata,
  // COUNTER EVENTS
  input  logic rx_overflow_toggle,          // mac_rx_clk
  input  logic cnt_rx_frame,
  input  logic cnt_rx_fcs_err,
  input  logic cnt_rx_ip_err,
  input  logic cnt_rx_tcp_err,
  input  logic cnt_rx_nomatch,
  input  logic cnt_rx_reset_drop,
  input  logic cnt_line_reset_drop,         // counted with cnt_rx_reset_drop, may pulse with it
  input  logic cnt_rx_icmp_drop,
  input  logic cnt_switch_drop,
  input  logic cnt_tx_frame,
  input  logic cnt_arp_reply,
  input  logic [1:0] cnt_arp_drop,
  input  logic cnt_icmp_reply,
  input  logic cnt_rst_sent
);

  // SPI SLAVE ON SCLK
  logic [1:0][20:0] wr_slot_line;
  logic [1:0][63:0] wr_slot_data;
  logic [1:0][7:0] wr_slot_mask;
  logic wr_toggle;
  logic wr_last_slot;
  logic rd_toggle;
  logic [20:0] rd_line;
  logic [2:0] rd_tag;
  logic [2:0] xfer_tag;
  logic [2:0] fifo_rptr;
  logic [2:0] fifo_wptr_sclk;
  logic [63:0] head_data;
  logic [2:0] head_tag;
  logic not_ready;

  host_spi u_spi (
    .sclk         (sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_io_in    (spi_io_in),
    .spi_io_out   (spi_io_out),
    .spi_io_oe    (spi_io_oe),
    .core_rst_n   (core_rst_n),
    .por_n        (por_n),
    .not_ready    (not_ready),
    .test_mode    (test_mode),
    .wr_slot_line (wr_slot_line),
    .wr_slot_data (wr_slot_data),
    .wr_slot_mask (wr_slot_mask),
    .wr_toggle    (wr_toggle),
    .wr_last_slot (wr_last_slot),
    .rd_toggle    (rd_toggle),
    .rd_line      (rd_line),
    .rd_tag       (rd_tag),
    .xfer_tag     (xfer_tag),
    .fifo_rptr    (fifo_rptr),
    .fifo_wptr    (fifo_wptr_sclk),
    .head_data    (head_data),
    .head_tag     (head_tag)
  );

  // CROSSING
  logic wr_toggle_sys;
  logic rd_toggle_sys;
  logic [2:0] xfer_tag_sys;
  logic cs_active_sys;
  logic push;
  logic [63:0] push_data;
  logic [2:0] push_tag;
  logic [2:0] fifo_free;

  host_cross u_cross (
    .clk_sys        (clk_sys),
    .sclk           (sclk),
    .por_n          (por_n),
    .core_rst_n     (core_rst_n),
    .spi_cs_n       (spi_cs_n),
    .not_ready      (not_ready),
    .wr_toggle      (wr_toggle),
    .rd_toggle      (rd_toggle),
    .xfer_tag       (xfer_tag),
    .fifo_rptr      (fifo_rptr),
    .fifo_wptr_sclk (fifo_wptr_sclk),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .wr_toggle_sys  (wr_toggle_sys),
    .rd_toggle_sys  (rd_toggle_sys),
    .xfer_tag_sys   (xfer_tag_sys),
    .cs_active_sys  (cs_active_sys),
    .push           (push),
    .push_data      (push_data),
    .push_tag       (push_tag),
    .fifo_free      (fifo_free)
  );

  // REGISTERS AND ACCESS ENGINE ON CLK_SYS
  host_regs #(
    .SOCKETS (SOCKETS)
  ) u_regs (
    .clk                (clk_sys),
    .por_n              (por_n),
    .core_rst_n         (core_rst_n),
    .rx_side_rst_n      (rx_side_rst_n),
    .wr_slot_line       (wr_slot_line),
    .wr_slot_data       (wr_slot_data),
    .wr_slot_mask       (wr_slot_mask),
    .wr_last_slot       (wr_last_slot),
    .rd_line            (rd_line),
    .rd_tag             (rd_tag),
    .wr_toggle          (wr_toggle_sys),
    .rd_toggle          (rd_toggle_sys),
    .xfer_tag           (xfer_tag_sys),
    .cs_active          (cs_active_sys),
    .push               (push),
    .push_data          (push_data),
    .push_tag           (push_tag),
    .fifo_free          (fifo_free),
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
    .irq_n              (irq_n),
    .ev                 (ev),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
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
    .cnt_line_reset_drop (cnt_line_reset_drop),
    .cnt_rx_icmp_drop   (cnt_rx_icmp_drop),
    .cnt_switch_drop    (cnt_switch_drop),
    .cnt_tx_frame       (cnt_tx_frame),
    .cnt_arp_reply      (cnt_arp_reply),
    .cnt_arp_drop       (cnt_arp_drop),
    .cnt_icmp_reply     (cnt_icmp_reply),
    .cnt_rst_sent       (cnt_rst_sent)
  );

endmodule
