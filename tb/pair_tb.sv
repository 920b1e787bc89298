// Two chips wired PHY to PHY: a late segment after both closed must not start a RST exchange.
`timescale 1ns / 1ps
package pair_pkg;
  import net_pkg::*;
  import peer_pkg::*;
  import bfm_pkg::*;
  import bench_pkg::*;

  class pair_bench;
    bench_env side_a;
    bench_env side_b;
    packet captured;                        // first data segment from A to B
    int resets_a_to_b = 0;
    int resets_b_to_a = 0;
    bit trace = 1'b0;

    function new(input bench_env a, input bench_env b);
      side_a = a;
      side_b = b;
    endfunction

    // The link: each chip's frames go to the other, store and forward
    function void carry(input bench_env from, input bench_env to, input string label);
      while (from.phy.tx_frames.size() > 0) begin
        bytes_t frame;
        packet p;
        frame = from.phy.tx_frames.pop_front();
        p = new();
        if (!p.parse(frame)) from.fail($sformatf("%s frame: %s", label, p.error));
        if (p.kind == KIND_TCP && p.flags[2]) begin
          if (from == side_a) resets_a_to_b++;
          else resets_b_to_a++;
        end
        if (from == side_a && captured == null && p.kind == KIND_TCP && p.payload.size() > 0) captured = p;
        if (trace) from.note($sformatf("%s %s", label, p.text()));
        to.phy.send(frame);
      end
    endfunction

    task automatic link();
      forever begin
        carry(side_a, side_b, "A > B");
        carry(side_b, side_a, "B > A");
        #(100ns);
      end
    endtask

    task automatic run();
      int rsts_before;

      side_a.watchdog_limit = 3ms;
      side_b.watchdog_limit = 3ms;
      fork
        side_a.bring_up(1);
        side_b.bring_up(1);
      join

      // B LISTENS, A CONNECTS
      side_b.socket_setup(0, 16'd80, 0, 2, 2, 2, 40);
      side_a.socket_setup(0, 16'd5000, 0, 2, 2, 2, 40);
      side_b.command(0, CMD_LISTEN);
      side_a.sreg_write(0, S_REMOTE_IP, side_b.chip_ip);
      side_a.sreg_write(0, S_REMOTE_PORT, 32'd80);
      side_a.command(0, CMD_CONNECT);
      side_a.expect_state(0, ST_ESTABLISHED, 200us, "A connects to B");
      side_b.expect_state(0, ST_ESTABLISHED, 50us, "B accepts A");

      // DATA BOTH WAYS
      side_a.host_send(0, pattern(1, 500));
      side_b.host_send(0, pattern(2, 300));
      #150us;
      side_a.host_receive(0);
      side_b.host_receive(0);
      side_a.check(same(side_a.host_rx[0], side_b.host_tx[0]), "A did not receive B's bytes intact");
      side_b.check(same(side_b.host_rx[0], side_a.host_tx[0]), "B did not receive A's bytes intact");

      // BOTH CLOSE
      side_a.command(0, CMD_CLOSE);
      side_b.expect_state(0, ST_CLOSE_WAIT, 50us, "B sees A close");
      side_b.command(0, CMD_CLOSE);
      side_b.expect_state(0, ST_CLOSED, 100us, "B closes");
      side_a.expect_state(0, ST_CLOSED, 400us, "A leaves TIME_WAIT");

      // A LATE COPY OF A's FIRST SEGMENT REACHES B
      side_a.check(captured != null, "no data segment from A was seen");
      if (captured != null) begin
        rsts_before = resets_a_to_b + resets_b_to_a;
        side_b.phy.send(captured.build());
        #150us;
        side_b.check(resets_b_to_a == 1, $sformatf("B answered the late segment with %0d RSTs", resets_b_to_a));
        side_a.check(resets_a_to_b == 0, $sformatf("A answered an unmatched RST with %0d RSTs", resets_a_to_b));
        side_a.note($sformatf("RSTs on the link after the late segment: %0d", resets_a_to_b + resets_b_to_a - rsts_before));
      end
    endtask

    function bytes_t pattern(input int id, input int count);
      bytes_t data;
      for (int i = 0; i < count; i++) data.push_back(pattern_byte(id, i));
      return data;
    endfunction

    function bit same(input bytes_t a, input bytes_t b);
      if (a.size() != b.size()) return 1'b0;
      foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage

module pair_tb;
  import pair_pkg::*;
  import bench_pkg::*;

  logic clk_sys = 1'b0;

  bench_drive_if drive_a ();
  bench_sense_if sense_a ();
  bench_drive_if drive_b ();
  bench_sense_if sense_b ();

  // CHIP A
  logic rst_n_a;
  logic sclk_a;
  logic cs_n_a;
  logic [3:0] spi_out_a;
  logic spi_oe_a;
  logic mii_txclk_a;
  logic mii_rxclk_a;
  logic [3:0] rxd_a;
  logic rx_dv_a;
  logic test_mode_a;
  wire [3:0] spi_io_a;
  wire irq_n_a;
  wire [3:0] txd_a;
  wire tx_en_a;
  wire [3:0] scan_out_a;

  // Inputs are copied with nonblocking assignments, as in the main bench
  always @(drive_a.rst_n) rst_n_a <= drive_a.rst_n;
  always @(drive_a.sclk) sclk_a <= drive_a.sclk;
  always @(drive_a.spi_cs_n) cs_n_a <= drive_a.spi_cs_n;
  always @(drive_a.spi_out) spi_out_a <= drive_a.spi_out;
  always @(drive_a.spi_oe) spi_oe_a <= drive_a.spi_oe;
  always @(drive_a.mii_txclk) mii_txclk_a <= drive_a.mii_txclk;
  always @(drive_a.mii_rxclk) mii_rxclk_a <= drive_a.mii_rxclk;
  always @(drive_a.phy_rxd) rxd_a <= drive_a.phy_rxd;
  always @(drive_a.phy_rx_dv) rx_dv_a <= drive_a.phy_rx_dv;
  always @(drive_a.test_mode) test_mode_a <= drive_a.test_mode;

  assign spi_io_a = spi_oe_a ? spi_out_a : 4'bzzzz;
  assign sense_a.spi_in = spi_io_a;
  assign sense_a.clk_sys = clk_sys;
  assign sense_a.irq_n = irq_n_a;
  assign sense_a.mii_txclk = mii_txclk_a;
  assign sense_a.mii_rxclk = mii_rxclk_a;
  assign sense_a.rmii_refclk = 1'b0;
  assign sense_a.phy_txd = txd_a;
  assign sense_a.phy_tx_en = tx_en_a;

  meerkat_toe dut_a (
    .phy_txd     (txd_a),
    .phy_tx_en   (tx_en_a),
    .phy_rxd     (rxd_a),
    .phy_rx_dv   (rx_dv_a),
    .phy_rx_er   (1'b0),
    .spi_cs_n    (cs_n_a),
    .spi_io      (spi_io_a),
    .irq_n       (irq_n_a),
    .mii_txclk   (mii_txclk_a),
    .mii_rxclk   (mii_rxclk_a),
    .rmii_refclk (1'b0),
    .clk_sys     (clk_sys),
    .rst_n       (rst_n_a),
    .sclk        (sclk_a),
    .test_mode   (test_mode_a),
    .scan_en     (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out_a)
  );

  // CHIP B
  logic rst_n_b;
  logic sclk_b;
  logic cs_n_b;
  logic [3:0] spi_out_b;
  logic spi_oe_b;
  logic mii_txclk_b;
  logic mii_rxclk_b;
  logic [3:0] rxd_b;
  logic rx_dv_b;
  logic test_mode_b;
  wire [3:0] spi_io_b;
  wire irq_n_b;
  wire [3:0] txd_b;
  wire tx_en_b;
  wire [3:0] scan_out_b;

  always @(drive_b.rst_n) rst_n_b <= drive_b.rst_n;
  always @(drive_b.sclk) sclk_b <= drive_b.sclk;
  always @(drive_b.spi_cs_n) cs_n_b <= drive_b.spi_cs_n;
  always @(drive_b.spi_out) spi_out_b <= drive_b.spi_out;
  always @(drive_b.spi_oe) spi_oe_b <= drive_b.spi_oe;
  always @(drive_b.mii_txclk) mii_txclk_b <= drive_b.mii_txclk;
  always @(drive_b.mii_rxclk) mii_rxclk_b <= drive_b.mii_rxclk;
  always @(drive_b.phy_rxd) rxd_b <= drive_b.phy_rxd;
  always @(drive_b.phy_rx_dv) rx_dv_b <= drive_b.phy_rx_dv;
  always @(drive_b.test_mode) test_mode_b <= drive_b.test_mode;

  assign spi_io_b = spi_oe_b ? spi_out_b : 4'bzzzz;
  assign sense_b.spi_in = spi_io_b;
  assign sense_b.clk_sys = clk_sys;
  assign sense_b.irq_n = irq_n_b;
  assign sense_b.mii_txclk = mii_txclk_b;
  assign sense_b.mii_rxclk = mii_rxclk_b;
  assign sense_b.rmii_refclk = 1'b0;
  assign sense_b.phy_txd = txd_b;
  assign sense_b.phy_tx_en = tx_en_b;

  meerkat_toe dut_b (
    .phy_txd     (txd_b),
    .phy_tx_en   (tx_en_b),
    .phy_rxd     (rxd_b),
    .phy_rx_dv   (rx_dv_b),
    .phy_rx_er   (1'b0),
    .spi_cs_n    (cs_n_b),
    .spi_io      (spi_io_b),
    .irq_n       (irq_n_b),
    .mii_txclk   (mii_txclk_b),
    .mii_rxclk   (mii_rxclk_b),
    .rmii_refclk (1'b0),
    .clk_sys     (clk_sys),
    .rst_n       (rst_n_b),
    .sclk        (sclk_b),
    .test_mode   (test_mode_b),
    .scan_en     (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out_b)
  );

  // CORE CLOCK
  initial begin
    forever begin
      #4ns;
      clk_sys = ~clk_sys;
    end
  end

  // RUN
  initial begin
    bench_env side_a;
    bench_env side_b;
    pair_bench pair;
    side_a = new(drive_a, sense_a, 8.0);
    side_b = new(drive_b, sense_b, 8.0);
    side_b.chip_mac = 48'h02_4D_54_00_00_02;
    side_b.chip_ip = 32'h0A00_0003;
    side_a.test_name = "pair A";
    side_b.test_name = "pair B";
    pair = new(side_a, side_b);
    pair.trace = $test$plusargs("trace");
    side_a.phy.start();
    side_b.phy.start();
    fork
      side_a.watchdog();
      pair.link();
    join_none
    pair.run();
    foreach (side_b.fails[i]) side_a.fail({"B: ", side_b.fails[i]});
    foreach (side_b.phy.errors[i]) side_a.fail({"B PHY: ", side_b.phy.errors[i]});
    side_a.finish_run();
  end

endmodule
