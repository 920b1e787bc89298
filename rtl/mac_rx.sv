// MII and RMII receive MAC writing frames into two staging RAMs.
module mac_rx
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rmii_mode,                   // static while the MAC runs
  input  logic speed_10,                    // static while the MAC runs
  input  logic [3:0] phy_rxd,               // from the input pads
  input  logic phy_rx_dv,                   // CRS_DV in RMII
  input  logic phy_rx_er,
  input  logic rx_stop,                     // clk_sys level: cut any frame, accept no new one
  output logic rx_stopped,                  // level back to clk_sys
  output logic rx_abort_toggle,             // toggles when rx_stop cut a frame
  // STAGING WRITE PORT
  output logic stg_we,
  output logic stg_buf,
  output logic [STAGE_AW-1:0] stg_addr,
  output logic [31:0] stg_wdata,            // frame byte 4k in [31:24]
  // FRAME STATUS, HELD UNTIL THE BUFFER IS FREED
  output logic [1:0] done_toggle,
  output logic [FRAME_LEN_W-1:0] len0,
  output logic ok0,
  output logic [FRAME_LEN_W-1:0] len1,
  output logic ok1,
  input  logic [1:0] free_toggle,           // clk_sys toggles
  output logic overflow_toggle              // a frame found no free buffer
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [11:0] MIN_BYTES = 12'd64;     // 60 bytes and the FCS
  localparam logic [11:0] MAX_BYTES = 12'd1518;   // 1514 bytes and the FCS

  typedef enum logic [2:0] {
    RX_DISCARD,                             // wait for the carrier to end
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_FLUSH,
    RX_STATUS,
    RX_DONE
  } rx_state_t;

  rx_state_t state;

  // CROSSINGS FROM CLK_SYS
  logic rmii;
  logic slow;
  logic stop;
  logic [1:0] free_sync;

  sync_bit u_sync_rmii (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rmii_mode),
    .q     (rmii)
  );

  sync_bit u_sync_speed (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (speed_10),
    .q     (slow)
  );

  sync_bit u_sync_stop (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_stop),
    .q     (stop)
  );

  sync_bit u_sync_free0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (free_toggle[0]),
    .q     (free_sync[0])
  );

  sync_bit u_sync_free1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (free_toggle[1]),
    .q     (free_sync[1])
  );

  // INPUT REGISTERS
  logic [3:0] rxd_q;
  logic dv_q;
  logic er_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q <= '0;
      dv_q <= 1'b0;
      er_q <= 1'b0;
    end else begin
      rxd_q <= phy_rxd;
      dv_q <= phy_rx_dv;
      er_q <= phy_rx_er;
    end
  end

  // SAMPLE POINTS
  // RMII at 10 Mb/s repeats each dibit for ten reference cycles, so one in ten is taken.
  logic [3:0] divider;
  logic tick;
  logic [1:0] settle;                       // lets the configuration synchronisers fill

  assign tick = !(rmii && slow) || divider == 4'd9;

  // STOP AT THE SAMPLE POINTS
  // A new frame is refused only on a stop that was there at the previous
  // sample point. Between the samples of RMII at 10 Mb/s the stop can overtake
  // a carrier that rose before it was requested, and that frame must still be
  // taken, so that it is cut and counted here rather than lost uncounted.
  logic stop_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_sampled <= 1'b1;
    end else if (tick) begin
      stop_sampled <= stop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= '0;
      settle <= '0;
    end else begin
      if (tick) begin
        divider <= '0;
      end else begin
        divider <= divider + 4'd1;
      end
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // LINE DECODE
  // In RMII, CRS_DV toggles at the end of a frame while data drains, so the carrier
  // counts as ended only when two successive dibits are taken with CRS_DV low.
  logic dv_last;
  logic [3:0] unit_last;
  logic carrier_off;
  logic sfd;
  logic [1:0] unit_count;
  logic unit_last_of_byte;
  logic [5:0] byte_shift;                  // units taken so far, newest at the top
  logic [7:0] byte_next;

  assign carrier_off = rmii ? (!dv_q && !dv_last) : !dv_q;
  assign sfd = rmii ? (dv_q && unit_last[1:0] == 2'b01 && rxd_q[1:0] == 2'b11)
                    : (dv_q && unit_last == 4'h5 && rxd_q == 4'hD);
  assign unit_last_of_byte = rmii ? (unit_count == 2'd3) : (unit_count == 2'd1);
  assign byte_next = rmii ? {rxd_q[1:0], byte_shift} : {rxd_q, byte_shift[5:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dv_last <= 1'b0;
      unit_last <= '0;
    end else if (tick) begin
      dv_last <= dv_q;
      unit_last <= rmii ? {2'b00, rxd_q[1:0]} : rxd_q;
    end
  end

  // FRAME STATE
  logic wr_buf;
  logic [1:0] busy;
  logic [1:0] free_seen;
  logic byte_valid;
  logic [7:0] byte_q;
  logic er_seen;
  logic [11:0] count;                       // bytes stored, FCS included
  logic [31:0] word_acc;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [FRAME_LEN_W-1:0] frame_len;
  logic frame_ok;

  crc32_byte u_crc (
    .crc      (crc),
    .data     (byte_q),
    .crc_next (crc_next)
  );

  // Length without the FCS, saturated for frames longer than the buffer.
  always_comb begin
    if (count[11]) begin
      frame_len = {FRAME_LEN_W{1'b1}};
    end else if (count < 12'd4) begin
      frame_len = '0;
    end else begin
      frame_len = FRAME_LEN_W'(count - 12'd4);
    end
  end

  assign frame_ok = crc == CRC_RESIDUE && !er_seen && count >= MIN_BYTES && count <= MAX_BYTES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RX_DISCARD;
      wr_buf <= 1'b0;
      busy <= '0;
      free_seen <= '0;
      unit_count <= '0;
      byte_shift <= '0;
      byte_valid <= 1'b0;
      byte_q <= '0;
      er_seen <= 1'b0;
      count <= '0;
      word_acc <= '0;
      crc <= '1;
      stg_we <= 1'b0;
      stg_addr <= '0;
      stg_wdata <= '0;
      done_toggle <= '0;
      len0 <= '0;
      ok0 <= 1'b0;
      len1 <= '0;
      ok1 <= 1'b0;
      overflow_toggle <= 1'b0;
      rx_abort_toggle <= 1'b0;
      rx_stopped <= 1'b0;
    end else begin
      byte_valid <= 1'b0;
      stg_we <= 1'b0;
      rx_stopped <= stop && (state == RX_IDLE || state == RX_DISCARD);

      // BUFFERS RETURNED BY THE PARSER
      for (int i = 0; i < 2; i++) begin
        if (free_sync[i] != free_seen[i]) begin
          free_seen[i] <= free_sync[i];
          busy[i] <= 1'b0;
        end
      end

      // BYTE STAGE: CRC, COUNT AND WORD PACKING
      if (byte_valid) begin
        crc <= crc_next;
        if (!count[11]) begin
          count <= count + 12'd1;

          // Each byte lane is written at a constant index, because a
          // variable part-select here is read differently once synthesized.
          for (int b = 0; b < 4; b++) begin
            if (count[1:0] == 2'(3 - b)) begin
              word_acc[8*b +: 8] <= byte_q;
            end
          end
          if (count[1:0] == 2'd3) begin
            stg_we <= 1'b1;
            stg_addr <= count[10:2];
            stg_wdata <= {word_acc[31:8], byte_q};
          end
        end
      end

      case (state)
        RX_DISCARD: begin
          if (tick && carrier_off && settle == 2'd3) begin
            state <= RX_IDLE;
          end
        end

        RX_IDLE: begin
          if (tick && dv_q && !stop_sampled) begin
            state <= RX_PREAMBLE;
          end
        end

        RX_PREAMBLE: begin
          if (stop) begin
            rx_abort_toggle <= ~rx_abort_toggle;
            state <= RX_DISCARD;
          end else if (tick) begin
            if (carrier_off) begin
              state <= RX_IDLE;
            end else if (sfd && busy[wr_buf]) begin
              overflow_toggle <= ~overflow_toggle;
              state <= RX_DISCARD;
            end else if (sfd) begin
              unit_count <= '0;
              er_seen <= 1'b0;
              count <= '0;
              crc <= '1;
              state <= RX_DATA;
            end
          end
        end

        RX_DATA: begin
          if (stop) begin
            rx_abort_toggle <= ~rx_abort_toggle;
            state <= RX_DISCARD;
          end else if (tick) begin
            if (carrier_off) begin
              state <= RX_FLUSH;
            end else begin
              byte_shift <= byte_next[7:2];
              unit_count <= unit_last_of_byte ? 2'd0 : unit_count + 2'd1;
              if (unit_last_of_byte) begin
                byte_valid <= 1'b1;
                byte_q <= byte_next;
              end
              if (dv_q && er_q) begin
                er_seen <= 1'b1;
              end
            end
          end
        end

        // The last byte left the byte stage a cycle ago, so count and CRC are final.
        RX_FLUSH: begin
          if (count[1:0] != 2'd0 && !count[11]) begin
            stg_we <= 1'b1;
            stg_addr <= count[10:2];
            stg_wdata <= word_acc;
          end
          state <= RX_STATUS;
        end

        RX_STATUS: begin
          if (wr_buf) begin
            len1 <= frame_len;
            ok1 <= frame_ok;
          end else begin
            len0 <= frame_len;
            ok0 <= frame_ok;
          end
          state <= RX_DONE;
        end

        RX_DONE: begin
          done_toggle[wr_buf] <= ~done_toggle[wr_buf];
          busy[wr_buf] <= 1'b1;
          wr_buf <= ~wr_buf;
          state <= RX_IDLE;
        end

        default: begin
          state <= RX_DISCARD;
        end
      endcase
    end
  end

  assign stg_buf = wr_buf;

endmodule
