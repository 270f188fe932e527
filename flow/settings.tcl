# CONSTRAINTS
set func_sdc constraints/mmu_func.sdc

# FLOORPLAN
# The outline is fixed at RTL freeze: 1.4 to 1, sized for 52% starting
# utilization of the frozen netlist after scan. The core keeps core_margin on
# every side, a whole number of rows and sites.
set die_width 232.47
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

# M7 straps, one pair every upper_strap_pitch, between the M5 pairs
set upper_strap_width 0.544
set upper_strap_spacing 0.256
set upper_strap_pitch 10.8
set upper_strap_offset 2.7

# M8 and M9 mesh, each net a mesh_width strap every mesh_pitch
set mesh_width 1.92
set mesh_spacing 1.28
set mesh_pitch 6.4
set mesh_offset 1.6

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# REPAIR
# Hold is repaired at the fast corner up to hold_margin and no further. The
# margin covers what sign-off's extraction and flat timing at the top find
# worse than the flow. Sign-off read internal hold up to 1.8 ps worse than
# the flow's final timing, so the margin is 7 ps to keep 5 ps at sign-off.
set hold_margin 7
set hold_repair_options {}

# Inputs are held to port_hold_margin more than other paths, and the port
# budgets' reference register is chosen from arrivals with wires (see
# read_constraints). Sign-off picks its own reference register from its own
# extraction, and one with a longer gated path to the clock pin lowers every
# input's hold by half its spread between early and late arrival. On the
# first A0 layout with these settings at a margin of 6 ps, inputs lost 2.5 ps
# from global to detailed routing and another 5.1 ps at sign-off.
set port_reference_on_wires 1
set port_hold_margin 8

# TAPS
set tap_distance 25

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.62

# SPARES
# Clusters on a spare_pitch grid, sampled every spare_grid um, with no point
# of the standard-cell area farther than spare_reach from one. Each unit
# holds the gates below, with the tie level of their inputs, and one scan flop.
set spare_pitch 44.0
set spare_reach 24.0
set spare_grid 2.0
set spare_share 0.012
set spare_unit {
  {inv INVx2_ASAP7_75t_R low}
  {inv INVx2_ASAP7_75t_R low}
  {nand2 NAND2x1_ASAP7_75t_R high}
  {nor2 NOR2x1_ASAP7_75t_R low}
  {aoi21 AOI21x1_ASAP7_75t_R low}
  {oai21 OAI21x1_ASAP7_75t_R high}
  {aoi22 AOI22x1_ASAP7_75t_R low}
  {xor2 XOR2x1_ASAP7_75t_R low}
  {buf BUFx2_ASAP7_75t_R low}
  {delay HB2xp67_ASAP7_75t_R low}
}

# METAL-ONLY ECO
# Changed nets are routed no higher than this, so the masks above it stay.
set eco_top_layer M5
