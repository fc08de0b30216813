# Simulation and equivalence checks
include tools/simulation.mk
include tools/equivalence.mk

SIM_BUILD  = build/sim
SRAM_MODEL = sim/emt_sram_fault.sv sim/fakeram_256x128.sv

.PHONY: xcheck xcheck-bad scan-netlist scan-shift scan-shift-bad equivalence equivalence-layout \
        equivalence-bad

# Cell models
# The kit's Verilog covers the R flavour only. The L and SL models are renamed copies in the
# build folder, for the netlist and for the clock gate that the RTL instantiates.
CELL_SOURCES = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS = $(SIM_BUILD)/cells/asap7_L.v $(SIM_BUILD)/cells/asap7_SL.v

$(SIM_BUILD)/cells/asap7_%.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Four-state run of the RTL from reset
XCHECK_BUILD   = $(SIM_BUILD)/xcheck
XCHECK_SOURCES = $(SRAM_MODEL) tests/xcheck_tb.sv

xcheck: $(CELL_MODELS)
	@mkdir -p $(XCHECK_BUILD)
	@$(call simulate,$(XCHECK_BUILD)/xcheck.log,xcheck_tb,$(CELL_MODELS),$(RTL) $(XCHECK_SOURCES)) \
	  || { tail -30 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	@grep '^xcheck:' $(XCHECK_BUILD)/xcheck.log
	@grep -q '^xcheck: PASS' $(XCHECK_BUILD)/xcheck.log

# The same run must fail with a reset of one cycle, and on a copy of the RTL whose result
# registers ignore rst_n.
XCHECK_PATCHED = $(XCHECK_BUILD)/patched

xcheck-bad: $(CELL_MODELS)
	@mkdir -p $(XCHECK_PATCHED)
	! $(call simulate,$(XCHECK_BUILD)/short_reset.log,xcheck_tb,$(CELL_MODELS),$(RTL) $(XCHECK_SOURCES),+reset_cycles=1)
	grep 'res_valid is x' $(XCHECK_BUILD)/short_reset.log
	cp $(RTL) $(XCHECK_PATCHED)/
	sed -i 's/present = rst_n & result_valid/present = result_valid/' $(XCHECK_PATCHED)/emt_result.sv
	! grep -q 'rst_n & result_valid' $(XCHECK_PATCHED)/emt_result.sv
	! $(call simulate,$(XCHECK_BUILD)/patched.log,xcheck_tb,$(CELL_MODELS),$(addprefix $(XCHECK_PATCHED)/,$(notdir $(RTL))) $(XCHECK_SOURCES))
	grep 'res_valid is x' $(XCHECK_BUILD)/patched.log

# Scan shift through the stitched chains of the placed block
SCAN_BUILD    = $(SIM_BUILD)/scan
SCAN_DEF     ?= $(RESULTS)/3_place.odb.def
SCAN_ORDER   ?= $(RESULTS)/scan_chains.txt
SCAN_NETLIST  = $(SCAN_BUILD)/cedar_emt.v
SCAN_SOURCES  = $(SRAM_MODEL) tests/scan_shift_tb.sv

# The netlist is written again whenever the content of the DEF changes.
scan-netlist:
	@mkdir -p $(SCAN_BUILD)
	@$(STAGE) $(SIM_BUILD)/stamps/scan_netlist $(SCAN_NETLIST) $(SCAN_DEF) tests/scan_netlist.tcl -- \
	  'PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(SCAN_DEF) NETLIST_FILE=$(SCAN_NETLIST) \
	  $(layout_script) tests/scan_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }'

scan-shift: $(CELL_MODELS) scan-netlist
	python3 tests/scan_chains.py $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_BUILD)/chains.txt
	@$(call simulate,$(SCAN_BUILD)/shift.log,scan_shift_tb,$(CELL_MODELS),$(SCAN_NETLIST) $(SCAN_SOURCES),+chains=$(SCAN_BUILD)/chains.txt) \
	  || { tail -30 $(SCAN_BUILD)/shift.log; exit 1; }
	@grep '^scan_shift:' $(SCAN_BUILD)/shift.log
	@grep -q '^scan_shift: PASS' $(SCAN_BUILD)/shift.log

