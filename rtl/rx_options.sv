// Byte-serial scan of TCP options for the MSS option of a SYN.
module rx_options (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic active,                      // an option word of a SYN is at the head
  input  logic [31:0] word,
  output logic hold,                        // keep the word at the head another cycle
  output logic [15:0] mss,
  output logic mss_found
);

  typedef enum logic [2:0] {
    OPT_KIND,
    OPT_LEN,
    OPT_SKIP,
    OPT_MSS_LEN,
    OPT_MSS_HI,
    OPT_MSS_LO,
    OPT_DONE
  } option_state_t;

  option_state_t state;
  logic [1:0] pos;                          // byte of the word under scan
  logic [5:0] skip;                         // option bytes left after the current one
  logic [7:0] mss_high;
  logic [7:0] option_byte;
  logic scanning;

  assign scanning = active && (state != OPT_DONE);
  assign hold = scanning && (pos != 2'd3);

  always_comb begin
    case (pos)
      2'd0: option_byte = word[31:24];
      2'd1: option_byte = word[23:16];
      2'd2: option_byte = word[15:8];
      default: option_byte = word[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OPT_KIND;
      pos <= '0;
      skip <= '0;
      mss_high <= '0;
      mss <= '0;
      mss_found <= 1'b0;
    end else if (clear) begin
      state <= OPT_KIND;
      pos <= '0;
      skip <= '0;
      mss_high <= '0;
      mss <= '0;
      mss_found <= 1'b0;
    end else if (scanning) begin
      pos <= pos + 1'b1;
      case (state)
        OPT_KIND: begin
          if (option_byte == 8'd0) begin
            state <= OPT_DONE;
          end else if (option_byte == 8'd1) begin
            state <= OPT_KIND;
          end else if (option_byte == 8'd2) begin
            state <= OPT_MSS_LEN;
          end else begin
            state <= OPT_LEN;
          end
        end

        OPT_LEN,
        OPT_MSS_LEN: begin
          if ((state == OPT_MSS_LEN) && (option_byte == 8'd4)) begin
            state <= OPT_MSS_HI;
          end else if (option_byte < 8'd2) begin
            state <= OPT_DONE;
          end else if (option_byte == 8'd2) begin
            state <= OPT_KIND;
          end else if (option_byte > 8'd40) begin
            state <= OPT_DONE;
          end else begin
            skip <= option_byte[5:0] - 6'd3;
            state <= OPT_SKIP;
          end
        end

        OPT_SKIP: begin
          if (skip == '0) begin
            state <= OPT_KIND;
          end else begin
            skip <= skip - 1'b1;
          end
        end

        OPT_MSS_HI: begin
          mss_high <= option_byte;
          state <= OPT_MSS_LO;
        end

        OPT_MSS_LO: begin
          mss <= {mss_high, option_byte};
          mss_found <= 1'b1;
          state <= OPT_DONE;
        end

        default: begin
          state <= OPT_DONE;
        end
      endcase
    end
  end

endmodule
