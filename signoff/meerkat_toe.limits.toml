kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_sys"
modes = ["mii", "rmii"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sys"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "mii_txclk"
modes = ["mii", "rmii"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "mii_rxclk"
modes = ["mii", "rmii"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "rmii_refclk"
modes = ["mii", "rmii"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "sclk"
modes = ["mii", "rmii"]
period_ns = 30.3
uncertainty_ns = [0.05, 0.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "phy_rx*"
modes = ["mii"]
input_ns = [10.0, 30.0]

[[timing.port]]
name = "phy_tx*"
modes = ["mii"]
output_ns = [-2.0, 28.0]

[[timing.port]]
name = "phy_rx*"
modes = ["rmii"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = "phy_tx*"
modes = ["rmii"]
output_ns = [-2.0, 8.0]

[[timing.port]]
name = "spi_*"
modes = ["mii", "rmii"]
input_ns = [2.0, 25.3]
output_ns = [0.0, 18.3]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_frame_cycles"
max = 840

[[goal]]
figure = "die_area_um2"
max = 9985600
