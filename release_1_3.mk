# Release 1.3: the 1.2 design laid out again, with the grid and clock cells kept within the block's
# share of the supply drop

RESULTS_1_3 = $(FLOW_BUILD)/results/asap7/cedar_emt/1_3
REPORTS_1_3 = $(FLOW_BUILD)/reports/asap7/cedar_emt/1_3
STAMPS_1_3  = $(STAMPS)/1_3
# The routed repair is that of release 1.2 (tools/layout_1_2.mk).
ORFS_1_3    = $(ORFS) DESIGN_CONFIG=$(abspath flow/1_3/config.mk) PROJECT=$(abspath .) FLOW_VARIANT=1_3 \
              $(LAYOUT_HOOKS_1_2)
FLOW_1_3    = $(FLOW_COMMON) flow/1_3/config.mk flow/1_2/cts.mk flow/1_2/route.mk
CTS_HOOKS_1_3 = flow/macro_clock_detach.tcl flow/1_2/pre_cts.tcl flow/1_2/clock_groups.tcl flow/1_3/cts.tcl \
                flow/1_3/clock_root.tcl flow/macro_clock.tcl flow/1_3/macro_root.tcl \
                flow/macro_rows.tcl flow/1_2/macro_windows.tcl flow/1_2/scan_branches.tcl \
                scripts/pair_skew.tcl scripts/layout_checks.tcl

.PHONY: floorplan-1.3 place-1.3 cts-1.3 grt-1.3 route-1.3 final-1.3

# $(call step_1_3,NAME,INPUTS,MORE TARGETS,MORE DEFS)
step_1_3 = @$(STAGE) $(STAMPS_1_3)/$(1) $(RESULTS_1_3)/$(1).odb $(2) $(FLOW_1_3) -- \
  '$(ORFS_1_3) do-$(1) $(3) && $(ORFS_1_3) $(1).odb.def $(4)'

floorplan-1.3: eco-synth
	@mkdir -p $(RESULTS_1_3)
	@$(STAGE) $(STAMPS_1_3)/1_synth $(RESULTS_1_3)/1_synth.odb $(ECO_BUILD)/synth/cedar_emt.v constraints/func.sdc \
	  $(FLOW_1_3) -- 'cp $(ECO_BUILD)/synth/cedar_emt.v $(RESULTS_1_3)/1_2_yosys.v && \
	  cp constraints/func.sdc $(RESULTS_1_3)/1_2_yosys.sdc && $(ORFS_1_3) do-1_synth && $(ORFS_1_3) 1_synth.odb.def'
	$(call step_1_3,2_1_floorplan,$(RESULTS_1_3)/1_synth.odb flow/floorplan.mk flow/scan_swap.tcl)
	$(call step_1_3,2_2_floorplan_macro,$(RESULTS_1_3)/2_1_floorplan.odb flow/floorplan.mk flow/macros.tcl flow/pins.tcl)
	$(call step_1_3,2_3_floorplan_tapcell,$(RESULTS_1_3)/2_2_floorplan_macro.odb flow/floorplan.mk flow/taps.tcl)
	$(call step_1_3,2_4_floorplan_pdn,$(RESULTS_1_3)/2_3_floorplan_tapcell.odb flow/floorplan.mk flow/pdn.tcl \
	  flow/supply_pins.tcl,do-2_floorplan do-2_floorplan.sdc,2_floorplan.odb.def)

place-1.3: floorplan-1.3
	$(call step_1_3,3_1_place_gp_skip_io,$(RESULTS_1_3)/2_floorplan.odb flow/place.mk flow/scan_stitch.tcl)
	$(call step_1_3,3_2_place_iop,$(RESULTS_1_3)/3_1_place_gp_skip_io.odb flow/place.mk)
	$(call step_1_3,3_3_place_gp,$(RESULTS_1_3)/3_2_place_iop.odb flow/place.mk flow/scan_enable.tcl)
	$(call step_1_3,3_4_place_resized,$(RESULTS_1_3)/3_3_place_gp.odb flow/place.mk)
	$(call step_1_3,3_5_place_dp,$(RESULTS_1_3)/3_4_place_resized.odb flow/place.mk,do-3_place do-3_place.sdc,3_place.odb.def)

cts-1.3: place-1.3
	$(call step_1_3,4_1_cts,$(RESULTS_1_3)/3_place.odb constraints/func.sdc $(CTS_HOOKS_1_3),do-4_cts,4_cts.odb.def)

grt-1.3: cts-1.3
	$(call step_1_3,5_1_grt,$(RESULTS_1_3)/4_cts.odb $(RESULTS_1_3)/4_cts.sdc flow/route.mk flow/global_route.tcl \
	  flow/global_route_final.tcl flow/1_2/route.mk flow/1_3/global_route.tcl flow/1_3/clock_root.tcl flow/1_3/grid.tcl \
	  flow/1_2/global_route_final.tcl flow/1_2/clock_latency.tcl \
	  flow/1_2/hold_chains.tcl flow/1_2/hold_recovery.tcl)

