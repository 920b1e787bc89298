set constraints_dir [file dirname [info script]]
source $constraints_dir/board.sdc
source $constraints_dir/clocks.sdc

# MAC CLOCK MUXES ON RMII
# The RMII gate of each mux is held open and the MII gate shut, so the MAC
# trees carry the RMII reference. A shut gate stops the clock in the timer.
set_case_analysis 0 [get_pins {u_clocks.u_txmux.u_gate_mii/GATE u_clocks.u_rxmux.u_gate_mii/GATE}]
set_case_analysis 1 [get_pins {u_clocks.u_txmux.u_gate_rmii/GATE u_clocks.u_rxmux.u_gate_rmii/GATE}]

# The muxes must pass no pulse under 9 ns. The timer checks widths only at
# register clock pins, so the limit is set on the clock that they pass.
set_min_pulse_width 9.0 [get_clocks rmii_refclk]

# PHY, RMII
set phy_inputs [get_ports {phy_rxd[*] phy_rx_er}]
set_input_delay -clock rmii_refclk -min 2.0 $phy_inputs
set_input_delay -clock rmii_refclk -max 16.0 $phy_inputs

# phy_rx_dv is also sampled by the core through a synchroniser, to count
# frames that arrive while the receive MAC is held.
create_clock -name rmii_refclk_board -period 20.0
set_input_delay -clock rmii_refclk_board -min 2.0 [get_ports phy_rx_dv]
set_input_delay -clock rmii_refclk_board -max 16.0 [get_ports phy_rx_dv]
set_input_delay -clock pins_async -add_delay 0.0 [get_ports phy_rx_dv]

# The pin budget says nothing of the core's synchroniser, which takes RX_DV
# at any time, and the asynchronous copy nothing of the receive MAC.
set_false_path -from [get_clocks rmii_refclk_board] -to [get_clocks clk_sys]
set_false_path -from [get_clocks pins_async] -to [get_clocks rmii_refclk]

set phy_outputs [get_ports {phy_txd[*] phy_tx_en}]
set_output_delay -clock rmii_refclk -min -2.0 $phy_outputs
set_output_delay -clock rmii_refclk -max 8.0 $phy_outputs

source $constraints_dir/host.sdc
source $constraints_dir/crossings.sdc
