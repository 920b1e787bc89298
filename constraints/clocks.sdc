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

# TEST PINS
# In the functional modes the board ties the test pins low, so the test
# muxes pass the pad clocks and every flop takes its functional input.
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