route-1.3: grt-1.3
	$(call step_1_3,5_2_route,$(RESULTS_1_3)/5_1_grt.odb $(RESULTS_1_3)/5_1_grt.sdc flow/route.mk flow/1_2/route.mk \
	  flow/1_2/area_recovery.tcl $(LAYOUT_TOOL_FILES_1_2))

final-1.3: route-1.3
	$(call step_1_3,5_3_fillcell,$(RESULTS_1_3)/5_2_route.odb flow/final.mk,do-5_route do-5_route.sdc,5_route.odb.def)
	@$(STAGE) $(STAMPS_1_3)/6_final $(RESULTS_1_3)/6_final.gds $(RESULTS_1_3)/5_route.odb flow/final.mk $(FLOW_1_3) -- \
	  '$(ORFS_1_3) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(ORFS_1_3) do-gds'

# Zero-logic transfers against their skew bound, on the tree before hold repair
.PHONY: check-pair-skew-1.3

# A miss passes only while the pending list carries it, as in the flow's own clock-tree stage, and a
# check that can't run (exit 2) always fails.
check-pair-skew-1.3:
	@mkdir -p build/checks
	ODB=$(RESULTS_1_3)/4_1_cts_tree.odb BOUND=$(PAIR_SKEW_BOUND) OUTPUT=build/checks/pair_skew_1_3.txt \
	  FLOW_HOME=$(FLOW_HOME) $(layout_script) scripts/pair_skew.tcl > build/checks/pair_skew_1_3.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^ERROR' build/checks/pair_skew_1_3.log; \
	  test $$status -eq 0 || { test $$status -eq 1 && grep -q '^cedar_emt_1_3_pair_skew ' signoff/pending \
	    && echo "check-pair-skew-1.3: over the bound, as signoff/pending states"; }

# Sign-off of release 1.3, then the project's own checks on it
CONFIG_1_3     = signoff/cedar_emt_1_3.toml
ROUTED_DEF_1_3 = $(RESULTS_1_3)/6_final.def
ORDER_1_3      = $(RESULTS_1_3)/scan_chains_cts.txt
SCAN_BUILD_1_3 = $(SIM_BUILD)/scan_1_3
SIGNOFF_1_3    = $(SIGNOFF_OUT)/cedar_emt_1_3

.PHONY: signoff-1.3 checks-1.3 equivalence-layout-1.3

equivalence-layout-1.3: $(ECO_REFERENCE)/reference.v
	$(MAKE) scan-netlist SCAN_DEF=$(ROUTED_DEF_1_3) SCAN_BUILD=$(SCAN_BUILD_1_3)
	$(call prove_equivalence_after_reset,$(ECO_REFERENCE),$(SCAN_BUILD_1_3)/cedar_emt.v,$(ECO_EQUIVALENCE)/layout_1_3)

checks-1.3:
	$(MAKE) check-floorplan CHECK_DEF=$(ROUTED_DEF_1_3) CHECK_START=$(RESULTS_1_3)/2_floorplan.odb.def \
	  CHECK_ORDER=$(ORDER_1_3) CHAIN_SPREAD=1
	$(MAKE) check-slvt CHECK_SLVT=$(ROUTED_DEF_1_3)
	$(MAKE) check-bank-groups CHECK_DEF=$(ROUTED_DEF_1_3) CHECK_SPEF=$(SIGNOFF_1_3)/parasitics/SS.spef CHECK_TAG=_1_3
	$(MAKE) check-clocks CLOCK_DEF=$(ROUTED_DEF_1_3) CLOCK_SPEF=$(SIGNOFF_1_3)/parasitics/CORNER.spef CHECK_TAG=_1_3
	$(MAKE) check-pair-skew-1.3
	$(MAKE) scan-shift SCAN_DEF=$(ROUTED_DEF_1_3) SCAN_ORDER=$(ORDER_1_3) SCAN_BUILD=$(SCAN_BUILD_1_3)
	$(MAKE) equivalence-layout-1.3
	$(MAKE) report-hold-groups HOLD_GROUPS_DB=$(RESULTS_1_3)/6_final.odb HOLD_GROUPS_REPORT=$(REPORTS_1_3)/hold_groups.txt
	$(MAKE) report-power-groups POWER_DB=$(RESULTS_1_3)/6_final.odb POWER_SIGNOFF=$(SIGNOFF_1_3) \
	  POWER_REPORT=$(REPORTS_1_3)/power_groups.txt
	$(MAKE) ir-map ir-map-bad IR_SIGNOFF=$(SIGNOFF_1_3) IR_DEF=$(ROUTED_DEF_1_3) IR_TAG=1_3
	$(MAKE) check-rail-current-1.3 check-rail-current-bad
	$(MAKE) strap-tracks-1.3 strap-tracks-bad
	$(MAKE) stripe-currents IR_SIGNOFF=$(SIGNOFF_1_3) IR_DEF=$(ROUTED_DEF_1_3) IR_STRIPES=build/checks/integration_stripes.rst
	diff doc/integration_stripes.rst build/checks/integration_stripes.rst

signoff-1.3: final-1.3 eco-synth
	$(SIGNOFF) run $(CONFIG_1_3) --out $(SIGNOFF_1_3)
	$(MAKE) eco-xcheck checks-1.3

