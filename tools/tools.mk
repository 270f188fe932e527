# Commands of the synthesis, layout and equivalence tools, for the Makefile.

SYNTH = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/hooks
EQUIV = EQUIV_THREADS=$(THREADS) tools/equiv.sh

# Log lines that sum up synthesis (cells and area) and the routing estimate
# after placement (overflow), which the Makefile shows.
SYNTH_SUMMARY = FLOW-040
ROUTING_ESTIMATE_SUMMARY = GRT-9041

# The commands above, for the check that they are installed.
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
