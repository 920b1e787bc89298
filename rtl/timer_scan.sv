// Timebase and a scan that raises each socket's expired deadlines as events.
module timer_scan
  import toe_pkg::*;
#(
  parameter int SOCKETS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [23:0] cfg_tick_div,         // core cycles per tick
  output logic tick,
  output logic [15:0] tick_now,
  input  logic [SOCKETS-1:0] sock_rtx_armed,
  input  logic [SOCKETS-1:0][15:0] sock_rtx_deadline,
  input  logic [SOCKETS-1:0] sock_ka_armed,
  input  logic [SOCKETS-1:0][15:0] sock_ka_deadline,
  input  logic [SOCKETS-1:0] sock_tw_armed,
  input  logic [SOCKETS-1:0][15:0] sock_tw_deadline,
  output sock_event_t ev,
  output logic ev_valid,
  input  logic ev_ready
);

  localparam int IDX_W = $clog2(SOCKETS);
  localparam logic [IDX_W-1:0] LAST = IDX_W'(SOCKETS - 1);

  // TICK DIVIDER
  // The divider counts up to the configured period, so that a new TICK_DIV
  // takes effect at once rather than after the old period runs out. The last
  // count is registered from TICK_DIV, so the compare and the increment run
  // side by side; a new period applies one cycle later.
  logic [23:0] div_count;
  logic [23:0] div_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_last <= '0;
    end else begin
      div_last <= (cfg_tick_div == '0) ? '0 : cfg_tick_div - 24'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_count <= '0;
      tick <= 1'b0;
      tick_now <= '0;
    end else if (div_count >= div_last) begin
      div_count <= '0;
      tick <= 1'b1;
      tick_now <= tick_now + 16'd1;
    end else begin
      div_count <= div_count + 24'd1;
      tick <= 1'b0;
    end
  end

  // SCAN INDEX
  // While an event waits for the bus the sampled socket is read again every
  // cycle, so the decision that follows the stall is never older than one cycle.
  logic advance;
  logic [IDX_W-1:0] scan_index;
  logic [IDX_W-1:0] sample_index;
  logic [IDX_W-1:0] read_index;

  assign advance = !ev_valid || ev_ready;
  assign read_index = advance ? scan_index : sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
    end else if (advance) begin
      scan_index <= (scan_index == LAST) ? '0 : scan_index + IDX_W'(1);
    end
  end

  // PADDED VIEWS
  // The scan index wraps at the last socket, but the views are padded with
  // zeros to a power of two so that every index value reads a defined entry.
  localparam int PADDED = 1 << IDX_W;

  logic [PADDED-1:0] rtx_armed_padded;
  logic [PADDED-1:0] ka_armed_padded;
  logic [PADDED-1:0] tw_armed_padded;
  logic [PADDED-1:0][15:0] rtx_deadline_padded;
  logic [PADDED-1:0][15:0] ka_deadline_padded;
  logic [PADDED-1:0][15:0] tw_deadline_padded;

  assign rtx_armed_padded = PADDED'(sock_rtx_armed);
  assign ka_armed_padded = PADDED'(sock_ka_armed);
  assign tw_armed_padded = PADDED'(sock_tw_armed);
  assign rtx_deadline_padded = (PADDED * 16)'(sock_rtx_deadline);
  assign ka_deadline_padded = (PADDED * 16)'(sock_ka_deadline);
  assign tw_deadline_padded = (PADDED * 16)'(sock_tw_deadline);

  // SAMPLE STAGE
  logic sample_valid;
  logic sample_rtx_armed;
  logic sample_ka_armed;
  logic sample_tw_armed;
  logic [15:0] sample_rtx_deadline;
  logic [15:0] sample_ka_deadline;
  logic [15:0] sample_tw_deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample_rtx_armed <= 1'b0;
      sample_ka_armed <= 1'b0;
      sample_tw_armed <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
      sample_index <= read_index;
      sample_rtx_armed <= rtx_armed_padded[read_index];
      sample_ka_armed <= ka_armed_padded[read_index];
      sample_tw_armed <= tw_armed_padded[read_index];
    end
  end

  always_ff @(posedge clk) begin
    sample_rtx_deadline <= rtx_deadline_padded[read_index];
    sample_ka_deadline <= ka_deadline_padded[read_index];
    sample_tw_deadline <= tw_deadline_padded[read_index];
  end

  // EXPIRY TEST
  logic rtx_expired;
  logic ka_expired;
  logic tw_expired;

  assign rtx_expired = sample_rtx_armed && (16'(tick_now - sample_rtx_deadline) < 16'h8000);
  assign ka_expired = sample_ka_armed && (16'(tick_now - sample_ka_deadline) < 16'h8000);
  assign tw_expired = sample_tw_armed && (16'(tick_now - sample_tw_deadline) < 16'h8000);

  // EVENT REGISTER
  // The expired deadline travels in data[15:0]. The socket applies the event
  // only while that deadline is still armed, which makes a stale or repeated
  // post harmless.
  logic [3:0] event_kind;
  logic [SOCK_W-1:0] event_socket;
  logic [15:0] event_deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      event_kind <= '0;
      event_socket <= '0;
    end else if (advance) begin
      ev_valid <= sample_valid && (rtx_expired || ka_expired || tw_expired);
      event_socket <= SOCK_W'(sample_index);
      if (rtx_expired) begin
        event_kind <= EV_TIMER_RTX;
      end else if (ka_expired) begin
        event_kind <= EV_TIMER_KA;
      end else begin
        event_kind <= EV_TIMER_TW;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (rtx_expired) begin
        event_deadline <= sample_rtx_deadline;
      end else if (ka_expired) begin
        event_deadline <= sample_ka_deadline;
      end else begin
        event_deadline <= sample_tw_deadline;
      end
    end
  end

  always_comb begin
    ev = '0;
    ev.kind = event_kind;
    ev.socket = event_socket;
    ev.data = {16'd0, event_deadline};
  end

endmodule
