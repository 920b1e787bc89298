// Quad SPI slave on sclk: command, address, dummy cycles, status byte and data.
module host_spi #(
  parameter int DUMMY = 20                  // dummy cycles of a read
) (
  input  logic sclk,
  input  logic spi_cs_n,
  input  logic [3:0] spi_io_in,
  output logic [3:0] spi_io_out,            // launched on the falling edge
  output logic [3:0] spi_io_oe,
  input  logic core_rst_n,                  // clk_sys level, asynchronous here
  input  logic por_n,
  input  logic not_ready,                   // clk_sys level, falls only while CS is high
  input  logic test_mode,
  // WRITE HAND-OFF, ONE SLOT PER LINE PARITY
  output logic [1:0][20:0] wr_slot_line,
  output logic [1:0][63:0] wr_slot_data,
  output logic [1:0][7:0] wr_slot_mask,
  output logic wr_toggle,                   // flips with every byte written
  output logic wr_last_slot,
  // READ REQUEST
  output logic rd_toggle,                   // flips with every read address
  output logic [20:0] rd_line,
  output logic [2:0] rd_tag,
  output logic [2:0] xfer_tag,              // Gray, steps on the first edge of a transfer
  // PREFETCH FIFO READ SIDE
  output logic [2:0] fifo_rptr,             // Gray
  input  logic [2:0] fifo_wptr,             // Gray, synchronised to sclk
  input  logic [63:0] head_data,
  input  logic [2:0] head_tag
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_STATUS = 8'h05;
  localparam logic [7:0] CMD_READ = 8'h0B;
  localparam logic [7:0] STATUS_READY = 8'hA5;
  localparam logic [7:0] STATUS_BUSY = 8'h25;
  localparam int READ_DECIDE = 8 + DUMMY;   // edge that ends the last dummy cycle
  localparam int READ_DATA = READ_DECIDE + 2;

  // RESETS
  // The shift logic is held while CS is high, while the core is in reset and
  // while the not-ready flag is set, and is released by the fall of CS.
  logic shift_hold_n;
  logic frame_hold_n;
  logic shift_rst_n;
  logic frame_rst_n;
  logic out_rst_n;

  assign shift_hold_n = ~spi_cs_n & core_rst_n & ~not_ready;
  assign frame_hold_n = ~spi_cs_n & por_n;

  rst_bypass u_shift_reset_bypass (
    .test_mode        (test_mode),
    .test_rst_n       (por_n),
    .functional_rst_n (shift_hold_n),
    .rst_n            (shift_rst_n)
  );

  rst_bypass u_frame_reset_bypass (
    .test_mode        (test_mode),
    .test_rst_n       (por_n),
    .functional_rst_n (frame_hold_n),
    .rst_n            (frame_rst_n)
  );

  rst_bypass u_out_reset_bypass (
    .test_mode        (test_mode),
    .test_rst_n       (por_n),
    .functional_rst_n (frame_hold_n),
    .rst_n            (out_rst_n)
  );

  // FRAME COUNTER FOR THE STATUS ANSWER
  // Reset by CS and rst_n but not by the core reset, so it keeps the phase of
  // a transfer that the core reset cuts and can still answer not ready.
  logic [5:0] frame_count;                  // edges so far, saturating
  logic frame_odd;
  logic [7:0] frame_cmd;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_count <= '0;
      frame_odd <= 1'b0;
      frame_cmd <= '0;
    end else begin
      if (frame_count != 6'd63) begin
        frame_count <= frame_count + 6'd1;
      end
      frame_odd <= ~frame_odd;
      if (frame_count < 6'd2) begin
        frame_cmd <= {frame_cmd[3:0], spi_io_in};
      end
    end
  end

  // SHIFT LOGIC
  logic [2:0] rptr_bin;
  logic [2:0] rptr_next;
  logic fifo_nonempty;
  logic head_ok;
  logic head_stale;
  logic pop;

  logic [5:0] count;                        // edges so far, saturating
  logic [6:0] edge_number;                  // number of the current edge
  logic count_odd;                          // parity of the edges so far
  logic [7:0] cmd;
  logic [3:0] nibble;
  logic [23:0] addr;
  logic [23:0] addr_full;                   // with the nibble of this edge
  logic first_byte;
  logic granted;
  logic is_read;
  logic is_write;
  logic byte_written;
  logic byte_read;

  assign edge_number = {1'b0, count} + 7'd1;
  assign is_read = (cmd == CMD_READ);
  assign is_write = (cmd == CMD_WRITE);
  assign addr_full = {addr[19:0], spi_io_in};

  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      count <= '0;
      count_odd <= 1'b0;
      cmd <= '0;
      nibble <= '0;
      addr <= '0;
      first_byte <= 1'b1;
      granted <= 1'b0;
    end else begin
      if (count != 6'd63) begin
        count <= count + 6'd1;
      end
      count_odd <= ~count_odd;

      // command and address
      if (edge_number == 7'd1) begin
        nibble <= spi_io_in;
      end
      if (edge_number == 7'd2) begin
        cmd <= {nibble, spi_io_in};
      end
      if (edge_number >= 7'd3 && edge_number <= 7'd8) begin
        addr <= addr_full;
      end

      // write data
      if (is_write && edge_number >= 7'd9 && !count_odd) begin
        nibble <= spi_io_in;
      end
      if (byte_written) begin
        addr <= addr + 24'd1;
        first_byte <= 1'b0;
      end

      // read data
      if (is_read && edge_number == 7'(READ_DECIDE)) begin
        granted <= head_ok;
      end
      if (byte_read) begin
        addr <= addr + 24'd1;
      end
    end
  end

  // A byte completes on an even edge, when the edges before it are odd in number.
  assign byte_written = is_write && edge_number >= 7'd10 && count_odd;
  assign byte_read = is_read && granted && edge_number >= 7'(READ_DATA + 2) && count_odd;

  // PREFETCH FIFO HEAD
  assign fifo_nonempty = (fifo_wptr != fifo_rptr);
  assign head_ok = fifo_nonempty && (head_tag == xfer_tag);
  assign head_stale = fifo_nonempty && (head_tag != xfer_tag);
  assign pop = (head_stale && count != 6'd0) || (byte_read && addr[2:0] == 3'd7);
  assign rptr_next = rptr_bin + 3'd1;

  // HAND-OFF REGISTERS
  // Reset by the core reset alone, never by CS, so that a byte completed just
  // before CS rises still reaches the core. They change only while the shift
  // logic runs, which the not-ready flag stops during a core reset. The tag
  // therefore steps on the second edge, the first one the shift logic sees
  // with its counter running.
  logic [2:0] tag_bin;
  logic [2:0] tag_next;
  logic [2:0] byte_offset;
  logic slot;
  logic new_group;

  assign tag_next = tag_bin + 3'd1;
  assign byte_offset = addr[2:0];
  assign slot = addr[3];
  assign new_group = first_byte || (byte_offset == 3'd0);

  always_ff @(posedge sclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_bin <= '0;
      xfer_tag <= '0;
      rd_toggle <= 1'b0;
      wr_toggle <= 1'b0;
      wr_last_slot <= 1'b0;
      rptr_bin <= '0;
      fifo_rptr <= '0;
      wr_slot_mask <= '0;
    end else begin
      if (count == 6'd1) begin
        tag_bin <= tag_next;
        xfer_tag <= tag_next ^ (tag_next >> 1);
      end
      if (is_read && edge_number == 7'd8) begin
        rd_toggle <= ~rd_toggle;
      end
      if (byte_written) begin
        wr_toggle <= ~wr_toggle;
        wr_last_slot <= slot;
        wr_slot_mask[slot] <= (new_group ? 8'h00 : wr_slot_mask[slot]) | (8'h80 >> byte_offset);
      end
      if (pop) begin
        rptr_bin <= rptr_next;
        fifo_rptr <= rptr_next ^ (rptr_next >> 1);
      end
    end
  end

  // Held data qualified by the toggles needs no reset.
  always_ff @(posedge sclk) begin
    if (is_read && edge_number == 7'd8) begin
      rd_line <= addr_full[23:3];
      rd_tag <= xfer_tag;
    end
    if (byte_written) begin
      wr_slot_line[slot] <= addr[23:3];
    end

    // Every byte lane is written at a constant index. A part-select with a
    // variable base becomes a shift by a negative amount once synthesis has
    // read it, and simulators disagree on that form.
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 8; b++) begin
        if (byte_written && slot == 1'(s) && byte_offset == 3'(7 - b)) begin
          wr_slot_data[s][8*b +: 8] <= {nibble, spi_io_in};
        end
      end
    end
  end

  // OUTPUT NIBBLES
  // The frame counter decides when the chip drives, so the status answer
  // keeps its place while the shift logic is held. The nibble for cycle k+1
  // is launched on the falling edge after edge k, high nibble on even k.
  logic drive;
  logic status_ready;
  logic [7:0] status_byte;
  logic [7:0] data_byte;
  logic high_nibble;
  logic data_phase;
  logic [3:0] next_nibble;

  assign drive = ((frame_cmd == CMD_READ) && frame_count >= 6'(READ_DECIDE))
              || ((frame_cmd == CMD_STATUS) && frame_count >= 6'd4);
  assign status_ready = (frame_cmd == CMD_STATUS) ? ~not_ready : granted;
  assign status_byte = status_ready ? STATUS_READY : STATUS_BUSY;
  assign data_phase = (frame_cmd == CMD_READ) && granted && frame_count >= 6'(READ_DATA);
  assign data_byte = head_data[8*(7-byte_offset) +: 8];
  assign high_nibble = ~frame_odd;

  always_comb begin
    if (data_phase) begin
      next_nibble = high_nibble ? data_byte[7:4] : data_byte[3:0];
    end else begin
      next_nibble = high_nibble ? status_byte[7:4] : status_byte[3:0];
    end
  end

  always_ff @(negedge sclk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      spi_io_out <= '0;
      spi_io_oe <= '0;
    end else begin
      spi_io_out <= next_nibble;
      spi_io_oe <= {4{drive}};
    end
  end

  // INTERFACE RULES
  always_ff @(posedge sclk) begin
    if (!test_mode) begin
      assert (byte_read !== 1'b1 || head_ok === 1'b1)
        else $error("host_spi: read data ran out");
    end
  end

endmodule
