// Bench of Meerkat-TOE with scan_en at a pin of its own, for the scan_enable run.
`timescale 1ns / 1ps
module scan_enable_tb;
  import tests_pkg::*;

  `include "harness.svh"

  // scan_en at a pin of the bench
  always @(drive.scan_en) scan_en <= drive.scan_en;

  // RUN
  initial begin
    bench_tests bench;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "scan_enable";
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
