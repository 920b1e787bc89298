set constraints_dir [file dirname [info script]]
source $constraints_dir/board.sdc

# SHIFT CLOCK
create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.25 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# The test muxes put clk_sys on every tree, and test_mode holds the MII
# gate of each MAC clock mux open and the RMII gate shut.
set_case_analysis 1 [get_ports test_mode]

# The muxes must pass no pulse under 9 ns, as in the functional modes.
set_min_pulse_width 9.0 [get_clocks clk_sys]

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk_sys -min 0.0 $scan_inputs
set_input_delay -clock clk_sys -max 20.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock clk_sys -min 0.0 $scan_outputs
set_output_delay -clock clk_sys -max 20.0 $scan_outputs

# FUNCTIONAL PINS
set functional_inputs [get_ports {phy_rxd[*] phy_rx_dv phy_rx_er spi_cs_n spi_io[*]}]
set_input_delay -clock clk_sys -min 0.0 $functional_inputs
set_input_delay -clock clk_sys -max 20.0 $functional_inputs

set functional_outputs [get_ports {phy_txd[*] phy_tx_en spi_io[*] irq_n}]
set_output_delay -clock clk_sys -min 0.0 $functional_outputs
set_output_delay -clock clk_sys -max 20.0 $functional_outputs

# While scan_en is high every flop takes its scan input, and the tester
# strobes only scan_out. The functional pins carry the scan budget, and
# their paths, which end or start at functional flop inputs and outputs,
# are not timed.
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# rst_n reaches every reset pin through the synchronisers' bypass, and the
# tester keeps it high through shift.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
