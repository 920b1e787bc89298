include = "signoff/meerkat_toe.limits.toml"
design = "design.json"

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
