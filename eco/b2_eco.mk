# B2 METAL-ONLY ECO ON THE B1 LAYOUT
# The B2 sources are synthesized as B1's are, the patch between B1's routed
# netlist and the B2 netlist is found as for B1 and mapped onto free spare
# cells, and the layout stage reconnects them on B1's routed database.
# B2_FROM is the folder of the B1 layout.
B2_FROM ?= $(B1)
B2_LOGS = $(B2)/logs
B2_START = $(foreach file,9_final.odb 9_final.def 9_final.v 9_final.spef,$(B2_FROM)/$(file))
B2_CHECK_LOGS = $(B2)/checks

b2_stamp = $(call stamp_in,$(B2)/stamps,$(1),$(2))
b2_run = mkdir -p $(B2_LOGS) && ( $(1) ) > $(B2_LOGS)/$(2).log 2>&1 || { tail -n 30 $(B2_LOGS)/$(2).log; exit 1; }
b2_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(B2)/design.json"))["files"]))')

.PHONY: b2-synth b2-patch b2-eco b2-gds b2-equiv b2-views signoff-b2

# SYNTHESIS
b2-synth: $(B2)/synth/$(TOP).v

# Only the RTL and its patches decide whether synthesis is redone, as for B1.
$(B2)/synth/$(TOP).v: $(call b2_stamp,synth,$(SDC) tools/synth.tcl $(RTL) $(filter %_rtl.patch,$(B2_PATCHES))) | $(B2)/design.json
	$(call b2_run,SYNTH_TOP=$(TOP) SYNTH_RTL="$(b2_rtl)" SYNTH_SDC=constraints/mmu_func.sdc SYNTH_OUT=$(B2)/synth $(SYNTH),synth)
	@grep -h "$(SYNTH_SUMMARY)" $(B2_LOGS)/synth.log

# PATCH
# The patch in new cells, as for B1, then the same change on spare cells.
# Spares are taken up to 90 um from the pins that they connect, since within
# 60 um the clusters around the register block run out of NOR2 cells.
b2-patch: $(B2)/patch.txt

$(B2)/patch_cells.txt: $(B2)/synth/$(TOP).v $(B2_START) $(call b2_stamp,patch,scripts/eco_patch)
	mkdir -p $(B2)/reports
	$(call b2_run,python3 -B scripts/eco_patch $(B2_FROM)/9_final.v $(B2_FROM)/9_final.def $< -o $@.new \
	  --report $(B2)/reports/patch_cells.txt && mv $@.new $@,patch_cells)
	@grep -v "^  added" $(B2)/reports/patch_cells.txt | grep -v "^move:" | tail -n 12

$(B2)/patch.txt: $(B2)/patch_cells.txt $(call b2_stamp,spare_map,scripts/spare_map)
	$(call b2_run,python3 -B scripts/spare_map $< $(B2_FROM)/9_final.v $(B2_FROM)/9_final.def --distance-limit 90 -o $@.new \
	  --report $(B2)/reports/spares.txt && mv $@.new $@,spare_map)
	@tail -n 20 $(B2)/reports/spares.txt

# LAYOUT
# Three sessions: the patch on B1's routed database, the changed nets routed
# with every other net held as special wiring, and the spliced layout timed,
# checked and written out.
b2-eco: $(B2)/9_final.odb

# The layers that the changed nets are routed on, as eco_top_layer in
# flow/settings.tcl, and those that the change must leave as B1 has them, as
# signoff/mmu-b2.toml freezes them.
B2_ROUTE_LAYERS = M2 M3 M4 M5
B2_HELD_LAYERS = M6 V5 M7 V6 V7 M8 V8 M9

ECO_METAL_SCRIPTS = flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_finish.tcl flow/eco_common.tcl \
  flow/kit_lefs.tcl scripts/hold_wiring

