// Ethernet CRC-32 advanced by one byte, least significant bit first.
module crc32_byte (
  input  logic [31:0] crc,
  input  logic [7:0] data,
  output logic [31:0] crc_next
);

  always_comb begin
    crc_next = crc;
    for (int i = 0; i < 8; i++) begin
      if (crc_next[0] ^ data[i]) begin
        crc_next = (crc_next >> 1) ^ 32'hEDB8_8320;
      end else begin
        crc_next = crc_next >> 1;
      end
    end
  end

endmodule
