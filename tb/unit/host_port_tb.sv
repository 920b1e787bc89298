// Unit bench of the host port: quad SPI transfers at 33 MHz against a modelled core side.
`timescale 1ns / 10ps
module host_port_tb;
  import toe_pkg::*;

  parameter int SOCKETS = 16;
  localparam real SCLK_HALF = 15.15;        // 33 MHz
  localparam int DUMMY = 20;
  localparam logic [7:0] READY = 8'hA5;
  localparam logic [7:0] BUSY = 8'h25;
  localparam logic [23:0] SBUF = 24'h100000;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // CLOCKS AND RESETS
  logic clk_sys = 1'b0;
  logic sclk = 1'b0;
  logic por_n;
  logic core_rst_n;

  always #4 clk_sys = ~clk_sys;

  // DUT
  logic spi_cs_n = 1'b1;
  logic [3:0] host_io = '0;
  logic host_drive = 1'b0;
  logic [3:0] spi_io_in;
  logic [3:0] spi_io_out;
  logic [3:0] spi_io_oe;
  logic irq_n;
  logic [47:0] cfg_local_mac;
  logic [31:0] cfg_local_ip;
  logic [31:0] cfg_netmask;
  logic [31:0] cfg_gateway;
  logic [23:0] cfg_tick_div;
  logic cfg_speed_10;
  logic [1:0] cfg_phy_mode;
  logic soft_core_req;
  logic soft_macrx_req;
  logic soft_mactx_req;
  sock_event_t ev;
  logic ev_valid;
  logic ev_ready;
  logic sreg_rd_valid;
  logic [SOCK_W-1:0] sreg_rd_socket;
  logic [5:0] sreg_rd_addr;
  logic [31:0] sreg_rd_data;
  logic [SOCKETS-1:0] sock_irq = '0;
  logic hw_valid;
  logic hw_ready;
  logic hw_write;
  logic [SBUF_AW-1:0] hw_addr;
  logic [63:0] hw_data;
  logic [7:0] hw_mask;
  logic hw_rvalid;
  logic [63:0] sb_rdata;
  logic ph_valid;
  logic ph_ready;
  logic ph_write;
  logic [PARAM_AW-1:0] ph_addr;
  logic [63:0] ph_data;
  logic [7:0] ph_mask;
  logic ph_rvalid;
  logic [63:0] prm_rdata;
  logic cnt_rx_frame = 1'b0;
  logic cnt_tx_frame = 1'b0;
  logic cnt_rx_reset_drop = 1'b0;
  logic cnt_line_reset_drop = 1'b0;

  assign spi_io_in = host_drive ? host_io : (spi_io_oe[0] ? spi_io_out : 4'hF);

  host_port #(
    .SOCKETS (SOCKETS)
  ) dut (
    .clk_sys            (clk_sys),
    .sclk               (sclk),
    .por_n              (por_n),
    .core_rst_n         (core_rst_n),
    .rx_side_rst_n      (core_rst_n),
    .test_mode          (1'b0),
    .spi_cs_n           (spi_cs_n),
    .spi_io_in          (spi_io_in),
    .spi_io_out         (spi_io_out),
    .spi_io_oe          (spi_io_oe),
    .irq_n              (irq_n),
    .cfg_local_mac      (cfg_local_mac),
    .cfg_local_ip       (cfg_local_ip),
    .cfg_netmask        (cfg_netmask),
    .cfg_gateway        (cfg_gateway),
    .cfg_tick_div       (cfg_tick_div),
    .cfg_speed_10       (cfg_speed_10),
    .cfg_phy_mode       (cfg_phy_mode),
    .soft_core_req      (soft_core_req),
    .soft_macrx_req     (soft_macrx_req),
    .soft_mactx_req     (soft_mactx_req),
    .mode_busy          (1'b0),
    .rmii_mode          (1'b0),
    .ev                 (ev),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .sreg_rd_valid      (sreg_rd_valid),
    .sreg_rd_socket     (sreg_rd_socket),
    .sreg_rd_addr       (sreg_rd_addr),
    .sreg_rd_data       (sreg_rd_data),
    .sock_irq           (sock_irq),
    .hw_valid           (hw_valid),
    .hw_ready           (hw_ready),
    .hw_write           (hw_write),
    .hw_addr            (hw_addr),
    .hw_data            (hw_data),
    .hw_mask            (hw_mask),
    .hw_rvalid          (hw_rvalid),
    .sb_rdata           (sb_rdata),
    .ph_valid           (ph_valid),
    .ph_ready           (ph_ready),
    .ph_write           (ph_write),
    .ph_addr            (ph_addr),
    .ph_data            (ph_data),
    .ph_mask            (ph_mask),
    .ph_rvalid          (ph_rvalid),
    .prm_rdata          (prm_rdata),
    .rx_overflow_toggle (1'b0),
    .cnt_rx_frame       (cnt_rx_frame),
    .cnt_rx_fcs_err     (1'b0),
    .cnt_rx_ip_err      (1'b0),
    .cnt_rx_tcp_err     (1'b0),
    .cnt_rx_nomatch     (1'b0),
    .cnt_rx_reset_drop  (cnt_rx_reset_drop),
    .cnt_line_reset_drop (cnt_line_reset_drop),
    .cnt_rx_icmp_drop   (1'b0),
    .cnt_switch_drop    (1'b0),
    .cnt_tx_frame       (cnt_tx_frame),
    .cnt_arp_reply      (1'b0),
    .cnt_icmp_reply     (1'b0),
    .cnt_rst_sent       (1'b0)
  );

  // SOCKET BUFFER WITH A LOADED ARBITER
  // The parser writes its own area in socket channel 5 and the builder reads
  // in channel 5, so the host competes with both, as in a segment arriving
  // for the socket the host reads.
  logic load_on = 1'b0;
  logic pw_valid;
  logic pw_ready;
  logic [SBUF_AW-1:0] pw_addr = 12'h800;
  logic br_valid;
  logic br_ready;
  logic [SBUF_AW-1:0] br_addr = 12'h800;
  logic br_rvalid;
  logic q_valid;
  logic q_write;
  logic [SBUF_AW-1:0] q_addr;
  logic [63:0] q_data;
  logic [7:0] q_mask;
  logic q_tag;
  logic r_valid;
  logic r_tag;
  logic [63:0] r_data;

  assign pw_valid = load_on;
  assign br_valid = load_on;

  always_ff @(posedge clk_sys) begin
    if (pw_ready) begin
      pw_addr <= (pw_addr == 12'h8FF) ? 12'h800 : pw_addr + 12'd1;
    end
    if (br_ready) begin
      br_addr <= (br_addr == 12'h8FF) ? 12'h800 : br_addr + 12'd1;
    end
  end

  sbuf_arbiter #(
    .SOCKETS (SOCKETS)
  ) u_arbiter (
    .clk       (clk_sys),
    .rst_n     (core_rst_n),
    .pw_valid  (pw_valid),
    .pw_ready  (pw_ready),
    .pw_chan   (CHAN_W'(5)),
    .pw_addr   (pw_addr),
    .pw_data   ({52'd0, pw_addr}),
    .pw_mask   (8'hFF),
    .br_valid  (br_valid),
    .br_ready  (br_ready),
    .br_chan   (CHAN_W'(5)),
    .br_addr   (br_addr),
    .br_rvalid (br_rvalid),
    .aw_valid  (1'b0),
    .aw_ready  (),
    .aw_addr   ('0),
    .aw_data   ('0),
    .aw_mask   ('0),
    .iw_valid  (1'b0),
    .iw_ready  (),
    .iw_addr   ('0),
    .iw_data   ('0),
    .iw_mask   ('0),
    .rw_valid  (1'b0),
    .rw_ready  (),
    .rw_addr   ('0),
    .rw_data   ('0),
    .rw_mask   ('0),
    .hw_valid  (hw_valid),
    .hw_ready  (hw_ready),
    .hw_write  (hw_write),
    .hw_addr   (hw_addr),
    .hw_data   (hw_data),
    .hw_mask   (hw_mask),
    .hw_rvalid (hw_rvalid),
    .rdata     (sb_rdata),
    .q_valid   (q_valid),
    .q_write   (q_write),
    .q_addr    (q_addr),
    .q_data    (q_data),
    .q_mask    (q_mask),
    .q_tag     (q_tag),
    .r_valid   (r_valid),
    .r_tag     (r_tag),
    .r_data    (r_data)
  );

  sbuf u_sbuf (
    .clk     (clk_sys),
    .rst_n   (core_rst_n),
    .q_valid (q_valid),
    .q_write (q_write),
    .q_addr  (q_addr),
    .q_data  (q_data),
    .q_mask  (q_mask),
    .q_tag   (q_tag),
    .r_valid (r_valid),
    .r_tag   (r_tag),
    .r_data  (r_data)
  );

  // PARAMETER RAM
  logic prm_ce;
  logic prm_we;
  logic [PARAM_AW-1:0] prm_addr;
  logic [63:0] prm_wdata;
  logic [7:0] prm_wmask;
  logic [63:0] prm_ram_rdata;

  param_port u_param_port (
    .clk       (clk_sys),
    .rst_n     (core_rst_n),
    .pp_valid  (1'b0),
    .pp_ready  (),
    .pp_addr   ('0),
    .pp_data   ('0),
    .pp_mask   ('0),
    .pa_valid  (1'b0),
    .pa_ready  (),
    .pa_addr   ('0),
    .pa_data   ('0),
    .pa_mask   ('0),
    .pb_valid  (1'b0),
    .pb_ready  (),
    .pb_addr   ('0),
    .pb_rvalid (),
    .ph_valid  (ph_valid),
    .ph_ready  (ph_ready),
    .ph_write  (ph_write),
    .ph_addr   (ph_addr),
    .ph_data   (ph_data),
    .ph_mask   (ph_mask),
    .ph_rvalid (ph_rvalid),
    .rdata     (prm_rdata),
    .ram_ce    (prm_ce),
    .ram_we    (prm_we),
    .ram_addr  (prm_addr),
    .ram_wdata (prm_wdata),
    .ram_wmask (prm_wmask),
    .ram_rdata (prm_ram_rdata)
  );

  sram_1p_64x64 u_params (
    .clk   (clk_sys),
    .ce    (prm_ce),
    .we    (prm_we),
    .addr  (prm_addr),
    .wdata (prm_wdata),
    .wmask (prm_wmask),
    .rdata (prm_ram_rdata)
  );

  // SOCKET ARRAY MODEL
  // Register reads return a pattern of socket and word one cycle later, and
  // events are taken on a random ready.
  sock_event_t events[$];

  function automatic logic [31:0] sreg_value(input int socket, input int word);
    return {8'(socket), 8'(word), 16'hBEEF};
  endfunction

  always_ff @(posedge clk_sys) begin
    sreg_rd_data <= sreg_rd_valid ? sreg_value(sreg_rd_socket, sreg_rd_addr) : 32'hDEAD_DEAD;
    ev_ready <= ($urandom_range(0, 1) == 1);
    if (ev_valid && ev_ready) begin
      events.push_back(ev);
    end
  end

  // BUS RULES
  // Sampled 1 ns after the core clock edge, so that a CS edge in the same
  // time step has reached the output flops.
  always @(posedge clk_sys) begin
    #1;
    if (spi_cs_n && spi_io_oe != 4'h0) begin
      check(0, "chip drives spi_io while CS is high");
    end
    if (host_drive && spi_io_oe != 4'h0) begin
      check(0, "chip and host drive spi_io together");
    end
  end

  // SPI HOST
  // One transfer: the host drives host_nibbles from the first cycle, then
  // releases the lines and samples the chip for the rest. CS rises
  // cs_delay after the last rising edge.
  task automatic transfer(input logic [3:0] host_nibbles[$], input int cycles,
                          output logic [3:0] sampled[$], input real cs_delay = 10.0);
    sampled = {};
    spi_cs_n = 1'b0;
    host_drive = (host_nibbles.size() > 0);
    if (host_nibbles.size() > 0) begin
      host_io = host_nibbles[0];
    end
    #(5.0);
    for (int c = 1; c <= cycles; c++) begin
      sclk = 1'b1;
      #0.01;
      if (c > host_nibbles.size()) begin
        sampled.push_back(spi_io_oe[0] ? spi_io_out : 4'hX);
      end
      if (c == cycles) begin
        if (cs_delay < SCLK_HALF) begin
          #(cs_delay - 0.01);
          spi_cs_n = 1'b1;
          host_drive = 1'b0;
          #(SCLK_HALF - cs_delay);
          sclk = 1'b0;
        end else begin
          #(SCLK_HALF - 0.01);
          sclk = 1'b0;
          #(cs_delay - SCLK_HALF);
          spi_cs_n = 1'b1;
          host_drive = 1'b0;
        end
      end else begin
        #(SCLK_HALF - 0.01);
        sclk = 1'b0;
        if (c < host_nibbles.size()) begin
          host_io = host_nibbles[c];
        end else begin
          host_drive = 1'b0;
        end
        #(SCLK_HALF);
      end
    end
    if (cycles == 0) begin
      spi_cs_n = 1'b1;
    end
    host_drive = 1'b0;
    #(50.0);
  endtask

  function automatic void add_byte(ref logic [3:0] nibbles[$], input logic [7:0] value);
    nibbles.push_back(value[7:4]);
    nibbles.push_back(value[3:0]);
  endfunction

  function automatic void add_header(ref logic [3:0] nibbles[$], input logic [7:0] cmd,
                                     input logic [23:0] addr);
    add_byte(nibbles, cmd);
    add_byte(nibbles, addr[23:16]);
    add_byte(nibbles, addr[15:8]);
    add_byte(nibbles, addr[7:0]);
  endfunction

  task automatic spi_write(input logic [23:0] addr, input logic [7:0] data[$], input real cs_delay = 10.0);
    logic [3:0] nibbles[$];
    logic [3:0] sampled[$];
    add_header(nibbles, 8'h02, addr);
    foreach (data[i]) add_byte(nibbles, data[i]);
    transfer(nibbles, nibbles.size(), sampled, cs_delay);
  endtask

  // A read of count bytes, cut after cut_cycles cycles when that is not 0.
  task automatic spi_read(input logic [23:0] addr, input int count, output logic [7:0] status,
                          output logic [7:0] data[$], input int cut_cycles = 0);
    logic [3:0] nibbles[$];
    logic [3:0] sampled[$];
    int cycles;
    add_header(nibbles, 8'h0B, addr);
    cycles = 8 + DUMMY + 2 + 2 * count;
    if (cut_cycles != 0) cycles = cut_cycles;
    transfer(nibbles, cycles, sampled);
    data = {};
    status = 8'hXX;
    if (sampled.size() >= DUMMY + 2) begin
      status = {sampled[DUMMY], sampled[DUMMY + 1]};
      for (int i = DUMMY + 2; i + 1 < sampled.size(); i += 2) begin
        data.push_back({sampled[i], sampled[i + 1]});
      end
    end
  endtask

  task automatic spi_status(output logic [7:0] status, output logic [7:0] second);
    logic [3:0] nibbles[$];
    logic [3:0] sampled[$];
    add_byte(nibbles, 8'h05);
    transfer(nibbles, 2 + 2 + 4, sampled);
    status = {sampled[2], sampled[3]};
    second = {sampled[4], sampled[5]};
  endtask

  function automatic logic [31:0] word_of(input logic [7:0] data[$], input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  task automatic read_word(input logic [23:0] addr, output logic [31:0] value);
    logic [7:0] status;
    logic [7:0] data[$];
    spi_read(addr, 4, status, data);
    check(status == READY, $sformatf("status of read at %h is %h", addr, status));
    value = word_of(data, 0);
  endtask

  task automatic write_word(input logic [23:0] addr, input logic [31:0] value);
    spi_write(addr, '{value[31:24], value[23:16], value[15:8], value[7:0]});
  endtask

  // REFERENCE OF THE SOCKET BUFFER BYTES THE HOST WROTE
  logic [7:0] image[logic [23:0]];

  task automatic write_bytes(input logic [23:0] addr, input logic [7:0] data[$], input real cs_delay = 10.0);
    spi_write(addr, data, cs_delay);
    foreach (data[i]) image[addr + 24'(i)] = data[i];
  endtask

  task automatic compare_bytes(input logic [23:0] addr, input int count, input string what);
    logic [7:0] status;
    logic [7:0] data[$];
    int bad;
    spi_read(addr, count, status, data);
    check(status == READY, $sformatf("%s: status %h", what, status));
    bad = 0;
    for (int i = 0; i < count; i++) begin
      if (image.exists(addr + 24'(i)) && data[i] !== image[addr + 24'(i)]) bad++;
    end
    check(bad == 0, $sformatf("%s: %0d of %0d bytes differ", what, bad, count));
  endtask

  // The core takes a written line a few cycles after CS rises.
  task automatic settle();
    repeat (16) @(posedge clk_sys);
  endtask

  // The core reset leaves a flop just after the clock edge, as it does in the core.
  task automatic core_reset(input int cycles);
    @(posedge clk_sys);
    #0.5 core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_sys);
    #0.5 core_rst_n = 1'b1;
  endtask

  // TESTS
  logic [7:0] status;
  logic [7:0] second;
  logic [7:0] data[$];
  logic [7:0] payload[$];
  logic [31:0] value;
  int first_events;
  realtime latest;

  initial begin
    #1;
    por_n = 1'b0;
    core_rst_n = 1'b0;
    #100;
    @(posedge clk_sys);
    por_n <= 1'b1;
    repeat (20) @(posedge clk_sys);
    core_rst_n <= 1'b1;
    @(posedge clk_sys);
    check(!$isunknown({spi_io_oe, spi_io_out, irq_n, ev_valid, sreg_rd_valid, hw_valid, ph_valid,
                       soft_core_req, soft_macrx_req, soft_mactx_req, cfg_phy_mode, cfg_speed_10,
                       cfg_local_mac, cfg_local_ip, cfg_netmask, cfg_gateway, cfg_tick_div}),
          "control output unknown after reset");

    // FIRST ACCESS AFTER RESET, QUAD COMMAND AT 33 MHz
    #(3000);
    read_word(24'h000000, value);
    check(value == {16'h4D54, 8'h01, 8'(SOCKETS)}, $sformatf("ID reads %h", value));
    spi_status(status, second);
    check(status == READY && second == READY, $sformatf("STATUS reads %h %h", status, second));

    // CHIP REGISTERS
    spi_write(24'h000010, '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h20, 8'h30});
    settle();
    check(cfg_local_mac == 48'h02005E102030, $sformatf("local MAC %h", cfg_local_mac));
    spi_read(24'h000010, 8, status, data);
    check(word_of(data, 0) == 32'h02005E10 && word_of(data, 4) == 32'h20300000,
          $sformatf("MAC reads %h %h", word_of(data, 0), word_of(data, 4)));
    write_word(24'h000018, 32'hC0A80164);
    spi_write(24'h000026, '{8'h00, 8'h10});
    settle();
    check(cfg_local_ip == 32'hC0A80164, "local IP");
    check(cfg_tick_div == 24'h010010, $sformatf("byte write of TICK_DIV gives %h", cfg_tick_div));
    write_word(24'h000004, 32'h00000012);
    settle();
    check(cfg_phy_mode == 2'd2 && cfg_speed_10, "CONTROL");

    // COUNTERS
    repeat (3) begin
      @(posedge clk_sys);
      cnt_rx_frame <= 1'b1;
      @(posedge clk_sys);
      cnt_rx_frame <= 1'b0;
    end
    read_word(24'h000040, value);
    check(value == 32'd3, $sformatf("RX_FRAMES reads %0d", value));
    fork
      write_word(24'h000064, 32'd0);
      begin
        // An event in the clearing cycle counts. It is driven from the falling
        // edge, because the simulator may resume the wait in the time step of the
        // rising edge that raised chip_write.
        wait (dut.u_regs.chip_write);
        @(negedge clk_sys);
        cnt_tx_frame = 1'b1;
        @(negedge clk_sys);
        cnt_tx_frame = 1'b0;
      end
    join
    read_word(24'h000064, value);
    check(value == 32'd1, $sformatf("TX_FRAMES after a clear with an event reads %0d", value));

    // RX_RESET_DROPS takes the parser's and the pads' pulses, together or apart.
    @(negedge clk_sys);
    cnt_rx_reset_drop = 1'b1;
    cnt_line_reset_drop = 1'b1;
    @(negedge clk_sys);
    cnt_line_reset_drop = 1'b0;
    @(negedge clk_sys);
    cnt_rx_reset_drop = 1'b0;
    cnt_line_reset_drop = 1'b1;
    @(negedge clk_sys);
    cnt_line_reset_drop = 1'b0;
    read_word(24'h000058, value);
    check(value == 32'd4, $sformatf("RX_RESET_DROPS after two pulses together and two apart reads %0d", value));
    fork
      write_word(24'h000058, 32'd0);
      begin
        wait (dut.u_regs.chip_write);
        @(negedge clk_sys);
        cnt_rx_reset_drop = 1'b1;
        cnt_line_reset_drop = 1'b1;
        @(negedge clk_sys);
        cnt_rx_reset_drop = 1'b0;
        cnt_line_reset_drop = 1'b0;
      end
    join
    read_word(24'h000058, value);
    check(value == 32'd2, $sformatf("RX_RESET_DROPS after a clear with two events reads %0d", value));
    force dut.u_regs.counter[6] = 16'hFFFE;
    release dut.u_regs.counter[6];
    @(negedge clk_sys);
    cnt_rx_reset_drop = 1'b1;
    cnt_line_reset_drop = 1'b1;
    @(negedge clk_sys);
    cnt_rx_reset_drop = 1'b0;
    cnt_line_reset_drop = 1'b0;
    read_word(24'h000058, value);
    check(value == 32'hFFFF, $sformatf("RX_RESET_DROPS saturates from FFFE with two events at %h", value));

    // A core reset with both staging buffers held and a frame on the line: the
    // parser's two drops come one a cycle, and the pads' drop meets the first.
    write_word(24'h000058, 32'd0);
    settle();
    @(negedge clk_sys);
    cnt_rx_reset_drop = 1'b1;
    cnt_line_reset_drop = 1'b1;
    @(negedge clk_sys);
    cnt_line_reset_drop = 1'b0;
    @(negedge clk_sys);
    cnt_rx_reset_drop = 1'b0;
    read_word(24'h000058, value);
    check(value == 32'd3, $sformatf("RX_RESET_DROPS after a reset of three frames reads %0d", value));

    // SOFT RESET REQUEST
    // The mode controller starts the crossing halves' reset one cycle after the
    // request and the rest of the core 9 cycles after it. The interface gives
    // 18 cycles (144 ns) from the rise of CS to the core reset, so the request
    // must come within 9 cycles, whatever the phase of CS to the core clock.
    latest = 0.0;
    for (int phase = 0; phase < 8; phase++) begin
      #(1.0 * phase + 0.3);
      fork
        spi_write(24'h00000B, '{8'h01});
        begin
          realtime cs_rise;
          @(posedge spi_cs_n);
          cs_rise = $realtime;
          wait (soft_core_req);
          if ($realtime - cs_rise > latest) latest = $realtime - cs_rise;
        end
      join
    end
    $display("core reset request at most %0.1f ns after CS rise", latest);
    check(latest <= 9 * 8.0, $sformatf("core reset request %0.1f ns after CS rise", latest));

    // INTERRUPT
    read_word(24'h000028, value);
    check(value == 32'h2, $sformatf("IRQ_STATUS after reset reads %h", value));
    check(irq_n, "irq_n high while masked");
    write_word(24'h00002C, 32'h3);
    settle();
    check(!irq_n, "irq_n low for the core reset bit");
    write_word(24'h000028, 32'h2);
    settle();
    check(irq_n, "irq_n high after the clear");
    sock_irq[3] = 1'b1;
    repeat (3) @(posedge clk_sys);
    check(!irq_n, "irq_n low for a socket");
    read_word(24'h000030, value);
    check(value == 32'h8, $sformatf("SOCK_IRQ reads %h", value));
    sock_irq[3] = 1'b0;

    // SOCKET REGISTERS
    first_events = events.size();
    write_word(24'h001300, 32'h00000001);
    write_word(24'h00132C, 32'h00001234);
    spi_write(24'h00131A, '{8'h1F, 8'h90});
    repeat (40) @(posedge clk_sys);
    check(events.size() == first_events + 3, $sformatf("%0d socket events", events.size() - first_events));
    if (events.size() == first_events + 3) begin
      check(events[first_events].kind == EV_HOST_CMD && events[first_events].socket == 3
            && events[first_events].reg_addr == SREG_CMD && events[first_events].data == 32'd1, "command event");
      check(events[first_events + 1].kind == EV_HOST_WRITE && events[first_events + 1].reg_addr == SREG_TX_WR_PTR
            && events[first_events + 1].data == 32'h1234, "pointer event");
      check(events[first_events + 2].reg_addr == SREG_REMOTE_PORT && events[first_events + 2].data == 32'h1F90,
            $sformatf("partial write event %h", events[first_events + 2].data));
    end
    spi_read(24'h001528, 8, status, data);
    check(word_of(data, 0) == sreg_value(5, 'h0A) && word_of(data, 4) == sreg_value(5, 'h0B),
          $sformatf("socket register line reads %h %h", word_of(data, 0), word_of(data, 4)));
    spi_read(24'h001500, 8, status, data);
    check(word_of(data, 0) == 32'd0 && word_of(data, 4) == sreg_value(5, SREG_STATUS), "command word reads 0");
    read_word(24'h001550, value);
    check(value == 32'd0, "undefined socket word reads 0");
    read_word(24'h001000 + 24'(SOCKETS * 256), value);
    check(value == 32'd0, "socket block past SOCKETS reads 0");

    // PARAMETER WORDS
    spi_write(24'h0012C0, '{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h00, 8'h00,
                            8'h01, 8'hF4, 8'h1D, 8'h4C, 8'h40, 8'h00, 8'h00, 8'h00});
    spi_read(24'h0012C0, 16, status, data);
    check(word_of(data, 0) == 32'h00112233 && word_of(data, 4) == 32'h44550000
          && word_of(data, 8) == 32'h01F41D4C && word_of(data, 12) == 32'h40000000, "parameter words read back");
    check(u_params.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[4] == 64'h0011223344550000, "parameter word 2s in the RAM");

    payload = {};
    for (int i = 0; i < 16; i++) payload.push_back(8'hE0 + 8'(i));
    write_bytes(SBUF + 24'h0800, payload);

    // R3: WRITES OF 1 TO 9 BYTES, CS AT THE EARLIEST LEGAL TIME
    payload = {};
    for (int i = 0; i < 64; i++) payload.push_back(8'(8'hC0 + i));
    write_bytes(SBUF + 24'h0100, payload);
    for (int n = 1; n <= 9; n++) begin
      payload = {};
      for (int i = 0; i < n; i++) payload.push_back(8'(16 * n + i));
      write_bytes(SBUF + 24'h0100 + 24'(5 * n), payload, 2.0);
    end
    compare_bytes(SBUF + 24'h0100, 64, "writes of 1 to 9 bytes");

    // R3: A PAYLOAD OF 1460 BYTES ENDING MID-WORD
    payload = {};
    for (int i = 0; i < 1460; i++) payload.push_back(8'($urandom));
    write_bytes(SBUF + 24'h0203, payload, 2.0);
    compare_bytes(SBUF + 24'h0203, 1460, "payload of 1460 bytes");

    // R4: READS CUT IN THE DUMMY CYCLES AND MID-WORD, THEN OTHER SOCKETS' DATA
    spi_read(SBUF + 24'h0203, 8, status, data, 8 + 12);
    spi_read(SBUF + 24'h0400, 8, status, data, 8 + DUMMY + 2 + 7);
    compare_bytes(SBUF + 24'h0600, 16, "read after two cut reads");
    spi_read(SBUF + 24'h0300, 40, status, data, 8 + DUMMY + 2 + 2 * 19 + 1);
    compare_bytes(SBUF + 24'h0207, 24, "read after a read cut mid-line");
    spi_read(SBUF + 24'h0300, 1, status, data, 8 + 1);
    spi_write(SBUF + 24'h0000, '{8'hAA});
    image[SBUF] = 8'hAA;
    compare_bytes(SBUF + 24'h0000, 8, "read after a cut read and a write");

    // R9: HOST READS WHILE A SEGMENT FOR SOCKET 5 IS WRITTEN
    load_on = 1'b1;
    compare_bytes(SBUF + 24'h0203, 200, "read under load");
    payload = {};
    for (int i = 0; i < 40; i++) payload.push_back(8'(i * 7));
    write_bytes(SBUF + 24'h0700, payload, 2.0);
    compare_bytes(SBUF + 24'h0700, 40, "write under load");
    load_on = 1'b0;

    // CORE RESET: NOT READY, THEN THE FIRST TRANSFER AFTER IT
    fork
      spi_read(SBUF + 24'h0203, 16, status, data);
      begin
        #(300);
        core_reset(256);
      end
    join
    check(status == BUSY, $sformatf("read overlapping a core reset gives status %h", status));
    check(data.size() == 16 && data[15] == BUSY, "bytes after a not-ready status repeat it");
    fork
      spi_status(status, second);
      core_reset(256);
    join
    check(status == BUSY, $sformatf("STATUS during a core reset reads %h", status));
    spi_status(status, second);
    check(status == READY, $sformatf("first STATUS after a core reset reads %h", status));
    // CS falling in the first core cycle after the reset is refused whole,
    // and one falling two cycles later is taken.
    core_reset(256);
    #1;
    spi_read(SBUF + 24'h0203, 4, status, data);
    check(status == BUSY, $sformatf("read in the first cycle after a core reset gives status %h", status));
    core_reset(256);
    #16;
    compare_bytes(SBUF + 24'h0203, 32, "first read after a core reset");

    // A write that overlaps a core reset is ignored whole
    fork
      spi_write(SBUF + 24'h0100, '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
      core_reset(4);
    join
    compare_bytes(SBUF + 24'h0100, 8, "write overlapping a core reset is lost");

    // A CORE RESET IN EVERY HALF CYCLE OF A WRITE AND OF A READ
    // Each byte of the write must end up old or new, and the next transfer
    // must be served normally.
    for (int step = 0; step < 60; step++) begin
      logic [7:0] earlier[$];
      payload = {};
      for (int i = 0; i < 16; i++) payload.push_back(8'(step * 16 + i));
      for (int i = 0; i < 16; i++) earlier.push_back(image[SBUF + 24'h0800 + 24'(i)]);
      fork
        spi_write(SBUF + 24'h0800, payload);
        begin
          #(5.0 + step * SCLK_HALF);
          core_reset(8);
        end
      join
      settle();
      spi_read(SBUF + 24'h0800, 16, status, data);
      check(status == READY, $sformatf("read after a reset at step %0d gives status %h", step, status));
      for (int i = 0; i < 16; i++) begin
        check(data[i] == earlier[i] || data[i] == payload[i],
              $sformatf("byte %0d after a reset at step %0d is %h", i, step, data[i]));
        image[SBUF + 24'h0800 + 24'(i)] = data[i];
      end
      fork
        spi_read(SBUF + 24'h0203, 8, status, data);
        begin
          #(5.0 + step * SCLK_HALF);
          core_reset(8);
        end
      join
      compare_bytes(SBUF + 24'h0203, 16, $sformatf("read after a reset in a read at step %0d", step));
    end

    // PIN RESET, FIRST ACCESS 3 US LATER
    @(posedge clk_sys);
    por_n <= 1'b0;
    core_rst_n <= 1'b0;
    #(2000);
    @(posedge clk_sys);
    por_n <= 1'b1;
    repeat (64) @(posedge clk_sys);
    core_rst_n <= 1'b1;
    #(3000);
    read_word(24'h000010, value);
    check(value == 32'd0, "configuration cleared by the pin reset");
    compare_bytes(SBUF + 24'h0203, 64, "socket buffer read after the pin reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
