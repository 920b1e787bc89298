// MII and RMII transmit MAC reading framed words from the transmit staging ring.
module mac_tx
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rmii_mode,
  input  logic speed_10,
  output logic stg_re,
  output logic [STAGE_AW-1:0] stg_addr,
  input  logic [31:0] stg_rdata,
  input  logic [STAGE_AW:0] wr_gray,        // clk_sys Gray write pointer, after whole frames
  output logic [STAGE_AW:0] rd_gray,        // Gray read pointer, after whole frames
  output logic [3:0] phy_txd,
  output logic phy_tx_en
);

  localparam int PW = STAGE_AW + 1;
  localparam logic [FRAME_LEN_W-1:0] MIN_LEN = FRAME_LEN_W'(60);

  // CROSSINGS FROM CLK_SYS
  logic rmii;
  logic slow;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] wr_bin;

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

  for (genvar i = 0; i < PW; i++) begin : g_sync_wr
    sync_bit u_sync_wr (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  always_comb begin
    wr_bin[PW-1] = wr_gray_sync[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      wr_bin[i] = wr_bin[i+1] ^ wr_gray_sync[i];
    end
  end

  // LINE TIMING
  // RMII at 10 Mb/s holds each dibit for ten reference cycles.
  logic [3:0] divider;
  logic tick;
  logic [1:0] settle;                       // lets the configuration synchronisers fill

  assign tick = !(rmii && slow) || divider == 4'd9;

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

  // BYTE SOURCE
  typedef enum logic [2:0] {
    TX_IDLE,
    TX_LEN_WAIT,
    TX_LEN,
    TX_PREAMBLE,
    TX_DATA,
    TX_PAD,
    TX_FCS
  } tx_state_t;

  tx_state_t state;
  logic take;                               // the line takes next_byte
  logic next_valid;
  logic next_last;
  logic [7:0] next_byte;
  logic [PW-1:0] head_ptr;                  // first word of the frame in work
  logic [PW-1:0] done_ptr;                  // word after the frame on the line
  logic [PW-1:0] rd_ptr;                    // word after the last frame sent whole
  logic [PW-1:0] word_ptr;                  // next word to read
  logic [PW-1:0] frame_end;                 // word after the frame
  logic [FRAME_LEN_W-1:0] len;
  logic [FRAME_LEN_W-1:0] sent;             // data and pad bytes handed over
  logic [2:0] preamble_count;
  logic [1:0] fcs_count;
  logic [31:0] word_q;
  logic [31:0] word_next;
  logic read_pending;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0] data_byte;
  logic [31:0] fcs;

  // Data and pad bytes enter the CRC as they are handed to the line, so it is
  // complete when the first FCS byte is formed.
  assign frame_end = head_ptr + PW'(1) + PW'((len + 11'd3) >> 2);
  assign data_byte = (state == TX_DATA) ? word_q[{~sent[1:0], 3'b000} +: 8] : 8'h00;
  assign fcs = ~crc;

  crc32_byte u_crc (
    .crc      (crc),
    .data     (data_byte),
    .crc_next (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TX_IDLE;
      next_valid <= 1'b0;
      next_last <= 1'b0;
      next_byte <= '0;
      head_ptr <= '0;
      done_ptr <= '0;
      word_ptr <= '0;
      len <= '0;
      sent <= '0;
      preamble_count <= '0;
      fcs_count <= '0;
      word_q <= '0;
      word_next <= '0;
      read_pending <= 1'b0;
      crc <= '1;
      stg_re <= 1'b0;
      stg_addr <= '0;
    end else begin
      stg_re <= 1'b0;
      read_pending <= stg_re;

      // Read data arrives the cycle after the read and goes straight into word_next.
      if (read_pending) begin
        word_next <= stg_rdata;
      end

      if (take) begin
        next_valid <= 1'b0;
        next_last <= 1'b0;
      end

      case (state)
        TX_IDLE: begin
          if (settle == 2'd3 && wr_bin != head_ptr) begin
            stg_re <= 1'b1;
            stg_addr <= head_ptr[STAGE_AW-1:0];
            state <= TX_LEN_WAIT;
          end
        end

        TX_LEN_WAIT: begin
          state <= TX_LEN;
        end

        TX_LEN: begin
          len <= stg_rdata[FRAME_LEN_W-1:0];
          word_ptr <= head_ptr + PW'(2);
          stg_re <= 1'b1;
          stg_addr <= STAGE_AW'(head_ptr + PW'(1));
          sent <= '0;
          preamble_count <= '0;
          fcs_count <= '0;
          crc <= '1;
          state <= TX_PREAMBLE;
        end

        // Seven preamble bytes and the SFD.
        TX_PREAMBLE: begin
          if (!next_valid || take) begin
            next_valid <= 1'b1;
            next_byte <= (preamble_count == 3'd7) ? 8'hD5 : 8'h55;
            preamble_count <= preamble_count + 3'd1;
            if (preamble_count == 3'd7) begin
              word_q <= word_next;
              state <= (len == '0) ? TX_PAD : TX_DATA;
            end
          end
        end

        TX_DATA: begin
          if (!next_valid || take) begin
            next_valid <= 1'b1;
            next_byte <= data_byte;
            crc <= crc_next;
            sent <= sent + 1'b1;
            if (sent[1:0] == 2'd0) begin
              stg_re <= 1'b1;
              stg_addr <= word_ptr[STAGE_AW-1:0];
              word_ptr <= word_ptr + PW'(1);
            end
            if (sent[1:0] == 2'd3) begin
              word_q <= word_next;
            end
            if (sent + 1'b1 == len) begin
              state <= (len < MIN_LEN) ? TX_PAD : TX_FCS;
            end
          end
        end

        TX_PAD: begin
          if (!next_valid || take) begin
            next_valid <= 1'b1;
            next_byte <= 8'h00;
            crc <= crc_next;
            sent <= sent + 1'b1;
            if (sent + 1'b1 == MIN_LEN) begin
              state <= TX_FCS;
            end
          end
        end

        TX_FCS: begin
          if (!next_valid || take) begin
            next_valid <= 1'b1;
            next_byte <= fcs[8*fcs_count +: 8];
            fcs_count <= fcs_count + 2'd1;
            if (fcs_count == 2'd3) begin
              next_last <= 1'b1;
              head_ptr <= frame_end;
              done_ptr <= frame_end;
              state <= TX_IDLE;
            end
          end
        end

        default: begin
          state <= TX_IDLE;
        end
      endcase
    end
  end

  // LINE
  // The last FCS byte is followed by a 96-bit gap: 24 nibbles or 48 dibits. The
  // frame's words are returned only once it has left the line, so an idle ring
  // also means an idle line when the mode controller resets this domain.
  logic [7:0] line_byte;
  logic [1:0] units_left;
  logic line_active;
  logic line_last;
  logic [5:0] gap;
  logic boundary;
  logic frame_over;

  assign boundary = tick && units_left == 2'd0;
  assign frame_over = line_active && line_last;
  assign take = boundary && !frame_over && gap == '0 && next_valid && settle == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_byte <= '0;
      units_left <= '0;
      line_active <= 1'b0;
      line_last <= 1'b0;
      gap <= '0;
      rd_ptr <= '0;
      phy_txd <= '0;
      phy_tx_en <= 1'b0;
    end else if (tick) begin
      if (units_left != 2'd0) begin
        phy_txd <= rmii ? {2'b00, line_byte[1:0]} : line_byte[3:0];
        line_byte <= rmii ? {2'b00, line_byte[7:2]} : {4'h0, line_byte[7:4]};
        units_left <= units_left - 2'd1;
      end else if (take) begin
        phy_txd <= rmii ? {2'b00, next_byte[1:0]} : next_byte[3:0];
        phy_tx_en <= 1'b1;
        line_byte <= rmii ? {2'b00, next_byte[7:2]} : {4'h0, next_byte[7:4]};
        units_left <= rmii ? 2'd3 : 2'd1;
        line_active <= 1'b1;
        line_last <= next_last;
      end else begin
        phy_txd <= '0;
        phy_tx_en <= 1'b0;
        line_active <= 1'b0;
        line_last <= 1'b0;
        if (frame_over) begin
          gap <= rmii ? 6'd47 : 6'd23;
          rd_ptr <= done_ptr;
        end else if (gap != '0) begin
          gap <= gap - 6'd1;
        end
      end
    end
  end

  // READ POINTER TO CLK_SYS
  // The pointer steps one word a cycle, so exactly one Gray bit changes at a time.
  logic [PW-1:0] rd_pub;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pub <= '0;
      rd_gray <= '0;
    end else begin
      if (rd_pub != rd_ptr) begin
        rd_pub <= rd_pub + PW'(1);
      end
      rd_gray <= rd_pub ^ (rd_pub >> 1);
    end
  end

endmodule