# A copy of the netlist with one flop taken off chain 5 must fail the trace, and the shift
# against the chain table of the intact netlist, on that chain alone.
scan-shift-bad: scan-shift
	python3 tests/netlist_copy.py $(SCAN_NETLIST) $(SCAN_BUILD)/damaged.v --bypass $(SCAN_ORDER) 5 100
	! python3 tests/scan_chains.py $(SCAN_BUILD)/damaged.v $(SCAN_ORDER) $(SCAN_BUILD)/damaged_chains.txt \
	  2> $(SCAN_BUILD)/damaged_trace.log
	grep '^scan_chains: chain 5:' $(SCAN_BUILD)/damaged_trace.log
	! $(call simulate,$(SCAN_BUILD)/damaged.log,scan_shift_tb,$(CELL_MODELS),$(SCAN_BUILD)/damaged.v $(SCAN_SOURCES),+chains=$(SCAN_BUILD)/chains.txt)
	grep '^scan_shift: chain 5 .*FAIL$$' $(SCAN_BUILD)/damaged.log
	test $$(grep -c '^scan_shift: chain .*, ok$$' $(SCAN_BUILD)/damaged.log) -eq 15

# Equivalence of the synthesized and the placed netlist with the RTL
EQUIVALENCE_BUILD = $(SIM_BUILD)/equivalence
REFERENCE         = $(EQUIVALENCE_BUILD)/reference

$(REFERENCE)/reference.v: $(RTL) $(EQUIVALENCE_TOOLS)
	@mkdir -p $(@D)
	@$(call write_reference,$(REFERENCE),$(RTL))

equivalence: $(REFERENCE)/reference.v $(SYNTH_BUILD)/cedar_emt.v
	@$(call prove_equivalence,$(REFERENCE),$(SYNTH_BUILD)/cedar_emt.v,$(EQUIVALENCE_BUILD)/synth)

equivalence-layout: $(REFERENCE)/reference.v scan-netlist
	@$(call prove_equivalence,$(REFERENCE),$(SCAN_NETLIST),$(EQUIVALENCE_BUILD)/layout)

# A copy of the synthesized netlist with one input bit moved must be found different (exit 1).
equivalence-bad: $(REFERENCE)/reference.v $(SYNTH_BUILD)/cedar_emt.v
	@mkdir -p $(EQUIVALENCE_BUILD)
	python3 tests/netlist_copy.py $(SYNTH_BUILD)/cedar_emt.v $(EQUIVALENCE_BUILD)/mutated.v \
	  --move-input 'req_data[3]' 'req_data[4]'
	@( $(call prove_equivalence,$(REFERENCE),$(EQUIVALENCE_BUILD)/mutated.v,$(EQUIVALENCE_BUILD)/mutated) ); \
	  status=$$?; test $$status -eq 1 || { echo "equivalence-bad: exit $$status, expected 1"; exit 1; }

# Layout checks
CHECK_DEF   ?= $(RESULTS)/3_place.odb.def
CHECK_START ?= $(RESULTS)/2_floorplan.odb.def
CHECK_SLVT  ?= $(CHECK_DEF)
CHECK_SPEF  ?=
CHECK_ORDER ?= $(RESULTS)/scan_chains.txt
check_layout = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 2 -exit
FAULTS = macro_turned pin_on_east_edge chain_cut wire_on_m8 slvt_heavy return_stage_added macro_clock_late \
         scan_enable_inverted

.PHONY: check-floorplan check-slvt check-bank-groups check-clocks check-faults

# Hold buffers by kind, and the clock gates whose registers take most of them, at the fast corner
HOLD_DB     ?= $(RESULTS)/6_final.odb
HOLD_SPEF   ?=
HOLD_REPORT ?= $(REPORTS)/hold_buffers.txt

.PHONY: report-hold-buffers
report-hold-buffers:
	ODB=$(HOLD_DB) $(if $(HOLD_SPEF),SPEF=$(HOLD_SPEF)) OUTPUT=$(HOLD_REPORT) LAYER_PARASITICS_FILE=tools/parasitics.tcl \
	  FLOW_HOME=$(FLOW_HOME) $(layout_script) scripts/hold_buffers.tcl

# These rules don't depend on the layout steps, so that a damaged copy is checked as it is.
check-floorplan:
	DEF=$(CHECK_DEF) START_DEF=$(CHECK_START) SCAN_ORDER=$(CHECK_ORDER) $(if $(CHAIN_SPREAD),CHAIN_SPREAD=$(CHAIN_SPREAD)) \
	  $(check_layout) scripts/check_floorplan.tcl

check-slvt:
	python3 scripts/slvt_share.py $(CHECK_SLVT)

check-bank-groups:
	@mkdir -p build/checks
	DEF=$(CHECK_DEF) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) OUTPUT=build/checks/bank_groups$(CHECK_TAG).rst \
	  $(check_layout) scripts/bank_groups.tcl

# Clock tree at the slow and the fast corner, each in a session of its own
CLOCK_DEF  ?= $(RESULTS)/6_final.def
CLOCK_SPEF ?= $(RESULTS)/6_final.spef

