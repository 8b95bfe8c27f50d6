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
| four-level block (`grebe`, the main build) | 4 levels | 8 | 176.256 x 110.16 um | 56,530, 1,085 of them spare | base signed off (run signoff_14), release 1.5; with STATUS.error_stopped on metal alone signed off (runs/eco_2.rst), release 1.6 |
| six-level derivative (`grebe_stack6`) | 6 levels | 12 | 186.57 x 116.64 um | 57,583, 1,190 of them spare | base signed off (run stack6_signoff_4), release 1.5; with STATUS.error_stopped on metal alone signed off (runs/eco_2.rst), release 1.6 |

![Layout of the four-level block](runs/grebe_layout.png)

The picture colours the standard cells of the four-level block by unit: span
front end orange, group-stack control cyan, lane 0 green, lane 1 blue,
nonseparable unit magenta, flatten red, registers and configuration ring pink
and spare cells yellow, with the clock trees, scan buffers, taps and fill in
grey. Spans enter the front end on the west edge, and the flatten's output
registers stand on the east edge, each stream's port registers in a 3 um band
along its edge. Lane 0 takes the north half and lane 1 the south half, with
the nonseparable unit between them east of the middle and the registers and
ring in the north-west corner. The SRAMs stand in two rows of four in the
middle third of the width, under their supply mesh, with the 12 um pin channel
between the two pairs of each row (`make layout-picture`, run signoff_14).

![Layout of the six-level derivative](runs/grebe_stack6_layout.png)

The derivative's rows hold six SRAMs each, level 0 nearest the east edge and
the deeper levels westward, with lane 0 in the north half, lane 1 in the
south half and the nonseparable unit in the north-east, beside the flatten's
band (`make layout-picture VARIANT=grebe_stack6`, run stack6_signoff_4).

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan, the 1.2 GHz grade and the six-level derivative), the interface
(ports, formats, registers, resets, both builds), the design review table and
the integration notes. The release notes (doc/release_notes.rst) give what
each release changed, with its figures.

## Status

Release 1.6 adds STATUS bit 5, `error_stopped`, to both builds as a fix on
metal alone to release 1.5's signed-off layouts, with every wire that the
fix does not need held (plan, STATUS.error_stopped on metal alone). Both ECO
layouts gave `SIGNOFF PASS` with `--record`, 28 checks passed each, with
`signoff/grebe_1200_eco.toml` and `signoff/grebe_stack6_eco.toml` in the
patched copy of the tree: equivalence with the patched RTL's synthesis, the
bench's 11 runs on the copy's cases, the frozen check against the base and
the goals of no cell added, removed, moved or resized and no net rerouted
beyond those the fix touches. The own checks passed on both
(runs/eco_2.rst, on the files of commit c22bff5). The release run from a
clean clone of commit abc18de (tag `v1.6`) gave `SIGNOFF PASS` with
`--release`, 29 checks each, for both bases and both ECO layouts, the same
layouts byte for byte, and passed the ECO layouts' view checks
(runs/release_7.rst).

The bases stay release 1.5's: runs signoff_14 and stack6_signoff_4 gave
`SIGNOFF PASS` with every check of `signoff/grebe_1200.toml` and
`signoff/grebe_stack6.toml` passed in both modes, 28 each, and their
figures recorded (`--record`), on the flow of commit 013149c, whose layout
steps are those of release 1.5 (commit e3e9c62) and of this commit; the
rebuilt bases match release 1.5's DEF and GDS byte for byte
(`eco/base.sha256`). Every own check passed on both (runs/signoff_14.rst,
runs/stack6_signoff_4.rst). Release 1.5 designs both builds' clock trees and
clocks the west input registers ahead of the rest (plan, Clock tree and port
registers; runs/clock_tree_5.rst). The four-level RTL is proved equal to
release 1.3's (`make equiv-release`, run in CI). Nothing stands in
signoff/pending.

The table gives the bases' figures (release 1.5); release 1.6's table below
gives what the fix changed.

