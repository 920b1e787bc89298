include = "signoff/meerkat_toe.limits.toml"
design = "design.json"
# Every time-out three times the command's own. Magic's extraction for LVS
# took 49 minutes of its 60 in the whole run of release 1.0, and over 60 on
# another machine of the same kind; a timed rerun spent 45 of its 53 minutes
# reading the GDS (258,872 cell uses and the routing, flat). The kit's extra
# rule set 0 runs for hours on this die (runs/lvs_time.rst,
# runs/extra_rules.rst).
patience = 3
# Virtual copies of the pad clocks, which carry the budgets of the pins that the core also samples
related_clocks = [["sclk_board", "sclk"], ["mii_rxclk_board", "mii_rxclk"], ["rmii_refclk_board", "rmii_refclk"]]

[files]
synth = "build/synth/meerkat_toe.v"
def = "build/flow/final.def"
gds = "build/flow/meerkat_toe.gds"

# MODES
[[mode]]
name = "mii"
sdc = ["constraints/mii.sdc"]

[[mode]]
name = "rmii"
sdc = ["constraints/rmii.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# KIT VIEWS WITH THE PADS
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# PADS AT EACH CORNER
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout puts between scan chain segments on different clock trees"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# BOARD LOAD ON THE OUTPUT PADS
[[timing.macro_pin]]
name = [
  "u_pad_phy_txd0/pad", "u_pad_phy_txd1/pad", "u_pad_phy_txd2/pad", "u_pad_phy_txd3/pad", "u_pad_phy_tx_en/pad",
  "u_pad_irq_n/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad",
]
reason = "the 30 mA output pad's Liberty capacitance limit (2.6 pF) lies below the 10 pF board load that the specification sets, while its delay tables reach 30 pF"

[[timing.macro_pin]]
name = ["u_pad_spi_io0/pad", "u_pad_spi_io1/pad", "u_pad_spi_io2/pad", "u_pad_spi_io3/pad"]
reason = "the kit has no bidirectional pad whose limit reaches the 10 pF board load; the 30 mA one's tables stop at 10 pF, and its own 0.37 pF comes on top"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into four chains after the floorplan, so the synthesised netlist has neither"

# SECOND BENCH
[[extra_bench]]
top = "scan_enable_tb"
files = [
  "tb/model/bench_if.sv", "tb/model/net_pkg.sv", "tb/model/peer_pkg.sv", "tb/model/bfm_pkg.sv", "tb/bench_pkg.sv",
  "tb/tests_pkg.sv", "tests/scan_enable_tb.sv",
]
plusargs = ["+test=scan_enable"]

# HAND-OFF TEXT VIEWS
# Written by make handoff-text from the final database and committed
[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "build/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/pin_timing.txt"
built = "build/handoff/pin_timing.txt"

# CROSSINGS, FUNCTIONAL MODES
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the pin reset asserts at once and is released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_mode_ctrl.macrx_req_q", "u_core.u_mode_ctrl.mactx_req_q"]
reason = "the core's reset requests for each MAC domain, released there through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "phy_rx_dv"]
to = ["u_core.u_host.u_cross.u_sync_cs.sync_q1", "u_core.u_mode_ctrl.u_sync_dv.sync_q1"]
reason = "pins that the core samples: CS to clear its not-ready flag once CS is high, RX_DV to count frames that arrive while the receive MAC is held"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_host.u_cross.not_ready"]
reason = "CS at the pin also gates the clear of the not-ready flag, so the flag never clears once CS has fallen; a fall inside the flag's setup window settles one way or the other well before the first SCLK edge, at least 5 ns after the fall"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_mode_ctrl.sel_mii", "u_core.u_mode_ctrl.sel_rmii",
  "u_clocks.u_txmux.enable_mii", "u_clocks.u_txmux.enable_rmii", "u_clocks.u_rxmux.enable_mii", "u_clocks.u_rxmux.enable_rmii",
]
reason = "each MAC clock mux gate takes its select, and the other gate's enable, through falling-edge synchronisers on its own clock"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_mode_ctrl.rmii_mode", "u_core.u_mode_ctrl.speed_10", "u_core.u_mode_ctrl.rx_stop",
  "u_core.u_mac_rx.rx_stopped", "u_core.u_mac_rx.rx_abort_toggle",
]
reason = "interface levels that change only while the MAC domain is held or idle, and their acknowledgements"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_tx_builder.wr_gray", "u_core.u_mac_tx.rd_gray",
  "u_core.u_host.u_cross.wptr_gray", "u_core.u_host.u_spi.fifo_rptr", "u_core.u_host.u_spi.xfer_tag",
]
reason = "Gray-coded ring and FIFO pointers and the Gray transfer tag, one bit changing at each step"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_mac_rx.done_toggle", "u_core.u_rx_parser.u_fetch.free_toggle", "u_core.u_mac_rx.overflow_toggle",
  "u_core.u_host.u_spi.wr_toggle", "u_core.u_host.u_spi.rd_toggle",
]
reason = "event toggles, one change for each frame, returned buffer, overflow or SPI byte group"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mac_rx.len0", "u_core.u_mac_rx.len1", "u_core.u_mac_rx.ok0", "u_core.u_mac_rx.ok1"]
reason = "frame length and status, held from before the done toggle until the parser returns the buffer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_cross.entry_data", "u_core.u_host.u_cross.entry_tag"]
reason = "prefetch FIFO words, written before the Gray write pointer that publishes them"

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_host.u_spi.wr_slot_data", "u_core.u_host.u_spi.wr_slot_mask", "u_core.u_host.u_spi.wr_slot_line",
  "u_core.u_host.u_spi.wr_last_slot", "u_core.u_host.u_spi.rd_line", "u_core.u_host.u_spi.rd_tag",
]
reason = "SPI hand-off registers, held from before their write or read toggle until the next byte group"

