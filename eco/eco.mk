# B1 ECO ON THE A0 LAYOUT
# The B1 sources are synthesized as A0 is, the patch between the A0 routed
# netlist and the B1 netlist is found, and the layout stage applies it to
# the A0 routed database. B1_FROM is the folder of the A0 layout.
B1_FROM ?= $(BUILD)
B1_LOGS = $(B1)/logs
B1_START = $(foreach file,9_final.odb 9_final.def 9_final.v 9_final.spef,$(B1_FROM)/$(file))
B1_CHECK_LOGS = $(B1)/checks

# Stamps of the B1 stages, by content as in the Makefile. They hash only
# committed files: a built file hashed while missing changes the stamp at the
# next make and redoes the stage. The A0 layout and the B1 netlist are
# prerequisites by date.
b1_stamp = $(call stamp_in,$(B1)/stamps,$(1),$(2))
b1_run = mkdir -p $(B1_LOGS) && ( $(1) ) > $(B1_LOGS)/$(2).log 2>&1 || { tail -n 30 $(B1_LOGS)/$(2).log; exit 1; }
b1_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(B1)/design.json"))["files"]))')

.PHONY: b1-synth b1-patch b1-eco b1-gds b1-equiv signoff-b1 check-frozen-grid check-frozen-grid-bad

# SYNTHESIS
b1-synth: $(B1)/synth/$(TOP).v

# The copy is made first, but only the RTL and its patches decide whether
# synthesis is redone, so a change of the bench alone leaves the layout alone.
$(B1)/synth/$(TOP).v: $(call b1_stamp,synth,$(SDC) tools/synth.tcl $(RTL) $(filter %_rtl.patch,$(B1_PATCHES))) | $(B1)/design.json
	$(call b1_run,SYNTH_TOP=$(TOP) SYNTH_RTL="$(b1_rtl)" SYNTH_SDC=constraints/mmu_func.sdc SYNTH_OUT=$(B1)/synth $(SYNTH),synth)
	@grep -h "$(SYNTH_SUMMARY)" $(B1_LOGS)/synth.log

# PATCH
b1-patch: $(B1)/patch.txt

$(B1)/patch.txt: $(B1)/synth/$(TOP).v $(B1_START) \
  $(call b1_stamp,patch,scripts/eco_patch)
	mkdir -p $(B1)/reports
	$(call b1_run,python3 -B scripts/eco_patch $(B1_FROM)/9_final.v $(B1_FROM)/9_final.def $< -o $@.new \
	  --report $(B1)/reports/patch.txt && mv $@.new $@,patch)
	@grep -v "^  added" $(B1)/reports/patch.txt | grep -v "^move:" | tail -n 12

# LAYOUT
# The stage reads the A0 routed database and writes the B1 one beside the
# patch, with the A0 parasitics for the timing before the change.
b1-eco: $(B1)/9_final.odb

$(B1)/9_final.odb: $(B1)/patch.txt $(B1_START) \
  $(call b1_stamp,eco,flow/eco.tcl flow/eco_common.tcl $(FLOW_SETUP) $(wildcard $(LAYOUT_HOOKS)/eco_*.tcl))
	$(call b1_run,FLOW_BUILD=$(B1) FLOW_CORNERS="slow typical fast" ECO_START=$(B1_FROM)/9_final.odb \
	  ECO_SPEF=$(B1_FROM)/9_final.spef ECO_PATCH=$(B1)/patch.txt $(LAYOUT) flow/eco.tcl,eco)
	@cat $(B1)/reports/eco_summary.txt

$(B1)/9_final.def $(B1)/9_final.v $(B1)/9_final.spef: $(B1)/9_final.odb
	@true

# GDS
b1-gds: $(B1)/9_final.gds

$(B1)/9_final.gds: $(B1)/9_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(B1)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(B1)
	$(call b1_run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(B1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,gds)

# EQUIVALENCE
# The routed B1 netlist against the patched RTL.
b1-equiv: $(B1)/9_final.v
	$(call b1_run,$(EQUIV) $(B1)/equiv $(B1)/9_final.v $(B1)/synth/hints $(b1_rtl),equiv)
	@tail -n 1 $(B1_LOGS)/equiv.log

# FROZEN GRID
# The macros and the supplies below M8 must be those of A0.
check-frozen-grid: $(B1)/9_final.def
	scripts/check_frozen_grid $(B1_FROM)/9_final.def $(B1)/9_final.def

check-frozen-grid-bad:
	$(call expect_fail,scripts/check_frozen_grid tests/cases/frozen_grid_bad/start.def tests/cases/frozen_grid_bad/moved.def,frozen_grid_bad,'^FAIL macro u_lookup.u_tlb4k_way1','check_frozen_grid: 1 failures')

# SIGN-OFF
# The whole run on the B1 layout, then the project's checks on its netlist
# and DEF, each run even when an earlier one fails. The checks are called
# directly, since a recipe line that calls make runs even under make -n.
signoff-b1: $(B1)/9_final.gds $(B1)/9_final.v
	@status=0; \
	signoff run signoff/$(TOP)-b1.toml -D build=$(B1) -D a0=$(B1_FROM) -j $(SIGNOFF_JOBS) --out $(B1)/signoff $(SIGNOFF_MODE) || status=1; \
	scripts/power_sources --check signoff/$(TOP)-b1.toml $(B1)/9_final.def || status=1; \
	scripts/check_scan_shift $(B1)/9_final.v --build $(B1_CHECK_LOGS)/scan || status=1; \
	scripts/check_xstate --netlist $(B1)/9_final.v --patch $(firstword $(filter %_rtl.patch,$(B1_PATCHES))) --build $(B1_CHECK_LOGS)/xstate || status=1; \
	scripts/check_targets $(B1)/9_final.def --floorplan-log $(B1_FROM)/logs/1_floorplan.log || status=1; \
	scripts/check_frozen_grid $(B1_FROM)/9_final.def $(B1)/9_final.def || status=1; \
	exit $$status
