// Top-level testbench of Meerkat-TOE, written from the interface specification.
`timescale 1ns / 1ps
module meerkat_toe_tb;
  import tests_pkg::*;

  `include "harness.svh"

  // scan_en stays low, because in the netlists it also shifts the scan chains
  assign scan_en = 1'b0;

  // RUN
  initial begin
    bench_tests bench;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "tcp";
    bench = new(drive, sense, period_ns);
    bench.test_name = name;
    bench.trace_segments = $test$plusargs("trace");
    bench.phy.start();
    fork
      bench.watchdog();
      bench.net_loop();
    join_none
    bench.run_test(name);
    bench.finish_run();
  end

endmodule
