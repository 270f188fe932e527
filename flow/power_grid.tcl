source flow/setup.tcl
open_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7 over cells and macros alike, and
# a mesh on M8 and M9 that carries the block's supply pins on M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $upper_strap_pitch -offset $upper_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Each via layer joins two straps of adjacent layers. A stack from M5 to M8
# would leave M6 and M7 landings as tall as the M8 strap, over the width that
# M6 allows, and is dropped wherever the other net's M6 strap lies under it.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default arrays above M5 break the deck's cut spacing, so the cut
# pitches are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAMs bring their supplies on M4, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

stage_hook power_grid_end
save_stage 2_grid
