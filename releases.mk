# Inputs of the builds of each release and the earlier ones, held to their records

RELEASE_INPUTS      = releases/inputs_1_0_1_1.txt
RELEASE_INPUTS_1_2  = releases/inputs_1_2.txt
RELEASE_INPUTS_1_3  = releases/inputs_1_3.txt
RELEASE_INPUTS_TEST ?= build/release-inputs-test
RELEASE_TREE        = $(RELEASE_INPUTS_TEST)/tree
release_inputs      = python3 scripts/release_inputs.py --check

.PHONY: check-release-inputs check-release-inputs-bad

check-release-inputs:
	$(release_inputs) $(RELEASE_INPUTS)
	$(release_inputs) $(RELEASE_INPUTS_1_2)
	$(release_inputs) $(RELEASE_INPUTS_1_3)

# $(call release_inputs_differ,RECORD,LOG)
# Only exit 1 counts as a catch, because exit 2 is a check that could not run.
release_inputs_differ = $(release_inputs) $(1) --root $(RELEASE_TREE) > $(2); status=$$?; cat $(2); \
  test $$status -eq 1 || { echo "check-release-inputs-bad: exit $$status, expected 1"; exit 1; }

# A copy of the committed tree must pass every record with a rule and a flow file of a later
# release added, a line added to the bench's README (a document that no build reads), and the
# first files of a release after 1.4: its flow folder, make file and include line, a step of make
# signoff, pending rows of 1.4 and a 1.4 sign-off figure. A comment appended to flow/1_3/grid.tcl
# must then fail the 1.3 record on that file alone and leave the others passing. A comment appended
# to flow/1_2/cts.tcl must fail the 1.2 record on that file alone and leave the 1.0 and 1.1 one
# passing. A comment appended to flow/pdn.tcl must fail the 1.0 and 1.1 record on that file alone,
# and a new default thread count in the Makefile must fail it on the recipes.
check-release-inputs-bad:
	rm -rf $(RELEASE_INPUTS_TEST) && mkdir -p $(RELEASE_TREE)
	git archive HEAD | tar -x -C $(RELEASE_TREE)
	printf '\nrelease-trial:\n\t@echo trial\n' >> $(RELEASE_TREE)/Makefile
	mkdir -p $(RELEASE_TREE)/flow/trial && touch $(RELEASE_TREE)/flow/trial/config.mk
	echo 'Trial line.' >> $(RELEASE_TREE)/tb/README.rst
	mkdir -p $(RELEASE_TREE)/flow/1_5
	echo 'include $$(FLOW_DIR)/1_4/config.mk' > $(RELEASE_TREE)/flow/1_5/config.mk
	printf 'RESULTS_1_5 = $$(FLOW_BUILD)/results/asap7/cedar_emt/1_5\n\nfinal-1.5: synth-1.4\n' \
	  > $(RELEASE_TREE)/release_1_5.mk
	printf '\t@echo trial\n' >> $(RELEASE_TREE)/release_1_5.mk
	echo 'include release_1_5.mk' >> $(RELEASE_TREE)/Makefile
	printf '\t$$(MAKE) final-1.5\n' >> $(RELEASE_TREE)/checks.mk
	printf 'cedar_emt_1_4_ir_drop  trial row\ncedar_emt_1_4:goals:cell_area_um2  trial row\n' \
	  >> $(RELEASE_TREE)/signoff/pending
	echo 'cedar_emt_1_4,cell_area_um2,11000.0' >> $(RELEASE_TREE)/runs/signoff.csv
	$(release_inputs) $(RELEASE_INPUTS) --root $(RELEASE_TREE)
	$(release_inputs) $(RELEASE_INPUTS_1_2) --root $(RELEASE_TREE)
	$(release_inputs) $(RELEASE_INPUTS_1_3) --root $(RELEASE_TREE)
	echo '# trial' >> $(RELEASE_TREE)/flow/1_3/grid.tcl
	@$(call release_inputs_differ,$(RELEASE_INPUTS_1_3),$(RELEASE_INPUTS_TEST)/grid.log)
	grep -qx 'release inputs: changed flow/1_3/grid.tcl' $(RELEASE_INPUTS_TEST)/grid.log
	grep -q '^release inputs: 1 difference from ' $(RELEASE_INPUTS_TEST)/grid.log
	$(release_inputs) $(RELEASE_INPUTS_1_2) --root $(RELEASE_TREE)
	$(release_inputs) $(RELEASE_INPUTS) --root $(RELEASE_TREE)
	echo '# trial' >> $(RELEASE_TREE)/flow/1_2/cts.tcl
	@$(call release_inputs_differ,$(RELEASE_INPUTS_1_2),$(RELEASE_INPUTS_TEST)/cts.log)
	grep -qx 'release inputs: changed flow/1_2/cts.tcl' $(RELEASE_INPUTS_TEST)/cts.log
	grep -q '^release inputs: 1 difference from ' $(RELEASE_INPUTS_TEST)/cts.log
	$(release_inputs) $(RELEASE_INPUTS) --root $(RELEASE_TREE)
	echo '# trial' >> $(RELEASE_TREE)/flow/pdn.tcl
	@$(call release_inputs_differ,$(RELEASE_INPUTS),$(RELEASE_INPUTS_TEST)/pdn.log)
	grep -qx 'release inputs: changed flow/pdn.tcl' $(RELEASE_INPUTS_TEST)/pdn.log
	test $$(grep -c '^release inputs: \(changed\|missing\|added\) ' $(RELEASE_INPUTS_TEST)/pdn.log) -eq 1
	sed -i 's/^THREADS   ?= 8$$/THREADS   ?= 16/' $(RELEASE_TREE)/Makefile
	grep -q '^THREADS   ?= 16$$' $(RELEASE_TREE)/Makefile
	@$(call release_inputs_differ,$(RELEASE_INPUTS),$(RELEASE_INPUTS_TEST)/threads.log)
	grep -qx 'release inputs: changed recipe of make final' $(RELEASE_INPUTS_TEST)/threads.log
	grep -qx 'release inputs: changed recipe of make eco-synth' $(RELEASE_INPUTS_TEST)/threads.log

# Run ahead of the function checks in continuous integration
ci-function: check-release-inputs check-release-inputs-bad
