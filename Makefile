# Cedar-EMT build

THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

SYNTH_BUILD = build/synth
FLOW_BUILD  = build/flow
RESULTS     = $(FLOW_BUILD)/results/asap7/cedar_emt/base
REPORTS     = $(FLOW_BUILD)/reports/asap7/cedar_emt/base
STAMPS      = $(FLOW_BUILD)/stamps

include tools/tools.mk

RTL   = rtl/emt_pkg.sv $(filter-out rtl/emt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAGE = flow/stage.sh
FLOW_COMMON = flow/config.mk flow/setRC.tcl $(LAYOUT_TOOL_FILES)

.PHONY: synth synth-slots2 floorplan place cts grt route final image images picture clean

# Synthesis
synth:
	@mkdir -p $(SYNTH_BUILD)
	@$(STAGE) $(STAMPS)/synth $(SYNTH_BUILD)/cedar_emt.v $(RTL) constraints/func.sdc tools/synth.tcl -- \
	  '$(call synthesize,$(SYNTH_BUILD),$(RTL))'

# Trial synthesis at two slots per bucket, from an edited copy of the package
SLOTS2_BUILD = $(SYNTH_BUILD)/slots2
SLOTS2_RTL   = $(SLOTS2_BUILD)/emt_pkg.sv $(filter-out rtl/emt_pkg.sv,$(RTL))

synth-slots2:
	@mkdir -p $(SLOTS2_BUILD)
	sed 's/^`define EMT_SLOTS 4$$/`define EMT_SLOTS 2/' rtl/emt_pkg.sv > $(SLOTS2_BUILD)/emt_pkg.sv
	grep -q '^`define EMT_SLOTS 2$$' $(SLOTS2_BUILD)/emt_pkg.sv
	@$(STAGE) $(STAMPS)/synth-slots2 $(SLOTS2_BUILD)/cedar_emt.v $(SLOTS2_RTL) constraints/func.sdc tools/synth.tcl -- \
	  '$(call synthesize,$(SLOTS2_BUILD),$(SLOTS2_RTL))'

# A layout step of the flow, with a DEF of its database
# $(call step,NAME,INPUTS,MORE TARGETS,MORE DEFS)
step = @$(STAGE) $(STAMPS)/$(1) $(RESULTS)/$(1).odb $(2) $(FLOW_COMMON) -- \
  '$(ORFS) do-$(1) $(3) && $(ORFS) $(1).odb.def $(4)'

floorplan: synth
	@mkdir -p $(RESULTS)
	@$(STAGE) $(STAMPS)/1_synth $(RESULTS)/1_synth.odb $(SYNTH_BUILD)/cedar_emt.v constraints/func.sdc \
	  $(FLOW_COMMON) -- 'cp $(SYNTH_BUILD)/cedar_emt.v $(RESULTS)/1_2_yosys.v && \
	  cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth && $(ORFS) 1_synth.odb.def'
	$(call step,2_1_floorplan,$(RESULTS)/1_synth.odb flow/floorplan.mk flow/scan_swap.tcl)
	$(call step,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb flow/floorplan.mk flow/macros.tcl flow/pins.tcl)
	$(call step,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb flow/floorplan.mk flow/taps.tcl)
	$(call step,2_4_floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb flow/floorplan.mk flow/pdn.tcl flow/supply_pins.tcl,do-2_floorplan do-2_floorplan.sdc,2_floorplan.odb.def)

place: floorplan
	$(call step,3_1_place_gp_skip_io,$(RESULTS)/2_floorplan.odb flow/place.mk flow/scan_stitch.tcl)
	$(call step,3_2_place_iop,$(RESULTS)/3_1_place_gp_skip_io.odb flow/place.mk)
	$(call step,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb flow/place.mk flow/scan_enable.tcl)
	$(call step,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb flow/place.mk)
	$(call step,3_5_place_dp,$(RESULTS)/3_4_place_resized.odb flow/place.mk,do-3_place do-3_place.sdc,3_place.odb.def)
	@$(STAGE) $(STAMPS)/place_report $(REPORTS)/place_timing.txt $(RESULTS)/3_place.odb flow/place_report.tcl -- \
	  'RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) $(layout_script) flow/place_report.tcl'

# Clock tree and timing repair
CTS_HOOKS = flow/cts.mk flow/macro_clock_detach.tcl flow/cts.tcl flow/macro_clock.tcl flow/macro_rows.tcl \
            flow/scan_restitch.tcl

cts: place
	$(call step,4_1_cts,$(RESULTS)/3_place.odb constraints/func.sdc $(CTS_HOOKS),do-4_cts,4_cts.odb.def)

# Global route, with repair on its wires
grt: cts
	$(call step,5_1_grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/route.mk flow/global_route.tcl flow/global_route_final.tcl)

# Detailed route
route: grt
	$(call step,5_2_route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/route.mk)

# Fillers, final database and DEF, extraction and GDS
# The flow writes 6_final.def before it extracts, since extraction drops the router's patches.
final: route
	$(call step,5_3_fillcell,$(RESULTS)/5_2_route.odb flow/final.mk,do-5_route do-5_route.sdc,5_route.odb.def)
	@$(STAGE) $(STAMPS)/6_final $(RESULTS)/6_final.gds $(RESULTS)/5_route.odb flow/final.mk $(FLOW_COMMON) -- \
	  '$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(ORFS) do-gds'
	@$(STAGE) $(STAMPS)/route_report $(REPORTS)/route_timing.txt $(RESULTS)/6_final.odb flow/route_report.tcl -- \
	  'RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) $(layout_script) flow/route_report.tcl'

# Pictures of the placed and the routed block, and of the congestion after the repairs on global routes
draw = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads $(THREADS) \
  -exit flow/image.tcl

image: place
	IMAGE_DEF=$(RESULTS)/3_place.odb.def IMAGE_FILE=$(FLOW_BUILD)/cedar_emt_place.png $(draw)

images: image final
	IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/cedar_emt_route.png $(draw)
	python3 flow/congestion_image.py $(REPORTS)/congestion_post_recover_power.rpt $(RESULTS)/4_cts.odb.def \
	  $(FLOW_BUILD)/cedar_emt_congestion.png

# The README's picture, a third of the routed image's size
picture: images
	convert $(FLOW_BUILD)/cedar_emt_route.png -resize 746x doc/images/cedar_emt.png

# Hand-off views
# These rules read a routed block and build none, so that a kept block can be handed off as it is
# (HANDOFF_RESULTS=FOLDER). The views are those of release 1.4, the 1.5 GHz grade, and handoff-check
# also holds its abstract and pin order to those of release 1.0 (handoff-1.0). Run 'make final-1.4'
# first, 'make final-1.3' for 1.3 (handoff-1.3), 'make final-1.2' for 1.2 (handoff-1.2), 'make
# eco-layout' for 1.1 (handoff-1.1) or 'make final' for 1.0.
HANDOFF_RESULTS ?= $(RESULTS_1_4)
HANDOFF_SDC     ?= $(SDC_1_4)
HANDOFF         ?= build/handoff
HANDOFF_START   ?= build/handoff-1.0
HANDOFF_ORDER   ?= $(HANDOFF_RESULTS)/scan_chains_cts.txt
HANDOFF_CORNERS  = SS TT FF
HANDOFF_BAD      = build/handoff-test
handoff_session  = RESULTS_DIR=$(HANDOFF_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) $(layout_script)

.PHONY: handoff handoff-check handoff-check-bad

# write_timing_model counts the driver of every input into its arcs, the clock's too, so the
# timing views are written from a copy of the functional SDC without set_driving_cell. Each corner
# gets a session of its own, because with several corners loaded a fast view can carry the slow
# clock-to-output.
handoff:
	@mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/cedar_emt.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/cedar_emt.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/cedar_emt.spef
	cp $(HANDOFF_ORDER) $(HANDOFF)/scan_chains.txt
	cp $(HANDOFF_SDC) $(HANDOFF)/cedar_emt.sdc
	VIEW_FILE=$(HANDOFF)/cedar_emt.lef $(handoff_session) flow/handoff_abstract.tcl \
	  > $(HANDOFF)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	PIN_ORDER_FILE=$(HANDOFF)/pin_order.csv $(handoff_session) flow/pin_order.tcl \
	  > $(HANDOFF)/logs/pin_order.log 2>&1 || { tail -20 $(HANDOFF)/logs/pin_order.log; exit 1; }
	grep -v '^set_driving_cell' $(HANDOFF_SDC) > $(HANDOFF)/timing_model.sdc
	! grep -q set_driving_cell $(HANDOFF)/timing_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  env CORNER=$$corner VIEW_SDC=$(HANDOFF)/timing_model.sdc VIEW_FILE=$(HANDOFF)/cedar_emt_$$corner.lib \
	    $$(test $$corner = SS && echo RESOLVED_SDC=$(HANDOFF)/cedar_emt_resolved.sdc) \
	    $(handoff_session) flow/handoff_views.tcl > $(HANDOFF)/logs/timing_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/timing_$$corner.log; exit 1; }; \
	done

