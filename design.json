{
  "top": "meerkat_toe",
  "files": [
    "rtl/toe_pkg.sv",
    "rtl/sock_pkg.sv",
    "rtl/arp_unit.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_switch.sv",
    "rtl/crc32_byte.sv",
    "rtl/event_arbiter.sv",
    "rtl/event_check.sv",
    "rtl/host_cross.sv",
    "rtl/host_port.sv",
    "rtl/host_regs.sv",
    "rtl/host_spi.sv",
    "rtl/icmp_responder.sv",
    "rtl/mac_rx.sv",
    "rtl/mac_tx.sv",
    "rtl/meerkat_toe.sv",
    "rtl/mode_ctrl.sv",
    "rtl/param_port.sv",
    "rtl/rst_bypass.sv",
    "rtl/rst_responder.sv",
    "rtl/rst_sync.sv",
    "rtl/rst_sync_neg.sv",
    "rtl/rx_csum.sv",
    "rtl/rx_fetch.sv",
    "rtl/rx_match.sv",
    "rtl/rx_options.sv",
    "rtl/rx_parser.sv",
    "rtl/rx_realign.sv",
    "rtl/rx_write_queue.sv",
    "rtl/sbuf.sv",
    "rtl/sbuf_arbiter.sv",
    "rtl/socket_array.sv",
    "rtl/socket_bank.sv",
    "rtl/socket_descriptor.sv",
    "rtl/socket_engine.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_bit_neg.sv",
    "rtl/timer_scan.sv",
    "rtl/toe_clocks.sv",
    "rtl/toe_core.sv",
    "rtl/tx_builder.sv",
    "rtl/tx_checksum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "mii_txclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii_rxclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "rmii_refclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "sclk",
      "period_ns": 30.3,
      "target_ns": 30.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "meerkat_toe_tb",
    "files": [
      "tb/model/bench_if.sv",
      "tb/model/net_pkg.sv",
      "tb/model/peer_pkg.sv",
      "tb/model/bfm_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/tests_pkg.sv",
      "tb/meerkat_toe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 47,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_rmii",
      "+test=arp_icmp",
      "+test=tcp",
      "+test=retransmit",
      "+test=review_rx",
      "+test=review_spi",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mode_switch",
      "+test=speed10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/peer_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/mii.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 840
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
