# DESIGN
set design_top meerkat_toe
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set report_dir $flow_dir/reports
set netlist_file build/synth/meerkat_toe.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist_file $::env(FLOW_NETLIST)
}
set thread_count 8

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]

# Memory views come from the platform where it has them, else from the PDK.
foreach master $sram_masters {
  set folder $platform_dir
  if {![file exists $folder/lef/$master.lef]} {
    set folder $sram_dir
  }
  lappend cell_lefs $folder/lef/$master.lef
  lappend slow_libs $folder/lib/${master}_slow_1p08V_125C.lib
}
set rc_script $platform_dir/setRC.tcl

# The fast corner's views; the memories have no -40 C view, so they take
# the -55 C one.
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  set folder $platform_dir/lib
  if {![file exists $folder/${master}_fast_1p32V_m55C.lib]} {
    set folder $sram_dir/lib
  }
  lappend fast_libs $folder/${master}_fast_1p32V_m55C.lib
}

# CONSTRAINTS
# The flow times the main mode; reports cover every mode.
set flow_mode rmii
set repair_modes {rmii mii scan_shift}   ;# timed together after the clock tree
set mode_sdcs [dict create \
  mii constraints/mii.sdc \
  rmii constraints/rmii.sdc \
  scan_shift constraints/scan_shift.sdc]
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_*}

# FLOORPLAN
set core_utilisation 64.0        ;# cells and macros over the core, in percent
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set seal_ring_space 70.0
set bond_pad_size 70.0
set pad_length 180.0
set ring_space 48.0               ;# pad row to core, room for the core ring
set die_side_limit 3160.0         ;# um, the specification's die area of at most 9,985,600 um2
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads from west to east (south, north) or from south to north (west, east).
# A dash leaves a slot free, so that clk_sys sits at the middle of the south
# side. On the west the transmit pads face the transmit MAC under the
# staging column and the receive pads the channel between RX0 and RX1.
set pad_sides [dict create \
  west {VSS VDD IOVSS phy_tx_en phy_txd[0] phy_txd[1] phy_txd[2] phy_txd[3] phy_rx_er phy_rx_dv phy_rxd[0] phy_rxd[1] phy_rxd[2] phy_rxd[3] IOVDD VSS VDD} \
  east {VSS VDD irq_n spi_io[0] spi_io[1] IOVSS IOVDD spi_io[2] spi_io[3] spi_cs_n VSS VDD} \
  south {VSS VDD mii_txclk mii_rxclk rmii_refclk IOVSS clk_sys IOVDD rst_n - sclk VSS VDD} \
  north {VSS VDD test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] IOVSS IOVDD scan_out[0] scan_out[1] scan_out[2] scan_out[3] VSS VDD}]

# MACROS
set macro_halo 10.0               ;# keep-out around every memory
set access_channel 120.0          ;# between facing pin edges of a band or the staging pair
set band_gap 160.0                ;# between the two memories of a band row, the way into its channel
set staging_inset 40.0            ;# from the west edge, a corridor for the PHY pads' wires
set back_gap 20.0                 ;# between memories placed back to back
set gap_density 30                ;# largest cell density in percent in the gaps of a band

# POWER
set core_ring_width 10.0
set core_ring_spacing 5.0         ;# wide TopMetal2 lines keep 5 um apart
set core_ring_offset 5.0
set rail_width 0.44
set top1_width 4.0
set top1_pitch 60.0
set top2_width 4.0
set top2_pitch 60.0
set sram_metal5_width 2.0
set sram_metal5_pitch 20.0

# CLOCK TREES
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_step 400.0        ;# longest trunk wire between two of its buffers, um
set clock_tap_columns 4           ;# H-tree taps across the core, each way
set clock_branch_cell sg13g2_buf_8
set clock_leaf_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_cluster_size 8          ;# the library's fanout limit
set clock_buffer_distance 400.0   ;# longest wire between two buffers of a leaf tree, um
set clock_leaf_span 200.0         ;# widest group of sinks on one leaf buffer, x plus y, um
set clock_mux_inset {230.0 40.0}  ;# clock cells from the core's south-west and south-east corners, um
set clock_balance_tolerance 0.04  ;# ns
# Delay cells that even out the trees. Behind the MAC clock muxes only
# buffers are used, whose rise and fall delays match, so that the mux
# output's low phase keeps its width.
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set clock_even_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

# REPAIR AFTER THE TREE
# Setup is repaired at each stage, hold once, in the ECO on the routed
# wires, since each earlier view of the wires moved the skews and left
# cells that a later one did not need. Hold into the memories' inputs
# grows with their clock slew: their clock pins get 0.1 ns of hold
# uncertainty over the specification's 0.05. Every other end keeps
# 0.05 ns: 0.1 ns closed the few shift paths between gated trees that
# sign-off reads up to 67 ps apart from the flow, but took the hold cells
# from 2.49% to 4.32% of the cell area (runs/route_trees.rst).
set memory_hold_uncertainty 0.15
set setup_margin 0.0
set hold_buffer_cell sg13g2_dlygate4sd3_1
set scan_enable_hold_margin 0.1   ;# the enable's chain is set before any wire is routed
set reset_buffer sg13g2_buf_8
set reset_inverter sg13g2_inv_8
set eco_setup_margin 0.05
set eco_hold_margin 0.05
# Hold repair takes buf_1 for the small misses and the longer delay cells
# for the rest: at the fast corner dlygate4sd3_1 gives about twice the
# delay of buf_1 for each um2, and the larger buffers far less.
set hold_dont_use {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal2
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set extraction_rules $platform_dir/rcx_patterns.rules
set slow_cap_scale 1.12           ;# sign-off's extraction corners, on the nominal rules
set fast_cap_scale 0.88
set antenna_cell sg13g2_antennanp
set antenna_margin 10             ;# percent below the technology's ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap cells, which break M1.b
set route_seed 1

# SCAN
set scan_chain_count 4
set scan_swap_map [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set lockup_open_low sg13g2_dllrq_1    ;# lockup latch, open while its clock is low
set lockup_open_high sg13g2_dlhrq_1   ;# and open while it is high
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO
set spare_prefix spare_          ;# spare cells for metal-only fixes
set scan_enable_leaf_buffer sg13g2_buf_4
set scan_enable_trunk_buffer sg13g2_buf_8
set synchroniser_patterns {u_sync* *_sync_* u_rst_*}  ;# u_rst_* are the reset synchronisers

# PLACEMENT
set max_fanout 8                  ;# the library's limit, clock nets included
set place_density 0.60
set place_seed 1
