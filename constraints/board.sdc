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
