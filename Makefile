TOP = mmu
THREADS = 8

# LEVELS
# A0 builds from rtl/ in build/flow. The 1 GHz grade builds its copy of the
# sources (eco/1g.mk) in build/1g through the same stage rules, with its own
# settings and functional constraints: make LEVEL=1g place, or make 1g-place.
LEVEL ?= a0
ifeq ($(LEVEL),1g)
BUILD = build/1g
DESIGN = build/1g/design.json
FUNC_SDC = constraints/mmu_1g_func.sdc
SETTINGS = flow/settings_1g.tcl
CONFIG = signoff/mmu-1g.toml
RTL_PATCHES = $(filter %_rtl.patch,$(G1G_PATCHES))
else
BUILD = build/flow
DESIGN = design.json
FUNC_SDC = constraints/mmu_func.sdc
SETTINGS = flow/settings.tcl
CONFIG = signoff/mmu.toml
RTL_PATCHES =
endif
LOGS = $(BUILD)/logs
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk

export FLOW_BUILD = $(BUILD)
export FLOW_HOOKS = $(LAYOUT_HOOKS)
export FLOW_SETTINGS = $(SETTINGS)

SDC = $(FUNC_SDC) constraints/mmu_shift.sdc constraints/mmu_common.sdc constraints/mmu_axi_phase.sdc constraints/mmu_resets.sdc
# The ECO stage's own hooks are not inputs of the A0 stages.
FLOW_SETUP = flow/setup.tcl $(sort flow/settings.tcl $(SETTINGS)) $(SDC) \
  $(filter-out $(LAYOUT_HOOKS)/eco_%,$(wildcard $(LAYOUT_HOOKS)/*.tcl))
STAGE_CHECKS = flow/check_placed.tcl flow/check_macros.tcl

# CONTENT STAMPS
# A checkout lays every file anew, so a stage goes by the content of its
# sources, not their dates. A stamp is named by the sha256 of the stage's
# sources, so new content names a stamp that does not exist yet. The stamp's
# own rule makes it and removes the stage's older stamps; reading the sums
# writes nothing, so a dry run leaves the build as it was.
STAMPS = $(BUILD)/stamps
stamp_in = $(1)/$(2)-$(shell sha256sum $(3) | sha256sum | cut -c1-16).stamp
stamp = $(call stamp_in,$(STAMPS),$(1),$(2))

.PRECIOUS: %.stamp
%.stamp:
	@mkdir -p $(@D)
	@rm -f $(@D)/$(firstword $(subst -, ,$(notdir $@)))-*.stamp
	@touch $@

# Runs a step with its log, and shows the log's end when the step fails.
run = mkdir -p $(LOGS) && ( $(1) ) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }

.PHONY: tools-present all synth floorplan grid scan chains place cts global-route route final gds views pictures \
  equiv-synth equiv equiv-final early check-floorplan check-floorplan-bad check-power-sources check-power-sources-bad mutant-proofs mutant-proof-bad signoff ci-flow clean-flow

all: place

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(call stamp,synth,$(RTL) $(SDC) tools/synth.tcl)
	$(call run,SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(BUILD)/synth $(SYNTH),0_synth)
	@grep -h "$(SYNTH_SUMMARY)" $(LOGS)/0_synth.log

# LAYOUT STAGES
floorplan: $(BUILD)/1_floorplan.odb
grid: $(BUILD)/2_grid.odb
scan: $(BUILD)/3_scan.odb
chains: $(BUILD)/4_chains.odb
place: $(BUILD)/5_place.odb

$(BUILD)/1_floorplan.odb: $(BUILD)/synth/$(TOP).v $(call stamp,floorplan,flow/floorplan.tcl flow/check_macros.tcl $(FLOW_SETUP))
	$(call run,NETLIST=$< $(LAYOUT) flow/floorplan.tcl,1_floorplan)

$(BUILD)/2_grid.odb: $(BUILD)/1_floorplan.odb $(call stamp,grid,flow/power_grid.tcl $(FLOW_SETUP))
	$(call run,$(LAYOUT) flow/power_grid.tcl,2_grid)

$(BUILD)/3_scan.odb: $(BUILD)/2_grid.odb $(call stamp,scan,flow/scan_swap.tcl $(FLOW_SETUP))
	$(call run,$(LAYOUT) flow/scan_swap.tcl,3_scan)

$(BUILD)/4_chains.odb: $(BUILD)/3_scan.odb $(call stamp,chains,flow/scan_chains.tcl $(FLOW_SETUP))
	$(call run,$(LAYOUT) flow/scan_chains.tcl,4_chains)

$(BUILD)/5_place.odb: $(BUILD)/4_chains.odb $(call stamp,place,flow/place.tcl flow/spares.tcl $(STAGE_CHECKS) $(FLOW_SETUP))
	$(call run,$(LAYOUT) flow/place.tcl,5_place)
	@cat $(BUILD)/reports/5_place_summary.txt
	@grep -h "$(ROUTING_ESTIMATE_SUMMARY)" $(LOGS)/5_place.log

$(BUILD)/5_place.def $(BUILD)/5_place.v: $(BUILD)/5_place.odb
	@true

# CLOCK TREE AND ROUTING
# These stages time the slow, typical and fast corners together: setup is
# repaired at the slow corner and hold at the fast one.
LATE = FLOW_CORNERS="slow typical fast" $(LAYOUT)
CORNERS = slow typical fast

cts: $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_global_route.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds

# The clock pins' arrival and slew are then read one corner at a time.
$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb $(call stamp,cts,flow/cts.tcl flow/scan_order.tcl flow/clock_report.tcl $(STAGE_CHECKS) $(FLOW_SETUP))
	$(call run,$(LATE) flow/cts.tcl,6_cts)
	@cat $(BUILD)/reports/6_cts_summary.txt
	@for corner in $(CORNERS); do \
	  $(call run,FLOW_STAGE=6_cts FLOW_CORNERS=$$corner $(LAYOUT) flow/clock_report.tcl,6_cts_clock_$$corner); \
	  grep -h " pins, " $(LOGS)/6_cts_clock_$$corner.log; \
	done

$(BUILD)/7_global_route.odb: $(BUILD)/6_cts.odb $(call stamp,global_route,flow/global_route.tcl $(STAGE_CHECKS) $(FLOW_SETUP))
	$(call run,$(LATE) flow/global_route.tcl,7_global_route)
	@cat $(BUILD)/reports/7_global_route_summary.txt

$(BUILD)/8_route.odb: $(BUILD)/7_global_route.odb $(call stamp,route,flow/route.tcl $(FLOW_SETUP))
	$(call run,$(LATE) flow/route.tcl,8_route)

$(BUILD)/9_final.odb: $(BUILD)/8_route.odb $(call stamp,finish,flow/finish.tcl $(STAGE_CHECKS) $(FLOW_SETUP))
	$(call run,$(LATE) flow/finish.tcl,9_final)
	@cat $(BUILD)/reports/9_final_summary.txt

$(BUILD)/9_final.def $(BUILD)/9_final.v $(BUILD)/9_final.spef: $(BUILD)/9_final.odb
	@true

# GDS
# The cells' layouts are merged into the routed DEF. The technology file names
# its LEFs relative to the DEF's folder, because a DEF read from elsewhere
# loses its vias with only a warning. The SRAMs have no layout and stay empty.
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_128x64.lef
KIT_GDS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/9_final.gds: $(BUILD)/9_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD)
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,9_gds)

# HAND-OFF VIEWS
# The LEF abstract and a Liberty model for each corner, written one corner a
# session, beside the GDS, netlist, parasitics and constraints.
VIEWS = $(BUILD)/views

views: $(VIEWS)/$(TOP).lef

$(VIEWS)/$(TOP).lef: $(BUILD)/9_final.gds $(BUILD)/9_final.odb $(call stamp,views,flow/views.tcl $(FLOW_SETUP))
	@for corner in $(CORNERS); do \
	  $(call run,FLOW_CORNERS=$$corner $(LAYOUT) flow/views.tcl,views_$$corner); \
	done
	cp $(BUILD)/9_final.gds $(VIEWS)/$(TOP).gds
	cp $(BUILD)/9_final.v $(VIEWS)/$(TOP).v
	cp $(BUILD)/9_final.spef $(VIEWS)/$(TOP).spef
	cp $(SDC) $(VIEWS)/
	@ls $(VIEWS)

# PICTURES
# Committed in doc/ for the README; make pictures draws them again.
pictures: doc/layout.png doc/placement.png doc/layout_1g.png

doc/layout.png: $(BUILD)/9_final.def flow/summary_picture.py
	$(call run,klayout -zz -r flow/summary_picture.py -rd in_def=$< -rd out_png=$@,picture_layout)

picture = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  openroad -no_init -exit flow/picture.tcl

doc/placement.png: $(BUILD)/5_place.def flow/picture.tcl
	$(call run,$(call picture,$<,$@),picture_placement)

# CHECKS
equiv-synth: $(BUILD)/synth/$(TOP).v
	$(call run,$(EQUIV) $(BUILD)/equiv_synth $(BUILD)/synth/$(TOP).v $(BUILD)/synth/hints $(RTL),equiv_synth)
	@tail -n 1 $(LOGS)/equiv_synth.log

equiv: $(BUILD)/5_place.v
	$(call run,$(EQUIV) $(BUILD)/equiv $(BUILD)/5_place.v $(BUILD)/synth/hints $(RTL),equiv)
	@tail -n 1 $(LOGS)/equiv.log

# The routed netlist, for the levels that are laid out from their sources.
equiv-final: $(BUILD)/9_final.v
	$(call run,$(EQUIV) $(BUILD)/equiv_final $(BUILD)/9_final.v $(BUILD)/synth/hints $(RTL),equiv_final)
	@tail -n 1 $(LOGS)/equiv_final.log

early: $(BUILD)/5_place.def
	signoff run $(CONFIG) -D build=$(BUILD) --early $(BUILD)/5_place.def

check-floorplan: $(BUILD)/5_place.def
	scripts/check_floorplan $(BUILD)/5_place.def

# The check must fail on its bad case.
check-floorplan-bad:
	! scripts/check_floorplan tests/cases/check_floorplan_bad/placed.def --settings tests/cases/check_floorplan_bad/settings.tcl

ci-flow: place equiv early check-floorplan

# The feed points of the drop analysis must be those that the layout gives.
check-power-sources: $(BUILD)/9_final.def
	scripts/power_sources --check $(CONFIG) $(BUILD)/9_final.def

check-power-sources-bad:
	$(call expect_fail,scripts/power_sources --check tests/cases/power_sources_bad/mmu.toml tests/cases/power_sources_bad/layout.def,power_sources_bad,'do not match','^VDD: ')

# SURVIVING MUTANTS
# Mutants 101 and 106 of the sign-off's mutant check change no output of a
# walker as the rest of the walk unit reads it.
mutant-proofs:
	$(call run,scripts/mutant_proof tests/cases/mutant_101/mutant.patch tests/cases/mutant_101/walker_half_view.sv --build $(BUILD)/mutant_101,mutant_101)
	@tail -n 1 $(LOGS)/mutant_101.log
	$(call run,scripts/mutant_proof tests/cases/mutant_106/mutant.patch tests/cases/mutant_106/walker_result_view.sv --build $(BUILD)/mutant_106,mutant_106)
	@tail -n 1 $(LOGS)/mutant_106.log

mutant-proof-bad:
	$(call expect_fail,scripts/mutant_proof tests/cases/mutant_proof_bad/mutant.patch tests/cases/mutant_106/walker_result_view.sv --build $(CHECK_LOGS)/mutant_proof_bad --seconds 600,mutant_proof_bad,'^FAIL mutant_proof_bad/mutant.patch','an output differs')

# SIGN-OFF
# Three steppings and the 1 GHz grade: A0 from the sources, B1 as the ECO on
# A0's routed layout, B2 as the metal-only ECO on B1's, and 1g from its copy
# of the sources. The layouts are made first, each in a make of its own,
# because a later stepping's stamps hash the earlier one's routed files, and
# a make that read them before they existed would redo the ECO for the views.
# The four runs then go two at a time, each followed by every project check
# on its level, each run even when an earlier one fails. Four at once ran out
# of memory in the routing check, whose tiles take about 8 GB each. The
# checks take the layout as it is, so a source edited during the run rebuilds
# nothing under them.
SIGNOFF_JOBS ?= 5

# Each run writes its level's main figures into runs/signoff.csv. A release
# is signed off with SIGNOFF_MODE=--release instead, from a checkout in which
# the sign-off command finds the lock, so that the lock and the committed
# figures are judged too.
SIGNOFF_MODE ?= --record
KEEP_LAYOUT = $(foreach file,9_final.v 9_final.def 9_final.odb 5_place.def 5_place.odb,-o $(BUILD)/$(file))
SIGNOFF_CHECKS = check-power-sources check-floorplan checks equiv-final

.PHONY: signoff-a0 signoff-level

signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds || status=1; \
	$(MAKE) --no-print-directory b1-gds || status=1; \
	$(MAKE) --no-print-directory b2-gds || status=1; \
	$(MAKE) --no-print-directory 1g-gds || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-a0 signoff-1g signoff-b1 signoff-b2 || status=1; \
	$(MAKE) --no-print-directory b1-views b2-views || status=1; \
	exit $$status

signoff-a0: signoff-level

# The level's sign-off run and every project check, for LEVEL=a0 or 1g.
signoff-level: $(BUILD)/9_final.gds $(BUILD)/9_final.v views
	@status=0; \
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_MODE) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $(KEEP_LAYOUT) $$check CHECK_NETLIST=$(BUILD)/9_final.v CHECK_DEF=$(BUILD)/9_final.def || status=1; \
	done; \
	exit $$status

# Every command that the flow and the checks call must be on the PATH.
tools-present:
	@for tool in signoff verilator python3 openroad yosys yosys-abc $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

include scripts/checks.mk

clean-flow:
	rm -rf $(BUILD)
include model/model.mk
include eco/b1.mk
include eco/b2.mk
include eco/1g.mk

# The B1 and B2 ECO rules stamp their stages with A0's sources, settings and
# constraints, so they are read at A0's level alone: a make at another level
# would rewrite their stamps with its own and redo the ECOs at the next make.
ifeq ($(LEVEL),a0)
include eco/eco.mk
include eco/b2_eco.mk

# B1 HAND-OFF VIEWS
# As make views builds them for A0, from the B1 layout.
B1_VIEWS = $(B1)/views

b1-views: $(B1_VIEWS)/$(TOP).lef

$(B1_VIEWS)/$(TOP).lef: $(B1)/9_final.gds $(B1)/9_final.odb $(call stamp,b1_views,flow/views.tcl $(FLOW_SETUP))
	@for corner in $(CORNERS); do \
	  $(call run,FLOW_BUILD=$(B1) FLOW_CORNERS=$$corner $(LAYOUT) flow/views.tcl,b1_views_$$corner); \
	done
	cp $(B1)/9_final.gds $(B1_VIEWS)/$(TOP).gds
	cp $(B1)/9_final.v $(B1_VIEWS)/$(TOP).v
	cp $(B1)/9_final.spef $(B1_VIEWS)/$(TOP).spef
	cp $(SDC) $(B1_VIEWS)/
	@ls $(B1_VIEWS)
endif
