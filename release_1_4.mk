# Release 1.4: the 1.5 GHz grade of the release 1.3 block, synthesized at 666.6 ps and laid out
# anew on the same floorplan

include tools/layout_1_4.mk

SRC_1_4     = build/1_4/src
PATCHES_1_4 = $(sort $(wildcard eco/1_4/*.patch))
RTL_1_4     = $(addprefix $(SRC_1_4)/,$(RTL)) $(SRC_1_4)/rtl/emt_status.sv
SYNTH_1_4   = build/1_4/synth
SDC_1_4     = constraints/func_1_4.sdc
RESULTS_1_4 = $(FLOW_BUILD)/results/asap7/cedar_emt/1_4
REPORTS_1_4 = $(FLOW_BUILD)/reports/asap7/cedar_emt/1_4
LOGS_1_4    = $(FLOW_BUILD)/logs/asap7/cedar_emt/1_4
STAMPS_1_4  = $(STAMPS)/1_4
ORFS_1_4    = $(ORFS) DESIGN_CONFIG=$(abspath flow/1_4/config.mk) PROJECT=$(abspath .) FLOW_VARIANT=1_4 \
              $(LAYOUT_HOOKS_1_4)
FLOW_1_4    = $(FLOW_COMMON) flow/1_4/config.mk flow/1_2/cts.mk flow/1_2/route.mk
CTS_HOOKS_1_4 = flow/macro_clock_detach.tcl flow/1_2/pre_cts.tcl flow/1_2/clock_groups.tcl flow/1_4/cts.tcl \
                flow/1_3/clock_root.tcl flow/macro_clock.tcl flow/1_3/macro_root.tcl \
                flow/macro_rows.tcl flow/1_2/macro_windows.tcl flow/1_2/scan_branches.tcl \
                scripts/pair_skew.tcl scripts/layout_checks.tcl

.PHONY: sources-1.4 synth-1.4 floorplan-1.4 place-1.4 cts-1.4 grt-1.4 route-1.4 final-1.4

# The release 1.1 sources with the patches of release 1.4 on top
sources-1.4: eco-sources
	rm -rf $(SRC_1_4)
	mkdir -p $(dir $(SRC_1_4))
	cp -r $(ECO_SRC) $(SRC_1_4)
	for patch in $(PATCHES_1_4); do patch -s -p1 -d $(SRC_1_4) < $$patch || exit 1; done

synth-1.4: sources-1.4
	@mkdir -p $(SYNTH_1_4)
	@$(STAGE) $(STAMPS_1_4)/synth $(SYNTH_1_4)/cedar_emt.v $(RTL_1_4) $(SDC_1_4) tools/synth.tcl -- \
	  '$(call synthesize_unit,$(SYNTH_1_4),cedar_emt,$(RTL_1_4),$(SDC_1_4))'

# $(call step_1_4,NAME,INPUTS,MORE TARGETS,MORE DEFS)
step_1_4 = @$(STAGE) $(STAMPS_1_4)/$(1) $(RESULTS_1_4)/$(1).odb $(2) $(FLOW_1_4) -- \
  '$(ORFS_1_4) do-$(1) $(3) && $(ORFS_1_4) $(1).odb.def $(4)'

floorplan-1.4: synth-1.4
	@mkdir -p $(RESULTS_1_4)
	@$(STAGE) $(STAMPS_1_4)/1_synth $(RESULTS_1_4)/1_synth.odb $(SYNTH_1_4)/cedar_emt.v $(SDC_1_4) \
	  $(FLOW_1_4) -- 'cp $(SYNTH_1_4)/cedar_emt.v $(RESULTS_1_4)/1_2_yosys.v && \
	  cp $(SDC_1_4) $(RESULTS_1_4)/1_2_yosys.sdc && $(ORFS_1_4) do-1_synth && $(ORFS_1_4) 1_synth.odb.def'
	$(call step_1_4,2_1_floorplan,$(RESULTS_1_4)/1_synth.odb flow/floorplan.mk flow/scan_swap.tcl)
	$(call step_1_4,2_2_floorplan_macro,$(RESULTS_1_4)/2_1_floorplan.odb flow/floorplan.mk flow/macros.tcl flow/pins.tcl)
	$(call step_1_4,2_3_floorplan_tapcell,$(RESULTS_1_4)/2_2_floorplan_macro.odb flow/floorplan.mk flow/taps.tcl)
	$(call step_1_4,2_4_floorplan_pdn,$(RESULTS_1_4)/2_3_floorplan_tapcell.odb flow/floorplan.mk flow/pdn.tcl \
	  flow/supply_pins.tcl,do-2_floorplan do-2_floorplan.sdc,2_floorplan.odb.def)

place-1.4: floorplan-1.4
	$(call step_1_4,3_1_place_gp_skip_io,$(RESULTS_1_4)/2_floorplan.odb flow/place.mk flow/scan_stitch.tcl)
	$(call step_1_4,3_2_place_iop,$(RESULTS_1_4)/3_1_place_gp_skip_io.odb flow/place.mk)
	$(call step_1_4,3_3_place_gp,$(RESULTS_1_4)/3_2_place_iop.odb flow/place.mk flow/scan_enable.tcl)
	$(call step_1_4,3_4_place_resized,$(RESULTS_1_4)/3_3_place_gp.odb flow/place.mk)
	$(call step_1_4,3_5_place_dp,$(RESULTS_1_4)/3_4_place_resized.odb flow/place.mk,do-3_place do-3_place.sdc,3_place.odb.def)

cts-1.4: place-1.4
	$(call step_1_4,4_1_cts,$(RESULTS_1_4)/3_place.odb $(SDC_1_4) $(CTS_HOOKS_1_4),do-4_cts,4_cts.odb.def)

grt-1.4: cts-1.4
	$(call step_1_4,5_1_grt,$(RESULTS_1_4)/4_cts.odb $(RESULTS_1_4)/4_cts.sdc flow/route.mk flow/global_route.tcl \
	  flow/global_route_final.tcl flow/1_2/route.mk flow/1_4/global_route.tcl flow/1_4/grid.tcl \
	  flow/1_3/clock_root.tcl flow/1_4/global_route_final.tcl flow/1_2/global_route_final.tcl flow/1_2/clock_latency.tcl \
	  flow/1_4/macro_windows.tcl \
	  flow/macro_rows.tcl flow/1_2/hold_chains.tcl flow/1_2/hold_recovery.tcl)

route-1.4: grt-1.4
	$(call step_1_4,5_2_route,$(RESULTS_1_4)/5_1_grt.odb $(RESULTS_1_4)/5_1_grt.sdc flow/route.mk flow/1_2/route.mk \
	  $(LAYOUT_TOOL_FILES_1_4))

final-1.4: route-1.4
	$(call step_1_4,5_3_fillcell,$(RESULTS_1_4)/5_2_route.odb flow/final.mk,do-5_route do-5_route.sdc,5_route.odb.def)
	@$(STAGE) $(STAMPS_1_4)/6_final $(RESULTS_1_4)/6_final.gds $(RESULTS_1_4)/5_route.odb flow/final.mk $(FLOW_1_4) -- \
	  '$(ORFS_1_4) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(ORFS_1_4) do-gds'

# Trial global route of 1.4 on the grid of release 1.2, from the same tree, in a variant of its own.
# The grid additions of 1.4 are chosen on this route, and the strap-track check counts their
# tracks on it.
RESULTS_1_4_TRIAL = $(FLOW_BUILD)/results/asap7/cedar_emt/1_4_trial
REPORTS_1_4_TRIAL = $(FLOW_BUILD)/reports/asap7/cedar_emt/1_4_trial

.PHONY: grt-1.4-trial

grt-1.4-trial: cts-1.4
	@mkdir -p $(RESULTS_1_4_TRIAL)
	@$(STAGE) $(STAMPS_1_4)/5_1_grt_trial $(RESULTS_1_4_TRIAL)/5_1_grt.odb $(RESULTS_1_4)/4_cts.odb \
	  $(RESULTS_1_4)/4_cts.sdc flow/route.mk flow/global_route.tcl flow/global_route_final.tcl flow/1_2/route.mk \
	  flow/1_4/global_route.tcl flow/1_3/clock_root.tcl flow/1_4/global_route_final.tcl flow/1_2/global_route_final.tcl \
	  flow/1_2/clock_latency.tcl \
	  flow/1_4/macro_windows.tcl flow/macro_rows.tcl flow/1_2/hold_chains.tcl flow/1_2/hold_recovery.tcl $(FLOW_1_4) -- \
	  'cp $(RESULTS_1_4)/4_cts.odb $(RESULTS_1_4)/4_cts.sdc $(RESULTS_1_4_TRIAL)/ && \
	  $(ORFS_1_4) FLOW_VARIANT=1_4_trial GRID_ADDITIONS=0 do-5_1_grt && \
	  $(ORFS_1_4) FLOW_VARIANT=1_4_trial GRID_ADDITIONS=0 5_1_grt.odb.def'

# Zero-logic transfers against their skew bound, on the tree before hold repair. A miss passes only
# while the pending list carries it, and a check that can't run (exit 2) always fails.
.PHONY: check-pair-skew-1.4

check-pair-skew-1.4:
	@mkdir -p build/checks
	ODB=$(RESULTS_1_4)/4_1_cts_tree.odb SDC=$(SDC_1_4) BOUND=$(PAIR_SKEW_BOUND) OUTPUT=build/checks/pair_skew_1_4.txt \
	  FLOW_HOME=$(FLOW_HOME) $(layout_script) scripts/pair_skew.tcl > build/checks/pair_skew_1_4.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^ERROR' build/checks/pair_skew_1_4.log; \
	  test $$status -eq 0 || { test $$status -eq 1 && grep -q '^cedar_emt_1_4_pair_skew ' signoff/pending \
	    && echo "check-pair-skew-1.4: over the bound, as signoff/pending states"; }

# Four-state run of the 1.4 sources from reset, and their equivalence with the synthesized and the
# routed netlist
EQUIVALENCE_1_4 = $(SIM_BUILD)/equivalence_1_4
REFERENCE_1_4   = $(EQUIVALENCE_1_4)/reference

.PHONY: xcheck-1.4 equivalence-1.4 equivalence-layout-1.4

xcheck-1.4: sources-1.4 $(CELL_MODELS)
	@mkdir -p $(XCHECK_BUILD)
	@$(call simulate,$(XCHECK_BUILD)/xcheck_1_4.log,xcheck_tb,$(CELL_MODELS),$(RTL_1_4) $(XCHECK_SOURCES)) \
	  || { tail -30 $(XCHECK_BUILD)/xcheck_1_4.log; exit 1; }
	@grep '^xcheck:' $(XCHECK_BUILD)/xcheck_1_4.log
	@grep -q '^xcheck: PASS' $(XCHECK_BUILD)/xcheck_1_4.log

$(REFERENCE_1_4)/reference.v: sources-1.4 $(EQUIVALENCE_TOOLS)
	@mkdir -p $(@D)
	@$(call write_reference,$(REFERENCE_1_4),$(RTL_1_4))

equivalence-1.4: $(REFERENCE_1_4)/reference.v synth-1.4
	@$(call prove_equivalence,$(REFERENCE_1_4),$(SYNTH_1_4)/cedar_emt.v,$(EQUIVALENCE_1_4)/synth)

# Sign-off of release 1.4, then the project's own checks on it
CONFIG_1_4     = signoff/cedar_emt_1_4.toml
ROUTED_DEF_1_4 = $(RESULTS_1_4)/6_final.def
ORDER_1_4      = $(RESULTS_1_4)/scan_chains_cts.txt
SCAN_BUILD_1_4 = $(SIM_BUILD)/scan_1_4
SIGNOFF_1_4    = $(SIGNOFF_OUT)/cedar_emt_1_4

.PHONY: signoff-1.4 checks-1.4

equivalence-layout-1.4: $(REFERENCE_1_4)/reference.v
	$(MAKE) scan-netlist SCAN_DEF=$(ROUTED_DEF_1_4) SCAN_BUILD=$(SCAN_BUILD_1_4)
	$(call prove_equivalence_after_reset,$(REFERENCE_1_4),$(SCAN_BUILD_1_4)/cedar_emt.v,$(EQUIVALENCE_1_4)/layout)

checks-1.4:
	$(MAKE) check-floorplan CHECK_DEF=$(ROUTED_DEF_1_4) CHECK_START=$(RESULTS_1_4)/2_floorplan.odb.def \
	  CHECK_ORDER=$(ORDER_1_4) CHAIN_SPREAD=1
	$(MAKE) check-slvt CHECK_SLVT=$(ROUTED_DEF_1_4)
	$(MAKE) check-bank-groups CHECK_DEF=$(ROUTED_DEF_1_4) CHECK_SPEF=$(SIGNOFF_1_4)/parasitics/SS.spef CHECK_TAG=_1_4 \
	  SDC=$(SDC_1_4)
	$(MAKE) check-clocks CLOCK_DEF=$(ROUTED_DEF_1_4) CLOCK_SPEF=$(SIGNOFF_1_4)/parasitics/CORNER.spef CHECK_TAG=_1_4 \
	  SDC=$(SDC_1_4)
	$(MAKE) check-pair-skew-1.4
	$(MAKE) scan-shift SCAN_DEF=$(ROUTED_DEF_1_4) SCAN_ORDER=$(ORDER_1_4) SCAN_BUILD=$(SCAN_BUILD_1_4)
	$(MAKE) equivalence-layout-1.4
	$(MAKE) report-hold-groups HOLD_GROUPS_DB=$(RESULTS_1_4)/6_final.odb HOLD_GROUPS_SDC=$(SDC_1_4) \
	  HOLD_GROUPS_REPORT=$(REPORTS_1_4)/hold_groups.txt
	$(MAKE) report-power-groups POWER_DB=$(RESULTS_1_4)/6_final.odb POWER_SIGNOFF=$(SIGNOFF_1_4) POWER_SDC=$(SDC_1_4) \
	  LIMITS=signoff/cedar_emt_1500mhz.limits.toml \
	  POWER_REPORT=$(REPORTS_1_4)/power_groups.txt
	$(MAKE) ir-map ir-map-bad IR_SIGNOFF=$(SIGNOFF_1_4) IR_DEF=$(ROUTED_DEF_1_4) IR_TAG=1_4
	$(MAKE) check-rail-current-1.4 check-rail-current-bad
	$(MAKE) strap-tracks-1.4 strap-tracks-bad-1.4
	$(MAKE) timing-ends-1.4
	$(MAKE) stripe-currents IR_SIGNOFF=$(SIGNOFF_1_4) IR_DEF=$(ROUTED_DEF_1_4) \
	  IR_STRIPES=build/checks/integration_stripes_1_4.rst
	diff doc/integration_stripes_1_4.rst build/checks/integration_stripes_1_4.rst

signoff-1.4: final-1.4 sources-1.4
	$(SIGNOFF) run $(CONFIG_1_4) --out $(SIGNOFF_1_4)
	$(MAKE) xcheck-1.4 checks-1.4

# Rail currents of release 1.4 against the bound of release 1.3
.PHONY: check-rail-current-1.4

check-rail-current-1.4:
	@mkdir -p build/checks
	python3 scripts/rail_current.py $(SIGNOFF_1_4)/ir $(ROUTED_DEF_1_4) --bound $(RAIL_BOUND_UA) \
	  > build/checks/rail_current_1_4.txt; status=$$?; cat build/checks/rail_current_1_4.txt; exit $$status

# Tracks taken by the grid additions of 1.4, counted on the trial route of 1.4 on 1.0's grid. A
# strap on M2 to M7 must leave spare capacity across its gcells and their neighbours, and must keep
# clear of the trial route's overflowed gcells. A miss passes only while the pending list carries
# it, and a check that can't run (exit 2) always fails.
STRAP_TRACKS_1_4 = python3 scripts/strap_tracks.py --before $(RESULTS_1_4_TRIAL)/5_1_grt.odb.def \
  --after $(RESULTS_1_4)/5_1_grt.odb.def --guides $(RESULTS_1_4_TRIAL)/route.guide \
  --congestion $(REPORTS_1_4_TRIAL)/congestion_post_recover_power.rpt \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --adjustment M2=0.25 --adjustment M3=0.25 --adjustment M4=0.1 --adjustment M5=0.1 \
  --adjustment M6=0.1 --adjustment M7=0.1

.PHONY: strap-tracks-1.4

strap-tracks-1.4: grt-1.4-trial
	@mkdir -p build/checks
	$(STRAP_TRACKS_1_4) > build/checks/strap_tracks_1_4.txt; \
	  status=$$?; cat build/checks/strap_tracks_1_4.txt; \
	  test $$status -eq 0 || { test $$status -eq 1 && grep -q '^cedar_emt_1_4_strap_tracks ' signoff/pending \
	    && echo "strap-tracks-1.4: a strap without spare tracks, as signoff/pending states"; }

# tests/faults/strap_overflow.rpt puts one overflowed gcell under the east M7 pair, which 1.4 draws
# where 1.3 does.
.PHONY: strap-tracks-bad-1.4

strap-tracks-bad-1.4: grt-1.4-trial
	@mkdir -p build/checks
	! $(subst $(REPORTS_1_4_TRIAL)/congestion_post_recover_power.rpt,tests/faults/strap_overflow.rpt,$(STRAP_TRACKS_1_4)) \
	  > build/checks/strap_tracks_bad_1_4.txt
	grep '^FAIL: .*M7 VDD x 423.816-424.360 y [0-9.-]*: overflowed gcells (423.795 105.165)' \
	  build/checks/strap_tracks_bad_1_4.txt

# Worst setup paths at SS and hold paths at FF of the routed block, with the ends below 10 ps by
# unit, on sign-off's extraction
.PHONY: timing-ends-1.4

timing-ends-1.4:
	@mkdir -p build/checks
	for check in setup hold; do \
	  corner=$$(test $$check = setup && echo SS || echo FF); \
	  CHECK=$$check DEF=$(ROUTED_DEF_1_4) SPEF=$(SIGNOFF_1_4)/parasitics/$$corner.spef SDC=$(SDC_1_4) LIMIT=10 PATHS=5 \
	    OUTPUT=build/checks/$${check}_ends_1_4.txt FLOW_HOME=$(FLOW_HOME) $(layout_script) scripts/timing_ends.tcl \
	    > build/checks/$${check}_ends_1_4.log 2>&1 || { tail -20 build/checks/$${check}_ends_1_4.log; exit 1; }; \
	  head -1 build/checks/$${check}_ends_1_4.txt; \
	done

# The README's picture of the routed 1.4 block, a third of the drawn size, and the run record's map
# of the global-route overflow that detailed routing starts from
.PHONY: picture-1.4

picture-1.4: final-1.4
	IMAGE_DEF=$(ROUTED_DEF_1_4) IMAGE_FILE=$(FLOW_BUILD)/cedar_emt_1_4_route.png $(draw)
	convert $(FLOW_BUILD)/cedar_emt_1_4_route.png -resize 746x doc/images/cedar_emt_1_4.png
	python3 flow/congestion_image.py $(REPORTS_1_4)/congestion_post_recover_power.rpt \
	  $(RESULTS_1_4)/4_cts.odb.def runs/images/14_congestion.png

# doc/integration_stripes_1_4.rst is generated by this rule from the 1.4 sign-off run, and make
# checks-1.4 writes it again and compares.
.PHONY: stripe-currents-1.4

stripe-currents-1.4:
	$(MAKE) stripe-currents IR_SIGNOFF=$(SIGNOFF_1_4) IR_DEF=$(ROUTED_DEF_1_4) IR_STRIPES=doc/integration_stripes_1_4.rst
