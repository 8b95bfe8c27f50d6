# Release 1.6 change on a copy of the tree

# The tree keeps release 1.5's RTL, cases and layouts. The patch carries
# STATUS.error_stopped into one copy that both builds share.
CHANGE := build/change
CHANGE_TREE := $(CHANGE)/tree
CHANGE_PATCH := eco/error_stopped.patch
CHANGE_DESIGNS := design.json designs/grebe_stack6.json
CHANGE_SOURCES := $(CHANGE_DESIGNS) $(wildcard flow/config.mk flow/grebe_stack6.mk rtl/*.sv model/*.py \
	tests/gen_cases.py tests/unit/* tests/own/* tests/smoke/icg_model.sv tb/*.sv tb/models/* tb/pending \
	signoff/*.toml signoff/pending constraints/*.sdc doc/*.rst)
CHANGE_LOCKED_CASES := $(wildcard tests/cases/*.hex tests/cases/stack6/*.hex)

# Copy the sources, patch them and make every case afresh. No case file is
# copied, so that a locked case that the patched generator no longer makes
# fails the comparison instead of passing as a stale copy.
$(CHANGE_TREE)/design.json: $(CHANGE_PATCH) $(CHANGE_SOURCES) $(CHANGE_LOCKED_CASES) eco/change.mk
	rm -rf $(CHANGE_TREE)
	mkdir -p $(CHANGE_TREE)
	cp --parents $(CHANGE_SOURCES) $(CHANGE_TREE)/
	cd $(CHANGE_TREE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(CHANGE_PATCH)
	cd $(CHANGE_TREE) && python3 tests/gen_cases.py
	for case in $(CHANGE_LOCKED_CASES); do \
		cmp $$case $(CHANGE_TREE)/$$case || { echo "change: $$case differs in the copy"; exit 1; }; \
	done
	echo "change: all $(words $(CHANGE_LOCKED_CASES)) locked case files regenerate byte for byte in the copy," \
		"which has $$(ls $(CHANGE_TREE)/tests/cases/*.in.hex | wc -l) cases of the four-level block" \
		"and $$(ls $(CHANGE_TREE)/tests/cases/stack6/*.in.hex | wc -l) of the derivative"
	touch $@

change-tree: $(CHANGE_TREE)/design.json
.PHONY: change-tree

# Defines of a design description, which the patch leaves as they are
design_defines = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(1))

# Run one build's new case from the copy's bench list in the four-state simulator
# $(1) design description
define change_case
	cd $(CHANGE_TREE) && run=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		print([run for run in design["bench"]["plusargs"] if "error_stopped" in run][0], \
		"+period_ns=%s" % design["clocks"][0]["period_ns"])' $(1)) && \
	log=$(CURDIR)/$(CHANGE)/fourstate/$(basename $(notdir $(1))).log && \
	echo "change-check: $(1): $$run" && \
	{ $(FOUR_STATE_SIM) -f $(CURDIR)/$(CHANGE)/fourstate/files.f $(call sim_defines,$(call design_defines,$(1))) \
		--top grebe_tb --timescale 1ns/1ps $$run > $$log 2>&1 || { tail -20 $$log; exit 1; }; } && \
	{ tail -1 $$log | grep -qx 'BENCH PASS' || { echo "change-check: no BENCH PASS in $$log"; exit 1; }; }

endef

# The copy's model self-test and cases, the register unit test with its
# planted faults, and the new case of each build
change-check: $(CHANGE_TREE)/design.json
	cd $(CHANGE_TREE) && python3 model/test_model.py && python3 tests/gen_cases.py --check
	cd $(CHANGE_TREE) && VERILATE="$(VERILATE)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" UNIT_BUILD=$(CURDIR)/$(CHANGE)/unit \
		tests/unit/run_unit.sh regs
	mkdir -p $(CHANGE)/fourstate
	printf '%s\n' $(BENCH_FILES) > $(CHANGE)/fourstate/files.f
	$(foreach design,$(CHANGE_DESIGNS),$(call change_case,$(design)))
	echo "change-check: passed"
.PHONY: change-check
