# Grebe metal-only fix of release 1.6


ECO_DIR := $(BUILD)/change

# Synthesis of the patched copy, with the base's settings
$(ECO_DIR)/synth/$(TOP).v: $(CHANGE_TREE)/design.json tools/synth.tcl tools/tools.mk $(FLOW_CONFIG) flow/config.mk \
		constraints/grebe_func.sdc
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(addprefix $(CHANGE_TREE)/,$(RTL))" SYNTH_SDC=constraints/grebe_func.sdc \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_CORE_PERIOD_PS=$(SYNTH_CORE_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/stages SYNTH_NETLIST=$@ \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
change-synth: $(ECO_DIR)/synth/$(TOP).v
.PHONY: change-synth

# The hand-mapped patch, checked against the new netlist on random words
$(ECO_DIR)/hand/edits.tsv: eco/error_stopped.$(VARIANT).tsv $(ECO_DIR)/base.ok $(ECO_DIR)/synth/$(TOP).v \
		scripts/eco_hand.py scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_hand.py --patch $< --base $(FINAL)/$(TOP).v --new $(ECO_DIR)/synth/$(TOP).v \
		--liberty $(SYNTH_LIB_FILES) --out $(@D) 2>&1 | tee $(@D)/hand.log

# The hand patch's check, seen to fail on two planted bad patches of each
# build: the read term on the inverted copy of bit 5's read data, and the
# set term's hold taken from the wrong net. Each must fail on its re-driven
# input's comparison with the new netlist.
HAND_FAULTS_grebe := 's/^gate spare_c25_nand2_3 A=_047788_/gate spare_c25_nand2_3 A=_047789_/' \
	's/^\(gate spare_c25_oai22_0 .*\) B2=_053584_/\1 B2=_009228_/'
HAND_FAULTS_grebe_stack6 := 's/^gate spare_c29_nand2_1 A=_046156_/gate spare_c29_nand2_1 A=_046157_/' \
	's/^\(gate spare_c29_ao22_0 .*\) B2=_025078_/\1 B2=_019077_/'
change-hand-test: $(ECO_DIR)/hand/edits.tsv
	number=0; for fault in $(HAND_FAULTS_$(VARIANT)); do \
		number=$$((number + 1)); folder=$(ECO_DIR)/hand_test/$$number; mkdir -p $$folder; \
		sed "$$fault" eco/error_stopped.$(VARIANT).tsv > $$folder/patch.tsv; \
		if cmp -s eco/error_stopped.$(VARIANT).tsv $$folder/patch.tsv; then \
			echo "change-hand-test: planted fault $$number changes nothing"; exit 1; fi; \
		if python3 scripts/eco_hand.py --patch $$folder/patch.tsv --base $(FINAL)/$(TOP).v \
			--new $(ECO_DIR)/synth/$(TOP).v --liberty $(SYNTH_LIB_FILES) --out $$folder > $$folder/hand.log 2>&1; then \
			echo "change-hand-test: planted fault $$number passed"; exit 1; fi; \
		grep -q '/D differs from the new netlist on' $$folder/hand.log || \
			{ echo "change-hand-test: planted fault $$number failed for another reason"; tail -3 $$folder/hand.log; exit 1; }; \
		echo "change-hand-test: planted fault $$number: $$(tail -1 $$folder/hand.log)"; \
	done; \
	echo "change-hand-test: $$number planted faults failed"
.PHONY: change-hand-test

# Setup at SS and hold at FF of the new endpoints and the tapped nets, on
# placement estimates before and after the edits, in both modes
$(ECO_DIR)/hand/estimate_%.tsv: $(ECO_DIR)/hand/edits.tsv scripts/eco_estimate.tcl constraints/grebe_%.sdc
	env -u SCAN_EN_FREE SLOW_LIBS="$(SYNTH_LIB_FILES)" FAST_LIBS="$(LIB_FILES_FF)" LAYER_RC=flow/layer_rc.tcl \
		ESTIMATE_ODB=$(FINAL)/$(TOP).odb ESTIMATE_SDC=constraints/grebe_$*.sdc ESTIMATE_EDITS=$< ESTIMATE_TABLE=$@ \
		$(LAYOUT) scripts/eco_estimate.tcl 2>&1 | tee $(@D)/estimate_$*.log
