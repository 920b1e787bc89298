// Socket buffer of eight 512x64 SRAMs with a registered access slice beside each.
module sbuf
  import toe_pkg::*;
#(
  parameter int REPEAT = 1                  // repeater stages before the slices, 0 or 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic q_valid,
  input  logic q_write,
  input  logic [SBUF_AW-1:0] q_addr,
  input  logic [63:0] q_data,
  input  logic [7:0] q_mask,
  input  logic q_tag,
  output logic r_valid,                     // fixed latency after q_valid
  output logic r_tag,
  output logic [63:0] r_data
);

  localparam int BANKS = 8;

  logic req_valid;
  logic req_write;
  logic [SBUF_AW-1:0] req_addr;
  logic [63:0] req_data;
  logic [7:0] req_mask;
  logic req_tag;

  // REPEATER TOWARDS THE MACRO BANDS
  if (REPEAT > 0) begin : g_repeat
    logic rep_valid;
    logic rep_write;
    logic [SBUF_AW-1:0] rep_addr;
    logic [63:0] rep_data;
    logic [7:0] rep_mask;
    logic rep_tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rep_valid <= 1'b0;
        rep_write <= 1'b0;
        rep_tag <= 1'b0;
      end else begin
        rep_valid <= q_valid;
        rep_write <= q_write;
        rep_tag <= q_tag;
      end
    end

    always_ff @(posedge clk) begin
      rep_addr <= q_addr;
      rep_data <= q_data;
      rep_mask <= q_mask;
    end

    assign req_valid = rep_valid;
    assign req_write = rep_write;
    assign req_addr = rep_addr;
    assign req_data = rep_data;
    assign req_mask = rep_mask;
    assign req_tag = rep_tag;
  end else begin : g_direct
    assign req_valid = q_valid;
    assign req_write = q_write;
    assign req_addr = q_addr;
    assign req_data = q_data;
    assign req_mask = q_mask;
    assign req_tag = q_tag;
  end

  // READ TRACKING
  // A read moves one stage a cycle beside the slices: slice, macro, DOUT flop,
  // band select, final select.
  logic slice_read;
  logic slice_tag;
  logic [2:0] slice_bank;
  logic macro_read;
  logic macro_tag;
  logic [2:0] macro_bank;
  logic dout_read;
  logic dout_tag;
  logic [2:0] dout_bank;
  logic band_read;
  logic band_tag;
  logic band_north;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_read <= 1'b0;
      macro_read <= 1'b0;
      dout_read <= 1'b0;
      band_read <= 1'b0;
      r_valid <= 1'b0;
      slice_tag <= 1'b0;
      macro_tag <= 1'b0;
      dout_tag <= 1'b0;
      band_tag <= 1'b0;
      r_tag <= 1'b0;
      slice_bank <= '0;
      macro_bank <= '0;
      dout_bank <= '0;
      band_north <= 1'b0;
    end else begin
      slice_read <= req_valid & ~req_write;
      slice_tag <= req_tag;
      slice_bank <= req_addr[SBUF_AW-1 -: 3];
      macro_read <= slice_read;
      macro_tag <= slice_tag;
      macro_bank <= slice_bank;
      dout_read <= macro_read;
      dout_tag <= macro_tag;
      dout_bank <= macro_bank;
      band_read <= dout_read;
      band_tag <= dout_tag;
      band_north <= ~dout_bank[2];
      r_valid <= band_read;
      r_tag <= band_tag;
    end
  end

  // ACCESS SLICES
  logic [BANKS-1:0] slice_ce;
  logic [BANKS-1:0] slice_we;
  logic [BANKS-1:0][8:0] slice_addr;
  logic [BANKS-1:0][63:0] slice_data;
  logic [BANKS-1:0][7:0] slice_mask;
  logic [BANKS-1:0][63:0] macro_dout;
  logic [BANKS-1:0][63:0] dout;

  for (genvar k = 0; k < BANKS; k++) begin : g_slice
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_ce[k] <= 1'b0;
        slice_we[k] <= 1'b0;
      end else begin
        slice_ce[k] <= req_valid & (req_addr[SBUF_AW-1 -: 3] == 3'(k));
        slice_we[k] <= req_write;
      end
    end

    // Every slice loads every cycle to save the enable muxes; slice_ce qualifies them.
    always_ff @(posedge clk) begin
      slice_addr[k] <= req_addr[8:0];
      slice_data[k] <= req_data;
      slice_mask[k] <= req_mask;
    end

    // DOUT FLOP BESIDE THE MACRO
    always_ff @(posedge clk) begin
      dout[k] <= macro_dout[k];
    end
  end

  // MACROS
  sram_1p_512x64 bank0 (
    .clk   (clk),
    .ce    (slice_ce[0]),
    .we    (slice_we[0]),
    .addr  (slice_addr[0]),
    .wdata (slice_data[0]),
    .wmask (slice_mask[0]),
    .rdata (macro_dout[0])
  );

  sram_1p_512x64 bank1 (
    .clk   (clk),
    .ce    (slice_ce[1]),
    .we    (slice_we[1]),
    .addr  (slice_addr[1]),
    .wdata (slice_data[1]),
    .wmask (slice_mask[1]),
    .rdata (macro_dout[1])
  );

  sram_1p_512x64 bank2 (
    .clk   (clk),
    .ce    (slice_ce[2]),
    .we    (slice_we[2]),
    .addr  (slice_addr[2]),
    .wdata (slice_data[2]),
    .wmask (slice_mask[2]),
    .rdata (macro_dout[2])
  );

  sram_1p_512x64 bank3 (
    .clk   (clk),
    .ce    (slice_ce[3]),
    .we    (slice_we[3]),
    .addr  (slice_addr[3]),
    .wdata (slice_data[3]),
    .wmask (slice_mask[3]),
    .rdata (macro_dout[3])
  );

  sram_1p_512x64 bank4 (
    .clk   (clk),
    .ce    (slice_ce[4]),
    .we    (slice_we[4]),
    .addr  (slice_addr[4]),
    .wdata (slice_data[4]),
    .wmask (slice_mask[4]),
    .rdata (macro_dout[4])
  );

  sram_1p_512x64 bank5 (
    .clk   (clk),
    .ce    (slice_ce[5]),
    .we    (slice_we[5]),
    .addr  (slice_addr[5]),
    .wdata (slice_data[5]),
    .wmask (slice_mask[5]),
    .rdata (macro_dout[5])
  );

  sram_1p_512x64 bank6 (
    .clk   (clk),
    .ce    (slice_ce[6]),
    .we    (slice_we[6]),
    .addr  (slice_addr[6]),
    .wdata (slice_data[6]),
    .wmask (slice_mask[6]),
    .rdata (macro_dout[6])
  );

  sram_1p_512x64 bank7 (
    .clk   (clk),
    .ce    (slice_ce[7]),
    .we    (slice_we[7]),
    .addr  (slice_addr[7]),
    .wdata (slice_data[7]),
    .wmask (slice_mask[7]),
    .rdata (macro_dout[7])
  );

  // BAND SELECT
  // Banks 0 to 3 form the north band and 4 to 7 the south band. Each band
  // selects its four words in its own channel, which doubles as the return
  // repeater, and the final two-way select sits at the arbiter.
  logic [63:0] north_data;
  logic [63:0] south_data;

  always_ff @(posedge clk) begin
    north_data <= dout[dout_bank[1:0]];
    south_data <= dout[{1'b1, dout_bank[1:0]}];
  end

  // FINAL SELECT
  always_ff @(posedge clk) begin
    r_data <= band_north ? north_data : south_data;
  end

endmodule
