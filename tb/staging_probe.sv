// Bench probe at the parser's ports: staging read of the last header word to the first payload write.
`timescale 1ns / 1ps
module staging_probe (
  input logic clk,
  input logic rst_n,
  input logic rx_side_rst_n,
  input logic stg_re0,
  input logic stg_re1,
  input logic [8:0] stg_addr,
  input logic [31:0] stg_rdata0,
  input logic [31:0] stg_rdata1,
  input logic pw_valid,
  input logic pw_ready
);
  import bench_pkg::*;

  localparam int HEADER_WORDS = 40;         // Ethernet, IPv4 and TCP headers with every option

  // FRAME DECODE
  // The probe reads the staged frame itself (byte 4k of the frame in bits
  // 31:24 of word k) rather than trusting the parser's own fields.
  logic [7:0] header [4 * HEADER_WORDS];
  bit [HEADER_WORDS-1:0] word_seen;
  bit returning;
  bit returning_buffer;
  int returning_word;
  int last_word;
  int payload_bytes;

  // MEASUREMENT
  longint cycle;
  longint start_cycle;
  int stall_cycles;
  bit armed;

  initial staging_probe_bound = 1'b1;

  function automatic bit have(input int first, input int count);
    for (int b = first; b < first + count; b++) begin
      if (b >= 4 * HEADER_WORDS || !word_seen[b / 4]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sets last_word and payload_bytes once a TCP frame's headers are known
  function automatic void decode();
    int ip_bytes;
    int tcp_bytes;
    int total;
    last_word = -1;
    payload_bytes = 0;
    if (!have(12, 3) || {header[12], header[13]} != 16'h0800 || header[14][7:4] != 4'd4) return;
    ip_bytes = 4 * int'(header[14][3:0]);
    if (!have(16, 2) || !have(23, 1) || header[23] != 8'd6) return;
    if (!have(14 + ip_bytes + 12, 1)) return;
    tcp_bytes = 4 * int'(header[14 + ip_bytes + 12][7:4]);
    total = int'({header[16], header[17]});
    last_word = (14 + ip_bytes + tcp_bytes - 1) / 4;
    payload_bytes = total - ip_bytes - tcp_bytes;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n || !rx_side_rst_n) begin
      armed = 1'b0;
      returning = 1'b0;
    end else begin
      // read data of the last edge
      if (returning && returning_word < HEADER_WORDS) begin
        logic [31:0] word;
        word = returning_buffer ? stg_rdata1 : stg_rdata0;
        for (int b = 0; b < 4; b++) header[4 * returning_word + b] = word[31 - 8 * b -: 8];
        word_seen[returning_word] = 1'b1;
        decode();
      end

      // first payload write
      if (armed && pw_valid && pw_ready) begin
        int used;
        used = int'(cycle - start_cycle) - stall_cycles;
        staging_probe_count++;
        if (used > staging_probe_max) staging_probe_max = used;
        if (used > 8) begin
          staging_probe_over.push_back($sformatf("first payload write %0d cycles after the last header word at %0.3f us",
                                                 used, $realtime / 1us));
        end
        armed = 1'b0;
      end else if (armed && pw_valid && !pw_ready) begin
        stall_cycles++;
      end

      // staging reads
      returning = stg_re0 || stg_re1;
      if (returning) begin
        returning_buffer = stg_re1;
        returning_word = int'(stg_addr);
        if (stg_addr == '0) begin
          word_seen = '0;
          last_word = -1;
          payload_bytes = 0;
          armed = 1'b0;
        end
        if (int'(stg_addr) == last_word && payload_bytes > 0 && !armed) begin
          armed = 1'b1;
          start_cycle = cycle;
          stall_cycles = 0;
        end
      end
    end
  end

endmodule

bind rx_parser staging_probe u_staging_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .rx_side_rst_n (rx_side_rst_n),
  .stg_re0       (stg_re0),
  .stg_re1       (stg_re1),
  .stg_addr      (stg_addr),
  .stg_rdata0    (stg_rdata0),
  .stg_rdata1    (stg_rdata1),
  .pw_valid      (pw_valid),
  .pw_ready      (pw_ready)
);
