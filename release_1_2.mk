# Release 1.2: the 1.1 function laid out in full, with its own clock tree, scan order and hold repair

include tools/equivalence_1_2.mk
include tools/layout_1_2.mk

RESULTS_1_2 = $(FLOW_BUILD)/results/asap7/cedar_emt/1_2
REPORTS_1_2 = $(FLOW_BUILD)/reports/asap7/cedar_emt/1_2
STAMPS_1_2  = $(STAMPS)/1_2
ORFS_1_2    = $(ORFS) DESIGN_CONFIG=$(abspath flow/config_1_2.mk) FLOW_VARIANT=1_2 $(LAYOUT_HOOKS_1_2)
FLOW_1_2    = $(FLOW_COMMON) flow/config_1_2.mk
CTS_HOOKS_1_2 = flow/1_2/cts.mk flow/macro_clock_detach.tcl flow/1_2/pre_cts.tcl flow/1_2/clock_groups.tcl \
                flow/1_2/cts.tcl flow/macro_clock.tcl flow/1_2/macro_root.tcl flow/macro_rows.tcl \
                flow/1_2/macro_windows.tcl flow/1_2/scan_branches.tcl scripts/pair_skew.tcl \
                scripts/layout_checks.tcl

.PHONY: floorplan-1.2 place-1.2 cts-1.2 grt-1.2 route-1.2 final-1.2

# $(call step_1_2,NAME,INPUTS,MORE TARGETS,MORE DEFS)
step_1_2 = @$(STAGE) $(STAMPS_1_2)/$(1) $(RESULTS_1_2)/$(1).odb $(2) $(FLOW_1_2) -- \
  '$(ORFS_1_2) do-$(1) $(3) && $(ORFS_1_2) $(1).odb.def $(4)'

floorplan-1.2: eco-synth
	@mkdir -p $(RESULTS_1_2)
	@$(STAGE) $(STAMPS_1_2)/1_synth $(RESULTS_1_2)/1_synth.odb $(ECO_BUILD)/synth/cedar_emt.v constraints/func.sdc \
	  $(FLOW_1_2) -- 'cp $(ECO_BUILD)/synth/cedar_emt.v $(RESULTS_1_2)/1_2_yosys.v && \
	  cp constraints/func.sdc $(RESULTS_1_2)/1_2_yosys.sdc && $(ORFS_1_2) do-1_synth && $(ORFS_1_2) 1_synth.odb.def'
	$(call step_1_2,2_1_floorplan,$(RESULTS_1_2)/1_synth.odb flow/floorplan.mk flow/scan_swap.tcl)
	$(call step_1_2,2_2_floorplan_macro,$(RESULTS_1_2)/2_1_floorplan.odb flow/floorplan.mk flow/macros.tcl flow/pins.tcl)
	$(call step_1_2,2_3_floorplan_tapcell,$(RESULTS_1_2)/2_2_floorplan_macro.odb flow/floorplan.mk flow/taps.tcl)
	$(call step_1_2,2_4_floorplan_pdn,$(RESULTS_1_2)/2_3_floorplan_tapcell.odb flow/floorplan.mk flow/pdn.tcl \
	  flow/supply_pins.tcl,do-2_floorplan do-2_floorplan.sdc,2_floorplan.odb.def)

place-1.2: floorplan-1.2
	$(call step_1_2,3_1_place_gp_skip_io,$(RESULTS_1_2)/2_floorplan.odb flow/place.mk flow/scan_stitch.tcl)
	$(call step_1_2,3_2_place_iop,$(RESULTS_1_2)/3_1_place_gp_skip_io.odb flow/place.mk)
	$(call step_1_2,3_3_place_gp,$(RESULTS_1_2)/3_2_place_iop.odb flow/place.mk flow/scan_enable.tcl)
	$(call step_1_2,3_4_place_resized,$(RESULTS_1_2)/3_3_place_gp.odb flow/place.mk)
	$(call step_1_2,3_5_place_dp,$(RESULTS_1_2)/3_4_place_resized.odb flow/place.mk,do-3_place do-3_place.sdc,3_place.odb.def)