| Target | Specification | Four-level block (signoff_14) | Derivative (stack6_signoff_4) |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS (0.63 V, 100 C): 833 ps, 27 ps setup uncertainty, 5% derates, 10% on the SRAMs | +14.1 ps, total negative slack 0 | +11.5 ps, total negative slack 0 |
| Hold | at SS and FF, 8 ps uncertainty, both modes | +5.3 ps (FF) | +4.9 ps (FF) |
| Ring clock | 100 MHz, 300 ps uncertainty | met in both modes | met in both modes |
| Port budgets | west input and output delay 365 ps, east 455 ps, ring 4.5 ns in and out (scan 40% of the period, from the plan) | met; port skew 9.3 ps, the west input registers clocked apart | met; port skew 6.2 ps, the west input registers clocked apart |
| Throughput | 1 pixel per clock per lane separable, 1 per clock nonseparable (goals at least 0.98) | 0.9846 separable and 0.9922 nonseparable sustained (256 pixels in 258 cycles). The bench's nonseparable window, from the first header of two spans to the last beat without the closing cycle, gives 0.9942 | 0.9846 separable and 0.9922 nonseparable sustained (256 pixels in 258 cycles). The bench's nonseparable window, from the first header of two spans to the last beat without the closing cycle, gives 0.9942 |
| Push or pop | 128 cycles to push or pop a level | 128; 256 for a nonseparable pop, because the one shared nonseparable unit blends one pixel a clock (plan, Level operation timing) | as the four-level block |
| Flatten latency | at most 4 cycles | 3 | 3 |
| Write latency | at most 20 cycles after the beat is accepted, identical for every blend mode | 20 in every mode; the RTL assertion holds in every bench run in the four-state simulator (`make bench-fourstate`, CI) | as the four-level block |
| Stack depth | four levels; six on the derivative, a push at full depth the protocol error | depth 1 to 4 | depth 1 to 6, STACK_LEVELS reads 6 |
| Function | bit-exact with the model | every bench run passes on RTL and both netlists; coverage 98.9% of lines, 97.0% of branches; 29 of 30 and 20 of 20 control mutants caught | the ten stack6 cases pass; coverage 99.0% and 97.3%; 29 of 30 and 20 of 20 |
| Cells | about 50,000, ceiling 100,000 (derivative 51,000 and 102,000) | 50,594 logic cells, 56,530 placed | 50,993 logic cells, 57,583 placed |
| Outline | 1.6:1, 54% starting utilisation; die area at most 19,416.4 um2 (derivative 21,761.6 um2) | die 19,416.4 um2, core 171.94 x 105.84 um, 57.8% routed | die 21,761.5 um2, core 182.25 x 112.32 um, 57.5% routed |
| Layers | signals M1 to M7, power M8 and M9 | met | met |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.58% | 1.79% |
| Vt mix | SLVT at most 35% of cells | 11 SLVT cells (0.0%); 29.2% LVT, 70.8% RVT | 0 SLVT cells; 28.5% LVT, 71.5% RVT |
| Clock gating | at least 90% of flops behind clock gates | 99.0% | 99.0% |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 377 flops, every chain shifts | 379 to 380 flops, every chain shifts |
| Power | idle at most 15%, partial at most 45% of full load | 6.3% and 38.9% of 26.1 mW | 7.3% and 41.6% of 25.4 mW |
| Clock tree | latency and skew at SS, slew at TT | 266 ps; 23.2 ps outside the west group, 74.4 ps with it; 39.3 ps; 462 cells, 4.81 mW | 294 ps; 19.8 ps outside the west group, 57.1 ps with it; 37.3 ps; 445 cells, 5.17 mW |
| DRC and LVS | clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC and LVS pass | 0 router violations; DRC and LVS pass |

Release 1.5's own targets, against release 1.4 (runs/clock_tree_5.rst):