[[crossing]]
scheme = "other"
from = ["u_core.u_host.u_cross.not_ready", "u_core.u_mode_ctrl.core_rst_q", "u_core.u_rst_sys.sync_q2"]
reason = "core-side resets of the SPI shift logic: they assert at once, and the not-ready flag, which clears only while CS is high at the pin, keeps the shift logic held until a fall of CS releases it, while SCLK is stopped"

# CROSSINGS, SCAN SHIFT

# FAULTS, DESIGN REVIEW
# One patch for each finding that a bench run covers, bringing back the
# failing case that the finding describes. R6, R7, R8, R10 and R11 are
# covered by layout runs.

[[fault]]
name = "r1_speculative_payload"
patch = "tests/faults/r1_speculative_payload.patch"
fails = "bench:run/test=review_rx"

[[fault]]
name = "r2_sclk_reset_sync"
patch = "tests/faults/r2_sclk_reset_sync.patch"
fails = "bench:run/test=review_spi"

[[fault]]
name = "r3_handoff_cleared_by_cs"
patch = "tests/faults/r3_handoff_cleared_by_cs.patch"
fails = "bench:run/test=review_spi"

[[fault]]
name = "r4_prefetch_tag_ignored"
patch = "tests/faults/r4_prefetch_tag_ignored.patch"
fails = "bench:run/test=review_spi"

[[fault]]
name = "r5_listener_first"
patch = "tests/faults/r5_listener_first.patch"
fails = "bench:run/test=review_rx"

[[fault]]
name = "r9_host_behind_parser"
patch = "tests/faults/r9_host_behind_parser.patch"
fails = "bench:run/test=review_spi"

[[fault]]
name = "s1_rst_answers_rst"
patch = "tests/faults/s1_rst_answers_rst.patch"
fails = "bench:run/test=review_rx"

[[fault]]
name = "s2_not_ready_no_cs"
patch = "tests/faults/s2_not_ready_no_cs.patch"
fails = "bench:run/test=review_spi"

[[fault]]
name = "s3_crossing_half_reset"
patch = "tests/faults/s3_crossing_half_reset.patch"
fails = "bench:run/test=mode_switch"

[[fault]]
name = "s4_core_reset_keeps_mac_tx"
patch = "tests/faults/s4_core_reset_keeps_mac_tx.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "s5_no_probe_timer"
patch = "tests/faults/s5_no_probe_timer.patch"
fails = "bench:run/test=retransmit"

# FAULTS, DEFECTS OF RELEASE 1.0.1
# Each patch brings back one defect that a bench run now catches.

[[fault]]
name = "arp_two_slots"
patch = "tests/faults/arp_two_slots.patch"
fails = "bench:run/test=arp_icmp"

[[fault]]
name = "icmp_no_options"
patch = "tests/faults/icmp_no_options.patch"
fails = "bench:run/test=arp_icmp"

[[fault]]
name = "not_ready_synchroniser_only"
patch = "tests/faults/not_ready_synchroniser_only.patch"
fails = "bench:run/test=review_spi"

