# Grebe metal-only fix of release 1.6

CHANGE_TREE ?= build/change/tree
CHANGE := $(BUILD)/change

# Synthesis of the patched copy, with the base's settings
$(CHANGE)/synth/$(TOP).v: $(addprefix $(CHANGE_TREE)/,$(RTL)) tools/synth.tcl tools/tools.mk $(FLOW_CONFIG) flow/config.mk \
		constraints/grebe_func.sdc
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(addprefix $(CHANGE_TREE)/,$(RTL))" SYNTH_SDC=constraints/grebe_func.sdc \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_CORE_PERIOD_PS=$(SYNTH_CORE_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/stages SYNTH_NETLIST=$@ \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
change-synth: $(CHANGE)/synth/$(TOP).v
.PHONY: change-synth

# The hand-mapped patch, checked against the new netlist on random words
$(CHANGE)/hand/edits.tsv: eco/error_stopped.$(VARIANT).tsv $(FINAL)/$(TOP).gds $(CHANGE)/synth/$(TOP).v scripts/eco_hand.py \
		scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_hand.py --patch $< --base $(FINAL)/$(TOP).v --new $(CHANGE)/synth/$(TOP).v \
		--liberty $(SYNTH_LIB_FILES) --out $(@D) 2>&1 | tee $(@D)/hand.log

# Setup at SS and hold at FF of the new endpoints and the tapped nets, on
# placement estimates before and after the edits, in both modes
$(CHANGE)/hand/estimate_%.tsv: $(CHANGE)/hand/edits.tsv scripts/eco_estimate.tcl constraints/grebe_%.sdc
	env -u SCAN_EN_FREE SLOW_LIBS="$(SYNTH_LIB_FILES)" FAST_LIBS="$(LIB_FILES_FF)" LAYER_RC=flow/layer_rc.tcl \
		ESTIMATE_ODB=$(FINAL)/$(TOP).odb ESTIMATE_SDC=constraints/grebe_$*.sdc ESTIMATE_EDITS=$< ESTIMATE_TABLE=$@ \
		$(LAYOUT) scripts/eco_estimate.tcl 2>&1 | tee $(@D)/estimate_$*.log
change-estimate: $(CHANGE)/hand/estimate_func.tsv $(CHANGE)/hand/estimate_shift.tsv
	column -t -s $$'\t' $(CHANGE)/hand/estimate_func.tsv
	column -t -s $$'\t' $(CHANGE)/hand/estimate_shift.tsv
.PHONY: change-estimate
