// Bus functional models: the quad SPI host and the MII/RMII PHY with the board oscillator.
`timescale 1ns / 1ps
package bfm_pkg;
  import net_pkg::*;

  localparam logic [7:0] SPI_READ = 8'h0B;
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_STATUS = 8'h05;
  localparam logic [7:0] STATUS_READY = 8'hA5;
  localparam logic [7:0] STATUS_NOT_READY = 8'h25;
  localparam int READ_DUMMY_CYCLES = 20;
  localparam int STATUS_DUMMY_CYCLES = 2;

  // ---------------------------------------------------------------------------
  // QUAD SPI HOST, MODE 0
  // ---------------------------------------------------------------------------
  class spi_host;
    virtual bench_drive_if drive;
    virtual bench_sense_if sense;

    // TIMING
    realtime half_period = 15.152ns;        // 33 MHz
    realtime cs_lead = 5.0ns;               // CS fall to first rising edge
    realtime cs_lag = 15.152ns;             // last rising edge to CS rise, 2 ns at least
    realtime cs_high = 50.0ns;
    realtime hold = 2.5ns;                  // host data held after the falling edge
    realtime last_cs_rise = 0.0ns;

    bit busy = 1'b0;
    int transfers = 0;

    function new(input virtual bench_drive_if drive_pins, input virtual bench_sense_if sense_pins);
      drive = drive_pins;
      sense = sense_pins;
      drive.sclk = 1'b0;
      drive.spi_cs_n = 1'b1;
      drive.spi_oe = 1'b0;
      drive.spi_out = 4'h0;
    endfunction

    task automatic lock();
      while (busy) #(10ns);
      busy = 1'b1;
    endtask

    function void unlock();
      busy = 1'b0;
    endfunction

    // TRANSFER
    // Drives the nibbles of host_bytes, leaves the lines to the chip for the
    // dummy cycles, then samples read_count bytes. cut_cycle >= 0 raises CS
    // after that many SCLK cycles, in whatever phase it falls.
    task automatic run(input bytes_t host_bytes, input int dummy, input int read_count, output bytes_t got,
                       input int cut_cycle = -1);
      int host_cycles;
      int total;
      logic [7:0] value;
      got.delete();
      host_cycles = 2 * host_bytes.size();
      total = host_cycles + dummy + 2 * read_count;
      if (cut_cycle >= 0 && cut_cycle < total) total = cut_cycle;

      if ($realtime < last_cs_rise + cs_high) #(last_cs_rise + cs_high - $realtime);
      drive.spi_cs_n = 1'b0;
      if (host_cycles > 0) begin
        drive.spi_out = host_bytes[0][7:4];
        drive.spi_oe = 1'b1;
      end
      #(cs_lead);

      for (int c = 0; c < total; c++) begin
        // rising edge: the chip takes the host's nibble and the host the chip's
        if (c >= host_cycles + dummy) begin
          int k;
          k = c - host_cycles - dummy;
          if (k % 2 == 0) begin
            value[7:4] = sense.spi_in;
          end else begin
            value[3:0] = sense.spi_in;
            got.push_back(value);
          end
        end
        drive.sclk = 1'b1;
        if (c == total - 1) break;
        #(half_period);
        drive.sclk = 1'b0;
        #(hold);
        if (c + 1 < host_cycles) begin
          drive.spi_out = (c + 1) % 2 == 0 ? host_bytes[(c + 1) / 2][7:4] : host_bytes[(c + 1) / 2][3:0];
        end else begin
          drive.spi_oe = 1'b0;
        end
        #(half_period - hold);
      end

      if (total > 0) begin
        #(cs_lag);
        drive.spi_cs_n = 1'b1;
        drive.spi_oe = 1'b0;
        if (cs_lag < half_period) #(half_period - cs_lag);
        drive.sclk = 1'b0;
      end else begin
        drive.spi_cs_n = 1'b1;
        drive.spi_oe = 1'b0;
      end
      last_cs_rise = $realtime;
      transfers++;
    endtask

    // COMMANDS
    task automatic read(input logic [23:0] address, input int count, output bytes_t data,
                        output logic [7:0] status, input int cut_cycle = -1);
      bytes_t host_bytes;
      bytes_t got;
      host_bytes.push_back(SPI_READ);
      host_bytes.push_back(address[23:16]);
      host_bytes.push_back(address[15:8]);
      host_bytes.push_back(address[7:0]);
      run(host_bytes, READ_DUMMY_CYCLES, count + 1, got, cut_cycle);
      data.delete();
      status = got.size() > 0 ? got[0] : 8'h00;
      for (int i = 1; i < got.size(); i++) data.push_back(got[i]);
    endtask

    task automatic write(input logic [23:0] address, input bytes_t data, input int cut_cycle = -1);
      bytes_t host_bytes;
      bytes_t got;
      host_bytes.push_back(SPI_WRITE);
      host_bytes.push_back(address[23:16]);
      host_bytes.push_back(address[15:8]);
      host_bytes.push_back(address[7:0]);
      foreach (data[i]) host_bytes.push_back(data[i]);
      run(host_bytes, 0, 0, got, cut_cycle);
    endtask

    // STATUS; every repeat must read the same, else the result is 00
    task automatic status(output logic [7:0] value, input int repeats = 1);
      bytes_t host_bytes;
      bytes_t got;
      host_bytes.push_back(SPI_STATUS);
      run(host_bytes, STATUS_DUMMY_CYCLES, repeats, got);
      value = got[0];
      foreach (got[i]) if (got[i] != got[0]) value = 8'h00;
    endtask
  endclass

  // ---------------------------------------------------------------------------
  // PHY AND BOARD OSCILLATOR
  // ---------------------------------------------------------------------------
  // Receive side: frames queued by send() go out at line rate with their gap.
  // Transmit side: every frame of the chip is checked for preamble, SFD, FCS,
  // length and gap, and queued in tx_frames without its FCS.
  class phy_model;
    virtual bench_drive_if drive;
    virtual bench_sense_if sense;

    // SETTINGS
    bit rmii = 1'b0;
    bit speed_10 = 1'b0;
    bit mii_clocks_on = 1'b1;
    bit rmii_clock_on = 1'b1;
    realtime mii_rx_period = 40.004ns;      // 100 ppm slow
    realtime mii_tx_period = 39.996ns;      // 100 ppm fast
    realtime rmii_period = 20.0ns;

    // TOWARDS THE CHIP
    bytes_t rx_queue[$];
    int rx_gap_bytes[$];
    bit rx_bad_fcs[$];
    int rx_error_at[$];
    realtime rx_start_at[$];                // 0 for as soon as the gap allows
    int rx_sent = 0;
    bit rx_busy = 1'b0;
    bit rx_in_rmii = 1'b0;
    int rx_length = 0;
    realtime rx_start_times[$];
    realtime rx_end_times[$];

    // FROM THE CHIP
    bytes_t tx_frames[$];
    realtime tx_start_times[$];
    realtime tx_end_times[$];
    int tx_lengths[$];                      // bytes after the SFD, FCS included
    int tx_count = 0;
    bit tx_busy = 1'b0;
    int tx_min_gap_bits = 1 << 30;
    bit tolerate_cuts = 1'b0;               // a reset may cut a frame on the line
    bit watching = 1'b0;                    // set once a reset has defined the transmit pins
    int cut_frames = 0;
    string errors[$];
    bit rx_abort = 1'b0;                    // ends the frame on the line at once

    logic [7:0] tx_line[$];
    logic [3:0] tx_nibble;
    int tx_symbol;
    int tx_hold;
    int idle_symbols = 1 << 20;

    function new(input virtual bench_drive_if drive_pins, input virtual bench_sense_if sense_pins);
      drive = drive_pins;
      sense = sense_pins;
      drive.mii_txclk = 1'b0;
      drive.mii_rxclk = 1'b0;
      drive.rmii_refclk = 1'b0;
      drive.phy_rxd = 4'h0;
      drive.phy_rx_dv = 1'b0;
      drive.phy_rx_er = 1'b0;
    endfunction

    task automatic start();
      fork
        mii_tx_clock();
        mii_rx_clock();
        rmii_clock();
        receive_driver();
        transmit_monitor();
      join_none
    endtask

    // CLOCKS
    task automatic mii_tx_clock();
      #(7.3ns);
      forever begin
        #((speed_10 ? 10.0 : 1.0) * mii_tx_period / 2.0);
        drive.mii_txclk = mii_clocks_on ? ~drive.mii_txclk : 1'b0;
      end
    endtask

    task automatic mii_rx_clock();
      #(13.1ns);
      forever begin
        #((speed_10 ? 10.0 : 1.0) * mii_rx_period / 2.0);
        drive.mii_rxclk = mii_clocks_on ? ~drive.mii_rxclk : 1'b0;
      end
    endtask

    task automatic rmii_clock();
      #(2.9ns);
      forever begin
        #(rmii_period / 2.0);
        drive.rmii_refclk = rmii_clock_on ? ~drive.rmii_refclk : 1'b0;
      end
    endtask

    function void send(input bytes_t frame, input int gap_bytes = 12, input bit bad_fcs = 1'b0,
                       input int error_at = -1);
      rx_queue.push_back(frame);
      rx_gap_bytes.push_back(gap_bytes < 12 ? 12 : gap_bytes);
      rx_bad_fcs.push_back(bad_fcs);
      rx_error_at.push_back(error_at);
      rx_start_at.push_back(0);
    endfunction

    // A frame whose first preamble symbol goes out at the first symbol edge from start
    function void send_at(input bytes_t frame, input realtime start);
      send(frame);
      rx_start_at[rx_start_at.size() - 1] = start;
    endfunction

    // Drops the frames not yet started
    function void flush();
      rx_queue.delete();
      rx_gap_bytes.delete();
      rx_bad_fcs.delete();
      rx_error_at.delete();
      rx_start_at.delete();
    endfunction

    function int rx_pending();
      return rx_queue.size() + (rx_busy ? 1 : 0);
    endfunction

    // One symbol of the line: a MII nibble, or an RMII dibit (ten reference cycles at 10 Mb/s)
    task automatic rx_symbol_wait(input bit in_rmii);
      if (in_rmii) begin
        repeat (speed_10 ? 10 : 1) @(negedge sense.rmii_refclk);
      end else begin
        @(negedge sense.mii_rxclk);
      end
    endtask

    // RECEIVE DRIVER
    task automatic receive_driver();
      forever begin
        bytes_t frame;
        bytes_t line;
        logic [31:0] fcs;
        int gap;
        int error_at;
        bit in_rmii;
        realtime start_at;

        while (rx_queue.size() == 0) #(40ns);
        in_rmii = rmii;
        rx_in_rmii = in_rmii;
        frame = rx_queue.pop_front();
        gap = rx_gap_bytes.pop_front();
        error_at = rx_error_at.pop_front();
        fcs = eth_fcs(frame, 0, frame.size());
        if (rx_bad_fcs.pop_front()) fcs ^= 32'h0000_0100;
        start_at = rx_start_at.pop_front();
        rx_busy = 1'b1;
        rx_length = frame.size();

        // idle gap in symbols of the interface; the symbol that ends the last frame is its first
        if (start_at > 0) begin
          if (start_at > $realtime) #(start_at - $realtime);
        end else begin
          repeat (gap * (in_rmii ? 4 : 2) - (rx_sent > 0 ? 1 : 0)) rx_symbol_wait(in_rmii);
        end

        for (int i = 0; i < 7; i++) line.push_back(8'h55);
        line.push_back(8'hD5);
        foreach (frame[i]) line.push_back(frame[i]);
        for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);

        rx_start_times.push_back($realtime);
        rx_abort = 1'b0;
        foreach (line[i]) begin
          if (rx_abort) break;
          for (int s = 0; s < (in_rmii ? 4 : 2); s++) begin
            rx_symbol_wait(in_rmii);
            drive.phy_rx_dv = 1'b1;
            drive.phy_rx_er = (error_at >= 0 && i - 8 == error_at);
            if (in_rmii) drive.phy_rxd = {2'b00, line[i][2*s +: 2]};
            else drive.phy_rxd = line[i][4*s +: 4];
          end
        end
        rx_symbol_wait(in_rmii);
        drive.phy_rx_dv = 1'b0;
        drive.phy_rx_er = 1'b0;
        drive.phy_rxd = 4'h0;
        rx_end_times.push_back($realtime);
        rx_sent++;
        rx_busy = 1'b0;
      end
    endtask

    // Each error carries its time, since the bench lists them only at the end of a run
    function void error(input string text);
      errors.push_back($sformatf("at %0.3f us, %s", $realtime / 1us, text));
    endfunction

    function void check_frame();
      bytes_t frame;
      logic [31:0] fcs;
      int preamble;
      string fault;
      fault = "";
      preamble = 0;
      while (preamble < tx_line.size() && tx_line[preamble] == 8'h55) preamble++;
      if (preamble != 7 || tx_line.size() <= 7 || tx_line[7] != 8'hD5) begin
        fault = $sformatf("frame %0d: %0d preamble bytes and SFD %02h", tx_count, preamble,
                          tx_line.size() > 7 ? tx_line[7] : 8'h00);
      end
      for (int i = 8; i < tx_line.size(); i++) frame.push_back(tx_line[i]);
      if (frame.size() < 64) begin
        fault = $sformatf("frame %0d of %0d bytes with FCS, under 64", tx_count, frame.size());
      end else begin
        fcs = eth_fcs(frame, 0, frame.size() - 4);
        if ({frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
             frame[frame.size() - 4]} != fcs) begin
          fault = $sformatf("frame %0d of %0d bytes has a bad FCS", tx_count, frame.size());
        end
        repeat (4) void'(frame.pop_back());
      end
      tx_count++;
      if (fault != "") begin
        if (tolerate_cuts) cut_frames++;
        else error(fault);
        return;
      end
      tx_frames.push_back(frame);
    endfunction

    // TRANSMIT MONITOR
    // The interface has the outputs valid 12 ns after the rising edge. MII
    // samples on the falling edge, 20 ns after it, and RMII, whose falling
    // edge comes at 10 ns, samples 12.5 ns after it.
    task automatic transmit_monitor();
      bit in_rmii;
      in_rmii = rmii;
      forever begin
        if (!tx_busy) in_rmii = rmii;
        if (in_rmii) begin
          @(posedge sense.rmii_refclk);
          #12.5ns;
        end else begin
          @(negedge sense.mii_txclk);
        end

        // outputs mean nothing until a reset has acted on them
        if (!watching) begin
          tx_busy = 1'b0;
          idle_symbols = 1 << 20;
          continue;
        end

        if (in_rmii && sense.phy_txd[3:2] != 2'b00) error("RMII TXD[3:2] driven high");

        if (sense.phy_tx_en) begin
          if (!tx_busy) begin
            int gap_bits;
            gap_bits = in_rmii ? idle_symbols * 2 / (speed_10 ? 10 : 1) : idle_symbols * 4;
            if (gap_bits < tx_min_gap_bits) tx_min_gap_bits = gap_bits;
            if (tx_count > 0 && gap_bits < 96) begin
              error($sformatf("gap of %0d bit times before frame %0d", gap_bits, tx_count));
            end
            tx_busy = 1'b1;
            tx_line.delete();
            tx_symbol = 0;
            tx_hold = 0;
            tx_start_times.push_back($realtime);
          end
          if (in_rmii) begin
            // at 10 Mb/s each dibit is held ten reference cycles; the first of each is taken
            if (tx_hold == 0) begin
              tx_nibble[2*(tx_symbol % 2) +: 2] = sense.phy_txd[1:0];
              if (tx_symbol % 4 == 1) tx_line.push_back({4'h0, tx_nibble});
              if (tx_symbol % 4 == 3) tx_line[tx_line.size() - 1][7:4] = tx_nibble;
              tx_symbol++;
            end else if (sense.phy_txd[1:0] != tx_nibble[2*((tx_symbol - 1) % 2) +: 2]) begin
              error($sformatf("frame %0d: RMII dibit %0d not held for ten cycles", tx_count, tx_symbol - 1));
            end
            tx_hold = speed_10 ? (tx_hold + 1) % 10 : 0;
          end else begin
            if (tx_symbol % 2 == 0) tx_line.push_back({4'h0, sense.phy_txd});
            else tx_line[tx_line.size() - 1][7:4] = sense.phy_txd;
            tx_symbol++;
          end
          idle_symbols = 0;
        end else begin
          if (tx_busy) begin
            tx_busy = 1'b0;
            tx_end_times.push_back($realtime);
            tx_lengths.push_back(tx_line.size() - 8);
            // a reset may stop the MAC after any nibble or dibit
            if (tolerate_cuts && (tx_symbol % (in_rmii ? 4 : 2) != 0 || (in_rmii && speed_10 && tx_hold != 0))) begin
              cut_frames++;
              tx_count++;
            end else begin
              if (in_rmii && speed_10 && tx_hold != 0) error("RMII 10 Mb/s frame ends inside a dibit");
              if (tx_symbol % (in_rmii ? 4 : 2) != 0) error($sformatf("frame %0d ends inside a byte", tx_count));
              check_frame();
            end
          end
          idle_symbols++;
        end
      end
    endtask
  endclass

endpackage