| Figure | Target | Four-level block, 1.4 to 1.5 | Derivative, 1.4 to 1.5 |
|---|---|---|---|
| clock tree cells | at most 1.4's; the four-level block at most 479 | 580 to 462, met | 504 to 445, met |
| clock power (sign-off) | at most 1.4's; the four-level block at most 4.825 mW | 5.236 to 4.806 mW, met | 5.371 to 5.168 mW, met |
| hold buffers on the west inputs | at most a tenth of 1.4's | 396 to 18, met | 292 to 190, **missed** (at most 29) |
| hold buffers in all | at most 60% of 1.4's | 502 to 232, met | 473 to 353, **missed** (at most 283) |
| `clk` spread at SS outside the port groups | within the plan's 30 ps | 30.1 (all) to 23.2 ps, met | 32.4 (all) to 19.8 ps, met |

Release 1.6's targets, on both builds' ECO layouts against release 1.5
(runs/eco_2.rst):

| Figure | Release 1.2's fix (909 ps) | Target | Four-level block | Derivative |
|---|---|---|---|---|
| cells added, removed, moved, resized | 0 | 0 | 0, met; 7 spares of cluster c25: one each of SDFHx1, OAI22x1, INVx1, NOR2x1, NAND2x1 and two OR2x2 | 0, met; 7 spares of cluster c29: one each of SDFHx1, INVx1, AO22x1, AND2x2, NOR2x1 and two NAND2x1 |
| masks changed | M1 to M7, V1 to V6 | M1 to M4 and the vias below M4 at most | M1 to M4 and V1 to V3, met; M5 to M9 and V4 to V8 unchanged by the frozen check (15 of 15) | the same, met |
| nets rerouted | 83, of which 82 touched | only the touched nets | 21 of 21 touched, met; each named with its shapes before and after | 22 of 22 touched, met |
| setup at SS, hold at FF, both modes | met | met | met: setup +14.1 ps (base +14.1), hold +5.3 ps functional, +0.8 ps shift (base +5.3); the read registers +16.8 ps (base +68.3) | met: setup +11.0 ps (base +11.5), hold +4.9 ps functional, +1.9 ps shift (base +4.9); the read registers +61.4 ps |
| scan | 20 chains within 5% | the same, the new flop in a chain | 20 chains of 376 to 378 flops, 0.5%, the flop in chain 2, every chain shifts | 20 chains of 379 to 381 flops, 0.5%, the flop in chain 2, every chain shifts |

The own checks (`make own-checks OWN_STAGE=final`, run by `make signoff`)
give the Vt mix, clock gating, scan and power rows. Sign-off counts each SRAM
at about 10.6 mW, the 6.6 mW of the kit's Liberty view plus the
specification's 4 mW, which the locked limits add (`macro_mw`); the drop meets
its limit at that power.

### Open points and weaknesses

- The derivative misses release 1.5's two hold-buffer targets: 190 buffers
  on its west inputs (at most 29) and 353 in all (at most 283). Its stack's
  decode registers, which E0 reaches through one mux, sit about 25 ps after
  the mean at FF, so a lead that frees the inputs moves the hold onto those
  paths. Leads of 18, 21, 24 and 30 ps left 353, 484, 444 and 539 buffers in
  all and 190 to 69 on the inputs; the first hook's layout left 305 and 128
  (runs/clock_tree_5.rst). It keeps the 18 ps lead.
- The lanes' delay lines took between 26 and 146 hold buffers, mostly at two
  pairs of stage gates, on four-level layouts that differed only in the west
  gates' hook, so each lead was judged on one layout and a repeat may land
  elsewhere.
- The derivative's hold slack (+4.9 ps) lies 1.1 ps under the ECO's 6 ps
  margin: the flow's extraction overstated sign-off's hold slack by up to
  5.0 ps on this layout, within the margin (runs/hold_margin_6.rst).
- The west input registers lead the mean by more than sign-off's port rule
  allows, so both builds list them as clocked apart for pin timing; the
  integration notes give their insertion delay.
- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop count each SRAM at about 10.6 mW where the
  specification assumes 4 mW. The layout tool's own solver reads the drop at
  4 mW a macro in runs/grebe_grid_3.rst, on release 1.4's layouts.
- The new flop's clock branch loads the CONTROL gate's leaf, whose late
  arrival at FF rose by about 5 ps, so keep_page's hold in shift mode fell
  to +0.8 ps in the four-level block and +1.9 ps in the derivative, from
  +8.2 and +11.7 ps on the bases; met, but the thinnest margins of the ECO
  layouts
  (runs/eco_2.rst).
- The new bench case cannot raise an error under a pause that a ring write
  set alone, because the input takes no beats while pause is set; that
  event is checked by the register unit test alone.
- Continuous integration took 20.3 and 21.1 minutes on clean clones of
  release 1.5 against 18.4 for release 1.4: the same work ran about 30%
  slower on a busier machine, and the floorplan check spent four minutes of
  each build in one loop, now mended. With release 1.6's change checks
  added, CI passed in 12.4 minutes on a clean clone of commit d0e040a
  (runs/ci_time_1.rst); CI's time still follows the machine's load.
- The derivative's worst drop (1.79%, 1.68% in release 1.4) is at lane 0's
  level 1 SRAM clock buffer, in the top row of its pin channel, whose rail is
  fed from one via stack. Release 1.5 hangs every SRAM clock buffer on the
  root net `clk`, whose slow edge raises their power (runs/drop_trace_1.rst).
- The DRC deck runs on 44 to 46 of the die's windows a run.
- The SRAM has a typical timing view only, so the SRAM paths, power and drop
  are estimates.
- Sign-off's mutant check keeps one survivor in each build, caught only by the
  unit test.

## Releases

Each release is a commit of this history, and a tag where the tags were
fetched too. The release notes give each one's changes and figures, and the
record names the clean-clone run that released it.

| Release | Commit | Tag | What it is | Record |
|---|---|---|---|---|
| 1.6 | abc18de | `v1.6` | both builds with STATUS.error_stopped as a fix on metal alone, with held wires | runs/release_7.rst |
| 1.5 | e3e9c62 | `v1.5` | both builds with designed clock trees and the west input registers clocked ahead | runs/release_6.rst |
| 1.4 | 02355ed | `v1.4` | the four-level block and the six-level derivative, both at 833 ps | runs/release_5.rst |
| 1.3 | eb05b35 | `v1.3` | the 1.2 GHz grade, 833 ps, with CONTROL.stop_on_error in the RTL | runs/release_4.rst |
| 1.2 | 7bf4cf8 | `v1.2` | 1.1 GHz, 909 ps, a base with spare cells and CONTROL.stop_on_error as a metal-only ECO | runs/release_3.rst |
| 1.1 | b062893 | `v1.1` | 1.1 GHz, the area and power of 1.0's hold repair and margins taken back | runs/release_2.rst |
| 1.0 | 41563aa | `v1.0` | 1.1 GHz, the first release | runs/release_1.rst |

## Hand-off views

`make views` builds the views of a build's finished layout into
build/VARIANT/views/, after `make signoff`: the GDS, the LEF, Liberty at SS
and at FF, the netlist, the SPEF, an SDC for each mode and the power report.
Release 1.7's views are those of the layouts of runs signoff_15 and
stack6_signoff_5.
Each build ships under its own name, the four-level block as `grebe` and the
derivative as `grebe_stack6`, so one library or GDS can take both; the RTL
module stays `grebe` in both. Each Liberty view is written in a session with
only its own corner loaded. `make views-check` loads every view as the top
level would and holds its slacks to the sign-off run's. The integration notes
(doc/integration.rst) say how to use each view, with the period, clock
insertion delays and port budgets of each build.

## Building and testing

You need the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the OpenROAD flow scripts in `$FLOW_HOME`, Python 3,
Verilator and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Make `build/` a link to a scratch folder
before building.

