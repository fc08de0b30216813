# Release 1.1: ECC event counts, as a functional ECO on the routed 1.0 block

include tools/unit.mk

ECO_BUILD   = build/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL     = $(addprefix $(ECO_SRC)/,$(RTL)) $(ECO_SRC)/rtl/emt_status.sv
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/cedar_emt/eco
ECO_STAMPS  = $(STAMPS)/eco
ECO_CONFIG  = signoff/cedar_emt_eco.toml
ECO_DEF     = $(ECO_RESULTS)/6_final.def
ECO_ORDER   = $(ECO_RESULTS)/scan_chains_eco.txt
ECO_SPLICE  = $(ECO_SRC)/rtl/emt_status.sv flow/eco/emt_status_splice.sv

.PHONY: eco-sources eco-synth eco-unit eco-layout eco-xcheck eco-equivalence eco-equivalence-layout \
        eco-checks eco-signoff eco-image eco-picture

# Patched copy of the RTL, model and bench, with the vectors of the patched model
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/make_vectors.py --cases tests/cases --vectors $(ECO_SRC)/tb/vectors

# Synthesis of the whole patched design, which sign-off compares the ECO block with
eco-synth: eco-sources
	@mkdir -p $(ECO_BUILD)/synth
	@$(STAGE) $(ECO_STAMPS)/synth $(ECO_BUILD)/synth/cedar_emt.v $(ECO_RTL) constraints/func.sdc tools/synth.tcl -- \
	  '$(call synthesize,$(ECO_BUILD)/synth,$(ECO_RTL))'

# Synthesis of emt_status alone, for the splice
eco-unit: eco-sources
	@mkdir -p $(ECO_BUILD)/unit
	@$(STAGE) $(ECO_STAMPS)/unit $(ECO_BUILD)/unit/emt_status_splice.v $(ECO_SPLICE) constraints/eco_status.sdc \
	  tools/synth.tcl -- '$(call synthesize_unit,$(ECO_BUILD)/unit,emt_status_splice,$(ECO_SPLICE),constraints/eco_status.sdc)'

# ECO steps on the routed 1.0 database, each a session of its own that saves a database
# $(call eco_session_log,LOG,VARIABLES,SCRIPT)
eco_session = RESULTS_DIR=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=$(abspath tools/parasitics.tcl)
eco_session_log = $(eco_session) $(2) $(layout_script) $(3) > $(ECO_RESULTS)/$(1).log 2>&1 \
  || { tail -20 $(ECO_RESULTS)/$(1).log; exit 1; }; grep "^Splice:\|^Repair:\|^eco_" $(ECO_RESULTS)/$(1).log || true

# $(call eco_step,NAME,INPUTS,SCRIPT,VARIABLES)
eco_step = @$(STAGE) $(ECO_STAMPS)/$(1) $(ECO_RESULTS)/$(1).odb $(2) $(3) $(LAYOUT_TOOL_FILES) -- \
  '$(call eco_session_log,$(1),$(4),$(3))'

eco-layout: final eco-unit
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco.sdc
	$(call eco_step,eco_1_splice,$(RESULTS)/6_final.odb $(RESULTS)/scan_chains_cts.txt \
	  $(ECO_BUILD)/unit/emt_status_splice.v,flow/eco/splice.tcl,START_DB=$(RESULTS)/6_final.odb \
	  UNIT_NETLIST=$(ECO_BUILD)/unit/emt_status_splice.v SCAN_ORDER=$(RESULTS)/scan_chains_cts.txt)
	$(call eco_step,eco_2_route,$(ECO_RESULTS)/eco_1_splice.odb,flow/eco/route.tcl)
	@$(STAGE) $(ECO_STAMPS)/eco_3_repair $(ECO_RESULTS)/eco_3_repair.odb $(ECO_RESULTS)/eco_2_route.odb \
	  $(ECO_RESULTS)/eco.sdc flow/eco/load.tcl flow/eco/extract.tcl flow/eco/repair.tcl $(LAYOUT_TOOL_FILES) -- \
	  '$(call eco_session_log,eco_2_route_timing,ECO_STAGE=eco_2_route,flow/eco/extract.tcl) && \
	  $(call eco_session_log,eco_3_repair,,flow/eco/repair.tcl) && \
	  $(call eco_session_log,eco_3_repair_timing,ECO_STAGE=eco_3_repair,flow/eco/extract.tcl)'
	@$(STAGE) $(ECO_STAMPS)/eco_final $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_3_repair.odb flow/final.mk \
	  $(FLOW_COMMON) -- 'cp $(ECO_RESULTS)/eco_3_repair.odb $(ECO_RESULTS)/5_2_route.odb && \
	  cp $(ECO_RESULTS)/eco.sdc $(ECO_RESULTS)/5_1_grt.sdc && \
	  $(ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report && $(ORFS) FLOW_VARIANT=eco do-gds'

