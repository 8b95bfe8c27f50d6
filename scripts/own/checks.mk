# Grebe own sign-off checks

OWN := $(BUILD)/own
OWN_CHECKS := check-fourstate check-scan-shift check-power-ratio check-clock-gating check-vt-mix \
	check-utilisation check-scan-balance

# Design under check: the placed design unless a later stage is named
# (OWN_STAGE=final), or each file is given
OWN_STAGE ?= place
OWN_NETLIST ?= $(BUILD)/$(OWN_STAGE)/$(TOP).v
OWN_DEF ?= $(BUILD)/$(OWN_STAGE)/$(TOP).def
OWN_SPEF ?= $(wildcard $(BUILD)/$(OWN_STAGE)/$(TOP).spef)

# Targets of the specification
OWN_GATED_MIN_PCT := 90
OWN_SLVT_MAX_PCT := 35
OWN_UTILISATION_PCT := 54
OWN_UTILISATION_TOLERANCE_PCT := 1
OWN_CHAINS := 20
OWN_CHAIN_SPREAD_PCT := 5
OWN_IDLE_MAX_PCT := 15
OWN_PARTIAL_MAX_PCT := 45
OWN_MACRO_MW := 4

# Spare cells for metal-only changes, known by their instance names. The scan
# and clock gating checks judge the functional flops and count the spares
# apart. The Vt mix and utilisation count them as cells and say how many.
OWN_SPARE_PREFIX := spare_

# Kit views
OWN_MACRO := fakeregfile_128x64
OWN_MACRO_MODEL := tb/models/fakeregfile_128x64.sv
OWN_CELL_LIBS = $(SYNTH_LIB_FILES)
OWN_POWER_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(filter-out %FAKE.lib,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*))) $(SRAM_LIB)
OWN_VT_PATTERN := _ASAP7_75t_([A-Z]+)$$
OWN_LIMITED_VT := SL
OWN_WORKLOAD = $(BENCH_WORKLOAD) +period_ns=$(CORE_PERIOD_NS)

# The checks run on two threads. The simulator's main thread comes on top of
# the workers it is given, which keeps it within three.
$(OWN_CHECKS) own-checks: THREADS = 2

own_models = --macro $(OWN_MACRO) --macro-model $(OWN_MACRO_MODEL) --simulate "$(SIMULATE)"
own_layout = CHECK_DEF=$(OWN_DEF) CHECK_LEFS="$(LAYOUT_LEF_FILES)" CHECK_SPARE_PREFIX=$(OWN_SPARE_PREFIX)

# Keep each check's output, and fail a check that stops without a verdict
own_log = 2>&1 | tee $(OWN)/$@.log || { grep -qE '^[a-z_]+: (PASS|FAIL) ' $(OWN)/$@.log \
	|| echo "$@: FAIL stopped without a verdict (see $(OWN)/$@.log)"; exit 1; }

check-fourstate:
	mkdir -p $(OWN)/fourstate
	python3 scripts/own/fourstate.py --netlist $(OWN_NETLIST) --design $(DESIGN) $(own_models) --build $(OWN)/fourstate \
		$(OWN_CELL_LIBS) $(own_log)

check-scan-shift:
	mkdir -p $(OWN)/scan_shift
	python3 scripts/own/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) $(own_models) \
		--build $(OWN)/scan_shift --spare-prefix $(OWN_SPARE_PREFIX) $(OWN_CELL_LIBS) $(own_log)

check-power-ratio:
	mkdir -p $(OWN)/power
	env -u SCAN_EN_FREE python3 scripts/own/power_windows.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) \
		--spef "$(OWN_SPEF)" --sdc constraints/grebe_func.sdc --rc flow/layer_rc.tcl $(own_models) \
		--macro-mw $(OWN_MACRO_MW) --workload "$(OWN_WORKLOAD)" --libs "$(OWN_POWER_LIBS)" --lefs "$(LAYOUT_LEF_FILES)" \
		--layout "$(LAYOUT)" --build $(OWN)/power --idle-max-pct $(OWN_IDLE_MAX_PCT) \
		--partial-max-pct $(OWN_PARTIAL_MAX_PCT) $(OWN_CELL_LIBS) $(own_log)

check-clock-gating:
	mkdir -p $(OWN)
	python3 scripts/own/clock_gating.py --netlist $(OWN_NETLIST) --minimum-pct $(OWN_GATED_MIN_PCT) \
		--spare-prefix $(OWN_SPARE_PREFIX) $(OWN_CELL_LIBS) $(own_log)

check-vt-mix:
	mkdir -p $(OWN)
	$(own_layout) CHECK_MAXIMUM_PCT=$(OWN_SLVT_MAX_PCT) CHECK_LIMITED_VT=$(OWN_LIMITED_VT) \
		CHECK_VT_PATTERN='$(OWN_VT_PATTERN)' $(LAYOUT) scripts/own/vt_mix.tcl $(own_log)

check-utilisation:
	mkdir -p $(OWN)
	$(own_layout) CHECK_TARGET_PCT=$(OWN_UTILISATION_PCT) CHECK_TOLERANCE_PCT=$(OWN_UTILISATION_TOLERANCE_PCT) \
		$(LAYOUT) scripts/own/utilisation.tcl $(own_log)

check-scan-balance:
	mkdir -p $(OWN)
	python3 scripts/own/scan_balance.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
		--spread-pct $(OWN_CHAIN_SPREAD_PCT) --spare-prefix $(OWN_SPARE_PREFIX) $(OWN_CELL_LIBS) $(own_log)

# Every check in turn, to stay within the thread budget. Run it with -k to
# go on past a failed check.
own-checks: $(OWN_CHECKS)
	echo "own-checks: PASS"

.NOTPARALLEL: own-checks
.PHONY: $(OWN_CHECKS) own-checks