`VARIANT` chooses the build for every target: `grebe` (the default, the
four-level block, design.json, `signoff/grebe_1200.toml`, build/grebe/) or
`grebe_stack6` (the derivative, designs/grebe_stack6.json with the define
`GREBE_LEVELS=6`, `signoff/grebe_stack6.toml`, build/grebe_stack6/). `make
ci` and `make signoff` take both in turn, and `make signoff-variant
VARIANT=...` one.

To build and check a release, `git checkout COMMIT`, then `make signoff` from
an empty build folder and `make views views-check` (from release 1.4 on, once
for each `VARIANT`). Release 1.3 and older predate files of the lock (release 1.3
the derivative's limits and cases, releases 1.0 to 1.2 also those of the
1.2 GHz grade), so their lock check fails unless the lock's files are copied
into the checkout first: `rsync -rl --exclude pending "$LOCK"/ .`, with `LOCK`
the folder that holds the lock. For release 1.2, `make signoff` builds the
base, checks it against `eco/base.sha256`, makes the ECO and signs off both
layouts. For release 1.6, `make signoff` builds and signs off both bases
(release 1.5's layouts), then `make signoff-change` makes and signs
off both ECO layouts and `make change-views` (once for each `VARIANT`) their
views.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`), printing each step's time: the model and both case sets, unit tests at four and six levels, the four-level RTL proved equal to release 1.3's, release 1.6's change on its copy of the tree, then for each build every bench run in the four-state simulator, sign-off's lock, design, bench and coverage checks (mutants on the four-level block), synthesis through placement with the flow checks, equivalence, sign-off's early run and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the layout stages, each keeping its database under build/VARIANT/; `eco` is the setup pass on the slow corner and the hold passes of both modes on the routed block |
| `make signoff` | for each build, every stage to GDS, the whole sign-off run of its configuration, then the own checks |
| `make views`, `make views-check` | the hand-off views and their check |
| `make own-checks OWN_STAGE=final` | power windows, clock gating, Vt mix, scan shift and balance, four-state run, utilisation |
| `make floorplan-check`, `make band-density` | the placed block's floorplan rules, and the cell density of the port register bands |
| `make clock-report`, `make clock-subtrees`, `make crossing-hold` | clock insertion delay, skew and SRAM leads, with the west input group apart; buffers and levels behind each class of clock gate; shift-mode hold by clock pair ahead of the ECO's shift pass |
| `make hold-margin`, `make ledger`, `make leakage` | the flow's hold slack against sign-off's extraction, the cells and hold buffers that each stage added, leakage by threshold voltage |
| `make budget-map`, `make timing-paths` | setup by unit and stage, and the worst paths at the SRAMs and edges, on a sign-off run's layout |
| `make grid-study` | the static drop of a grid script, rebuilt on a sign-off run's layout, by sign-off's solver or the layout tool's |
| `make layout-picture` | the picture above, cells coloured by unit |
| `make change-tree`, `make change-check` | release 1.6's patch applied to a copy of the tree (build/change/tree), every locked case regenerated byte for byte in it; the copy's model test, register unit test with its planted faults and new case of each build (in CI) |
| `make change`, `make signoff-change` | the ECO layout of a build: the rebuilt base checked against `eco/base.sha256`, the hand patch checked against the copy's synthesis, the held-wire route, splice, layout check and net-by-net comparison; then its sign-off in the copy and the own checks (`signoff-change-variant` for one build) |
| `make change-views` | the hand-off views of the ECO layout and their check, into build/VARIANT/change/views/ |
| `make change-estimate`, `make change-paths`, `make change-taps` | the fix's timing: placement estimates before and after the edits; setup and hold through every spare in use and the new clock branch's delay; each tapped net, new input and register on the tapped clock leaf, base against ECO layout |
| `make change-hand-test`, `make held-test` | the patch check seen to fail on two planted bad patches; the held-wire route's own edits and planted faults |
| `make change-record` | copies a build's fix tables into runs/eco_2/, each naming its generator |

Run records and the table of runs are in runs/.
