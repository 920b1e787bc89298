// Staging buffer handshake and word reads for the receive parser.
module rx_fetch
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic side_rst_n,                  // receive crossing reset, clk_sys
  // HANDSHAKE WITH MAC_RX
  input  logic [1:0] done_toggle,           // mac_rx_clk
  input  logic [FRAME_LEN_W-1:0] len0,
  input  logic ok0,
  input  logic [FRAME_LEN_W-1:0] len1,
  input  logic ok1,
  output logic [1:0] free_toggle,
  output logic frame_waiting,               // the buffer in turn holds a frame
  output logic [1:0] frames_held,           // staged frames not yet handed back
  output logic done_arriving,               // a done toggle is one cycle from frames_held
  input  logic take,                        // sample length and status of the buffer in turn
  output logic [FRAME_LEN_W-1:0] frame_len,
  output logic frame_ok,
  input  logic start,                       // read the frame again from word 0
  input  logic free_buf,                    // hand the buffer in turn back
  output logic idle,                        // every word of the frame read and popped
  // STAGING PORT B
  output logic stg_re0,
  output logic stg_re1,
  output logic [STAGE_AW-1:0] stg_addr,
  input  logic [31:0] stg_rdata0,
  input  logic [31:0] stg_rdata1,
  // WORD QUEUE
  output logic head_valid,
  output logic [31:0] head_word,
  input  logic pop
);

  localparam int QDEPTH = 4;

  logic abort;
  logic [1:0] done_sync;
  logic [1:0] done_seen;
  logic [1:0] full;
  logic turn;                               // buffer in turn

  logic [STAGE_AW-1:0] read_ptr;
  logic [STAGE_AW-1:0] reads_left;
  logic [STAGE_AW-1:0] frame_words;
  logic issue;
  logic [2:0] in_use;                       // words read and not yet popped
  logic dout_valid;
  logic read_valid;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  logic [QDEPTH-1:0][31:0] queue;
  logic [1:0] queue_wr;
  logic [1:0] queue_rd;
  logic [2:0] queue_count;

  assign abort = !side_rst_n;

  // DONE TOGGLES
  sync_bit u_sync_done0 (
    .clk   (clk),
    .rst_n (side_rst_n),
    .d     (done_toggle[0]),
    .q     (done_sync[0])
  );

  sync_bit u_sync_done1 (
    .clk   (clk),
    .rst_n (side_rst_n),
    .d     (done_toggle[1]),
    .q     (done_sync[1])
  );

  // The extra stage keeps the last view across the cycle in which the
  // crossing reset clears the synchronisers, so that the frames it drops can
  // still be counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 2'b00;
    end else if (abort) begin
      done_seen <= 2'b00;
    end else begin
      done_seen <= done_sync;
    end
  end

  assign full = done_seen ^ free_toggle;
  assign done_arriving = (done_sync != done_seen);
  assign frame_waiting = full[turn];
  assign frames_held = {1'b0, full[0]} + {1'b0, full[1]};

  // BUFFER RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_toggle <= 2'b00;
      turn <= 1'b0;
    end else if (abort) begin
      free_toggle <= 2'b00;
      turn <= 1'b0;
    end else if (free_buf) begin
      free_toggle[turn] <= !free_toggle[turn];
      turn <= !turn;
    end
  end

  // FRAME STATUS, HELD BY THE MAC WHILE THE BUFFER IS FULL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len <= '0;
      frame_ok <= 1'b0;
    end else if (take) begin
      frame_len <= turn ? len1 : len0;
      frame_ok <= turn ? ok1 : ok0;
    end
  end

  // Words up to and including the one that holds byte len + 1, so that the
  // halfword-shifted view of the parser also sees the last frame byte.
  assign frame_words = frame_len[FRAME_LEN_W-1:2] + {{(STAGE_AW-1){1'b0}}, (&frame_len[1:0])} + 1'b1;

  // READS
  assign issue = (reads_left != '0) && ((in_use < 3'd4) || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      reads_left <= '0;
      stg_re0 <= 1'b0;
      stg_re1 <= 1'b0;
      stg_addr <= '0;
      dout_valid <= 1'b0;
      read_valid <= 1'b0;
      in_use <= '0;
    end else if (abort) begin
      read_ptr <= '0;
      reads_left <= '0;
      stg_re0 <= 1'b0;
      stg_re1 <= 1'b0;
      dout_valid <= 1'b0;
      read_valid <= 1'b0;
      in_use <= '0;
    end else if (start) begin
      read_ptr <= '0;
      reads_left <= frame_words;
      stg_re0 <= 1'b0;
      stg_re1 <= 1'b0;
      dout_valid <= 1'b0;
      read_valid <= 1'b0;
      in_use <= '0;
    end else begin
      stg_re0 <= issue && !turn;
      stg_re1 <= issue && turn;
      if (issue) begin
        stg_addr <= read_ptr;
        read_ptr <= read_ptr + 1'b1;
        reads_left <= reads_left - 1'b1;
      end
      dout_valid <= stg_re0 || stg_re1;
      read_valid <= dout_valid;
      in_use <= in_use + {2'b00, issue} - {2'b00, pop};
    end
  end

  // DOUT straight into a flop
  always_ff @(posedge clk) begin
    read_data0 <= stg_rdata0;
    read_data1 <= stg_rdata1;
  end

  // WORD QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else if (abort || start) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      if (read_valid) begin
        queue_wr <= queue_wr + 1'b1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 1'b1;
      end
      queue_count <= queue_count + {2'b00, read_valid} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue[queue_wr] <= turn ? read_data1 : read_data0;
    end
  end

  assign idle = (reads_left == '0) && (in_use == '0);
  assign head_valid = (queue_count != '0);
  assign head_word = queue[queue_rd];

  // QUEUE RULES
  pop_needs_word: assert property (@(posedge clk) disable iff (!rst_n) (!pop || head_valid))
    else $error("rx_fetch: pop of an empty word queue");
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) (queue_count <= 3'(QDEPTH)))
    else $error("rx_fetch: word queue overrun");

endmodule
