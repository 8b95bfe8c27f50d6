# Release 1.6's held-wire route: the make lines that the Makefile holds at
# commit abc18de (tag v1.6), where eco/layout.mk calls held_route for the
# metal-only fix and make held-test tests the route. No make file of this
# tree includes this file, eco/change.mk or eco/layout.mk; they run at
# abc18de and nowhere else.

# Metal-only ECO with the base wires held. Every net that the edits leave as
# it was goes into a scratch layout as special wiring, so that the router
# cannot move it. Only new nets and the taps from an existing pin to the new
# pins are routed, on M2 to M4, and the result is spliced into the base DEF,
# which is then checked and compared net by net with the base.
HELD_BASE ?= $(FINAL)/$(TOP).def
HELD_SIGNAL_LAYERS := $(MIN_ROUTING_LAYER)-M4
HELD_TOP_LAYER := M4
# Clock taps start from a sink's pin, below the flow's clock layers, so that
# a branch into another row never turns on M5
HELD_CLOCK_LAYERS := M2-M4
# The held route runs on a fixed thread count, so that a rerun gives the same wires
HELD_THREADS := 4
held_env = HELD_THREADS=$(HELD_THREADS) HELD_LEFS="$(LAYOUT_LEF_FILES)"

# Check that the router reads every held shape of the scratch layout exactly
# as the base's, which needs each special wire's end extension stated
# $(1) folder, $(2) base DEF, $(3) scratch DEF
held_shapes = $(held_env) HELD_SHAPES_DEF=$(2) HELD_SHAPES_LIST=$(1)/shapes_base.tsv $(LAYOUT) \
	flow/held_shapes.tcl > $(1)/shapes.log 2>&1 && \
	$(held_env) HELD_SHAPES_DEF=$(3) HELD_SHAPES_LIST=$(1)/shapes_scratch.tsv $(LAYOUT) \
	flow/held_shapes.tcl >> $(1)/shapes.log 2>&1 && \
	python3 scripts/eco_held.py shapes --base-shapes $(1)/shapes_base.tsv \
	--scratch-shapes $(1)/shapes_scratch.tsv --plan $(1)/plan.json

# Held route of one set of edits
# $(1) folder, $(2) base DEF, $(3) edits
define held_route
$(1)/scratch.def: $(2) $(3) scripts/eco_held.py $(SRAM_VIEW)
	mkdir -p $(1)
	python3 scripts/eco_held.py scratch --base $(2) --lef $(LAYOUT_LEF_FILES) --edits $(3) \
		--scratch $$@ --plan $(1)/plan.json --clock-nets $(1)/clock_nets.txt | tee $(1)/scratch.log
	$(call held_shapes,$(1),$(2),$$@)
$(1)/routed.def: $(1)/scratch.def flow/held_route.tcl
	$(held_env) HELD_SCRATCH=$$< HELD_CLOCK_NETS=$(1)/clock_nets.txt HELD_SIGNAL_LAYERS=$(HELD_SIGNAL_LAYERS) \
		HELD_CLOCK_LAYERS=$(HELD_CLOCK_LAYERS) HELD_ROUTED=$$@ HELD_DRC_REPORT=$(1)/routed_drc.rpt \
		$(LAYOUT) flow/held_route.tcl 2>&1 | tee $(1)/route.log
$(1)/$(TOP).def: $(1)/routed.def flow/held_check.tcl
	python3 scripts/eco_held.py splice --base $(2) --plan $(1)/plan.json --routed $$< --out $(1)/patched.def \
		| tee $(1)/splice.log
	$(held_env) HELD_PATCHED=$(1)/patched.def HELD_DRC_REPORT=$(1)/patched_drc.rpt \
		$(LAYOUT) flow/held_check.tcl 2>&1 | tee $(1)/check.log
	python3 scripts/eco_held.py compare --base $(2) --eco $(1)/patched.def --lef $(LAYOUT_LEF_FILES) \
		--top $(HELD_TOP_LAYER) --plan $(1)/plan.json | tee $(1)/compare.txt
	mv $(1)/patched.def $$@
endef