# Pictures of the ECO block, whole and at the east end with only the cells and nets of the ECO
eco-image: eco-layout
	ECO_CELLS="$(ECO_RESULTS)/eco_cells.txt $(ECO_RESULTS)/eco_3_repair_cells.txt" \
	  ECO_NETS="$(ECO_RESULTS)/eco_nets.txt $(ECO_RESULTS)/eco_3_repair_nets.txt" IMAGE_DEF=$(ECO_DEF) \
	  IMAGE_FILE=$(FLOW_BUILD)/cedar_emt_eco.png IMAGE_AREA="360 60 427 150" \
	  IMAGE_ZOOM_FILE=$(FLOW_BUILD)/cedar_emt_eco_east.png \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads $(THREADS) \
	  -exit flow/eco/image.tcl

# The README's picture and the run record's east end, from the ECO block
eco-picture: eco-image
	convert $(FLOW_BUILD)/cedar_emt_eco.png -resize 746x doc/images/cedar_emt.png
	convert $(FLOW_BUILD)/cedar_emt_eco_east.png -resize 500x runs/images/10_eco_east.png

# Four-state run of the patched RTL from reset
eco-xcheck: eco-sources $(CELL_MODELS)
	@mkdir -p $(XCHECK_BUILD)
	@$(call simulate,$(XCHECK_BUILD)/eco_xcheck.log,xcheck_tb,$(CELL_MODELS),$(ECO_RTL) $(XCHECK_SOURCES)) \
	  || { tail -30 $(XCHECK_BUILD)/eco_xcheck.log; exit 1; }
	@grep '^xcheck:' $(XCHECK_BUILD)/eco_xcheck.log
	@grep -q '^xcheck: PASS' $(XCHECK_BUILD)/eco_xcheck.log

# Equivalence of the synthesized and the ECO netlist with the patched RTL
ECO_EQUIVALENCE = $(SIM_BUILD)/eco_equivalence
ECO_REFERENCE   = $(ECO_EQUIVALENCE)/reference
ECO_SCAN_BUILD  = $(SIM_BUILD)/eco_scan

$(ECO_REFERENCE)/reference.v: eco-sources $(EQUIVALENCE_TOOLS)
	@mkdir -p $(@D)
	@$(call write_reference,$(ECO_REFERENCE),$(ECO_RTL))

eco-equivalence: $(ECO_REFERENCE)/reference.v eco-synth
	@$(call prove_equivalence,$(ECO_REFERENCE),$(ECO_BUILD)/synth/cedar_emt.v,$(ECO_EQUIVALENCE)/synth)

eco-equivalence-layout: $(ECO_REFERENCE)/reference.v
	$(MAKE) scan-netlist SCAN_DEF=$(ECO_DEF) SCAN_BUILD=$(ECO_SCAN_BUILD)
	@$(call prove_equivalence,$(ECO_REFERENCE),$(ECO_SCAN_BUILD)/cedar_emt.v,$(ECO_EQUIVALENCE)/layout)

# The project's own layout checks on the ECO block
eco-checks:
	$(MAKE) check-floorplan CHECK_DEF=$(ECO_DEF) CHECK_ORDER=$(ECO_ORDER) CHAIN_SPREAD=12
	$(MAKE) check-slvt CHECK_SLVT=$(ECO_DEF)
	$(MAKE) check-bank-groups CHECK_DEF=$(ECO_DEF) CHECK_SPEF=$(SIGNOFF_OUT)/cedar_emt_eco/parasitics/SS.spef \
	  CHECK_TAG=_eco
	$(MAKE) check-clocks CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(SIGNOFF_OUT)/cedar_emt_eco/parasitics/CORNER.spef \
	  CHECK_TAG=_eco
	$(MAKE) scan-shift SCAN_DEF=$(ECO_DEF) SCAN_ORDER=$(ECO_ORDER) SCAN_BUILD=$(ECO_SCAN_BUILD)
	$(MAKE) eco-equivalence-layout

# Sign-off of the ECO block, then the project's own checks on it
eco-signoff: eco-layout eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/cedar_emt_eco
	$(MAKE) eco-xcheck eco-checks
