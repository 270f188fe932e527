# FLOORPLAN
set die_width 200.0
set die_height 166.05
set core_margin 1.08
set west_strip 40.0
set macro_halo 1.08
set small_macro_channel 8.64
set fill_stage u_fill_stage

# GRID
# M5 straps: a VDD and a VSS strap of strap_width, strap_spacing apart, every strap_pitch
set strap_pitch 5.4
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072

# ROUTING
set signal_layers M2-M8
set clock_layers M4-M7

# TAPS
set tap_distance 25

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.62