check-clocks:
	@mkdir -p build/checks
	for corner in SS FF; do \
	  DEF=$(CLOCK_DEF) SPEF=$(subst CORNER,$$corner,$(CLOCK_SPEF)) CORNER=$$corner \
	    OUTPUT=build/checks/clocks$(CHECK_TAG)_$$corner.txt \
	    $(check_layout) scripts/clock_report.tcl || exit 1; \
	done

check-faults:
	@for fault in $(FAULTS); do FLOW_HOME=$(FLOW_HOME) python3 tests/faults/$$fault.py || exit 1; done

# Continuous integration
# The function checks and the layout run on release 1.4, the block's current implementation. The
# layout goes through detailed routing, and sign-off then holds the routed block to its constraints,
# macros, grid, wiring and slack; a miss fails unless signoff/pending lists it. Releases 1.0 to 1.3
# rebuild in make signoff alone, and CI proves instead that their inputs are those of their records.
# The function checks of 1.0 and 1.1, and the pair-skew check's failing case on the 1.0 tree, are
# part of make signoff too.
SIGNOFF     ?= signoff
CONFIG       = signoff/cedar_emt.toml
SIGNOFF_OUT  = build/signoff
ROUTED_DEF   = $(RESULTS)/6_final.def
ROUTED_ORDER = $(RESULTS)/scan_chains_cts.txt

.PHONY: ci ci-function ci-layout signoff

# The flow's own make runs several steps in one call, which race under a parallel make.
.NOTPARALLEL:

ci:
	$(MAKE) ci-function
	$(MAKE) ci-layout

ci-function:
	$(MAKE) sources-1.4
	$(SIGNOFF) run $(CONFIG_1_4) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function
	$(MAKE) xcheck-1.4

ci-layout:
	$(MAKE) final-1.4
	$(MAKE) equivalence-1.4
	$(SIGNOFF) run $(CONFIG_1_4) --early $(RESULTS_1_4)/3_place.odb.def --out $(SIGNOFF_OUT)/ci-early
	$(MAKE) check-floorplan CHECK_DEF=$(RESULTS_1_4)/3_place.odb.def CHECK_START=$(RESULTS_1_4)/2_floorplan.odb.def \
	  CHECK_ORDER=$(RESULTS_1_4)/scan_chains.txt
	$(MAKE) check-floorplan CHECK_DEF=$(ROUTED_DEF_1_4) CHECK_START=$(RESULTS_1_4)/2_floorplan.odb.def \
	  CHECK_ORDER=$(ORDER_1_4) CHAIN_SPREAD=1
	$(MAKE) check-bank-groups CHECK_DEF=$(ROUTED_DEF_1_4) CHECK_TAG=_1_4 SDC=$(SDC_1_4)
	$(MAKE) check-slvt CHECK_SLVT=$(ROUTED_DEF_1_4)
	$(MAKE) check-clocks CLOCK_DEF=$(ROUTED_DEF_1_4) CLOCK_SPEF=$(RESULTS_1_4)/6_final.spef CHECK_TAG=_1_4 SDC=$(SDC_1_4)
	$(MAKE) check-pair-skew-1.4
	$(MAKE) scan-shift SCAN_DEF=$(ROUTED_DEF_1_4) SCAN_ORDER=$(ORDER_1_4) SCAN_BUILD=$(SCAN_BUILD_1_4)
	$(MAKE) equivalence-layout-1.4
	$(SIGNOFF) run $(CONFIG_1_4) --only constrained,sdc,exceptions,macros,grid,routing,slack \
	  --out $(SIGNOFF_OUT)/ci-layout

# Sign-off from a clean checkout: every check of 1.0, of the release 1.1 ECO and of releases 1.2 to
# 1.4, each followed by the project's own checks and its hand-off views
signoff:
	$(MAKE) check-release-inputs check-release-inputs-bad
	python3 model/make_vectors.py --check
	$(MAKE) final
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/cedar_emt
	$(MAKE) xcheck xcheck-bad check-floorplan
	$(MAKE) check-slvt CHECK_SLVT=$(ROUTED_DEF)
	$(MAKE) check-bank-groups CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(SIGNOFF_OUT)/cedar_emt/parasitics/SS.spef
	$(MAKE) check-clocks CLOCK_SPEF=$(SIGNOFF_OUT)/cedar_emt/parasitics/CORNER.spef
	$(MAKE) scan-shift equivalence-layout SCAN_DEF=$(ROUTED_DEF) SCAN_ORDER=$(ROUTED_ORDER)
	$(MAKE) handoff-1.0
	$(MAKE) eco-signoff
	$(MAKE) handoff-1.1
	$(MAKE) signoff-1.2
	$(MAKE) handoff-1.2
	$(MAKE) signoff-1.3
	$(MAKE) handoff-1.3
	$(MAKE) signoff-1.4
	$(MAKE) handoff handoff-check