change-estimate: $(ECO_DIR)/hand/estimate_func.tsv $(ECO_DIR)/hand/estimate_shift.tsv
	column -t -s $$'\t' $(ECO_DIR)/hand/estimate_func.tsv
	column -t -s $$'\t' $(ECO_DIR)/hand/estimate_shift.tsv
.PHONY: change-estimate

# The rebuilt base must be release 1.5's layout, byte for byte
$(ECO_DIR)/base.ok: $(FINAL)/$(TOP).gds eco/base.sha256
	mkdir -p $(@D)
	grep ' $(VARIANT)/final/' eco/base.sha256 > $(@D)/base.sha256
	test -s $(@D)/base.sha256
	cd $(dir $(BUILD)) && sha256sum --check $(CURDIR)/$(@D)/base.sha256
	touch $@

# Held wires: every net that the fix does not touch keeps its wiring as
# special wiring in a scratch layout, the router joins only the new pins on
# M2 to M4, and its wires are spliced into the base DEF with the stubs that
# the fix cuts taken off (held_route in the Makefile)
HELD := $(ECO_DIR)/held
$(FINAL)/$(TOP).def: $(FINAL)/$(TOP).gds ;
$(eval $(call held_route,$(HELD),$(FINAL)/$(TOP).def,$(ECO_DIR)/hand/edits.tsv))
change-held: $(HELD)/$(TOP).def
.PHONY: change-held

# The ECO layout: the patched DEF as a database, then the flow's last
# stage and the GDS, as for the base
ECO_RESULTS = $(call flow_results,$(ECO_DIR),$(TOP))
$(ECO_DIR)/layout/$(TOP).odb: $(HELD)/$(TOP).def flow/held_load.tcl
	mkdir -p $(@D)
	LOAD_LEFS="$(LAYOUT_LEF_FILES)" LOAD_DEF=$< LOAD_ODB=$@ $(LAYOUT) flow/held_load.tcl 2>&1 | tee $(@D)/load.log
$(ECO_DIR)/final/$(TOP).gds: $(ECO_DIR)/layout/$(TOP).odb scripts/gds_dates.py
	mkdir -p $(@D) $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(BUILD)/eco/$(TOP).sdc $(ECO_RESULTS)/5_route.sdc
	$(call flow_run,$(ECO_DIR),$(TOP),$(FLOW_CONFIG)) do-finish do-gds
	for suffix in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$suffix $(@D)/$(TOP).$$suffix; done
	python3 scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds $@

# Each net whose wiring the fix changed, layer by layer against the base;
# it fails on a change above M4 or on a net that the fix does not touch
$(ECO_DIR)/final/compare.txt: $(ECO_DIR)/final/$(TOP).gds scripts/eco_held.py
	python3 scripts/eco_held.py compare --base $(FINAL)/$(TOP).def --eco $(ECO_DIR)/final/$(TOP).def \
		--lef $(LAYOUT_LEF_FILES) --top $(HELD_TOP_LAYER) --plan $(HELD)/plan.json > $@.tmp 2>&1 \
		|| { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

change: $(ECO_DIR)/final/$(TOP).gds $(ECO_DIR)/final/compare.txt
.PHONY: change

# Sign-off of the ECO layout in the patched copy, whose RTL, cases and bench
# list carry the change, then the own checks on the ECO layout.
# SIGNOFF_ARGS=--record also writes the run's figures to runs/signoff.csv.
ECO_SIGNOFF_CONFIG := $(basename $(SIGNOFF_CONFIG))_eco.toml
ECO_SIGNOFF_OUT := build/signoff/$(basename $(notdir $(ECO_SIGNOFF_CONFIG)))
ECO_OWN := $(BUILD)/own_change
signoff-change:
	verdict=0; \
	for variant in $(VARIANTS); do \
		echo "signoff-change: $$variant"; \
		$(MAKE) --no-print-directory VARIANT=$$variant signoff-change-variant || verdict=1; \
	done; \
	exit $$verdict
signoff-change-variant: $(ECO_DIR)/final/$(TOP).gds $(ECO_DIR)/final/compare.txt $(CHANGE_TREE)/design.json
	mkdir -p $(CHANGE_TREE)/runs
	cp runs/signoff.csv $(CHANGE_TREE)/runs/signoff.csv
	ln -sfn $(CURDIR)/build $(CHANGE_TREE)/build
	(cd $(CHANGE_TREE) && env -u SCAN_EN_FREE signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) \
		--out $(CURDIR)/$(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)); verdict=$$?; \
	rm $(CHANGE_TREE)/build; \
	case "$(SIGNOFF_ARGS)" in *--record*) cp $(CHANGE_TREE)/runs/signoff.csv runs/signoff.csv;; esac; \
	$(MAKE) -k own-checks OWN_STAGE=change/final OWN=$(ECO_OWN) || verdict=1; \
	exit $$verdict
