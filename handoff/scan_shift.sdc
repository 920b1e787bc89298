# Written by scripts/handoff_sdc.py from constraints/scan_shift.sdc (make handoff-text); do not edit.

# board.sdc
# BOARD DRIVERS AND LOADS
# Loads are in pF, the unit of the cell library that is read first.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input"]
set_load 10.0 [all_outputs]

# The 10 pF board load on spi_io is the load that the chip drives. The
# host's edge at the pin is that of the same buffer into the pad alone
# (0.5 ns at the slow corner), since a driving cell would also see the
# board load and stretch the edge to 16 ns.
set_input_transition 0.5 [get_ports {spi_io[*]}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# The tester sets scan_en a whole cycle ahead of the first shift edge and
# holds it through shift, so the falling-edge flops at the heads of the
# chains first use it at the falling edge a cycle after the rising edge
# that launches it, not half a cycle after.
set_multicycle_path -setup 2 -from [get_ports scan_en] -fall_to [get_clocks clk_sys]
set_multicycle_path -hold 1 -from [get_ports scan_en] -fall_to [get_clocks clk_sys]

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock clk_sys -min 0.0 $scan_outputs
set_output_delay -clock clk_sys -max 20.0 $scan_outputs

# FUNCTIONAL PINS
# While scan_en is high no flop takes a functional input, so the inputs are
# held at their idle levels for timing, CS high and the rest low. The spi_io
# output enables are scan flops and shift with chain 0, so the pads may
# drive spi_io during shift: the tester leaves those pins undriven, and the
# constant there stands only for the level that timing assumes.
set_case_analysis 1 [get_ports spi_cs_n]
set_case_analysis 0 [get_ports {phy_rxd[*] phy_rx_dv phy_rx_er spi_io[*]}]

set functional_outputs [get_ports {phy_txd[*] phy_tx_en irq_n}]
set_output_delay -clock clk_sys -min 0.0 $functional_outputs
set_output_delay -clock clk_sys -max 20.0 $functional_outputs

# The tester strobes only scan_out during shift, so the functional outputs
# carry the scan budget but their paths from the chain flops are not timed.
set_false_path -to $functional_outputs

# The tester keeps rst_n high through shift, so it is a constant in this
# mode. In test mode it reaches every reset pin, and the parser's copy of its
# crossing reset, through the synchronisers' bypass.
set_case_analysis 1 [get_ports rst_n]
