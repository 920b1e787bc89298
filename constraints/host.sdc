# HOST SPI, MODE 0
# Inputs are sampled on the rising SCLK edge, outputs launched on the
# falling edge. spi_cs_n also releases the shift logic's asynchronous
# reset, which is timed as an input here.
set host_inputs [get_ports {spi_cs_n spi_io[*]}]
set_input_delay -clock sclk -min 2.0 $host_inputs
set_input_delay -clock sclk -max 25.3 $host_inputs

set host_outputs [get_ports {spi_io[*]}]
set_output_delay -clock sclk -clock_fall -min 0.0 $host_outputs
set_output_delay -clock sclk -clock_fall -max 18.3 $host_outputs

# In mode 0 SCLK idles low, so the first SCLK edge after CS falls is a
# rising one, and the falling-edge output flops, which CS also resets,
# first clock half a period after it. Their recovery from the CS release is
# therefore checked at the second falling edge after the launching rising
# edge, and removal stays at the first.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]