# Test of the held route on edits of its own against the four-level base of
# release 1.5: a new net on three spare pins, taps on a signal, a scan, a scan
# enable and a clock leaf net, and two spare tie nets and a scan net cut. The
# shape check must then fail on a scratch layout with one held wire written
# without its end extensions, the route on one with a pruned tie net via put
# back on the new clock pin, the comparison on a copy with an M5 wire added
# to a touched net and on one with a wire of an untouched net moved, and the
# layout check on a copy with a short planted on a new net.
HELD_TEST := $(BUILD)/held_test
$(eval $(call held_route,$(HELD_TEST),$(HELD_BASE),eco/held_test_edits.tsv))
held-test: $(HELD_TEST)/$(TOP).def
	sed '/^    - eco_test_n /,/;$$/s/ ;$$/\n      NEW M5 ( 12600 75708 ) ( * 76188 ) ;/' $< > $(HELD_TEST)/planted_m5.def
	sed '0,/NEW M2 ( 22833 102825 ) ( 23409 \* )/s//NEW M2 ( 22833 102825 ) ( 23445 * )/' $< \
		> $(HELD_TEST)/planted_untouched.def
	sed '/^    - eco_test_n /,/;$$/s/ ;$$/\n      NEW M2 ( 11421 75555 ) ( 11529 * ) ;/' $< > $(HELD_TEST)/planted_short.def
	mkdir -p $(HELD_TEST)/flush
	cp $(HELD_TEST)/plan.json $(HELD_TEST)/flush
	sed 's/^\(      + ROUTED M4 24\) ( 22833 104076 12 ) ( 24813 104076 12 )/\1 ( 22833 104076 ) ( 24813 104076 )/' \
		$(HELD_TEST)/scratch.def > $(HELD_TEST)/flush/scratch.def
	if ( $(call held_shapes,$(HELD_TEST)/flush,$(HELD_BASE),$(HELD_TEST)/flush/scratch.def) ) \
			> $(HELD_TEST)/flush/shapes.txt; then \
		echo "held test: FAIL the shape check passed a held wire without its end extensions"; exit 1; \
	fi
	grep "FAIL" $(HELD_TEST)/flush/shapes.txt
	mkdir -p $(HELD_TEST)/stub
	sed 's/^\(      + ROUTED M4 24 ( 15201 76572 12 ) ( 15417 76572 12 )\)$$/\1\n      NEW M1 0 ( 15093 76563 ) VIA12/' \
		$(HELD_TEST)/scratch.def > $(HELD_TEST)/stub/scratch.def
	if $(held_env) HELD_SCRATCH=$(HELD_TEST)/stub/scratch.def HELD_CLOCK_NETS=$(HELD_TEST)/clock_nets.txt \
			HELD_SIGNAL_LAYERS=$(HELD_SIGNAL_LAYERS) HELD_CLOCK_LAYERS=$(HELD_CLOCK_LAYERS) \
			HELD_ROUTED=$(HELD_TEST)/stub/routed.def HELD_DRC_REPORT=$(HELD_TEST)/stub/routed_drc.rpt \
			$(LAYOUT) flow/held_route.tcl > $(HELD_TEST)/stub/route.log 2>&1; then \
		echo "held test: FAIL the route passed a tie net stub left on the new clock pin"; exit 1; \
	fi
	grep "held route: [0-9]* routing violations" $(HELD_TEST)/stub/route.log
	for planted in m5:'on M5, which is held' untouched:'is not a touched net'; do \
		name=$${planted%%:*}; \
		if python3 scripts/eco_held.py compare --base $(HELD_BASE) --eco $(HELD_TEST)/planted_$$name.def \
				--lef $(LAYOUT_LEF_FILES) --top $(HELD_TOP_LAYER) --plan $(HELD_TEST)/plan.json \
				> $(HELD_TEST)/planted_$$name.txt; then \
			echo "held test: FAIL the comparison passed the planted $$name change"; exit 1; \
		fi; \
		grep "FAIL" $(HELD_TEST)/planted_$$name.txt; \
		grep -q "$${planted#*:}" $(HELD_TEST)/planted_$$name.txt || exit 1; \
	done
	if $(held_env) HELD_PATCHED=$(HELD_TEST)/planted_short.def HELD_DRC_REPORT=$(HELD_TEST)/planted_short_drc.rpt \
			$(LAYOUT) flow/held_check.tcl > $(HELD_TEST)/planted_short.log 2>&1; then \
		echo "held test: FAIL the layout check passed the planted short"; exit 1; \
	fi
	grep "held check:" $(HELD_TEST)/planted_short.log
	grep -q "Short" $(HELD_TEST)/planted_short_drc.rpt
	echo "held test: 5 passed, 0 failed"
.PHONY: held-test