# Static drop of a 1.3 database before sign-off, fed as sign-off feeds it, with the cell powers of
# the 1.2 sign-off run. Cells that 1.2 does not have draw nothing here, and the log counts them.
IR_ESTIMATE_DB    ?= $(RESULTS_1_3)/5_1_grt.odb
IR_ESTIMATE_POWER ?= $(SIGNOFF_OUT)/cedar_emt_1_2/power/instances.tsv
IR_ESTIMATE_OUT   ?= build/ir_estimate/1_3

.PHONY: ir-estimate-1.3 picture-1.3

ir-estimate-1.3:
	@mkdir -p $(IR_ESTIMATE_OUT)
	ODB=$(IR_ESTIMATE_DB) POWER=$(IR_ESTIMATE_POWER) OUTPUT=$(IR_ESTIMATE_OUT) \
	  $(layout_script) scripts/ir_estimate.tcl > $(IR_ESTIMATE_OUT)/ir_estimate.log 2>&1 \
	  || { tail -20 $(IR_ESTIMATE_OUT)/ir_estimate.log; exit 1; }
	grep '^ir_estimate:\|Worstcase IR drop\|Percentage drop' $(IR_ESTIMATE_OUT)/ir_estimate.log

# The README's picture of the routed 1.3 block, a third of the drawn size, and the run record's map
# of the global-route overflow that detailed routing starts from
picture-1.3: final-1.3
	IMAGE_DEF=$(ROUTED_DEF_1_3) IMAGE_FILE=$(FLOW_BUILD)/cedar_emt_1_3_route.png $(draw)
	convert $(FLOW_BUILD)/cedar_emt_1_3_route.png -resize 746x doc/images/cedar_emt.png
	python3 flow/congestion_image.py $(REPORTS_1_3)/congestion_post_recover_power.rpt \
	  $(RESULTS_1_3)/4_cts.odb.def runs/images/13_congestion.png

# Routing tracks taken by the grid straps that 1.3 adds, against the 1.2 global route. A strap on
# M2 to M7 must leave spare capacity across its gcells and their neighbours, and must keep clear of
# 1.2's overflowed gcells.
STRAP_TRACKS_REPORT ?= build/checks/strap_tracks_1_3.txt
STRAP_TRACKS = python3 scripts/strap_tracks.py --before $(RESULTS_1_2)/5_1_grt.odb.def \
  --after $(RESULTS_1_3)/5_1_grt.odb.def --guides $(RESULTS_1_2)/route.guide \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --adjustment M2=0.25 --adjustment M3=0.25 --adjustment M4=0.1 --adjustment M5=0.1 \
  --adjustment M6=0.1 --adjustment M7=0.1

.PHONY: strap-tracks-1.3 strap-tracks-bad

# A miss passes only while the pending list carries it, and a check that can't run (exit 2) always
# fails.
strap-tracks-1.3:
	@mkdir -p $(dir $(STRAP_TRACKS_REPORT))
	$(STRAP_TRACKS) --congestion $(REPORTS_1_2)/congestion_post_recover_power.rpt > $(STRAP_TRACKS_REPORT); \
	  status=$$?; cat $(STRAP_TRACKS_REPORT); \
	  test $$status -eq 0 || { test $$status -eq 1 && grep -q '^cedar_emt_1_3_strap_tracks ' signoff/pending \
	    && echo "strap-tracks-1.3: a strap without spare tracks, as signoff/pending states"; }

# tests/faults/strap_overflow.rpt puts one overflowed gcell under the east M7 pair.
strap-tracks-bad:
	@mkdir -p $(dir $(STRAP_TRACKS_REPORT))
	! $(STRAP_TRACKS) --congestion tests/faults/strap_overflow.rpt > $(dir $(STRAP_TRACKS_REPORT))strap_tracks_bad.txt
	grep '^FAIL: .*M7 VDD x 423.816-424.360 y [0-9.-]*: overflowed gcells (423.795 105.165)' \
	  $(dir $(STRAP_TRACKS_REPORT))strap_tracks_bad.txt

# Rail currents of release 1.3: no M1 or M2 rail piece may carry more than the bound of the plan
# (Cedar-EMT design plan, Release 1.3). tests/faults/rail_current holds one 60 uA piece, which must
# fail.
RAIL_BOUND_UA = 50

.PHONY: check-rail-current-1.3 check-rail-current-bad

check-rail-current-1.3:
	@mkdir -p build/checks
	python3 scripts/rail_current.py $(SIGNOFF_1_3)/ir $(ROUTED_DEF_1_3) --bound $(RAIL_BOUND_UA) \
	  > build/checks/rail_current_1_3.txt; status=$$?; cat build/checks/rail_current_1_3.txt; exit $$status

check-rail-current-bad:
	@mkdir -p build/checks
	! python3 scripts/rail_current.py tests/faults/rail_current/ir tests/ir/block.def --bound $(RAIL_BOUND_UA) \
	  > build/checks/rail_current_bad.txt
	grep -qx 'FAIL  1 rail pieces carry more than 50.0 uA' build/checks/rail_current_bad.txt