cts-1.2: place-1.2
	$(call step_1_2,4_1_cts,$(RESULTS_1_2)/3_place.odb constraints/func.sdc $(CTS_HOOKS_1_2),do-4_cts,4_cts.odb.def)

grt-1.2: cts-1.2
	$(call step_1_2,5_1_grt,$(RESULTS_1_2)/4_cts.odb $(RESULTS_1_2)/4_cts.sdc flow/route.mk flow/global_route.tcl \
	  flow/global_route_final.tcl flow/1_2/route.mk flow/1_2/global_route.tcl flow/1_2/global_route_final.tcl \
	  flow/1_2/clock_latency.tcl flow/1_2/hold_chains.tcl flow/1_2/hold_recovery.tcl)

route-1.2: grt-1.2
	$(call step_1_2,5_2_route,$(RESULTS_1_2)/5_1_grt.odb $(RESULTS_1_2)/5_1_grt.sdc flow/route.mk flow/1_2/route.mk \
	  flow/1_2/area_recovery.tcl $(LAYOUT_TOOL_FILES_1_2))

final-1.2: route-1.2
	$(call step_1_2,5_3_fillcell,$(RESULTS_1_2)/5_2_route.odb flow/final.mk,do-5_route do-5_route.sdc,5_route.odb.def)
	@$(STAGE) $(STAMPS_1_2)/6_final $(RESULTS_1_2)/6_final.gds $(RESULTS_1_2)/5_route.odb flow/final.mk $(FLOW_1_2) -- \
	  '$(ORFS_1_2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(ORFS_1_2) do-gds'

# Zero-logic transfers against their skew bound, on the tree before hold repair. The 1.0 tree,
# whose gates sit over buffer trees of their own, must fail it.
PAIR_SKEW_BOUND = $(shell sed -n 's/^export PAIR_SKEW_BOUND = //p' flow/1_2/cts.mk)
PAIR_SKEW_LOG   = build/checks/pair_skew_1_0.log

.PHONY: check-pair-skew check-pair-skew-bad

# A miss passes only while the pending list carries it, as in the flow's own clock-tree stage, and a
# check that can't run (exit 2) always fails.
check-pair-skew:
	@mkdir -p build/checks
	ODB=$(RESULTS_1_2)/4_1_cts_tree.odb BOUND=$(PAIR_SKEW_BOUND) OUTPUT=build/checks/pair_skew_1_2.txt \
	  FLOW_HOME=$(FLOW_HOME) $(layout_script) scripts/pair_skew.tcl > build/checks/pair_skew_1_2.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^ERROR' build/checks/pair_skew_1_2.log; \
	  test $$status -eq 0 || { test $$status -eq 1 && grep -q '^cedar_emt_1_2_pair_skew ' signoff/pending \
	    && echo "check-pair-skew: over the bound, as signoff/pending states"; }

check-pair-skew-bad:
	@mkdir -p build/checks
	! ODB=$(RESULTS)/4_cts.odb BOUND=$(PAIR_SKEW_BOUND) FLOW_HOME=$(FLOW_HOME) $(layout_script) \
	  scripts/pair_skew.tcl > $(PAIR_SKEW_LOG) 2>&1
	grep '^FAIL  [0-9]* of [0-9]* zero-logic transfers have more than $(PAIR_SKEW_BOUND) ps of skew at FF' $(PAIR_SKEW_LOG)

# Sign-off of release 1.2, then the project's own checks on it
CONFIG_1_2     = signoff/cedar_emt_1_2.toml
ROUTED_DEF_1_2 = $(RESULTS_1_2)/6_final.def
ORDER_1_2      = $(RESULTS_1_2)/scan_chains_cts.txt
SCAN_BUILD_1_2 = $(SIM_BUILD)/scan_1_2
SIGNOFF_1_2    = $(SIGNOFF_OUT)/cedar_emt_1_2

.PHONY: signoff-1.2 checks-1.2 equivalence-layout-1.2 equivalence-layout-1.2-bad

