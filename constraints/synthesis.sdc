set constraints_dir [file dirname [info script]]

# RMII is the tightest mode for the MACs (a 20 ns clock and a 4 ns input
# window); the core and SPI constraints are the same in both.
source $constraints_dir/rmii.sdc

# Synthesis holds a case-analysis constant at the pin that it names and
# does not carry it through logic. The clock inputs that rmii leaves
# unselected are therefore held too: clk_sys at the test muxes, and the
# shut MII gates at the OR of each MAC clock mux.
set_case_analysis 0 [get_pins {u_clocks.u_tm_mii_txclk/A1 u_clocks.u_tm_mii_rxclk/A1 u_clocks.u_tm_rmii_refclk/A1 u_clocks.u_tm_sclk/A1}]
set_case_analysis 0 [get_pins {u_clocks.u_txmux.u_or/A u_clocks.u_rxmux.u_or/A}]

# The pad's input and output halves of each spi_io pin join only outside
# the chip; synthesis would otherwise time a path from the pin to itself.
set_false_path -from [get_ports {spi_io[*]}] -to [get_ports {spi_io[*]}]