handoff-check:
	python3 scripts/check_handoff.py $(HANDOFF) $(HANDOFF_RESULTS)/6_final.def \
	  $(if $(HANDOFF_START),--same-as $(HANDOFF_START))

# Views of the 1.0 block, of the 1.1 ECO block and of the 1.2 and 1.3 blocks, all at 1.35 GHz
.PHONY: handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3
handoff-1.0:
	$(MAKE) handoff handoff-check HANDOFF_RESULTS=$(RESULTS) HANDOFF=$(HANDOFF_START) HANDOFF_START= \
	  HANDOFF_SDC=constraints/func.sdc

handoff-1.1:
	$(MAKE) handoff handoff-check HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF=build/handoff-1.1 HANDOFF_ORDER=$(ECO_ORDER) \
	  HANDOFF_SDC=constraints/func.sdc

handoff-1.2:
	$(MAKE) handoff handoff-check HANDOFF_RESULTS=$(RESULTS_1_2) HANDOFF=build/handoff-1.2 HANDOFF_SDC=constraints/func.sdc

handoff-1.3:
	$(MAKE) handoff handoff-check HANDOFF_RESULTS=$(RESULTS_1_3) HANDOFF=build/handoff-1.3 HANDOFF_SDC=constraints/func.sdc

# Four damaged copies of the views must fail the check: one with a pin taken out of the abstract,
# one whose fast view is the slow one, which is what a session with both corners loaded can write,
# one with a VDD strap of the abstract moved 1 um north, past the outline, and a 1.0 pin order
# without its last pin, which the 1.2 views must equal. Unchanged views are linked, not copied.
handoff_copy = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(wildcard $(HANDOFF)/*)) $(1)/

handoff-check-bad:
	$(call handoff_copy,$(HANDOFF_BAD)/pin)
	rm $(HANDOFF_BAD)/pin/cedar_emt.lef
	sed '/^  PIN res_data\[5\]$$/,/^  END res_data\[5\]$$/d' $(HANDOFF)/cedar_emt.lef > $(HANDOFF_BAD)/pin/cedar_emt.lef
	! grep -q 'PIN res_data\[5\]' $(HANDOFF_BAD)/pin/cedar_emt.lef
	! python3 scripts/check_handoff.py $(HANDOFF_BAD)/pin $(HANDOFF_RESULTS)/6_final.def > $(HANDOFF_BAD)/pin.log
	grep 'LEF pins differ from the netlist: missing res_data\[5\]$$' $(HANDOFF_BAD)/pin.log
	$(call handoff_copy,$(HANDOFF_BAD)/corner)
	rm $(HANDOFF_BAD)/corner/cedar_emt_FF.lib
	cp $(HANDOFF)/cedar_emt_SS.lib $(HANDOFF_BAD)/corner/cedar_emt_FF.lib
	! python3 scripts/check_handoff.py $(HANDOFF_BAD)/corner $(HANDOFF_RESULTS)/6_final.def > $(HANDOFF_BAD)/corner.log
	grep 'clock-to-output of 128 res_data bits is not smaller at FF than at SS' $(HANDOFF_BAD)/corner.log
	$(call handoff_copy,$(HANDOFF_BAD)/outline)
	rm $(HANDOFF_BAD)/outline/cedar_emt.lef
	awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
	  $(HANDOFF)/cedar_emt.lef > $(HANDOFF_BAD)/outline/cedar_emt.lef
	! cmp -s $(HANDOFF)/cedar_emt.lef $(HANDOFF_BAD)/outline/cedar_emt.lef
	! python3 scripts/check_handoff.py $(HANDOFF_BAD)/outline $(HANDOFF_RESULTS)/6_final.def > $(HANDOFF_BAD)/outline.log
	grep 'LEF pins VDD reach outside the outline, first VDD on M9 at' $(HANDOFF_BAD)/outline.log
	rm -rf $(HANDOFF_BAD)/start && mkdir -p $(HANDOFF_BAD)/start
	cp $(HANDOFF_START)/cedar_emt.lef $(HANDOFF_BAD)/start/
	sed '$$d' $(HANDOFF_START)/pin_order.csv > $(HANDOFF_BAD)/start/pin_order.csv
	! python3 scripts/check_handoff.py $(HANDOFF) $(HANDOFF_RESULTS)/6_final.def --same-as $(HANDOFF_BAD)/start \
	  > $(HANDOFF_BAD)/start.log
	grep 'pin_order.csv differs from that of $(HANDOFF_BAD)/start' $(HANDOFF_BAD)/start.log

clean:
	rm -rf $(SYNTH_BUILD) $(FLOW_BUILD)

# Checks of the RTL, netlists and layout
include checks.mk
include eco.mk
include release_1_2.mk
include release_1_3.mk
include releases.mk
include reports.mk
include ir.mk
include release_1_4.mk
