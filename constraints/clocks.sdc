# CLOCKS AT THE PADS
# All five are mutually asynchronous; MII clocks at 100 Mb/s rate.
create_clock -name clk_sys -period 8.0 [get_ports clk_sys]
create_clock -name mii_txclk -period 40.0 [get_ports mii_txclk]
create_clock -name mii_rxclk -period 40.0 [get_ports mii_rxclk]
create_clock -name rmii_refclk -period 20.0 [get_ports rmii_refclk]
create_clock -name sclk -period 30.3 [get_ports sclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_sys]
set_clock_uncertainty -setup 1.0 [get_clocks {mii_txclk mii_rxclk}]
set_clock_uncertainty -setup 0.6 [get_clocks rmii_refclk]
set_clock_uncertainty -setup 0.9 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# BOARD CLOCKS
# spi_cs_n and phy_rx_dv are timed against a pad clock and also sampled by
# the core through a synchroniser. Their budgets count from virtual copies
# of the pad clocks at the pins (the *_board clocks), which clock no
# register, and their asynchronous use from pins_async, a virtual clock of
# no phase to any other, so that the two uses are constrained apart.
create_clock -name sclk_board -period 30.3
create_clock -name pins_async -period 8.0

# TEST PINS
# In the functional modes the board ties the test pins low, so the test
# muxes pass the pad clocks and every flop takes its functional input.
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]

# The layout joins the last flop of each scan chain to its scan_out pad.
# Nothing reads scan_out in these modes, so the pad inputs are held at 0,
# which keeps the chain ends from being timed to the pins.
set_case_analysis 0 [get_pins {u_pad_scan_out0/c2p u_pad_scan_out1/c2p u_pad_scan_out2/c2p u_pad_scan_out3/c2p}]

# SCAN DATA
# With scan_en at 0 every scan flop takes D, so its scan input is never
# sampled in these modes. Its checks, and the chain paths between clock
# trees that they would time, belong to scan_shift.
set_disable_timing -from CLK -to SCD [get_lib_cells sg13g2_sdf*]
