// Realigns word-aligned payload bytes to the receive write pointer in 64-bit socket-buffer words.
module rx_realign
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,                       // next word starts at the write pointer
  input  logic [SBUF_AW-1:0] region_first,
  input  logic [10:0] region_last,
  input  logic [SBUF_AW-1:0] start_addr,
  input  logic [10:0] start_offset,
  input  logic [2:0] start_byte,
  // PAYLOAD WORDS
  output logic ready,
  input  logic take,
  input  logic [31:0] word,                 // first byte in [31:24]
  input  logic [2:0] byte_count,            // 1 to 4
  input  logic last,
  // SOCKET-BUFFER WORDS
  input  logic space,                       // the write queue takes a word this cycle
  output logic push,
  output logic [SBUF_AW-1:0] push_addr,
  output logic [63:0] push_data,
  output logic [7:0] push_mask,
  output logic busy                         // bytes of the last word still to write
);

  logic [2:0] fill;                         // next byte position in the word
  logic [63:0] pending_data;
  logic [7:0] pending_mask;
  logic [SBUF_AW-1:0] addr;
  logic [10:0] offset;
  logic flush;
  logic fresh;                              // nothing placed since the clear
  logic [2:0] fill_now;
  logic [SBUF_AW-1:0] addr_now;
  logic [10:0] offset_now;

  logic [3:0] byte_valid;
  logic [31:0] word_masked;
  logic [95:0] placed_data;
  logic [11:0] placed_mask;
  logic [3:0] total;
  logic emit;
  logic flush_now;
  logic advance;

  // The first word starts from the decision outputs, which settle while the
  // header is still being read, so no load cycle is spent.
  assign fill_now = fresh ? start_byte : fill;
  assign addr_now = fresh ? start_addr : addr;
  assign offset_now = fresh ? start_offset : offset;

  // PLACE THE WORD AT THE FILL POSITION
  always_comb begin
    case (byte_count)
      3'd1: byte_valid = 4'b1000;
      3'd2: byte_valid = 4'b1100;
      3'd3: byte_valid = 4'b1110;
      default: byte_valid = 4'b1111;
    endcase
  end

  assign word_masked = word & {{8{byte_valid[3]}}, {8{byte_valid[2]}}, {8{byte_valid[1]}}, {8{byte_valid[0]}}};
  assign placed_data = {word_masked, 64'd0} >> {fill_now, 3'b000};
  assign placed_mask = {byte_valid, 8'd0} >> fill_now;
  assign total = {1'b0, fill_now} + {1'b0, byte_count};
  assign emit = take && (total[3] || last);
  assign flush_now = flush && space;
  assign advance = emit || flush_now;

  assign ready = space && !flush;
  assign busy = flush;

  // OUTPUT WORD
  assign push = advance;
  assign push_addr = addr_now;
  assign push_data = flush ? pending_data : (pending_data | placed_data[95:32]);
  assign push_mask = flush ? pending_mask : (pending_mask | placed_mask[11:4]);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      fill <= '0;
      pending_mask <= '0;
      addr <= '0;
      offset <= '0;
      flush <= 1'b0;
    end else if (clear) begin
      fresh <= 1'b1;
      fill <= '0;
      pending_mask <= '0;
      flush <= 1'b0;
    end else begin
      if (take) begin
        fresh <= 1'b0;
        fill <= total[2:0];
        if (emit) begin
          pending_mask <= {placed_mask[3:0], 4'd0};
        end else begin
          pending_mask <= pending_mask | placed_mask[11:4];
        end
      end else if (flush_now) begin
        pending_mask <= '0;
      end

      if (take && last && total[3] && (total[2:0] != 3'd0)) begin
        flush <= 1'b1;
      end else if (flush_now) begin
        flush <= 1'b0;
      end

      if (take && !emit) begin
        addr <= addr_now;
        offset <= offset_now;
      end else if (advance) begin
        if (offset_now == region_last) begin
          addr <= region_first;
          offset <= '0;
        end else begin
          addr <= addr_now + 1'b1;
          offset <= offset_now + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_data <= '0;
    end else if (clear) begin
      pending_data <= '0;
    end else if (take) begin
      if (emit) begin
        pending_data <= {placed_data[31:0], 32'd0};
      end else begin
        pending_data <= pending_data | placed_data[95:32];
      end
    end else if (flush_now) begin
      pending_data <= '0;
    end
  end

  // REALIGNER RULES
  take_when_ready: assert property (@(posedge clk) disable iff (!rst_n) (!take || ready))
    else $error("rx_realign: word taken while not ready");
  take_some_bytes: assert property (@(posedge clk) disable iff (!rst_n) (!take || ((byte_count != 3'd0) && (byte_count <= 3'd4))))
    else $error("rx_realign: payload word without bytes");

endmodule
