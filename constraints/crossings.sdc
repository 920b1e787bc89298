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
