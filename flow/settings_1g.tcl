# The 1 GHz grade starts from A0's settings.
source flow/settings.tcl

# CONSTRAINTS
set func_sdc constraints/mmu_1g_func.sdc

