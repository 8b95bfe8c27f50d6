# Grebe-BTC

Grebe-BTC is the band transparency compositor of a printer raster controller.
It takes span headers and source pixels from the display-list interpreter,
composites the objects of each 256-pixel band segment in paint order into a
four-level group stack (PDF 2.0 transparency on CMYK: twelve separable and four
nonseparable blend modes, isolated, knockout and nested groups), and streams
the finished page level to the halftoner. It is a flat ASAP7 macro of 57,571
placed cells, 1,085 of them spare cells for fixes on metal alone, and eight
128x64 SRAMs on a 176.26 x 110.16 um die. Release 1.3 is its 1.2 GHz grade:
the function of release 1.2, CONTROL.stop_on_error included, closed at 833 ps
at the slow corner in the outline of the 1.1 GHz grade.

![Layout](runs/grebe_layout.png)

The picture colours the standard cells by unit: span front end orange,
group-stack control cyan, lane 0 green, lane 1 blue, nonseparable unit
magenta, flatten red, registers and configuration ring pink and spare cells
yellow, with the clock trees, scan buffers, taps and fill in grey. A gate that
synthesis left without a unit in its name takes the unit of the cells that it
drives. Spans enter the front end on the west edge, below the registers and
ring in the north-west corner, and the stack control beside it issues the
reads. Lane 0 carries its pixels east through the north half and lane 1
through the south half, each past its row of four SRAMs in the middle third of
the width. The nonseparable unit, which takes operands from both lanes, stands
at the east edge, and the flatten's cells stand in two groups at the SRAM
rows. The SRAMs are drawn under their supply mesh, with the 12 um pin channel
between the two pairs of each row; the signal wires and the M9 straps are left
out (`make layout-picture`, run signoff_9).

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan, and the 1.2 GHz grade), the interface (ports, formats, registers,
resets), the design review table and the integration notes. The release notes
(doc/release_notes.rst) give what each release changed, with its figures.

## Status

The 1.2 GHz grade is **signed off**. Run signoff_9 gave `SIGNOFF PASS` with
every check of `signoff/grebe_1200.toml` passed, and every own check passed,
on the layout of the flow of commit 42e3c39 (runs/signoff_9.rst). Nothing
stands in signoff/pending. Release 1.3 is commit eb05b35, tagged `v1.3`,
rebuilt and signed off from a clean clone with the release bars (run
release_4). The commits after it change documents and records, and add the
locked limits of a six-level derivative, which no configuration of this block
reads.

