// Crossing between the SPI slave on sclk and the host registers on clk_sys.
module host_cross (
  input  logic clk_sys,
  input  logic sclk,
  input  logic por_n,
  input  logic core_rst_n,
  input  logic spi_cs_n,
  output logic not_ready,                   // to the SPI slave
  // SCLK SIDE
  input  logic wr_toggle,
  input  logic rd_toggle,
  input  logic [2:0] xfer_tag,              // Gray
  input  logic [2:0] fifo_rptr,             // Gray
  output logic [2:0] fifo_wptr_sclk,        // Gray, synchronised to sclk
  output logic [63:0] head_data,
  output logic [2:0] head_tag,
  // CLK_SYS SIDE
  output logic wr_toggle_sys,
  output logic rd_toggle_sys,
  output logic [2:0] xfer_tag_sys,          // Gray
  output logic cs_active_sys,
  input  logic push,
  input  logic [63:0] push_data,
  input  logic [2:0] push_tag,
  output logic [2:0] fifo_free              // free entries, 0 to 4
);

  localparam int DEPTH = 4;

  // SCLK TO CLK_SYS
  sync_bit u_sync_wr (
    .clk   (clk_sys),
    .rst_n (core_rst_n),
    .d     (wr_toggle),
    .q     (wr_toggle_sys)
  );

  sync_bit u_sync_rd (
    .clk   (clk_sys),
    .rst_n (core_rst_n),
    .d     (rd_toggle),
    .q     (rd_toggle_sys)
  );

  // CS is synchronised under rst_n alone, because the not-ready flag needs it
  // while the core is in reset.
  sync_bit u_sync_cs (
    .clk   (clk_sys),
    .rst_n (por_n),
    .d     (~spi_cs_n),
    .q     (cs_active_sys)
  );

  // NOT-READY FLAG
  // Set by the core reset and cleared at a core edge after that reset has
  // ended, once CS is high both through the synchroniser and at the pin. The
  // synchroniser shows CS up to two cycles late, so the pin alone stops a
  // clear after CS has fallen, and the shift logic that the flag holds is
  // released only by a fall of CS. A fall inside the setup window of the
  // clearing edge may still meet the clear, and the release then follows the
  // fall by the flag's clock-to-output delay, before the first SCLK edge.
  always_ff @(posedge clk_sys or negedge por_n) begin
    if (!por_n) begin
      not_ready <= 1'b1;
    end else if (!core_rst_n) begin
      not_ready <= 1'b1;
    end else if (!cs_active_sys && spi_cs_n) begin
      not_ready <= 1'b0;
    end
  end

  logic [2:0] rptr_sys;

  for (genvar i = 0; i < 3; i++) begin : g_sync_sys
    sync_bit u_sync_tag (
      .clk   (clk_sys),
      .rst_n (core_rst_n),
      .d     (xfer_tag[i]),
      .q     (xfer_tag_sys[i])
    );

    sync_bit u_sync_rptr (
      .clk   (clk_sys),
      .rst_n (core_rst_n),
      .d     (fifo_rptr[i]),
      .q     (rptr_sys[i])
    );
  end

  // PREFETCH FIFO WRITE SIDE
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][2:0] entry_tag;
  logic [2:0] wptr_bin;
  logic [2:0] wptr_next;
  logic [2:0] wptr_gray;
  logic [2:0] rptr_bin;
  logic [2:0] used;

  assign wptr_next = wptr_bin + 3'd1;

  always_ff @(posedge clk_sys or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else if (push) begin
      wptr_bin <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // Entries are written before the Gray pointer that publishes them, so they
  // need no reset.
  always_ff @(posedge clk_sys) begin
    if (push) begin
      entry_data[wptr_bin[1:0]] <= push_data;
      entry_tag[wptr_bin[1:0]] <= push_tag;
    end
  end

  assign rptr_bin = {rptr_sys[2], rptr_sys[2] ^ rptr_sys[1], rptr_sys[2] ^ rptr_sys[1] ^ rptr_sys[0]};
  assign used = wptr_bin - rptr_bin;
  assign fifo_free = 3'(DEPTH) - used;

  // CLK_SYS TO SCLK
  for (genvar i = 0; i < 3; i++) begin : g_sync_sclk
    sync_bit u_sync_wptr (
      .clk   (sclk),
      .rst_n (core_rst_n),
      .d     (wptr_gray[i]),
      .q     (fifo_wptr_sclk[i])
    );
  end

  // HEAD OF THE FIFO FOR THE SCLK SIDE
  logic [1:0] head_index;

  assign head_index = {fifo_rptr[2] ^ fifo_rptr[1], fifo_rptr[2] ^ fifo_rptr[1] ^ fifo_rptr[0]};
  assign head_data = entry_data[head_index];
  assign head_tag = entry_tag[head_index];

  // INTERFACE RULES
  always_ff @(posedge clk_sys) begin
    assert (push !== 1'b1 || used != 3'(DEPTH))
      else $error("host_cross: push into a full FIFO");
  end

endmodule
