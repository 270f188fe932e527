TOP = mmu
THREADS = 8
BUILD = build/flow
LOGS = $(BUILD)/logs
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

export FLOW_BUILD = $(BUILD)
export FLOW_HOOKS = $(LAYOUT_HOOKS)

SDC = $(wildcard constraints/*.sdc)
FLOW_SETUP = flow/setup.tcl flow/settings.tcl $(SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# Runs a step with its log, and shows the log's end when the step fails.
run = mkdir -p $(LOGS) && ( $(1) ) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }

.PHONY: all synth floorplan grid scan chains place equiv-synth equiv early check-floorplan check-floorplan-bad ci-flow clean-flow

all: place

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(RTL) $(SDC) tools/synth.tcl
	$(call run,SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/mmu_func.sdc SYNTH_OUT=$(BUILD)/synth $(SYNTH),0_synth)
	@grep -h "FLOW-040" $(LOGS)/0_synth.log

# LAYOUT STAGES
floorplan: $(BUILD)/1_floorplan.odb
grid: $(BUILD)/2_grid.odb
scan: $(BUILD)/3_scan.odb
chains: $(BUILD)/4_chains.odb
place: $(BUILD)/5_place.odb

$(BUILD)/1_floorplan.odb: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/check_macros.tcl $(FLOW_SETUP)
	$(call run,NETLIST=$< $(LAYOUT) flow/floorplan.tcl,1_floorplan)

$(BUILD)/2_grid.odb: $(BUILD)/1_floorplan.odb flow/power_grid.tcl $(FLOW_SETUP)
	$(call run,$(LAYOUT) flow/power_grid.tcl,2_grid)

$(BUILD)/3_scan.odb: $(BUILD)/2_grid.odb flow/scan_swap.tcl $(FLOW_SETUP)
	$(call run,$(LAYOUT) flow/scan_swap.tcl,3_scan)

$(BUILD)/4_chains.odb: $(BUILD)/3_scan.odb flow/scan_chains.tcl $(FLOW_SETUP)
	$(call run,$(LAYOUT) flow/scan_chains.tcl,4_chains)

$(BUILD)/5_place.odb: $(BUILD)/4_chains.odb flow/place.tcl flow/check_placed.tcl flow/check_macros.tcl $(FLOW_SETUP)
	$(call run,$(LAYOUT) flow/place.tcl,5_place)
	@cat $(BUILD)/reports/5_place_summary.txt
	@grep -h "GRT-9041" $(LOGS)/5_place.log

$(BUILD)/5_place.def $(BUILD)/5_place.v: $(BUILD)/5_place.odb

# CHECKS
equiv-synth: $(BUILD)/synth/$(TOP).v
	$(call run,$(EQUIV) $(BUILD)/equiv_synth $(BUILD)/synth/$(TOP).v $(BUILD)/synth/hints $(RTL),equiv_synth)
	@tail -n 1 $(LOGS)/equiv_synth.log

equiv: $(BUILD)/5_place.v
	$(call run,$(EQUIV) $(BUILD)/equiv $(BUILD)/5_place.v $(BUILD)/synth/hints $(RTL),equiv)
	@tail -n 1 $(LOGS)/equiv.log

early: $(BUILD)/5_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/5_place.def

check-floorplan: $(BUILD)/5_place.def
	scripts/check_floorplan $(BUILD)/5_place.def

# The check must fail on its bad case.
check-floorplan-bad:
	! scripts/check_floorplan tests/cases/check_floorplan_bad/placed.def --settings tests/cases/check_floorplan_bad/settings.tcl

ci-flow: place equiv early check-floorplan

include scripts/checks.mk

clean-flow:
	rm -rf $(BUILD)
