# The 1 GHz grade starts from A0's settings.
source flow/settings.tcl

# CONSTRAINTS
set func_sdc constraints/mmu_1g_func.sdc

# REPAIR
# On 1g's first routed layout, sign-off read input hold up to 5.8 ps worse
# than the flow did with the reference chosen on wires, and 2.9 ps worse on
# the scan inputs, whose launch shares no part of the tree with the capture.
set port_reference_on_wires 1
set port_hold_margin 6
