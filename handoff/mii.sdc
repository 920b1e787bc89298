# Written by scripts/handoff_sdc.py from constraints/mii.sdc (make handoff-text); do not edit.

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

# clocks.sdc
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

# MAC CLOCK MUXES ON MII
# The MII gate of each mux is held open and the RMII gate shut, so the MAC
# trees carry the MII pad clocks. A shut gate stops the clock in the timer.
set_case_analysis 1 [get_pins {u_clocks.u_txmux.u_gate_mii/GATE u_clocks.u_rxmux.u_gate_mii/GATE}]
set_case_analysis 0 [get_pins {u_clocks.u_txmux.u_gate_rmii/GATE u_clocks.u_rxmux.u_gate_rmii/GATE}]

# The muxes must pass no pulse under 9 ns. The timer checks widths only at
# register clock pins, so the limit is set on the clocks that they pass.
set_min_pulse_width 9.0 [get_clocks {mii_txclk mii_rxclk}]

# PHY, MII
set phy_inputs [get_ports {phy_rxd[*] phy_rx_er}]
set_input_delay -clock mii_rxclk -min 10.0 $phy_inputs
set_input_delay -clock mii_rxclk -max 30.0 $phy_inputs

# phy_rx_dv is also sampled by the core through a synchroniser, to count
# frames that arrive while the receive MAC is held.
create_clock -name mii_rxclk_board -period 40.0
set_input_delay -clock mii_rxclk_board -min 10.0 [get_ports phy_rx_dv]
set_input_delay -clock mii_rxclk_board -max 30.0 [get_ports phy_rx_dv]
set_input_delay -clock pins_async -add_delay 0.0 [get_ports phy_rx_dv]

# The pin budget says nothing of the core's synchroniser, which takes RX_DV
# at any time, and the asynchronous copy nothing of the receive MAC.
set_false_path -from [get_clocks mii_rxclk_board] -to [get_clocks clk_sys]
set_false_path -from [get_clocks pins_async] -to [get_clocks mii_rxclk]

set phy_outputs [get_ports {phy_txd[*] phy_tx_en}]
set_output_delay -clock mii_txclk -min -2.0 $phy_outputs
set_output_delay -clock mii_txclk -max 28.0 $phy_outputs

# host.sdc
# HOST SPI, MODE 0
# Data is sampled on the rising SCLK edge and launched on the falling edge.
set_input_delay -clock sclk -min 2.0 [get_ports {spi_io[*]}]
set_input_delay -clock sclk -max 25.3 [get_ports {spi_io[*]}]

set_output_delay -clock sclk -clock_fall -min 0.0 [get_ports {spi_io[*]}]
set_output_delay -clock sclk -clock_fall -max 18.3 [get_ports {spi_io[*]}]

# CHIP SELECT
# spi_cs_n releases the shift logic's asynchronous reset, timed as an input
# to SCLK, and the core samples it through a synchroniser.
set_input_delay -clock sclk_board -min 2.0 [get_ports spi_cs_n]
set_input_delay -clock sclk_board -max 25.3 [get_ports spi_cs_n]
set_input_delay -clock pins_async -add_delay 0.0 [get_ports spi_cs_n]

# The SCLK budget says nothing of the core's synchroniser, which takes CS
# at any time, and the asynchronous copy nothing of the SPI logic.
set_false_path -from [get_clocks sclk_board] -to [get_clocks clk_sys]
set_false_path -from [get_clocks pins_async] -to [get_clocks sclk]

# In mode 0 SCLK idles low, so the first SCLK edge after CS falls is a
# rising one, and the falling-edge output flops, which CS also resets,
# first clock half a period after it. Their recovery from the CS release is
# therefore checked at the second falling edge after the launching rising
# edge, and removal stays at the first.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]

# crossings.sdc
# CROSSINGS BETWEEN THE CLOCKS
# Each path between two of these clocks ends in a synchroniser's first
# stage or in data that a synchronised control qualifies. It is bounded to
# one core period, so the data settles within a synchroniser cycle, and its
# hold is not checked, since the clocks have no phase relation.

# core and MAC transmit: ring pointers, resets, mux select
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks mii_txclk]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks mii_txclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks mii_txclk] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks mii_txclk] -to [get_clocks clk_sys]

# core and MAC receive: frame status toggles, buffer returns, resets, mux select
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks mii_rxclk]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks mii_rxclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks mii_rxclk] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks mii_rxclk] -to [get_clocks clk_sys]

# core and the RMII reference: both MACs in RMII, mux selects
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks rmii_refclk]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks rmii_refclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rmii_refclk] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks rmii_refclk] -to [get_clocks clk_sys]

# the two gates of each MAC clock mux: each sees the other's enable
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks mii_txclk] -to [get_clocks rmii_refclk]
set_false_path -hold -from [get_clocks mii_txclk] -to [get_clocks rmii_refclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rmii_refclk] -to [get_clocks mii_txclk]
set_false_path -hold -from [get_clocks rmii_refclk] -to [get_clocks mii_txclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks mii_rxclk] -to [get_clocks rmii_refclk]
set_false_path -hold -from [get_clocks mii_rxclk] -to [get_clocks rmii_refclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rmii_refclk] -to [get_clocks mii_rxclk]
set_false_path -hold -from [get_clocks rmii_refclk] -to [get_clocks mii_rxclk]

# core and SPI: byte groups with their masks, prefetch words, core reset
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks sclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk_sys]

# ASYNCHRONOUS PINS
# rst_n asserts without a clock and is released through a synchroniser in
# each domain; irq_n is sampled by the host at any time.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq_n]

# The core's synchronisers take spi_cs_n and phy_rx_dv at any time; their
# paths are bounded from pins_async like the crossings above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pins_async] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks pins_async] -to [get_clocks clk_sys]
