# Inputs of the release 1.0 and 1.1 builds, held to their record

RELEASE_INPUTS      = releases/inputs_1_0_1_1.txt
RELEASE_INPUTS_TEST ?= build/release-inputs-test
RELEASE_TREE        = $(RELEASE_INPUTS_TEST)/tree
release_inputs      = python3 scripts/release_inputs.py --check $(RELEASE_INPUTS)

.PHONY: check-release-inputs check-release-inputs-bad

check-release-inputs:
	$(release_inputs)

# $(call release_inputs_differ,LOG)
# Only exit 1 counts as a catch, because exit 2 is a check that could not run.
release_inputs_differ = $(release_inputs) --root $(RELEASE_TREE) > $(1); status=$$?; cat $(1); \
  test $$status -eq 1 || { echo "check-release-inputs-bad: exit $$status, expected 1"; exit 1; }

# A copy of the committed tree must pass with a rule and a flow file of a later release added and a
# line added to the bench's README (a document that no build reads), fail
# on flow/pdn.tcl alone once a comment is appended to it, and fail on the recipes once the default
# thread count of the Makefile changes.
check-release-inputs-bad:
	rm -rf $(RELEASE_INPUTS_TEST) && mkdir -p $(RELEASE_TREE)
	git archive HEAD | tar -x -C $(RELEASE_TREE)
	printf '\nrelease-trial:\n\t@echo trial\n' >> $(RELEASE_TREE)/Makefile
	mkdir -p $(RELEASE_TREE)/flow/trial && touch $(RELEASE_TREE)/flow/trial/config.mk
	echo 'Trial line.' >> $(RELEASE_TREE)/tb/README.rst
	$(release_inputs) --root $(RELEASE_TREE)
	echo '# trial' >> $(RELEASE_TREE)/flow/pdn.tcl
	@$(call release_inputs_differ,$(RELEASE_INPUTS_TEST)/pdn.log)
	grep -qx 'release inputs: changed flow/pdn.tcl' $(RELEASE_INPUTS_TEST)/pdn.log
	test $$(grep -c '^release inputs: \(changed\|missing\|added\) ' $(RELEASE_INPUTS_TEST)/pdn.log) -eq 1
	sed -i 's/^THREADS   ?= 8$$/THREADS   ?= 16/' $(RELEASE_TREE)/Makefile
	grep -q '^THREADS   ?= 16$$' $(RELEASE_TREE)/Makefile
	@$(call release_inputs_differ,$(RELEASE_INPUTS_TEST)/threads.log)
	grep -qx 'release inputs: changed recipe of make final' $(RELEASE_INPUTS_TEST)/threads.log
	grep -qx 'release inputs: changed recipe of make eco-synth' $(RELEASE_INPUTS_TEST)/threads.log

# Run ahead of the function checks in continuous integration
ci-function: check-release-inputs check-release-inputs-bad
