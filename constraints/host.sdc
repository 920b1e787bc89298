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