# FAULTS, OWN CHECKS
# Each damages a copy of a built file, or the constraints, so that one own
# check must fail. The clock tree fault takes the routed layout with the
# flow's nominal extraction at one mode and corner, since on the tree
# stage's estimated wires the core's skew is over its limit until the ECO
# evens it out; the clock-pin slew fault takes the layout after the tree.
[[fault]]
name = "clock_leaf_delay"
build = "python3 tests/faults/def_edit.py build/flow/final.def master 'clk_tap_3_2_leaf_*' sg13g2_dlygate4sd3_1"
command = "cp build/flow/meerkat_toe.spef build/flow/typ_1p20V_25C.spef && make -o build/flow/final.def check-clocks CHECK_DEF=build/flow/final.def CHECK_SPEF_DIR=build/flow CHECK_MODES=mii CHECK_CORNERS=typ_1p20V_25C"
says = "FAIL clock_trees"
needs = ["build/flow/final.def", "build/flow/meerkat_toe.spef"]

[[fault]]
name = "clock_slew_limit"
patch = "tests/faults/clock_slew_limit.patch"
command = "make -o build/flow/5_post_cts.def check-clock-slew CHECK_DEF=build/flow/5_post_cts.def CHECK_MODES=mii CHECK_CORNERS=typ_1p20V_25C"
says = "FAIL clock_pin_slew"
needs = ["build/flow/5_post_cts.def"]

[[fault]]
name = "hold_delay_cells"
build = "python3 tests/faults/def_edit.py build/flow/final.def master '*' sg13g2_dlygate4sd3_1 --only-master 'sg13g2_buf_*'"
command = "make -o build/flow/final.def check-hold-buffers CHECK_DEF=build/flow/final.def"
says = "FAIL hold_buffers"
needs = ["build/flow/final.def"]

[[fault]]
name = "utilisation_row"
build = "python3 tests/faults/def_edit.py build/flow/3_place.def row 20 2900"
command = "make -o build/flow/3_place.def check-utilisation CHECK_DEF=build/flow/3_place.def"
says = "FAIL utilisation"
needs = ["build/flow/3_place.def"]

[[fault]]
name = "tm2_wire_by_ring"
build = "python3 tests/faults/def_edit.py build/flow/3_place.def wire TopMetal2 1000 332.66 1200 332.66 --width 2"
command = "make -o build/flow/3_place.def check-tm2 CHECK_DEF=build/flow/3_place.def CHECK_GDS="
says = "FAIL tm2_spacing"
needs = ["build/flow/3_place.def"]

# The same with a line 8 um wide, a wide line beside a wide one
[[fault]]
name = "tm2_wide_wire_by_ring"
build = "python3 tests/faults/def_edit.py build/flow/3_place.def wire TopMetal2 1000 329.66 1200 329.66 --width 8"
command = "make -o build/flow/3_place.def check-tm2 CHECK_DEF=build/flow/3_place.def CHECK_GDS="
says = "FAIL tm2_spacing"
needs = ["build/flow/3_place.def"]

[[fault]]
name = "four_state_pad_unknown"
build = "python3 tests/faults/netlist_edit.py build/synth/meerkat_toe.v pin u_pad_phy_tx_en c2p \"1'bx\""
command = "make -o build/synth/meerkat_toe.v check-four-state"
says = "FAIL four_state"
needs = ["build/synth/meerkat_toe.v"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/def_edit.py build/flow/3_place.def tie 'u_core.u_sbuf.dout[26]$_DFF_P_' SCD sg13g2_tiehi L_HI"
command = "make -o build/flow/3_place.def check-scan-shift CHECK_DEF=build/flow/3_place.def"
says = "FAIL scan_shift"
needs = ["build/flow/3_place.def", "build/flow/reports/scan_chains.rpt"]

# The mode-switch simulation takes about 8 minutes on five cores, twice
# for a fault, so it runs at a release.
[[fault]]
name = "mode_switch_gate_open"
build = "python3 tests/faults/def_edit.py build/flow/final.def tie u_clocks.u_rxmux.u_gate_mii GATE sg13g2_tiehi L_HI"
command = "make -o build/flow/final.def check-mode-switch"
says = "FAIL mode_switch"
needs = ["build/flow/final.def", "build/flow/meerkat_toe.spef", "build/flow/meerkat_toe_slow.spef", "build/flow/meerkat_toe_fast.spef"]
release = true

# A lost reset is answered at once. A NAND made a NOR deep in the data
# path gave no answer within 30 minutes, which fails the check but is no
# catch.
[[fault]]
name = "equivalence_lost_reset"
build = "python3 tests/faults/netlist_edit.py build/synth/meerkat_toe.v pin '\\u_core.u_mac_tx.phy_tx_en$_DFFE_PN0P_' RESET_B \"1'b1\""
command = "make -o build/synth/meerkat_toe.v equivalence EQ_BUDGET_S=600"
says = "not equivalent"
needs = ["build/synth/meerkat_toe.v"]