$(B2)/9_final.odb: $(B2)/patch.txt $(B2_START) \
  $(call b2_stamp,eco,$(ECO_METAL_SCRIPTS) $(FLOW_SETUP) $(wildcard $(LAYOUT_HOOKS)/eco_*.tcl))
	$(call b2_run,FLOW_BUILD=$(B2) FLOW_CORNERS="slow typical fast" ECO_START=$(B2_FROM)/9_final.odb \
	  ECO_SPEF=$(B2_FROM)/9_final.spef ECO_PATCH=$(B2)/patch.txt $(LAYOUT) flow/eco_metal.tcl,eco)
	$(call b2_run,python3 scripts/hold_wiring freeze $(B2)/eco_patched.def --changed $(B2)/eco_changed_nets.txt \
	  --branches $(B2)/eco_branches.txt --tap-layers $(B2_ROUTE_LAYERS) --start $(B2_FROM)/9_final.def \
	  --adopted $(B2)/eco_adopted.txt --lef $(KIT)/lef/asap7_tech_1x_201209.lef -o $(B2)/eco_held.def,eco_hold)
	@tail -n 1 $(B2_LOGS)/eco_hold.log
	$(call b2_run,FLOW_BUILD=$(B2) $(LAYOUT) flow/eco_metal_route.tcl,eco_route)
	$(call b2_run,python3 scripts/hold_wiring splice $(B2)/eco_patched.def $(B2)/eco_routed_held.def \
	  --changed $(B2)/eco_changed_nets.txt --adopted $(B2)/eco_adopted.txt --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  -o $(B2)/eco_spliced.def,eco_splice)
	$(call b2_run,FLOW_BUILD=$(B2) FLOW_CORNERS="slow typical fast" $(LAYOUT) flow/eco_metal_finish.tcl \
	  || { rm -f $@; exit 1; },eco_finish)
	@cat $(B2)/reports/eco_summary.txt
	python3 scripts/layer_changes $(B2_FROM)/9_final.def $(B2)/9_final.def --hold $(B2_HELD_LAYERS) > $(B2)/reports/layer_changes.txt; \
	  status=$$?; cat $(B2)/reports/layer_changes.txt; [ $$status = 0 ] || rm -f $@; exit $$status

$(B2)/9_final.def $(B2)/9_final.v $(B2)/9_final.spef: $(B2)/9_final.odb
	@true

# GDS
b2-gds: $(B2)/9_final.gds

$(B2)/9_final.gds: $(B2)/9_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(B2)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(B2)
	$(call b2_run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(B2)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,gds)

# EQUIVALENCE
b2-equiv: $(B2)/9_final.v
	$(call b2_run,$(EQUIV) --spares $(B2)/patch.txt $(B2)/equiv $(B2)/9_final.v $(B2)/synth/hints $(b2_rtl),equiv)
	@tail -n 1 $(B2_LOGS)/equiv.log

# SIGN-OFF
signoff-b2: $(B2)/9_final.gds $(B2)/9_final.v
	@status=0; \
	signoff run signoff/$(TOP)-b2.toml -D build=$(B2) -D b1=$(B2_FROM) -j $(SIGNOFF_JOBS) --out $(B2)/signoff $(SIGNOFF_MODE) || status=1; \
	scripts/power_sources --check signoff/$(TOP)-b2.toml $(B2)/9_final.def || status=1; \
	scripts/check_scan_shift $(B2)/9_final.v --build $(B2_CHECK_LOGS)/scan || status=1; \
	scripts/check_xstate --netlist $(B2)/9_final.v $(foreach patch,$(filter %_rtl.patch,$(B2_PATCHES)),--patch $(patch)) \
	  --build $(B2_CHECK_LOGS)/xstate || status=1; \
	scripts/check_targets $(B2)/9_final.def --floorplan-log $(BUILD)/logs/1_floorplan.log || status=1; \
	scripts/check_frozen_grid $(B2_FROM)/9_final.def $(B2)/9_final.def || status=1; \
	exit $$status

# HAND-OFF VIEWS
B2_VIEWS = $(B2)/views

b2-views: $(B2_VIEWS)/$(TOP).lef

$(B2_VIEWS)/$(TOP).lef: $(B2)/9_final.gds $(B2)/9_final.odb $(call b2_stamp,views,flow/views.tcl $(FLOW_SETUP))
	@for corner in $(CORNERS); do \
	  $(call b2_run,FLOW_BUILD=$(B2) FLOW_CORNERS=$$corner $(LAYOUT) flow/views.tcl,views_$$corner); \
	done
	cp $(B2)/9_final.gds $(B2_VIEWS)/$(TOP).gds
	cp $(B2)/9_final.v $(B2_VIEWS)/$(TOP).v
	cp $(B2)/9_final.spef $(B2_VIEWS)/$(TOP).spef
	cp $(SDC) $(B2_VIEWS)/
	@ls $(B2_VIEWS)
