# Grebe tool settings

# Every tool runs on exactly eight threads
THREADS := 8

# Synthesis: gatesyn
SYNTH_EXE := gatesyn
SYNTH_EFFORT := high
SYNTHESIZE = THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SDC_HELPER_DIR=/opt/signoff \
	$(SYNTH_EXE) $(CURDIR)/tools/synth.tcl

# Layout: laypnr, which runs OpenROAD's flow scripts and the flow's hooks
LAYOUT_EXE := /usr/local/bin/laypnr
# The tree builder spends skew on timing unless -max_skew bounds it, and
# picks its own slew for the leaves unless -max_slew sets one. CTS_ARGS
# replaces the flow's tree variables, so the buffer list is repeated as a flag.
CLOCK_TREE_ARGS = -max_skew $(CTS_SKEW_LIMIT_PS) -max_slew $(CTS_LEAF_SLEW_PS) -buf_list {$(CTS_BUF_LIST)}
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) 'CTS_ARGS=$(CLOCK_TREE_ARGS)' \
	HOLD_REPAIR_OPTIONS=$(HOLD_REPAIR_OPTIONS)

# Hold repair pads only the ends that miss the margin. By default it also
# pads ends that meet the margin narrowly, a reserve that no analysis of the
# block asks for.
export HOLD_REPAIR_OPTIONS := -hold_missed_only
# The repair that may take SLVT changes only the cells of failing paths,
# each change timed. By default it sizes every cell together, and SLVT
# spreads over paths that met.
export SLVT_REPAIR_OPTIONS := -few_cells
LAYOUT = $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit

# Equivalence: gatesyn's reference of the RTL against the placed netlist in eqcheck
EQUIV_EXE := eqcheck
EQUIV_BUDGET_S := 900
comma := ,
space := $(subst ,, )

# Prove a placed netlist equal to the RTL. eqcheck refuses paths through
# links, so the job runs in the real folder with its inputs one folder below.
# Usage: $(call prove_equal,FOLDER,NETLIST,STAGES)
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(TOP) --threads $(THREADS) $(foreach p,$(SYNTH_PARAMETERS),-G $(p)) \
		$(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) --remove-port 'scan_out' \
		-o $(1)/in/reference.v --findings $(1)/in/findings.txt $(RTL)
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SYNTH_LIB_FILES)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk, ring_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"threads: $(THREADS)" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml
endef

# Simulation: Poppy, four-state, for the unit tests and the project's own checks
FOUR_STATE_SIM := poppy sim

# Macro definitions of a design description (NAME=VALUE) as simulator options
sim_defines = $(foreach definition,$(1),-D $(definition))
VERILATE := verilator

# Simulation of netlists and harnesses in the project's own checks: the
# caller appends the top module, the sources and the plusargs. The design
# description's definitions choose the RTL's build, such as the derivative's
# stack depth, and leave a netlist as it is.
SIMULATE = $(FOUR_STATE_SIM) $(call sim_defines,$(RTL_DEFINES)) --threads $(THREADS) --build-threads $(THREADS) --top
