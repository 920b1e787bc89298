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
