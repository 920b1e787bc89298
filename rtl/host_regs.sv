// Host side of the core: chip registers, counters, interrupt and the access engine.
module host_regs
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic por_n,
  input  logic core_rst_n,
  input  logic rx_side_rst_n,
  // FROM THE SPI SLAVE, HELD DATA
  input  logic [1:0][20:0] wr_slot_line,
  input  logic [1:0][63:0] wr_slot_data,
  input  logic [1:0][7:0] wr_slot_mask,
  input  logic wr_last_slot,
  input  logic [20:0] rd_line,
  input  logic [2:0] rd_tag,
  // CROSSING
  input  logic wr_toggle,                   // synchronised
  input  logic rd_toggle,
  input  logic [2:0] xfer_tag,              // Gray, synchronised
  input  logic cs_active,
  output logic push,
  output logic [63:0] push_data,
  output logic [2:0] push_tag,
  input  logic [2:0] fifo_free,
  // CHIP CONFIGURATION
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
  output logic irq_n,
  // SOCKETS
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready,
  output logic sreg_rd_valid,
  output logic [SOCK_W-1:0] sreg_rd_socket,
  output logic [5:0] sreg_rd_addr,
  input  logic [31:0] sreg_rd_data,
  input  logic [SOCKETS-1:0] sock_irq,
  // SOCKET BUFFER
  output logic hw_valid,
  input  logic hw_ready,
  output logic hw_write,
  output logic [SBUF_AW-1:0] hw_addr,
  output logic [63:0] hw_data,
  output logic [7:0] hw_mask,
  input  logic hw_rvalid,
  input  logic [63:0] sb_rdata,
  // PARAMETER RAM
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
  input  logic [1:0] cnt_arp_drop,          // counted with the overflow drops, may pulse with them
  input  logic cnt_icmp_reply,
  input  logic cnt_rst_sent
);

  localparam int COUNTERS = 13;
  localparam int OVERFLOW_DROPS = 5;        // counts the staging buffers' and the ARP unit's drops
  localparam int RESET_DROPS = 6;           // counts the parser's and the pads' drops
  localparam logic [3:0] VERSION = 4'd1;
  localparam logic [23:0] TICK_DIV_RESET = 24'd125000;

  // Spaces of an 8-byte line
  localparam logic [2:0] SP_NONE = 3'd0;
  localparam logic [2:0] SP_CHIP = 3'd1;
  localparam logic [2:0] SP_SREG = 3'd2;
  localparam logic [2:0] SP_PARAM = 3'd3;
  localparam logic [2:0] SP_SBUF = 3'd4;

  // Chip register words
  localparam logic [5:0] R_ID = 6'h00;
  localparam logic [5:0] R_CONTROL = 6'h01;
  localparam logic [5:0] R_RESET = 6'h02;
  localparam logic [5:0] R_STATUS = 6'h03;
  localparam logic [5:0] R_MAC_HI = 6'h04;
  localparam logic [5:0] R_MAC_LO = 6'h05;
  localparam logic [5:0] R_IP = 6'h06;
  localparam logic [5:0] R_NETMASK = 6'h07;
  localparam logic [5:0] R_GATEWAY = 6'h08;
  localparam logic [5:0] R_TICK_DIV = 6'h09;
  localparam logic [5:0] R_IRQ_STATUS = 6'h0A;
  localparam logic [5:0] R_IRQ_MASK = 6'h0B;
  localparam logic [5:0] R_SOCK_IRQ = 6'h0C;
  localparam logic [5:0] R_COUNTERS = 6'h10;

  // LINE DECODE
  function automatic logic [2:0] line_space(input logic [20:0] line);
    logic [7:0] block;
    block = line[12:5];
    if (line[20:5] == '0) begin
      return SP_CHIP;
    end else if (line[20:12] == 9'h020) begin
      return SP_SBUF;
    end else if (line[20:13] == '0 && block >= 8'h10 && 32'(block) < 16 + SOCKETS) begin
      if (line[4:0] <= 5'h09) begin
        return SP_SREG;
      end else if (line[4:1] == 4'hC) begin
        return SP_PARAM;
      end else begin
        return SP_NONE;
      end
    end else begin
      return SP_NONE;
    end
  endfunction

  function automatic logic sreg_readable(input logic [5:0] word);
    return (word >= SREG_STATUS) && (word <= SREG_PEER_WND);
  endfunction

  function automatic logic sreg_writable(input logic [5:0] word);
    case (word)
      SREG_CMD, SREG_IRQ, SREG_IRQ_MASK, SREG_LOCAL_PORT, SREG_REMOTE_IP,
      SREG_REMOTE_PORT, SREG_RX_REGION, SREG_TX_REGION, SREG_RX_RD_PTR,
      SREG_TX_WR_PTR, SREG_MSS, SREG_OPTIONS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] byte_bits(input logic [3:0] mask);
    return {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
  endfunction

  // TOGGLE AND CS EVENTS
  logic wr_seen;
  logic rd_seen;
  logic [3:0] cs_history;
  logic wr_event;
  logic rd_event;
  logic end_event;

  assign wr_event = wr_toggle ^ wr_seen;
  assign rd_event = rd_toggle ^ rd_seen;

  // The end of a transfer is taken three cycles after CS is seen high, so
  // that the toggle of a byte completed just before CS rose is always seen
  // first, whatever the two synchronisers resolve to.
  assign end_event = cs_history[3] & ~cs_history[2];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_seen <= 1'b0;
      rd_seen <= 1'b0;
      cs_history <= '0;
    end else begin
      wr_seen <= wr_toggle;
      rd_seen <= rd_toggle;
      cs_history <= {cs_history[2:0], cs_active};
    end
  end

  // WRITE GATHER
  // Bytes of one line gather in the line's slot on the SPI side. A line is
  // committed when it is full, when the next line starts or at the end of the
  // transfer, and is copied at once into the pending entry, because its slot
  // is reused two lines later.
  logic line_open;
  logic open_slot;
  logic end_pending;
  logic commit;
  logic commit_slot;
  logic new_slot;

  assign new_slot = wr_last_slot;

  always_comb begin
    commit = 1'b0;
    commit_slot = open_slot;
    if (wr_event) begin
      if (line_open && open_slot != new_slot) begin
        commit = 1'b1;
      end else if (wr_slot_mask[new_slot] == 8'hFF) begin
        commit = 1'b1;
        commit_slot = new_slot;
      end
    end else if (end_pending && line_open) begin
      commit = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_open <= 1'b0;
      open_slot <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      if (wr_event) begin
        line_open <= ~(commit && commit_slot == new_slot);
        open_slot <= new_slot;
      end else if (end_pending) begin
        line_open <= 1'b0;
      end
      if (end_event) begin
        end_pending <= 1'b1;
      end else if (!wr_event) begin
        end_pending <= 1'b0;
      end
    end
  end

  // PENDING WRITE LINE
  logic pend_valid;
  logic [20:0] pend_line;
  logic [63:0] pend_data;
  logic [7:0] pend_mask;
  logic take_pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pend_valid <= 1'b0;
    end else if (commit) begin
      pend_valid <= 1'b1;
    end else if (take_pending) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pend_line <= wr_slot_line[commit_slot];
      pend_data <= wr_slot_data[commit_slot];
      pend_mask <= wr_slot_mask[commit_slot];
    end
  end

  // PREFETCH STATE
  logic pf_active;
  logic [20:0] pf_line;
  logic [2:0] pf_tag;
  logic pf_ready;

  assign pf_ready = pf_active && (pf_tag == xfer_tag) && (fifo_free != 3'd0);

  // ACCESS ENGINE
  typedef enum logic [3:0] {
    S_IDLE,
    S_START,
    S_SBUF_GRANT,
    S_SBUF_DATA,
    S_PARAM_GRANT,
    S_PARAM_DATA,
    S_SREG_FIRST,
    S_SREG_SECOND,
    S_SREG_LAST,
    S_EVENT_FIRST,
    S_EVENT_SECOND,
    S_PUSH
  } state_t;

  state_t state;
  logic job_write;
  logic [2:0] job_space;
  logic [20:0] job_line;
  logic [2:0] job_tag;
  logic [63:0] job_data;
  logic [7:0] job_mask;
  logic [SOCK_W-1:0] job_socket;
  logic [5:0] word_first;
  logic [5:0] word_second;
  logic post_first;
  logic post_second;
  logic push_ok;
  logic chip_write;
  logic [63:0] chip_line;

  assign job_socket = SOCK_W'(job_line[12:5] - 8'h10);
  assign word_first = {job_line[4:0], 1'b0};
  assign word_second = {job_line[4:0], 1'b1};
  assign post_first = sreg_writable(word_first) && (job_mask[7:4] != 4'h0);
  assign post_second = sreg_writable(word_second) && (job_mask[3:0] != 4'h0);
  assign take_pending = (state == S_IDLE) && pend_valid;
  assign push_ok = pf_active && (pf_tag == job_tag) && (xfer_tag == job_tag);
  assign chip_write = (state == S_START) && job_write && (job_space == SP_CHIP);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= S_IDLE;
      job_write <= 1'b0;
      job_space <= SP_NONE;
      pf_active <= 1'b0;
      pf_tag <= '0;
      hw_valid <= 1'b0;
      hw_write <= 1'b0;
      ph_valid <= 1'b0;
      ph_write <= 1'b0;
      sreg_rd_valid <= 1'b0;
      ev_valid <= 1'b0;
    end else begin
      sreg_rd_valid <= 1'b0;

      // read requests
      if (rd_event) begin
        pf_active <= 1'b1;
        pf_tag <= rd_tag;
      end else if (pf_active && pf_tag != xfer_tag) begin
        pf_active <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (pend_valid) begin
            job_write <= 1'b1;
            job_space <= line_space(pend_line);
            state <= S_START;
          end else if (pf_ready && !rd_event) begin
            job_write <= 1'b0;
            job_space <= line_space(pf_line);
            state <= S_START;
          end
        end

        S_START: begin
          case (job_space)
            SP_SBUF: begin
              hw_valid <= 1'b1;
              hw_write <= job_write;
              state <= S_SBUF_GRANT;
            end
            SP_PARAM: begin
              ph_valid <= 1'b1;
              ph_write <= job_write;
              state <= S_PARAM_GRANT;
            end
            SP_SREG: begin
              if (job_write) begin
                if (post_first) begin
                  ev_valid <= 1'b1;
                  state <= S_EVENT_FIRST;
                end else if (post_second) begin
                  ev_valid <= 1'b1;
                  state <= S_EVENT_SECOND;
                end else begin
                  state <= S_IDLE;
                end
              end else begin
                sreg_rd_valid <= sreg_readable(word_first);
                state <= S_SREG_FIRST;
              end
            end
            SP_CHIP: begin
              state <= job_write ? S_IDLE : S_PUSH;
            end
            default: begin
              state <= job_write ? S_IDLE : S_PUSH;
            end
          endcase
        end

        S_SBUF_GRANT: begin
          if (hw_ready) begin
            hw_valid <= 1'b0;
            state <= job_write ? S_IDLE : S_SBUF_DATA;
          end
        end

        S_SBUF_DATA: begin
          if (hw_rvalid) begin
            state <= S_PUSH;
          end
        end

        S_PARAM_GRANT: begin
          if (ph_ready) begin
            ph_valid <= 1'b0;
            state <= job_write ? S_IDLE : S_PARAM_DATA;
          end
        end

        S_PARAM_DATA: begin
          if (ph_rvalid) begin
            state <= S_PUSH;
          end
        end

        S_SREG_FIRST: begin
          sreg_rd_valid <= sreg_readable(word_second);
          state <= S_SREG_SECOND;
        end

        S_SREG_SECOND: begin
          state <= S_SREG_LAST;
        end

        S_SREG_LAST: begin
          state <= S_PUSH;
        end

        S_EVENT_FIRST: begin
          if (ev_ready) begin
            ev_valid <= post_second;
            state <= post_second ? S_EVENT_SECOND : S_IDLE;
          end
        end

        S_EVENT_SECOND: begin
          if (ev_ready) begin
            ev_valid <= 1'b0;
            state <= S_IDLE;
          end
        end

        S_PUSH: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

    end
  end

  // JOB DATA
  // Write lines load the pending entry, read lines collect their data here.
  // The registers also drive the socket-buffer and parameter ports.
  always_ff @(posedge clk) begin
    if (rd_event) begin
      pf_line <= rd_line;
    end else if (state == S_PUSH && push_ok) begin
      pf_line <= job_line + 21'd1;
    end
    case (state)
      S_IDLE: begin
        if (pend_valid) begin
          job_line <= pend_line;
          job_data <= pend_data;
          job_mask <= pend_mask;
        end else begin
          job_line <= pf_line;
          job_tag <= pf_tag;
          job_mask <= 8'hFF;
        end
      end
      S_START: begin
        if (!job_write) begin
          job_data <= (job_space == SP_CHIP) ? chip_line : 64'd0;
        end
      end
      S_SBUF_DATA: begin
        job_data <= sb_rdata;
      end
      S_PARAM_DATA: begin
        job_data <= prm_rdata;
      end
      S_SREG_SECOND: begin
        job_data[63:32] <= sreg_readable(word_first) ? sreg_rd_data : 32'd0;
      end
      S_SREG_LAST: begin
        job_data[31:0] <= sreg_readable(word_second) ? sreg_rd_data : 32'd0;
      end
      default: begin
      end
    endcase
  end

  assign push = (state == S_PUSH) && push_ok;
  assign push_data = job_data;
  assign push_tag = job_tag;
  assign hw_addr = job_line[SBUF_AW-1:0];
  assign hw_data = job_data;
  assign hw_mask = job_mask;
  assign ph_addr = {job_socket, job_line[0]};
  assign ph_data = job_data;
  assign ph_mask = job_mask;

  // SOCKET EVENTS AND READS
  logic [5:0] ev_word;
  logic [31:0] ev_bytes;

  // The word of the event in the coming cycle
  assign ev_word = ((state == S_START && !post_first)
                    || (state == S_EVENT_FIRST && ev_ready)
                    || state == S_EVENT_SECOND) ? word_second : word_first;
  assign ev_bytes = (ev_word[0] ? job_data[31:0] & byte_bits(job_mask[3:0])
                                : job_data[63:32] & byte_bits(job_mask[7:4]));

  // Only the fields that a host event uses are registered; the rest are 0.
  logic [3:0] ev_kind;
  logic [SOCK_W-1:0] ev_socket;
  logic [5:0] ev_reg_addr;
  logic [31:0] ev_data;

  always_ff @(posedge clk) begin
    ev_kind <= (ev_word == SREG_CMD) ? EV_HOST_CMD : EV_HOST_WRITE;
    ev_socket <= job_socket;
    ev_reg_addr <= ev_word;
    ev_data <= ev_bytes;
    sreg_rd_socket <= job_socket;
    sreg_rd_addr <= (state == S_START) ? word_first : word_second;
  end

  always_comb begin
    ev = '0;
    ev.kind = ev_kind;
    ev.socket = ev_socket;
    ev.reg_addr = ev_reg_addr;
    ev.data = ev_data;
  end

  // CHIP REGISTERS
  // Configuration, counters and interrupt registers are reset by rst_n alone,
  // so they survive a core reset.
  logic [31:0] write_first;
  logic [31:0] write_second;
  logic [31:0] bits_first;
  logic [31:0] bits_second;
  logic [5:0] reg_first;
  logic [5:0] reg_second;
  logic [2:0] irq_mask;
  logic irq_core_reset;
  logic irq_mode_done;
  logic mode_busy_seen;

  assign reg_first = {job_line[4:0], 1'b0};
  assign reg_second = {job_line[4:0], 1'b1};
  assign write_first = job_data[63:32];
  assign write_second = job_data[31:0];
  assign bits_first = chip_write ? byte_bits(job_mask[7:4]) : 32'd0;
  assign bits_second = chip_write ? byte_bits(job_mask[3:0]) : 32'd0;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] value,
                                        input logic [31:0] bits);
    return (old_value & ~bits) | (value & bits);
  endfunction

  // Enabled bits and data of a write to one chip register word
  function automatic logic [31:0] word_bits(input logic [5:0] word, input logic [5:0] first,
                                            input logic [31:0] first_bits, input logic [5:0] second,
                                            input logic [31:0] second_bits);
    if (first == word) begin
      return first_bits;
    end else if (second == word) begin
      return second_bits;
    end else begin
      return 32'd0;
    end
  endfunction

  function automatic logic [31:0] word_value(input logic [5:0] word, input logic [5:0] first,
                                             input logic [31:0] first_value, input logic [31:0] second_value);
    return (first == word) ? first_value : second_value;
  endfunction

  logic [4:0] control_next;
  logic [2:0] reset_bits;
  logic [15:0] mac_low_next;

  assign control_next = 5'(merge({27'd0, cfg_speed_10, 2'd0, cfg_phy_mode}, word_value(R_CONTROL, reg_first, write_first, write_second), word_bits(R_CONTROL, reg_first, bits_first, reg_second, bits_second)));
  assign reset_bits = 3'(word_value(R_RESET, reg_first, write_first, write_second) & word_bits(R_RESET, reg_first, bits_first, reg_second, bits_second));
  assign mac_low_next = 16'(merge({cfg_local_mac[15:0], 16'd0}, word_value(R_MAC_LO, reg_first, write_first, write_second), word_bits(R_MAC_LO, reg_first, bits_first, reg_second, bits_second)) >> 16);

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      cfg_phy_mode <= 2'd0;
      cfg_speed_10 <= 1'b0;
      cfg_local_mac <= '0;
      cfg_local_ip <= '0;
      cfg_netmask <= '0;
      cfg_gateway <= '0;
      cfg_tick_div <= TICK_DIV_RESET;
      irq_mask <= '0;
      soft_core_req <= 1'b0;
      soft_mactx_req <= 1'b0;
      soft_macrx_req <= 1'b0;
    end else begin
      cfg_phy_mode <= control_next[1:0];
      cfg_speed_10 <= control_next[4];
      soft_core_req <= reset_bits[0];
      soft_mactx_req <= reset_bits[1];
      soft_macrx_req <= reset_bits[2];
      cfg_local_mac[47:16] <= merge(cfg_local_mac[47:16], word_value(R_MAC_HI, reg_first, write_first, write_second), word_bits(R_MAC_HI, reg_first, bits_first, reg_second, bits_second));
      cfg_local_mac[15:0] <= mac_low_next;
      cfg_local_ip <= merge(cfg_local_ip, word_value(R_IP, reg_first, write_first, write_second), word_bits(R_IP, reg_first, bits_first, reg_second, bits_second));
      cfg_netmask <= merge(cfg_netmask, word_value(R_NETMASK, reg_first, write_first, write_second), word_bits(R_NETMASK, reg_first, bits_first, reg_second, bits_second));
      cfg_gateway <= merge(cfg_gateway, word_value(R_GATEWAY, reg_first, write_first, write_second), word_bits(R_GATEWAY, reg_first, bits_first, reg_second, bits_second));
      cfg_tick_div <= 24'(merge({8'd0, cfg_tick_div}, word_value(R_TICK_DIV, reg_first, write_first, write_second), word_bits(R_TICK_DIV, reg_first, bits_first, reg_second, bits_second)));
      irq_mask <= 3'(merge({29'd0, irq_mask}, word_value(R_IRQ_MASK, reg_first, write_first, write_second), word_bits(R_IRQ_MASK, reg_first, bits_first, reg_second, bits_second)));
    end
  end

  // INTERRUPT
  logic [2:1] irq_clear;
  logic [2:0] irq_status;

  assign irq_clear = 2'((word_value(R_IRQ_STATUS, reg_first, write_first, write_second) & word_bits(R_IRQ_STATUS, reg_first, bits_first, reg_second, bits_second)) >> 1);

  assign irq_status = {irq_mode_done, irq_core_reset, |sock_irq};

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      irq_core_reset <= 1'b1;
      irq_mode_done <= 1'b0;
      mode_busy_seen <= 1'b0;
      irq_n <= 1'b1;
    end else begin
      mode_busy_seen <= mode_busy;
      if (!core_rst_n) begin
        irq_core_reset <= 1'b1;
      end else if (irq_clear[1]) begin
        irq_core_reset <= 1'b0;
      end
      if (mode_busy_seen && !mode_busy) begin
        irq_mode_done <= 1'b1;
      end else if (irq_clear[2]) begin
        irq_mode_done <= 1'b0;
      end
      irq_n <= ~|(irq_status & irq_mask);
    end
  end

  // COUNTERS
  logic overflow_sync;
  logic overflow_seen;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0][15:0] counter;

  // The overflow toggle comes from mac_rx_clk, and its core-side half is reset
  // with the rest of the receive crossing.
  sync_bit u_sync_overflow (
    .clk   (clk),
    .rst_n (rx_side_rst_n),
    .d     (rx_overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign count_event = {cnt_rst_sent, cnt_icmp_reply, cnt_arp_reply, cnt_tx_frame,
                        cnt_rx_icmp_drop, cnt_switch_drop, cnt_rx_reset_drop,
                        overflow_sync ^ overflow_seen, cnt_rx_nomatch, cnt_rx_tcp_err,
                        cnt_rx_ip_err, cnt_rx_fcs_err, cnt_rx_frame};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = (word_bits(R_COUNTERS + 6'(i), reg_first, bits_first, reg_second, bits_second) != '0);

    if (i == OVERFLOW_DROPS || i == RESET_DROPS) begin : g_two_sources
      logic [1:0] second;
      logic [1:0] step;
      logic [16:0] sum;

      assign second = (i == RESET_DROPS) ? {1'b0, cnt_line_reset_drop} : cnt_arp_drop;
      assign step = {1'b0, count_event[i]} + second;
      assign sum = {1'b0, counter[i]} + {15'd0, step};

      always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
          counter[i] <= '0;
        end else if (clear) begin
          counter[i] <= {14'd0, step};
        end else if (step != 2'd0 && counter[i] != 16'hFFFF) begin
          counter[i] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end else begin : g_one_source
      always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
          counter[i] <= '0;
        end else if (clear) begin
          counter[i] <= 16'(count_event[i]);
        end else if (count_event[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

  // CHIP REGISTER READS
  logic [1:0][31:0] chip_value;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [5:0] word;
      word = (half == 0) ? reg_first : reg_second;
      chip_value[half] = '0;
      case (word)
        R_ID: chip_value[half] = {16'h4D54, 4'd0, VERSION, 8'(SOCKETS)};
        R_CONTROL: chip_value[half] = {27'd0, cfg_speed_10, 2'd0, cfg_phy_mode};
        R_STATUS: chip_value[half] = {29'd0, rmii_mode, mode_busy, core_rst_n};
        R_MAC_HI: chip_value[half] = cfg_local_mac[47:16];
        R_MAC_LO: chip_value[half] = {cfg_local_mac[15:0], 16'd0};
        R_IP: chip_value[half] = cfg_local_ip;
        R_NETMASK: chip_value[half] = cfg_netmask;
        R_GATEWAY: chip_value[half] = cfg_gateway;
        R_TICK_DIV: chip_value[half] = {8'd0, cfg_tick_div};
        R_IRQ_STATUS: chip_value[half] = {29'd0, irq_status};
        R_IRQ_MASK: chip_value[half] = {29'd0, irq_mask};
        R_SOCK_IRQ: chip_value[half] = 32'(sock_irq);
        default: begin
          for (int i = 0; i < COUNTERS; i++) begin
            if (word == R_COUNTERS + 6'(i)) begin
              chip_value[half] = {16'd0, counter[i]};
            end
          end
        end
      endcase
    end
  end

  assign chip_line = {chip_value[0], chip_value[1]};

  // INTERFACE RULES
  always_ff @(posedge clk) begin
    assert (commit !== 1'b1 || pend_valid !== 1'b1 || take_pending === 1'b1)
      else $error("host_regs: write line arrived with the pending entry full");
  end

endmodule
