# PROJECT CHECKS
# The netlist and DEF are those of placement unless given on the command line.
CHECK_NETLIST ?= $(BUILD)/5_place.v
CHECK_DEF ?= $(BUILD)/5_place.def
CHECK_LOGS = build/checks

# A bad case passes when its check fails with both lines given.
expect_fail = mkdir -p $(CHECK_LOGS) && ! $(1) > $(CHECK_LOGS)/$(2).log 2>&1 \
  && grep -q $(3) $(CHECK_LOGS)/$(2).log && grep -q $(4) $(CHECK_LOGS)/$(2).log \
  && echo "$(2): fails as it must" || { cat $(CHECK_LOGS)/$(2).log; exit 1; }

.PHONY: checks checks-bad check-scan check-xstate check-targets check-scan-bad check-xstate-bad check-targets-bad check-spares-bad \
  spare-map-bad layer-changes-bad

checks: check-scan check-xstate check-targets

checks-bad: check-scan-bad check-xstate-bad check-targets-bad check-spares-bad spare-map-bad layer-changes-bad

check-scan: $(CHECK_NETLIST)
	scripts/check_scan_shift $(CHECK_NETLIST) --build $(CHECK_LOGS)/scan_$(LEVEL)

check-xstate: $(CHECK_NETLIST)
	scripts/check_xstate --netlist $(CHECK_NETLIST) $(foreach patch,$(RTL_PATCHES),--patch $(patch)) --build $(CHECK_LOGS)/xstate_$(LEVEL)

check-targets: $(CHECK_DEF)
	scripts/check_targets $(CHECK_DEF) --floorplan-log $(BUILD)/logs/1_floorplan.log

# BAD CASES
check-scan-bad:
	$(call expect_fail,scripts/check_scan_shift tests/cases/scan_shift_bad/netlist.v --build $(CHECK_LOGS)/scan_bad,scan_bad,'^FAIL chain 3:','check_scan_shift: 2 failures')

check-xstate-bad:
	$(call expect_fail,scripts/check_xstate --patch tests/cases/xstate_bad/walker_gate_without_reset.patch --build $(CHECK_LOGS)/xstate_bad,xstate_bad,'^FAIL rtl: walk_req_valid unknown','^PASS rtl: walk_rsp_ready known')

check-targets-bad:
	$(call expect_fail,scripts/check_targets tests/cases/targets_bad/placed.def --floorplan-log tests/cases/targets_bad/floorplan.txt,targets_bad,'^FAIL starting utilization 25','^FAIL SLVT 50')

# One cluster that lacks most kinds and reaches a tenth of the rows.
check-spares-bad:
	$(call expect_fail,scripts/check_targets tests/cases/spares_bad/placed.def --floorplan-log tests/cases/targets_bad/floorplan.txt,spares_bad,'^FAIL spare reach','^FAIL spare mix')

# The second NAND2 of the patch finds its only free spare 229 um away.
spare-map-bad:
	$(call expect_fail,scripts/spare_map tests/cases/spare_map_bad/patch.txt tests/cases/spare_map_bad/netlist.v tests/cases/spare_map_bad/layout.def -o $(CHECK_LOGS)/spare_map_bad.patch,spare_map_bad,'^eco_cell_3: no free NAND2x1_ASAP7_75t_R spare within 60 um','^free spares: .*NAND2x1_ASAP7_75t_R 2')

# One wire on M6 is shorter in the final DEF, and M6 is held.
layer-changes-bad:
	$(call expect_fail,scripts/layer_changes tests/cases/layer_changes_bad/start.def tests/cases/layer_changes_bad/final.def --hold M6 M7,layer_changes_bad,'^FAIL held layer M6 changed on 1 nets','^layers unchanged: M2 M3 V2')
