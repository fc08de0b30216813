# Reports on a routed block: hold cells by the path that they pad, and power by group

.PHONY: report-hold-groups report-hold-groups-bad report-power-groups

# A database (.odb) or a DEF, with the functional SDC
HOLD_GROUPS_DB     ?= $(RESULTS)/6_final.odb
HOLD_GROUPS_SDC    ?= constraints/func.sdc
HOLD_GROUPS_REPORT ?= $(REPORTS)/hold_groups.txt
layout_input = $(if $(filter %.def,$(1)),DEF,ODB)=$(1)

report-hold-groups:
	@mkdir -p $(dir $(HOLD_GROUPS_REPORT))
	$(call layout_input,$(HOLD_GROUPS_DB)) SDC=$(HOLD_GROUPS_SDC) OUTPUT=$(HOLD_GROUPS_REPORT) \
	  FLOW_HOME=$(FLOW_HOME) $(layout_script) scripts/hold_groups.tcl

# The placed database has no hold cells yet, so the report must fail on it.
HOLD_GROUPS_BAD_LOG ?= $(dir $(HOLD_GROUPS_REPORT))hold_groups_bad.log

report-hold-groups-bad:
	@mkdir -p $(dir $(HOLD_GROUPS_BAD_LOG))
	! ODB=$(RESULTS)/3_place.odb SDC=$(HOLD_GROUPS_SDC) FLOW_HOME=$(FLOW_HOME) $(layout_script) \
	  scripts/hold_groups.tcl > $(HOLD_GROUPS_BAD_LOG) 2>&1
	grep '^ERROR hold_groups: no hold cells (instances named hold<number>) in $(RESULTS)/3_place.odb$$' \
	  $(HOLD_GROUPS_BAD_LOG)

# Power at the typical corner, on the parasitics and workload activity of a sign-off run of the
# same block. For release 1.1: POWER_DB=$(ECO_RESULTS)/6_final.odb POWER_SIGNOFF=$(SIGNOFF_OUT)/cedar_emt_eco
POWER_DB       ?= $(RESULTS)/6_final.odb
POWER_SIGNOFF  ?= $(SIGNOFF_OUT)/cedar_emt
POWER_SPEF     ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_SDC      ?= constraints/func.sdc
POWER_REPORT   ?= $(REPORTS)/power_groups.txt

report-power-groups:
	@mkdir -p $(dir $(POWER_REPORT))
	$(call layout_input,$(POWER_DB)) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) SDC=$(POWER_SDC) \
	  OUTPUT=$(POWER_REPORT) FLOW_HOME=$(FLOW_HOME) $(layout_script) scripts/power_groups.tcl
