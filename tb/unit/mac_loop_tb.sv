// Loopback test of mac_tx into mac_rx through both staging RAMs, in every line mode.
`timescale 1ns / 1ps
module mac_loop_tb;
  import toe_pkg::*;

  logic clk_sys = 1'b0;
  logic mac_clk = 1'b0;
  realtime mac_half = 20.0;
  logic rst_n = 1'b0;
  logic rmii_mode = 1'b0;
  logic speed_10 = 1'b0;
  int errors = 0;

  always #4.0 clk_sys = ~clk_sys;

  initial begin
    #1.3;
    forever begin
      #(mac_half);
      mac_clk = ~mac_clk;
    end
  end

  // TRANSMIT SIDE
  logic txs_we = 1'b0;
  logic [STAGE_AW-1:0] txs_addr = '0;
  logic [31:0] txs_wdata = '0;
  logic txm_re;
  logic [STAGE_AW-1:0] txm_addr;
  logic [31:0] txm_rdata;
  logic [STAGE_AW:0] wr_gray = '0;
  logic [STAGE_AW:0] rd_gray;
  logic [3:0] phy_txd;
  logic phy_tx_en;

  sram_2p_512x32 u_txstage (
    .a_clk   (clk_sys),
    .a_we    (txs_we),
    .a_addr  (txs_addr),
    .a_wdata (txs_wdata),
    .b_clk   (mac_clk),
    .b_re    (txm_re),
    .b_addr  (txm_addr),
    .b_rdata (txm_rdata)
  );

  mac_tx u_mac_tx (
    .clk       (mac_clk),
    .rst_n     (rst_n),
    .rmii_mode (rmii_mode),
    .speed_10  (speed_10),
    .stg_re    (txm_re),
    .stg_addr  (txm_addr),
    .stg_rdata (txm_rdata),
    .wr_gray   (wr_gray),
    .rd_gray   (rd_gray),
    .phy_txd   (phy_txd),
    .phy_tx_en (phy_tx_en)
  );

  // LINE WITH ERROR INJECTION
  logic corrupt = 1'b0;
  logic force_er = 1'b0;
  logic [3:0] line_rxd;
  logic line_dv;

  // In RMII the line is a PHY model: the data lags the carrier by eight dibits
  // and CRS_DV toggles (low on each nibble's first dibit) while it drains.
  localparam int LAG = 8;
  logic [2:0] delay_line [80];
  logic [2:0] lagged;
  logic lag_dv_last = 1'b0;
  int lag_units = 0;
  int lag_phase = 0;
  logic crs_dv;

  always @(posedge mac_clk) begin
    delay_line[0] <= rst_n ? {phy_tx_en, phy_txd[1:0]} : 3'b000;
    for (int i = 1; i < 80; i++) delay_line[i] <= rst_n ? delay_line[i-1] : 3'b000;
  end

  assign lagged = delay_line[(speed_10 ? 10 : 1) * LAG - 1];

  always @(posedge mac_clk) begin
    lag_dv_last <= lagged[2];
    if (lagged[2] && !lag_dv_last) begin
      lag_units <= 0;
      lag_phase <= 0;
    end else if (lag_phase == (speed_10 ? 9 : 0)) begin
      lag_units <= lag_units + 1;
      lag_phase <= 0;
    end else begin
      lag_phase <= lag_phase + 1;
    end
  end

  assign crs_dv = phy_tx_en || (lagged[2] && (lag_units % 2 == 1));
  assign line_rxd = rmii_mode ? {2'b00, lagged[1:0] ^ {1'b0, corrupt}} : phy_txd ^ {3'b000, corrupt & phy_tx_en};
  assign line_dv = rmii_mode ? crs_dv : phy_tx_en;

  // RECEIVE SIDE
  logic rx_stop = 1'b0;
  logic rx_stopped;
  logic rx_abort_toggle;
  logic rxs_we;
  logic rxs_buf;
  logic [STAGE_AW-1:0] rxs_addr;
  logic [31:0] rxs_wdata;
  logic [1:0] done_toggle;
  logic [FRAME_LEN_W-1:0] len0;
  logic [FRAME_LEN_W-1:0] len1;
  logic ok0;
  logic ok1;
  logic [1:0] free_toggle = '0;
  logic overflow_toggle;
  logic [1:0] rxp_re = '0;
  logic [STAGE_AW-1:0] rxp_addr = '0;
  logic [31:0] rxp_rdata0;
  logic [31:0] rxp_rdata1;

  mac_rx u_mac_rx (
    .clk             (mac_clk),
    .rst_n           (rst_n),
    .rmii_mode       (rmii_mode),
    .speed_10        (speed_10),
    .phy_rxd         (line_rxd),
    .phy_rx_dv       (line_dv),
    .phy_rx_er       (force_er),
    .rx_stop         (rx_stop),
    .rx_stopped      (rx_stopped),
    .rx_abort_toggle (rx_abort_toggle),
    .stg_we          (rxs_we),
    .stg_buf         (rxs_buf),
    .stg_addr        (rxs_addr),
    .stg_wdata       (rxs_wdata),
    .done_toggle     (done_toggle),
    .len0            (len0),
    .ok0             (ok0),
    .len1            (len1),
    .ok1             (ok1),
    .free_toggle     (free_toggle),
    .overflow_toggle (overflow_toggle)
  );

  sram_2p_512x32 u_rxstage0 (
    .a_clk   (mac_clk),
    .a_we    (rxs_we & ~rxs_buf),
    .a_addr  (rxs_addr),
    .a_wdata (rxs_wdata),
    .b_clk   (clk_sys),
    .b_re    (rxp_re[0]),
    .b_addr  (rxp_addr),
    .b_rdata (rxp_rdata0)
  );

  sram_2p_512x32 u_rxstage1 (
    .a_clk   (mac_clk),
    .a_we    (rxs_we & rxs_buf),
    .a_addr  (rxs_addr),
    .a_wdata (rxs_wdata),
    .b_clk   (clk_sys),
    .b_re    (rxp_re[1]),
    .b_addr  (rxp_addr),
    .b_rdata (rxp_rdata1)
  );

  // REFERENCE CRC
  function automatic logic [31:0] crc_of(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[k]) begin
      for (int i = 0; i < 8; i++) begin
        if (crc[0] ^ data[k][i]) crc = (crc >> 1) ^ 32'hEDB8_8320;
        else crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [STAGE_AW:0] gray_to_bin(input logic [STAGE_AW:0] g);
    logic [STAGE_AW:0] b;
    b[STAGE_AW] = g[STAGE_AW];
    for (int i = STAGE_AW - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // TRANSMIT RING WRITER ON CLK_SYS
  // The pointer is published one word a cycle after the whole frame is written.
  logic [STAGE_AW:0] wr_ptr = '0;
  logic [STAGE_AW:0] wr_pub = '0;

  always @(posedge clk_sys) begin
    if (wr_pub != wr_ptr) wr_pub <= wr_pub + 1'b1;
    wr_gray <= wr_pub ^ (wr_pub >> 1);
  end

  function automatic int ring_used();
    logic [STAGE_AW:0] used;
    used = wr_ptr - gray_to_bin(rd_gray);
    return int'(used);
  endfunction

  task automatic queue_frame(input byte unsigned data[$]);
    int words;
    words = (data.size() + 3) / 4;
    while (512 - ring_used() < words + 1) @(posedge clk_sys);
    @(negedge clk_sys);
    txs_we = 1'b1;
    txs_addr = wr_ptr[STAGE_AW-1:0];
    txs_wdata = 32'(data.size());
    for (int w = 0; w < words; w++) begin
      @(negedge clk_sys);
      txs_addr = STAGE_AW'(wr_ptr + 1 + w);
      for (int b = 0; b < 4; b++) begin
        txs_wdata[31-8*b -: 8] = (4*w + b < data.size()) ? data[4*w+b] : 8'hEE;
      end
    end
    @(negedge clk_sys);
    txs_we = 1'b0;
    wr_ptr = wr_ptr + (words + 1);
  endtask

  // EXPECTED FRAMES
  typedef struct {
    byte unsigned data[$];
    logic ok;
    logic check_data;
  } expect_t;

  expect_t expected[$];
  int received = 0;
  logic reader_on = 1'b1;
  logic reading = 1'b0;

  // RECEIVE STAGING READER ON CLK_SYS
  logic [1:0] done_meta = '0;
  logic [1:0] done_sync = '0;
  logic [1:0] done_seen = '0;
  int next_buf = 0;

  always @(posedge clk_sys) begin
    done_meta <= done_toggle;
    done_sync <= done_meta;
  end

  task automatic read_frame(input int buffer);
    expect_t want;
    byte unsigned wire_data[$];
    int len;
    logic ok;
    int bytes;
    logic [31:0] word;
    len = buffer ? len1 : len0;
    ok = buffer ? ok1 : ok0;
    if (expected.size() == 0) begin
      $display("FAIL unexpected frame in buffer %0d", buffer);
      errors++;
      return;
    end
    want = expected.pop_front();
    wire_data = want.data;
    while (wire_data.size() < 60) wire_data.push_back(8'h00);
    begin
      logic [31:0] fcs;
      fcs = crc_of(wire_data);
      for (int i = 0; i < 4; i++) wire_data.push_back(fcs[8*i +: 8]);
    end
    if (ok !== want.ok) begin
      $display("FAIL frame %0d: ok %b want %b", received, ok, want.ok);
      errors++;
    end
    if (want.check_data && len != wire_data.size() - 4) begin
      $display("FAIL frame %0d: len %0d want %0d", received, len, wire_data.size() - 4);
      errors++;
    end
    bytes = want.check_data ? wire_data.size() : 0;
    for (int w = 0; w < (bytes + 3) / 4; w++) begin
      @(negedge clk_sys);
      rxp_re[buffer] = 1'b1;
      rxp_addr = STAGE_AW'(w);
      @(negedge clk_sys);
      rxp_re[buffer] = 1'b0;
      word = buffer ? rxp_rdata1 : rxp_rdata0;
      for (int b = 0; b < 4 && 4 * w + b < bytes; b++) begin
        if (word[31-8*b -: 8] !== wire_data[4*w+b]) begin
          $display("FAIL frame %0d byte %0d: %h want %h", received, 4*w+b, word[31-8*b -: 8], wire_data[4*w+b]);
          errors++;
        end
      end
    end
    received++;
  endtask

  initial begin
    forever begin
      @(posedge clk_sys);
      if (reader_on && done_sync[next_buf] != done_seen[next_buf]) begin
        reading = 1'b1;
        done_seen[next_buf] = done_sync[next_buf];
        read_frame(next_buf);
        @(negedge clk_sys);
        free_toggle[next_buf] = ~free_toggle[next_buf];
        next_buf = 1 - next_buf;
        reading = 1'b0;
      end
    end
  end

  // LINE MONITOR: PREAMBLE, SFD AND GAP
  realtime en_fall = 0.0;
  realtime gap_min = 1.0e12;
  realtime bit_time;
  int units;
  int unit_bits;
  logic [3:0] first_units[$];

  int line_phase = 0;

  always @(posedge mac_clk) begin
    if (phy_tx_en) begin
      if (line_phase == 0 && units < 32) first_units.push_back(phy_txd);
      if (line_phase == 0) units++;
      line_phase = (rmii_mode && speed_10 && line_phase < 9) ? line_phase + 1 : 0;
    end else begin
      line_phase = 0;
    end
  end

  realtime en_rise = 0.0;
  realtime start_min = 1.0e12;

  always @(posedge phy_tx_en) begin
    if (en_fall > 0.0 && $realtime - en_fall < gap_min) gap_min = $realtime - en_fall;
    if (en_rise > 0.0 && $realtime - en_rise < start_min) start_min = $realtime - en_rise;
    en_rise = $realtime;
    units = 0;
    first_units.delete();
  end

  always @(negedge phy_tx_en) begin
    en_fall = $realtime;
    // preamble and SFD as units, low bits first
    for (int i = 0; i < 64 / unit_bits; i++) begin
      logic [3:0] want_unit;
      if (unit_bits == 4) want_unit = (i == 15) ? 4'hD : 4'h5;
      else want_unit = (i == 31) ? 4'h3 : 4'h1;
      if (i < first_units.size() && first_units[i] !== want_unit) begin
        $display("FAIL preamble unit %0d: %h want %h", i, first_units[i], want_unit);
        errors++;
        break;
      end
    end
  end

  // STIMULUS
  function automatic void make_frame(output byte unsigned data[$], input int len, input int seed);
    data.delete();
    for (int i = 0; i < len; i++) data.push_back(8'((i * 7 + seed * 13 + (i >> 3)) ^ seed));
  endfunction

  task automatic send(input int len, input int seed, input logic ok, input logic check_data = 1'b1);
    expect_t e;
    make_frame(e.data, len, seed);
    e.ok = ok;
    e.check_data = check_data;
    expected.push_back(e);
    queue_frame(e.data);
  endtask

  task automatic wait_drained(input realtime limit);
    realtime start;
    start = $realtime;
    while ((expected.size() != 0 || phy_tx_en || reading) && $realtime - start < limit) #1000;
    if (expected.size() != 0) begin
      $display("FAIL %0d frames not received", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // Both halves of every crossing are reset together, as the core does.
  task automatic reset_all();
    rst_n = 1'b0;
    @(negedge clk_sys);
    wr_ptr = '0;
    wr_pub <= '0;
    done_meta <= '0;
    done_sync <= '0;
    done_seen = '0;
    free_toggle = '0;
    next_buf = 0;
    #(mac_half * 8);
    rst_n = 1'b1;
    // The receiver drops a frame whose carrier it finds already up after reset.
    repeat (40) @(posedge mac_clk);
  endtask

  task automatic run_mode(input string name, input logic rmii, input logic slow);
    realtime frame_time;
    int base;
    rmii_mode = rmii;
    speed_10 = slow;
    unit_bits = rmii ? 2 : 4;
    mac_half = rmii ? 10.0 : (slow ? 200.0 : 20.0);
    bit_time = slow ? 100.0 : 10.0;
    reset_all();
    gap_min = 1.0e12;
    en_fall = 0.0;
    start_min = 1.0e12;
    en_rise = 0.0;
    base = received;

    // lengths around the pad limit, a long frame and back-to-back minimum frames
    send(60, 1, 1'b1);
    send(1, 2, 1'b1);
    send(59, 3, 1'b1);
    send(61, 4, 1'b1);
    send(1514, 5, 1'b1);
    send(100, 6, 1'b1);
    for (int i = 0; i < 6; i++) send(60, 10 + i, 1'b1);
    wait_drained(bit_time * 8 * 6000);
    // Back-to-back minimum frames must start every 84 byte times.
    if (start_min > bit_time * 8 * 84 + 0.01) begin
      $display("FAIL %s: minimum frames every %0.1f ns, want %0.1f", name, start_min, bit_time * 8 * 84);
      errors++;
    end
    if (gap_min < bit_time * 96 - 0.01 || gap_min > bit_time * 96 + mac_half * 2 + 0.01) begin
      $display("FAIL %s: gap %0.1f ns want %0.1f", name, gap_min, bit_time * 96);
      errors++;
    end

    // bad FCS from a flipped bit, and a receive error
    fork
      send(80, 20, 1'b0, 1'b0);
      begin
        @(posedge phy_tx_en);
        #(bit_time * 8 * 40);
        @(posedge mac_clk);
        corrupt = 1'b1;
        repeat (10) @(posedge mac_clk);
        corrupt = 1'b0;
      end
    join
    wait_drained(bit_time * 8 * 2000);
    fork
      send(90, 21, 1'b0);
      begin
        @(posedge phy_tx_en);
        #(bit_time * 8 * 30);
        force_er = 1'b1;
        #(bit_time * 8);
        force_er = 1'b0;
      end
    join
    send(70, 22, 1'b1);
    wait_drained(bit_time * 8 * 2000);
    $display("%s: %0d frames, shortest gap %0.1f ns, closest starts %0.1f ns", name, received - base, gap_min, start_min);
    if (received - base != 15) begin
      $display("FAIL %s: %0d frames received, want 15", name, received - base);
      errors++;
    end
  endtask

  // OVERFLOW AND STOP
  task automatic run_overflow_and_stop();
    int overflow_before;
    int abort_before;
    int received_before;
    expect_t e;
    rmii_mode = 1'b0;
    speed_10 = 1'b0;
    unit_bits = 4;
    mac_half = 20.0;
    reset_all();

    // Three frames with the reader off: the third finds no buffer.
    reader_on = 1'b0;
    overflow_before = overflow_toggle;
    send(64, 30, 1'b1);
    send(64, 31, 1'b1);
    make_frame(e.data, 64, 32);
    queue_frame(e.data);
    #(10.0 * 8 * 400);
    if (overflow_toggle == overflow_before) begin
      $display("FAIL overflow not flagged");
      errors++;
    end
    reader_on = 1'b1;
    wait_drained(10.0 * 8 * 1000);

    // A stop in mid-frame cuts it once and reports stopped.
    abort_before = rx_abort_toggle;
    make_frame(e.data, 400, 33);
    queue_frame(e.data);
    @(posedge phy_tx_en);
    #(10.0 * 8 * 100);
    rx_stop = 1'b1;
    #(10.0 * 8 * 20);
    if (rx_abort_toggle == abort_before || !rx_stopped) begin
      $display("FAIL stop: abort %b stopped %b", rx_abort_toggle, rx_stopped);
      errors++;
    end
    received_before = received;
    #(10.0 * 8 * 600);
    if (received != received_before || done_toggle !== done_seen) begin
      $display("FAIL stop: a frame was delivered while stopped");
      errors++;
    end
    rx_stop = 1'b0;
    #(10.0 * 8 * 20);
    if (rx_stopped) begin
      $display("FAIL stop: still stopped");
      errors++;
    end
    send(64, 34, 1'b1);
    wait_drained(10.0 * 8 * 1000);
  endtask

  initial begin
    run_mode("MII 100", 1'b0, 1'b0);
    run_mode("RMII 100", 1'b1, 1'b0);
    run_mode("MII 10", 1'b0, 1'b1);
    run_mode("RMII 10", 1'b1, 1'b1);
    run_overflow_and_stop();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
