# Commands of the synthesis, layout and equivalence tools, for the Makefile.

SYNTH = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/hooks
EQUIV = tools/equiv.sh

# The commands above, for the check that they are installed.
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