All figures below are those of run signoff_9 unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS (0.63 V, 100 C): 833 ps, 27 ps setup uncertainty, 5% derates, 10% on the SRAMs | +11.4 ps worst slack, routed and extracted, on a lane datapath path into E6; total negative slack 0 | signoff_9 |
| Hold | at SS and FF, 8 ps uncertainty, both modes | +6.2 ps worst slack (FF, both modes) | signoff_9, runs/hold_margin_4.rst |
| Ring clock | 100 MHz, 300 ps uncertainty | met in both modes | signoff_9 |
| Port budgets | west input and output delay 365 ps, east 455 ps, ring 4.5 ns in and out (scan 40% of the period, from the plan) | met; port skew 7.7 ps | signoff_9 |
| Separable throughput | 1 pixel per clock per lane (goal at least 0.98) | 0.9846 | signoff_9, bench workload run |
| Nonseparable throughput | 1 pixel per clock (goal at least 0.98) | 0.9942 | signoff_9, bench workload run |
| Push or pop | 128 cycles to push or pop a level | 128 for a push or a separable pop; 256 for a nonseparable pop, because the one shared nonseparable unit blends one pixel a clock and a segment holds 256 pixels (plan, Level operation timing) | signoff_9, bench workload run |
| Flatten latency | at most 4 cycles | 3 | signoff_9, bench workload run |
| Write latency | at most 20 cycles after the beat is accepted, identical for every blend mode | 20 cycles in every mode; the RTL assertion holds in every bench run in the four-state simulator | `make bench-fourstate`, CI |
| Function | bit-exact with the model | every bench run, stop_on_error among them, passes on RTL and both netlists; coverage 99.0% of lines, 97.3% of branches; 29 of 30 and 20 of 20 control mutants caught. The survivor (the reset term of the idle sequencer's clock-gate enable) changes no port or SRAM pin; the unit test `tests/unit/tb_stack_reset.sv` catches it (plan, Verification) | signoff_9, `make unit-check` |
| Stop on error | `s_axis_tready` low from the second edge after the erring beat's | the RTL assertion holds in every bench run; the register unit's unit test places the same-cycle events | `make bench-fourstate`, `make unit-check`, CI |
| Cells | about 50,000, ceiling 100,000 | 50,594 logic cells synthesized, 57,571 placed, 1,085 of them spare | signoff_9 |
| Outline | 1.6:1, 54% starting utilisation; die area at most 19,416.4 um2 (the 1.1 GHz grade's outline) | die 176.26 x 110.16 um (19,416.4 um2), core 171.94 x 105.84 um, 54.0% at the floorplan, 58.1% routed (57.5% without the spares) | signoff_9 |
| Layers | signals M1 to M7, power M8 and M9 | met; the supply also has rails on M1 and M2 and a mesh on M5 to M7 over each SRAM (plan, Size and floorplan) | signoff_9 |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.58% with each SRAM at about 10.6 mW (see below) | signoff_9 |
| Vt mix | SLVT at most 35% of cells | 0% (0 cells); 28.8% LVT and 71.2% RVT, or 29.4% and 70.6% without the spares, which are RVT | signoff_9, own check, `make leakage` |
| Clock gating | at least 90% of flops behind clock gates, at register-group grain | 99.0% (7,454 of 7,533) | signoff_9, own check |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 377 flops, 0.3%; every chain shifts; shift mode timed at 100 MHz | signoff_9, own checks |
| Idle power | standard cells at most 15% of full load | 6.3% of 26.8 mW | signoff_9, own check |
| Partial-load power | standard cells at most 45% of full load | 39.1% | signoff_9, own check |
| DRC and LVS | DRC and LVS clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC passes on the deck's 44 windows; LVS passes (ASAP7 has no antenna rules) | signoff_9 |

The own checks (`make own-checks OWN_STAGE=final`, run by `make signoff`) ran
on the same routed block.

Sign-off counts each SRAM at about 10.6 mW: the 6.6 mW that the kit's Liberty
view gives it at the grade's activity, plus the specification's 4 mW, which the locked
limits add (`macro_mw`) rather than set. Its power at full load, 111.1 mW, is
26.3 mW of standard cells and 84.8 mW of SRAMs on that count; at the
specification's 4 mW per SRAM the block takes 58.8 mW, as the own power check
reports. The drop therefore meets its limit at 2.5 times the specification's
SRAM power. The grid is unchanged since release 1.0.

Open points and weaknesses:

- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop figures count each SRAM at about 10.6 mW where the
  specification assumes 4 mW. Nothing fails from it.
- The final hold repair in shift mode added 83 buffers on this layout, where
  release 1.2's base needed none. The ledger puts 80 of them on the ring
  crossing, which shift mode times with both clocks from one source: the
  ring delay buffers matched the `ring_clk` tree to the `clk` tree on the
  tree step's estimates, and after routing `ring_clk` arrives 27.5 ps later
  at SS and 17.5 ps later at FF (runs/hold_margin_4.rst). They cost 6.7 um2
  and no measurable power; matching the trees on the routed block was not
  tried.
- The register clock slew aim of the tree is 45 ps; after the tree step a
  counter's 32 registers on one clock gate reach about 50 ps, and the gates'
  clock inputs up to 68 ps, at SS on placement estimates
  (runs/clock_tree_2.rst). Sign-off's clock slew check passes (30.7 ps at
  TT).
- Release 1.2's ECO changed the masks of M5 to M7 through re-planned touched
  nets; the plan's section on spare cells says how the next fix would hold a
  touched net's wires. It is untried.
- With the layout tool's own solver, which spreads an SRAM's current over all
  its rails, the drop of release 1.0 at 10.06 mW per SRAM read 3.7%; at the
  specification's 4 mW it read 1.5% (runs/grebe_grid_2.rst). It was not read
  again since.
- The DRC deck runs on 44 of the die's 216 windows a run.
- The SRAM has a typical timing view only, so the SRAM paths, power and drop
  are estimates.
- Sign-off's mutant check keeps one survivor, caught only by the unit test.
- Hold holds +6.2 ps at FF. The flow's last hold repair keeps 6 ps on its own
  extraction, which overstated sign-off's hold slack by at most 5.2, 4.3 and
  3.9 ps on the three layouts measured (runs/hold_margin_1.rst,
  runs/hold_margin_3.rst, runs/hold_margin_4.rst).
- Most hold buffers (267 of 450) stand on the west inputs, whose minimum
  input delay of 0 ps stays as the interface states it (`make ledger`).

## Releases

Each release is a commit of this history, and a tag where the tags were
fetched too. The release notes give each one's changes and figures, and the
record names the clean-clone run that released it.

| Release | Commit | Tag | What it is | Record |
|---|---|---|---|---|
| 1.3 | eb05b35 | `v1.3` | the 1.2 GHz grade, 833 ps, with CONTROL.stop_on_error in the RTL | runs/release_4.rst |
| 1.2 | 7bf4cf8 | `v1.2` | 1.1 GHz, 909 ps, a base with spare cells and CONTROL.stop_on_error as a metal-only ECO | runs/release_3.rst |
| 1.1 | b062893 | `v1.1` | 1.1 GHz, the area and power of 1.0's hold repair and margins taken back | runs/release_2.rst |
| 1.0 | 41563aa | `v1.0` | 1.1 GHz, the first release | runs/release_1.rst |

## Hand-off views

The views of the grade's finished layout are built into build/grebe/views/ by
`make views` after `make signoff`: the GDS, the LEF, Liberty at SS and at FF,
the netlist, the SPEF, an SDC for each mode and the power report. The
integration notes (doc/integration.rst) say how to use each, with the grade's
period, clock insertion delays and port budgets. Each Liberty view is written
in a session with only its own corner loaded, holds the kit's operating
conditions of its corner (`PVT_0P63V_100C` at SS, `PVT_0P77V_0C` at FF) and
names them as its default, and the LEF's obstructions lie on M1 to M9 alone.
`make views-check` fails on a view without them. runs/handoff_1.rst and
runs/handoff_2.rst say what loading each view showed.

## Building and testing

You need the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the OpenROAD flow scripts in `$FLOW_HOME`, Python 3,
Verilator and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Make `build/` a link to a scratch folder
before building.

`git checkout COMMIT` and `make signoff` from an empty build folder build and
check that release; the views follow with `make views views-check`. Releases
1.0 to 1.2 predate the lock's limits of the 1.2 GHz grade, so their lock check
fails unless the lock's files are copied into the checkout first:
`rsync -rl --exclude pending "$LOCK"/ .`, with `LOCK` the folder that holds
the lock. No configuration of those releases includes the new limits. Each
release builds with its own flow settings, which the release notes compare.
For release 1.2, `make signoff` builds the base, checks it against
`eco/base.sha256`, makes the ECO and signs off both layouts. The tree builds
and signs off release 1.3, the 1.2 GHz grade.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model self-test, case check, unit tests, every bench run in the four-state simulator at the grade's period, sign-off's lock, design, bench, coverage and mutant checks, then synthesis through placement with the flow checks, equivalence, sign-off's early run at 833 ps and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the layout stages, each keeping its database under build/grebe/ |
| `make eco` | the hold repair of both modes and the threshold swap (SLVT to LVT, then LVT to RVT) on the routed block (runs/hold_margin_1.rst, runs/vt_swap_1.rst) |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run of `signoff/grebe_1200.toml`, then the project's own checks |
| `make views` | the hand-off views in build/grebe/views/: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the power report (doc/integration.rst) |
| `make views-check` | each view loaded as the top level would, with the slacks held to the sign-off run's, the Liberty views' operating conditions and the LEF's obstruction layers (runs/handoff_2.rst) |
| `make own-checks OWN_STAGE=final` | the project's own checks on the routed block: power windows at the grade's period, clock gating, Vt mix with the spares apart, scan shift and balance, four-state run, utilisation |
| `make budget-map` | setup at SS by unit, pipeline stage and the plan's hard paths, on a whole sign-off run's layout (`MAP_RUN`) at the committed period (runs/budget_833.rst) |
| `make hold-margin` | the flow's and the estimates' hold slack against sign-off's extraction, endpoint by endpoint (runs/hold_margin_4.rst) |
| `make clock-report` | clock insertion delay, skew, and each SRAM's clock lead, hold and setup slacks |
| `make ledger`, `make leakage` | the cells that each stage added, with area and full-load power, every hold buffer by the path it mends, and the leakage by threshold voltage and of the spare cells at SS and TT (runs/hold_buffers_1.rst) |
| `make timing-paths` | the worst setup paths into and out of the SRAMs and at each edge, on the last sign-off run's layout and parasitics |
| `make grid-study GRID_PDN=...` | the static drop of another grid script, rebuilt on the layout of a sign-off run (runs/grebe_grid_2.rst) |
| `make layout-picture` | the README's picture, cells coloured by unit |

The ECO scripts of release 1.2 (`scripts/eco_patch.py`,
`flow/function_eco.tcl`, `scripts/eco_paths.tcl`, `scripts/eco_layers.py`)
stay in the tree for a later fix on metal alone; the make targets that ran
them on release 1.2's change stay in its commit.

Run records and the table of runs are in runs/.