.PHONY: signoff-change signoff-change-variant

# Hand-off views of the ECO layout and their checks, beside the base's
change_views = $(MAKE) --no-print-directory HANDOFF=$(ECO_DIR)/final VIEWS=$(ECO_DIR)/views \
	EXTRACTED=$(ECO_DIR)/extract/$(TOP).spef VIEWS_REPORT=$(ECO_SIGNOFF_OUT)/report.json \
	HANDOFF_OWN=$(ECO_OWN) HANDOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json OWN=$(ECO_OWN)
change-views:
	$(change_views) views views-check
.PHONY: change-views

# Setup at SS and hold at FF through every spare cell that the fix took
# into use, on the layout, parasitics and libraries of the ECO layout's
# sign-off run
eco_signoff_libs = $(foreach lib,$(1),$(if $(wildcard $(ECO_SIGNOFF_OUT)/liberty$(lib)),$(ECO_SIGNOFF_OUT)/liberty$(lib),$(lib)))
change-paths: $(ECO_SIGNOFF_OUT)/report.json scripts/eco_paths.tcl scripts/eco_clock_branch.tcl
	for check in max min; do \
		if [ $$check = max ]; then libs="$(call eco_signoff_libs,$(SYNTH_LIB_FILES))"; corner=SS; \
		else libs="$(call eco_signoff_libs,$(LIB_FILES_FF))"; corner=FF; fi; \
		env -u SCAN_EN_FREE PATH_LIBS="$$libs" PATH_ODB=$(ECO_SIGNOFF_OUT)/layout/final.odb \
			PATH_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef PATH_SDC=constraints/grebe_func.sdc \
			PATH_EDITS=$(ECO_DIR)/hand/edits.tsv PATH_CHECK=$$check PATH_TABLE=$(ECO_DIR)/paths_$$check.txt \
			openroad -threads $(THREADS) -no_init -exit scripts/eco_paths.tcl || exit 1; \
		env -u SCAN_EN_FREE BRANCH_LIBS="$$libs" BRANCH_ODB=$(ECO_SIGNOFF_OUT)/layout/final.odb \
			BRANCH_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef BRANCH_SDC=constraints/grebe_func.sdc \
			BRANCH_PLAN=$(HELD)/plan.json BRANCH_CHECK=$$check BRANCH_TABLE=$(ECO_DIR)/clock_branch_$$check.txt \
			openroad -threads $(THREADS) -no_init -exit scripts/eco_clock_branch.tcl || exit 1; \
	done
.PHONY: change-paths

# Slack through every net that the fix taps and at every input that it
# drives, in both modes, on the base's and the ECO layout's sign-off runs
BASE_SIGNOFF_OUT := $(SIGNOFF_OUT)
change-taps: $(ECO_SIGNOFF_OUT)/report.json scripts/eco_taps.tcl scripts/eco_taps_table.py
	for layout in base eco; do \
		if [ $$layout = base ]; then out=$(BASE_SIGNOFF_OUT); else out=$(ECO_SIGNOFF_OUT); fi; \
		for mode in func shift; do for check in max min; do \
			if [ $$check = max ]; then libs="$(call eco_signoff_libs,$(SYNTH_LIB_FILES))"; corner=SS; \
			else libs="$(call eco_signoff_libs,$(LIB_FILES_FF))"; corner=FF; fi; \
			env -u SCAN_EN_FREE TAPS_LIBS="$$libs" TAPS_ODB=$$out/layout/final.odb TAPS_SPEF=$$out/parasitics/$$corner.spef \
				TAPS_SDC=constraints/grebe_$$mode.sdc TAPS_EDITS=$(ECO_DIR)/hand/edits.tsv TAPS_CHECK=$$check \
				TAPS_TABLE=$(ECO_DIR)/taps_$${layout}_$${mode}_$$check.tsv \
				openroad -threads $(THREADS) -no_init -exit scripts/eco_taps.tcl || exit 1; \
		done; done; \
	done
	python3 scripts/eco_taps_table.py \
		"base func SS" $(ECO_DIR)/taps_base_func_max.tsv "ECO func SS" $(ECO_DIR)/taps_eco_func_max.tsv \
		"base func FF" $(ECO_DIR)/taps_base_func_min.tsv "ECO func FF" $(ECO_DIR)/taps_eco_func_min.tsv \
		"base shift FF" $(ECO_DIR)/taps_base_shift_min.tsv "ECO shift FF" $(ECO_DIR)/taps_eco_shift_min.tsv \
		| tee $(ECO_DIR)/taps.tsv | column -t -s $$'\t'
