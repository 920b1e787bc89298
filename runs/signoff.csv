name,figure,value
meerkat_toe,bench_frame_cycles,840
meerkat_toe,cell_area_um2,2.55427e+06
meerkat_toe,core_area_um2,5.87098e+06
meerkat_toe,die_area_um2,9.9856e+06
meerkat_toe,excepted_endpoints,1526
meerkat_toe,exceptions,53
meerkat_toe,hold_slack_ns,0.061685
meerkat_toe,max_delays_ns,8
meerkat_toe,multicycles,3
meerkat_toe,period_ns,8
meerkat_toe,power_mw,85.5362
meerkat_toe,setup_slack_ns,0.161682
meerkat_toe,synth_cells,85722
meerkat_toe,timed_endpoints,148641
meerkat_toe,wire_length_um,1.18149e+07
