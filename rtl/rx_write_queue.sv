// Two-entry queue of socket-buffer writes from the receive parser.
module rx_write_queue
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic abort,                       // keep only a write already offered
  input  logic push,
  input  logic [SBUF_AW-1:0] push_addr,
  input  logic [63:0] push_data,
  input  logic [7:0] push_mask,
  output logic space,                       // a push is taken this cycle
  output logic empty,
  output logic pw_valid,
  input  logic pw_ready,
  output logic [SBUF_AW-1:0] pw_addr,
  output logic [63:0] pw_data,
  output logic [7:0] pw_mask
);

  logic [1:0] count;
  logic [SBUF_AW-1:0] next_addr;
  logic [63:0] next_data;
  logic [7:0] next_mask;
  logic pop;
  logic load_head;
  logic load_next;

  assign pop = pw_valid && pw_ready;
  assign space = (count != 2'd2) && !abort;
  assign empty = (count == 2'd0);
  assign pw_valid = (count != 2'd0);

  assign load_head = push && ((count == 2'd0) || ((count == 2'd1) && pop));
  assign load_next = push && (count == 2'd1) && !pop;

  // COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (abort) begin
      count <= (pop || (count == 2'd0)) ? 2'd0 : 2'd1;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_addr <= '0;
      pw_data <= '0;
      pw_mask <= '0;
    end else if (load_head && !abort) begin
      pw_addr <= push_addr;
      pw_data <= push_data;
      pw_mask <= push_mask;
    end else if (pop && (count == 2'd2) && !abort) begin
      pw_addr <= next_addr;
      pw_data <= next_data;
      pw_mask <= next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_addr <= push_addr;
      next_data <= push_data;
      next_mask <= push_mask;
    end
  end

  // QUEUE RULES
  push_with_space: assert property (@(posedge clk) disable iff (!rst_n) (!push || space))
    else $error("rx_write_queue: push into a full queue");

  // Checked against a copy of the offer, because the synthesis front end reads
  // only plain properties.
  logic offer_stalled;
  logic [SBUF_AW-1:0] offer_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_stalled <= 1'b0;
      offer_addr <= '0;
    end else begin
      offer_stalled <= pw_valid && !pw_ready;
      offer_addr <= pw_addr;
    end
  end

  offer_held: assert property (@(posedge clk) disable iff (!rst_n)
      (!offer_stalled || (pw_valid && (pw_addr == offer_addr))))
    else $error("rx_write_queue: a write was withdrawn or changed before it was taken");

endmodule