# The copied clock gates need one reset tick before the proof (tools/equivalence_1_2.mk).
equivalence-layout-1.2: $(ECO_REFERENCE)/reference.v
	$(MAKE) scan-netlist SCAN_DEF=$(ROUTED_DEF_1_2) SCAN_BUILD=$(SCAN_BUILD_1_2)
	$(call prove_equivalence_after_reset,$(ECO_REFERENCE),$(SCAN_BUILD_1_2)/cedar_emt.v,$(ECO_EQUIVALENCE)/layout_1_2)

# A copy of the routed netlist with one gate copy on its sibling gate's enable must be found
# different (exit 1). The job took 39 minutes with 4 threads to find it on run 13, so this runs on
# request and not in make signoff.
equivalence-layout-1.2-bad: $(ECO_REFERENCE)/reference.v
	$(MAKE) scan-netlist SCAN_DEF=$(ROUTED_DEF_1_2) SCAN_BUILD=$(SCAN_BUILD_1_2)
	python3 tests/netlist_copy.py $(SCAN_BUILD_1_2)/cedar_emt.v $(SCAN_BUILD_1_2)/copy_enable.v \
	  --move-pin 'north[0].u_pair.capture[0].u_gate.u_cell_copy' ENA 'north[0].u_pair.capture[1].u_gate.u_cell'
	@( $(call prove_equivalence_after_reset,$(ECO_REFERENCE),$(SCAN_BUILD_1_2)/copy_enable.v,$(ECO_EQUIVALENCE)/copy_enable) ); \
	  status=$$?; test $$status -eq 1 || { echo "equivalence-layout-1.2-bad: exit $$status, expected 1"; exit 1; }

checks-1.2:
	$(MAKE) check-floorplan CHECK_DEF=$(ROUTED_DEF_1_2) CHECK_START=$(RESULTS_1_2)/2_floorplan.odb.def \
	  CHECK_ORDER=$(ORDER_1_2) CHAIN_SPREAD=1
	$(MAKE) check-slvt CHECK_SLVT=$(ROUTED_DEF_1_2)
	$(MAKE) check-bank-groups CHECK_DEF=$(ROUTED_DEF_1_2) CHECK_SPEF=$(SIGNOFF_1_2)/parasitics/SS.spef CHECK_TAG=_1_2
	$(MAKE) check-clocks CLOCK_DEF=$(ROUTED_DEF_1_2) CLOCK_SPEF=$(SIGNOFF_1_2)/parasitics/CORNER.spef CHECK_TAG=_1_2
	$(MAKE) check-pair-skew check-pair-skew-bad
	$(MAKE) scan-shift SCAN_DEF=$(ROUTED_DEF_1_2) SCAN_ORDER=$(ORDER_1_2) SCAN_BUILD=$(SCAN_BUILD_1_2)
	$(MAKE) equivalence-layout-1.2
	$(MAKE) report-hold-groups HOLD_GROUPS_DB=$(RESULTS_1_2)/6_final.odb HOLD_GROUPS_REPORT=$(REPORTS_1_2)/hold_groups.txt
	$(MAKE) report-power-groups POWER_DB=$(RESULTS_1_2)/6_final.odb POWER_SIGNOFF=$(SIGNOFF_1_2) \
	  POWER_REPORT=$(REPORTS_1_2)/power_groups.txt

signoff-1.2: final-1.2 eco-synth
	$(SIGNOFF) run $(CONFIG_1_2) --out $(SIGNOFF_1_2)
	$(MAKE) eco-xcheck checks-1.2

.PHONY: picture-1.2

# The README's picture of the routed 1.2 block, a third of the drawn size, and the run record's map
# of the global-route overflow that detailed routing starts from
picture-1.2: final-1.2
	IMAGE_DEF=$(ROUTED_DEF_1_2) IMAGE_FILE=$(FLOW_BUILD)/cedar_emt_1_2_route.png $(draw)
	convert $(FLOW_BUILD)/cedar_emt_1_2_route.png -resize 746x doc/images/cedar_emt.png
	python3 flow/congestion_image.py $(REPORTS_1_2)/congestion_post_recover_power.rpt \
	  $(RESULTS_1_2)/4_cts.odb.def runs/images/12_congestion.png
