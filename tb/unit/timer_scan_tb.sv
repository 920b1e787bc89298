// Unit test of the timebase and the deadline scan.
`timescale 1ns / 1ps
module timer_scan_tb;
  import toe_pkg::*;

  localparam int SOCKETS = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] cfg_tick_div = 24'd4;
  logic tick;
  logic [15:0] tick_now;
  logic [SOCKETS-1:0] rtx_armed = '0;
  logic [SOCKETS-1:0][15:0] rtx_deadline = '0;
  logic [SOCKETS-1:0] ka_armed = '0;
  logic [SOCKETS-1:0][15:0] ka_deadline = '0;
  logic [SOCKETS-1:0] tw_armed = '0;
  logic [SOCKETS-1:0][15:0] tw_deadline = '0;
  sock_event_t ev;
  logic ev_valid;
  logic ev_ready = 1'b0;
  int errors = 0;
  int posted [SOCKETS][3];
  int cycle = 0;
  int last_tick = -1;
  int tick_gap_bad = 0;
  int ready_random = 0;
  logic [15:0] value;

  always #4 clk = ~clk;

  timer_scan #(.SOCKETS(SOCKETS)) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_tick_div       (cfg_tick_div),
    .tick               (tick),
    .tick_now           (tick_now),
    .sock_rtx_armed     (rtx_armed),
    .sock_rtx_deadline  (rtx_deadline),
    .sock_ka_armed      (ka_armed),
    .sock_ka_deadline   (ka_deadline),
    .sock_tw_armed      (tw_armed),
    .sock_tw_deadline   (tw_deadline),
    .ev                 (ev),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready)
  );

  // SOCKET MODEL
  // An accepted event disarms its timer two cycles later, as the socket array does.
  logic [1:0] apply_valid;
  sock_event_t apply_ev [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tick) begin
      if (last_tick >= 0 && cycle - last_tick != int'(cfg_tick_div)) begin
        tick_gap_bad <= tick_gap_bad + 1;
      end
      last_tick <= cycle;
    end
    if (ready_random != 0) begin
      ev_ready <= ($urandom_range(0, 2) != 0);
    end
    apply_valid <= {apply_valid[0], ev_valid && ev_ready};
    apply_ev[0] <= ev;
    apply_ev[1] <= apply_ev[0];
    if (ev_valid && ev_ready) begin
      if (ev.kind == EV_TIMER_RTX) begin
        posted[ev.socket][0] <= posted[ev.socket][0] + 1;
        if (!rtx_armed[ev.socket] || ev.data[15:0] != rtx_deadline[ev.socket]) begin
          $display("FAIL stale RTX for socket %0d", ev.socket);
          errors <= errors + 1;
        end
      end else if (ev.kind == EV_TIMER_KA) begin
        posted[ev.socket][1] <= posted[ev.socket][1] + 1;
        if (rtx_armed[ev.socket] && 16'(tick_now - rtx_deadline[ev.socket]) < 16'h7ff0) begin
          $display("FAIL KA posted ahead of an expired RTX on socket %0d", ev.socket);
          errors <= errors + 1;
        end
      end else if (ev.kind == EV_TIMER_TW) begin
        posted[ev.socket][2] <= posted[ev.socket][2] + 1;
      end else begin
        $display("FAIL unknown event kind %0d", ev.kind);
        errors <= errors + 1;
      end
    end
    if (apply_valid[1]) begin
      case (apply_ev[1].kind)
        EV_TIMER_RTX: rtx_armed[apply_ev[1].socket] <= 1'b0;
        EV_TIMER_KA: ka_armed[apply_ev[1].socket] <= 1'b0;
        default: tw_armed[apply_ev[1].socket] <= 1'b0;
      endcase
    end
  end

  task automatic expect_posted(input int socket, input int kind, input int count, input string what);
    if (posted[socket][kind] != count) begin
      $display("FAIL %s: socket %0d kind %0d posted %0d times, want %0d", what, socket, kind,
               posted[socket][kind], count);
      errors++;
    end
  endtask

  task automatic clear_counts();
    for (int s = 0; s < SOCKETS; s++) begin
      for (int k = 0; k < 3; k++) begin
        posted[s][k] = 0;
      end
    end
  endtask

  initial begin
    clear_counts();
    apply_valid = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // TICK PERIOD
    repeat (60) @(posedge clk);
    if (tick_gap_bad != 0 || tick_now < 16'd13 || tick_now > 16'd16) begin
      $display("FAIL tick: %0d bad gaps, tick_now %0d after 60 cycles", tick_gap_bad, tick_now);
      errors++;
    end
    // A SHORTER PERIOD TAKES EFFECT AT ONCE
    @(negedge clk);
    cfg_tick_div = 24'd1000;
    repeat (20) @(posedge clk);
    @(negedge clk);
    value = tick_now;
    cfg_tick_div = 24'd3;
    repeat (12) @(posedge clk);
    #1;
    if (16'(tick_now - value) < 16'd3) begin
      $display("FAIL a shorter tick period waited for the old one: %0d ticks in 12 cycles", 16'(tick_now - value));
      errors++;
    end
    @(negedge clk);
    cfg_tick_div = 24'd1;
    repeat (20) @(posedge clk);

    // NOTHING ARMED, NOTHING POSTED
    ev_ready = 1'b1;
    repeat (40) @(posedge clk);
    for (int s = 0; s < SOCKETS; s++) begin
      expect_posted(s, 0, 0, "idle");
    end

    // EXPIRED AND FUTURE DEADLINES
    @(negedge clk);
    cfg_tick_div = 24'd50;
    rtx_armed[2] = 1'b1;
    rtx_deadline[2] = tick_now - 16'd3;
    ka_armed[2] = 1'b1;
    ka_deadline[2] = tick_now - 16'd1;
    tw_armed[5] = 1'b1;
    tw_deadline[5] = tick_now + 16'd3;
    ka_armed[8] = 1'b1;
    ka_deadline[8] = tick_now + 16'd1000;
    repeat (60) @(posedge clk);
    expect_posted(2, 0, 1, "expired RTX");
    expect_posted(2, 1, 1, "expired KA after RTX");
    expect_posted(5, 2, 0, "TW ahead of its deadline");
    expect_posted(8, 1, 0, "far KA");
    repeat (150) @(posedge clk);
    expect_posted(5, 2, 1, "TW at its deadline");
    expect_posted(8, 1, 0, "far KA later");

    // WRAP OF TICK_NOW
    @(negedge clk);
    ka_armed[8] = 1'b0;
    cfg_tick_div = 24'd2;
    rtx_armed[7] = 1'b1;
    rtx_deadline[7] = tick_now + 16'd40;
    repeat (40) @(posedge clk);
    expect_posted(7, 0, 0, "RTX before its deadline");
    repeat (100) @(posedge clk);
    expect_posted(7, 0, 1, "RTX after its deadline");

    // BACK PRESSURE
    clear_counts();
    @(negedge clk);
    ready_random = 1;
    for (int s = 0; s < SOCKETS; s++) begin
      rtx_armed[s] = 1'b1;
      rtx_deadline[s] = tick_now;
      tw_armed[s] = 1'b1;
      tw_deadline[s] = tick_now - 16'd5;
    end
    repeat (300) @(posedge clk);
    for (int s = 0; s < SOCKETS; s++) begin
      expect_posted(s, 0, 1, "RTX under back pressure");
      expect_posted(s, 2, 1, "TW under back pressure");
    end

    // HELD WHILE NOT READY
    @(negedge clk);
    ready_random = 0;
    ev_ready = 1'b0;
    ka_armed[4] = 1'b1;
    ka_deadline[4] = tick_now;
    repeat (30) @(posedge clk);
    if (!ev_valid || ev.kind != EV_TIMER_KA || ev.socket != SOCK_W'(4)) begin
      $display("FAIL event not held while not ready");
      errors++;
    end
    @(negedge clk);
    ev_ready = 1'b1;
    repeat (30) @(posedge clk);
    expect_posted(4, 1, 1, "held KA");

    // RESET IN MID-SCAN
    @(negedge clk);
    ka_armed[6] = 1'b1;
    ka_deadline[6] = 16'd0;
    rst_n = 1'b0;
    #1;
    if (ev_valid || tick || tick_now != 16'd0) begin
      $display("FAIL reset does not clear the outputs");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    expect_posted(6, 1, 1, "KA after reset");

    if (errors == 0) begin
      $display("timer_scan_tb: 1 passed, 0 failed");
    end else begin
      $display("timer_scan_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("timer_scan_tb failed");
    end
    $finish;
  end

endmodule
