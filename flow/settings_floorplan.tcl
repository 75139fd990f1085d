# UTILIZATION
# Standard cells of the scan netlist over the core less macros and keep-outs.
set target_utilization 0.56
set utilization_tolerance 0.01

# MARGINS
set core_margin 1.08
set macro_halo 1.08
set pin_channel 10.8

# SRAM GRID
# 2.16 um is the least multiple of the 0.27 um rows that also puts the
# fakeram pins (0.288 um pitch) on the 0.048 um M4 tracks.
set macro_grid_y 2.16

# TAPS
set tap_distance 25

# PINS
set pin_length 0.240
set pin_spacing_tracks 2
