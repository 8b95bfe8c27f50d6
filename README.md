# Grebe-BTC

Grebe-BTC is the band transparency compositor of a printer raster controller.
It takes span headers and source pixels from the display-list interpreter,
composites the objects of each 256-pixel band segment in paint order into a
group stack (PDF 2.0 transparency on CMYK: twelve separable and four
nonseparable blend modes, isolated, knockout and nested groups), and streams
the finished page level to the halftoner. It closes at 833 ps at the slow
corner, the 1.2 GHz grade, and comes in two builds of one RTL, chosen by the
top parameter `LEVELS`:

| Build | Stack | SRAMs (128x64) | Die | Placed cells | State |
|---|---|---|---|---|---|
| four-level block (`grebe`, the main build) | 4 levels | 8 | 176.256 x 110.16 um | 56,717, 1,085 of them spare | signed off (run signoff_12) |
| six-level derivative (`grebe_stack6`) | 6 levels | 12 | 186.57 x 116.64 um | 57,854, 1,190 of them spare | RTL frozen, first full pass (run stack6_signoff_2), not signed off |

![Layout of the four-level block](runs/grebe_layout.png)

The picture colours the standard cells of the four-level block by unit: span
front end orange, group-stack control cyan, lane 0 green, lane 1 blue,
nonseparable unit magenta, flatten red, registers and configuration ring pink
and spare cells yellow, with the clock trees, scan buffers, taps and fill in
grey. A gate that synthesis left without a unit in its name takes the unit of
the cells that it drives. Spans enter the front end on the west edge, whose
input registers stand in a band along that edge, and the flatten's output
registers stand in a band along the east edge. The registers and ring and the
nonseparable unit take the north-west corner, lane 1 the west half and the
middle, and lane 0 the east half. The SRAMs stand in two rows of four in the
middle third of the width, under their supply mesh, with the 12 um pin channel
between the two pairs of each row; the signal wires and the M9 straps are left
out (`make layout-picture`, run signoff_12).

![Layout of the six-level derivative](runs/grebe_stack6_layout.png)

The derivative's rows hold six SRAMs each, level 0 nearest the east edge and
the deeper levels westward. Lane 0 runs through the north half and lane 1
through the south half, with the nonseparable unit at the east edge beside the
flatten's band (`make layout-picture VARIANT=grebe_stack6`, run
stack6_signoff_2).

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan, the 1.2 GHz grade and the six-level derivative), the interface
(ports, formats, registers, resets, both builds), the design review table and
the integration notes. The release notes (doc/release_notes.rst) give what
each release changed, with its figures.

## Status

The figures of this section come from the runs named in each row, made on
the flow of commit af85acb, whose layout steps are those of this commit.

### Four-level block

