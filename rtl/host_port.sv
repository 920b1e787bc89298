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
  input  logic cnt_rx_icmp_drop,
  input  logic cnt_switch_drop,
  input  logic cnt_tx_frame,
  input  logic cnt_arp_reply,
  input  logic cnt_icmp_reply,
  input  logic cnt_rst_sent
);

endmodule