.PHONY: change-taps

# Copy the fix's tables of one build into runs/eco_2/, each with a first
# line that names the target and script that wrote it: the patch check, the
# placement estimates, the net-by-net comparison, the paths through the
# spares, the clock branch and the tapped nets' slacks
ECO_RECORD := runs/eco_2
ECO_RECORD_FILES := hand/hand.log:hand.txt hand/estimate_func.tsv:estimate_func.tsv \
	hand/estimate_shift.tsv:estimate_shift.tsv final/compare.txt:compare.txt paths_max.txt:paths_max.txt \
	paths_min.txt:paths_min.txt clock_branch_max.txt:clock_branch_max.txt clock_branch_min.txt:clock_branch_min.txt \
	taps.tsv:taps.tsv
ECO_RECORD_MAKERS := hand.txt:'change (scripts/eco_hand.py)' estimate_func.tsv:'change-estimate (scripts/eco_estimate.tcl)' \
	estimate_shift.tsv:'change-estimate (scripts/eco_estimate.tcl)' compare.txt:'change (scripts/eco_held.py compare)' \
	paths_max.txt:'change-paths (scripts/eco_paths.tcl)' paths_min.txt:'change-paths (scripts/eco_paths.tcl)' \
	clock_branch_max.txt:'change-paths (scripts/eco_clock_branch.tcl)' \
	clock_branch_min.txt:'change-paths (scripts/eco_clock_branch.tcl)' taps.tsv:'change-taps (scripts/eco_taps.tcl, scripts/eco_taps_table.py)'
change-record:
	mkdir -p $(ECO_RECORD)
	for pair in $(ECO_RECORD_FILES); do \
		source=$(ECO_DIR)/$${pair%%:*}; name=$${pair##*:}; \
		test -s $$source || { echo "change-record: $$source is missing or empty"; exit 1; }; \
		maker=""; for entry in $(ECO_RECORD_MAKERS); do \
			case "$$entry" in "$$name:"*) maker=$${entry#*:};; esac; done; \
		{ echo "# Generated by make VARIANT=$(VARIANT) $$maker from $$source; do not edit"; cat $$source; } \
			> $(ECO_RECORD)/$(VARIANT)_$$name; \
	done
	echo "change-record: wrote $(words $(ECO_RECORD_FILES)) tables of $(VARIANT) to $(ECO_RECORD)"
.PHONY: change-record

# Picture of the fix's spare cluster on the ECO layout, with the nets that
# the comparison found changed drawn alone and the layers above M4 hidden
change-picture: runs/eco_2/$(VARIANT)_cluster.png
runs/eco_2/$(VARIANT)_cluster.png: $(ECO_DIR)/final/$(TOP).def $(ECO_DIR)/final/compare.txt $(ECO_DIR)/hand/edits.tsv flow/eco_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(ECO_DIR)/final/$(TOP).def PICTURE=$@ LEF_FILES="$(LAYOUT_LEF_FILES)" PICTURE_WIDTH=900 PICTURE_MARGIN_UM=8 \
		PICTURE_NETS="$$(sed -n 's/^net \([^ ]*\) .*/\1/p' $(ECO_DIR)/final/compare.txt | grep -v '_low_')" \
		PICTURE_SPARES="$$(awk -F '\t' '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(ECO_DIR)/hand/edits.tsv | sort -u)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_picture.tcl
.PHONY: change-picture