The four-level block is **signed off**. Run signoff_12 gave `SIGNOFF PASS`
with every check of `signoff/grebe_1200.toml` passed and its figures recorded
(`--record`), and every own check passed (runs/signoff_12.rst). Its RTL is
proved equal to release 1.3's (`make equiv-release`, run in CI). Since
release 1.3 its layout moved: the port registers of both streams stand in a
band along their edge and the scan chains are stitched after the placement
with pins, so the east output registers stand a median 12.1 um from their
pins instead of 82.4 um (runs/port_registers_1.rst); the ring clock is matched
to `clk` on the routed block, and the ring crossing takes no hold buffer
instead of 81 (runs/clock_tree_3.rst); a flop that global placement puts in
an SRAM pin channel is moved to its mouth, within reach of a spare flop
(runs/signoff_12.rst); and the wire is 10% shorter. Nothing stands in
signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS (0.63 V, 100 C): 833 ps, 27 ps setup uncertainty, 5% derates, 10% on the SRAMs | +13.1 ps worst slack, routed and extracted, on a lane datapath path into E6; total negative slack 0 | signoff_12 |
| Hold | at SS and FF, 8 ps uncertainty, both modes | +5.6 ps worst slack (FF, both modes) | signoff_12 |
| Ring clock | 100 MHz, 300 ps uncertainty | met in both modes | signoff_12 |
| Port budgets | west input and output delay 365 ps, east 455 ps, ring 4.5 ns in and out (scan 40% of the period, from the plan) | met; port skew 7.2 ps | signoff_12 |
| Separable throughput | 1 pixel per clock per lane (goal at least 0.98) | 0.9846 | signoff_12, bench workload run |
| Nonseparable throughput | 1 pixel per clock (goal at least 0.98) | 0.9942 | signoff_12, bench workload run |
| Push or pop | 128 cycles to push or pop a level | 128 for a push or a separable pop; 256 for a nonseparable pop, because the one shared nonseparable unit blends one pixel a clock and a segment holds 256 pixels (plan, Level operation timing) | signoff_12, bench workload run |
| Flatten latency | at most 4 cycles | 3 | signoff_12, bench workload run |
| Write latency | at most 20 cycles after the beat is accepted, identical for every blend mode | 20 cycles in every mode; the RTL assertion holds in every bench run in the four-state simulator | `make bench-fourstate`, CI |
| Function | bit-exact with the model | every bench run, stop_on_error among them, passes on RTL and both netlists; coverage 98.9% of lines, 97.0% of branches; 29 of 30 and 20 of 20 control mutants caught. The survivor (the reset term of the idle sequencer's clock-gate enable) changes no port or SRAM pin; the unit test `tests/unit/tb_stack_reset.sv` catches it (plan, Verification) | signoff_12, `make unit-check` |
| Stop on error | `s_axis_tready` low from the second edge after the erring beat's | the RTL assertion holds in every bench run; the register unit's unit test places the same-cycle events | `make bench-fourstate`, `make unit-check`, CI |
| Cells | about 50,000, ceiling 100,000 | 50,594 logic cells synthesized, 56,717 placed, 1,085 of them spare | signoff_12 |
| Outline | 1.6:1, 54% starting utilisation; die area at most 19,416.4 um2 (the 1.1 GHz grade's outline) | die 176.26 x 110.16 um (19,416.4 um2), core 171.94 x 105.84 um, 54.0% at the floorplan, 57.6% routed (57.0% without the spares) | signoff_12 |
| Layers | signals M1 to M7, power M8 and M9 | met; the supply also has rails on M1 and M2 and a mesh on M5 to M7 over each SRAM (plan, Size and floorplan) | signoff_12 |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.58% with each SRAM at about 10.6 mW (see below) | signoff_12 |
| Vt mix | SLVT at most 35% of cells | 0.0% (10 cells); 31.2% LVT and 68.8% RVT, or 31.8% and 68.2% without the spares, which are RVT | signoff_12, own check |
| Clock gating | at least 90% of flops behind clock gates, at register-group grain | 99.0% (7,454 of 7,533) | signoff_12, own check |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 377 flops, 0.3%; every chain shifts; shift mode timed at 100 MHz | signoff_12, own checks |
| Idle power | standard cells at most 15% of full load | 6.7% of 26.0 mW | signoff_12, own check |
| Partial-load power | standard cells at most 45% of full load | 39.2% | signoff_12, own check |
| DRC and LVS | DRC and LVS clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC passes on the deck's 44 windows; LVS passes (ASAP7 has no antenna rules) | signoff_12 |

The own checks (`make own-checks OWN_STAGE=final`, run by `make signoff`) ran
on the same routed block.

Sign-off counts each SRAM at about 10.6 mW: the 6.6 mW that the kit's
Liberty view gives it at the grade's full load, plus the specification's
4 mW, which the locked limits add (`macro_mw`) rather than set. Its power at
full load, 110.3 mW, is 25.5 mW of standard cells and 84.8 mW of SRAMs on
that count. The drop therefore meets its limit at 2.6 times the
specification's SRAM power. The grid is unchanged since release 1.0.

### Six-level derivative

The derivative's RTL is **frozen** at commit bdc69b7 and its outline is
pinned in its settings (`flow/grebe_stack6.mk`, commit 6584141): a die of
186.57 x 116.64 um (21,761.5 um2) with a core of 182.25 x 112.32 um (416
rows), sized from its scan netlist by the block's rule at 54.0% starting
utilisation. Its **first full pass** is **not signed off**: every design
check of `signoff/grebe_stack6.toml` passed in both modes, and the record
check failed because the derivative has no recorded row yet. Its figures are
recorded at its sign-off, after its outline is locked as a die-area goal. The
first run of the pass (runs/stack6_signoff_1.rst) left a flop in a pin
channel 20.5 um from a spare flop, which fails the floorplan check; the flow
now moves such flops to the channel's mouth, and the figures below are those
of the pass run again on it (runs/stack6_signoff_2.rst). The pass needed no
change of the RTL.

| Target | Specification | First pass | Run |
|---|---|---|---|
| Core clock, setup | as the four-level block | +13.6 ps worst slack (nonseparable unit, S2 to S3); total negative slack 0; into an SRAM +36.3 ps, into the flatten +35.0 ps, into clock-gate enables +16.4 ps | stack6_signoff_2 |
| Hold | as the four-level block | +4.9 ps (FF, both modes) | stack6_signoff_2 |
| Port budgets | as the four-level block | met; port skew 13.2 ps | stack6_signoff_2 |
| Function | depth 1 to 6, a push at depth six the protocol error, groups of every kind at every depth; bit-exact with the model at six levels | the ten stack6 cases pass on the RTL and both netlists; coverage 99.0% of lines, 97.3% of branches; 29 of 30 and 20 of 20 control mutants caught | stack6_signoff_2 |
| Throughput and latencies | as the four-level block | 0.9846, 0.9942, 128 cycles, flatten latency 3 | stack6_signoff_2, bench workload run |
| Cells | about 51,000, ceiling 102,000 | 50,993 logic cells, 57,854 placed, 1,190 of them spare | stack6_signoff_2 |
| Outline | 1.6:1, 54% starting utilisation, pinned at RTL freeze | die 186.57 x 116.64 um, core 182.25 x 112.32 um, 54.0% at the floorplan, 57.7% routed | stack6_signoff_2 |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.70% with each SRAM at about 10.6 mW, from the derivative's own feed rows | stack6_signoff_2 |
| Clock tree | the structure of the 1.2 GHz grade | 536 cells (517 builder buffers, 12 SRAM clock buffers, 7 ring delay buffers); latency 277 ps, skew 45.7 ps at SS | stack6_signoff_2 |
| Vt mix | SLVT at most 35% of cells | 5 SLVT cells (0.0%); 29.5% LVT and 70.5% RVT | stack6_signoff_2, own check |
| Power | idle at most 15%, partial at most 45% of full load | 7.2% and 41.5% of 25.7 mW | stack6_signoff_2, own check |
| Scan, clock gating | as the four-level block | 20 chains of 379 to 380 flops, every chain shifts; 99.0% of flops gated | stack6_signoff_2, own checks |
| DRC and LVS | as the four-level block | 0 router violations; DRC and LVS pass | stack6_signoff_2 |

### Open points and weaknesses

- The derivative's record check fails until its figures are recorded, and its
  outline is not yet a locked die-area goal.
- The derivative's test cases (tests/cases/stack6) are not in the lock. Until
  they are, `make model-check` regenerates them from the model and fails on a
  changed, missing or extra file.
- On the derivative, the hold ECO found `ring_clk` 11.4 ps after `clk` at FF
  and took one of eight ring delay buffers off; its shift-mode pass then
  padded 37 endpoints from a worst of -9.3 ps (70 from -37.5 ps on the first
  run, at the first flop of scan chain 5). The cause was not traced. Its clock
  skew is 45.7 ps at SS against 35.0 ps in the four-level block.
- Hold of the four-level block is +5.6 ps at FF against +6.2 ps in release
  1.3, with 443 hold buffers against 450; the hold margin measurement was not
  repeated on this layout.
- The tree builder's target for the register clock pins stays 45 ps, and at
  the tree step, on the placement's estimates at SS, the pins reach up to
  48.1 ps (four-level block) and 47.0 ps (derivative). The aim for those pins
  is set at 50 ps, from what they need: the scan flop's clock-to-output rises
  about 0.15 ps per ps of clock slew at SS in the kit's Liberty (61.9 ps at
  40 ps, 67.9 ps at 80 ps), so 5 ps more slew costs under 1 ps. The clock
  inputs of the gates have their own aim of 65 ps (runs/clock_tree_3.rst),
  and read 55.4 and 55.6 ps. Both aims are reported by the tree step, not
  enforced. Sign-off's clock slew check reads 33.9 and 30.5 ps at TT.
- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop figures count each SRAM at about 10.6 mW where the
  specification assumes 4 mW. Nothing fails from it.
- Release 1.2's ECO changed the masks of M5 to M7 through re-planned touched
  nets; the plan's section on spare cells says how the next fix would hold a
  touched net's wires. It is untried.
- With the layout tool's own solver, which spreads an SRAM's current over all
  its rails, the drop of release 1.0 at 10.05 mW per SRAM read 3.7%; at the
  specification's 4 mW it read 1.5% (runs/grebe_grid_2.rst). It was not read
  again since.
- The DRC deck runs on 44 of the die's 216 windows a run.
- The SRAM has a typical timing view only, so the SRAM paths, power and drop
  are estimates.
- Sign-off's mutant check keeps one survivor in each build, caught only by
  the unit test.
- Most hold buffers of the four-level block stand on the west inputs (265 of
  349 on the layout of run signoff_10, by `make ledger`), whose minimum input
  delay of 0 ps stays as the interface states it.
- The derivative's hand-off views ship as `grebe_stack6`. They were built on
  the layout of run stack6_signoff_2, which is not signed off, and passed
  every view check (runs/handoff_4.rst). Those of the four-level block were
  rebuilt on the layout of run signoff_12 and passed every view check
  (runs/handoff_3.rst).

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

The views of the four-level block's finished layout are built into
build/grebe/views/ by `make views` after `make signoff`: the GDS, the LEF, Liberty at SS and at FF,
the netlist, the SPEF, an SDC for each mode and the power report. The
integration notes (doc/integration.rst) say how to use each, with the grade's
period, clock insertion delays and port budgets. Each Liberty view is written
in a session with only its own corner loaded, holds the kit's operating
conditions of its corner (`PVT_0P63V_100C` at SS, `PVT_0P77V_0C` at FF) and
names them as its default, and the LEF's obstructions lie on M1 to M9 alone.
`make views-check` fails on a view without them. runs/handoff_1.rst and
runs/handoff_2.rst say what loading each view showed. Each build ships under
its own name, the four-level block as `grebe` and the derivative as
`grebe_stack6` in build/grebe_stack6/views/, so one library or GDS can take
both. The RTL module stays `grebe` in both builds.

## Building and testing

You need the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the OpenROAD flow scripts in `$FLOW_HOME`, Python 3,
Verilator and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Make `build/` a link to a scratch folder
before building.

`git checkout COMMIT` and `make signoff` from an empty build folder build and
check that release; the views follow with `make views views-check`. Every
release predates a file of the lock (release 1.3 the derivative's limits,
releases 1.0 to 1.2 also those of the 1.2 GHz grade), so its lock check fails
unless the lock's files are copied into the checkout first:
`rsync -rl --exclude pending "$LOCK"/ .`, with `LOCK` the folder that holds
the lock. No configuration of those releases includes the new limits. Each
release builds with its own flow settings, which the release notes compare.
For release 1.2, `make signoff` builds the base, checks it against
`eco/base.sha256`, makes the ECO and signs off both layouts.

The tree builds both builds of the grade. `VARIANT` chooses one for every
target below: `grebe` (the default, the four-level block, design.json,
`signoff/grebe_1200.toml`, build/grebe/) or `grebe_stack6` (the derivative,
designs/grebe_stack6.json with the define `GREBE_LEVELS=6`,
`signoff/grebe_stack6.toml`, build/grebe_stack6/). `make ci` and `make
signoff` take both in turn, and `make signoff-variant VARIANT=...` one.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model self-test and the check of both case sets, unit tests at four and six levels, the proof of the four-level RTL against release 1.3's (`make equiv-release`), then for each build every bench run in the four-state simulator at the grade's period, sign-off's lock, design, bench and coverage checks (and the mutant check on the four-level block), synthesis through placement with the flow checks, equivalence, sign-off's early run at 833 ps and the floorplan check. The derivative's mutant draw is left to `make signoff`, to keep CI within 20 minutes |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the layout stages, each keeping its database under build/VARIANT/ |
| `make eco` | the hold repair of both modes and the threshold swap (SLVT to LVT, then LVT to RVT) on the routed block (runs/hold_margin_1.rst, runs/vt_swap_1.rst) |
| `make signoff` | for each build, every stage from a clean checkout to GDS, the whole sign-off run of its configuration, then the project's own checks |
| `make equiv-release` | the four-level build's RTL proved equal to release 1.3's, read from this history |
| `make views` | the hand-off views in build/VARIANT/views/, named after the build (`grebe` or `grebe_stack6`): GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the power report (doc/integration.rst) |
| `make views-check` | each view loaded as the top level would, with the slacks held to the sign-off run's, the Liberty views' operating conditions, the LEF's obstruction layers (runs/handoff_2.rst) and each view's top name (runs/handoff_4.rst) |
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
