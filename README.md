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
| four-level block (`grebe`, the main build) | 4 levels | 8 | 176.256 x 110.16 um | 57,138, 1,085 of them spare | signed off (run signoff_13), release 1.4 |
| six-level derivative (`grebe_stack6`) | 6 levels | 12 | 186.57 x 116.64 um | 57,872, 1,190 of them spare | signed off (run stack6_signoff_3), release 1.4 |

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
between the two pairs of each row (`make layout-picture`, run signoff_13).

![Layout of the six-level derivative](runs/grebe_stack6_layout.png)

The derivative's rows hold six SRAMs each, level 0 nearest the east edge and
the deeper levels westward, with lane 0 in the north half, lane 1 in the
south half and the nonseparable unit in the north-east, beside the flatten's
band (`make layout-picture VARIANT=grebe_stack6`, run stack6_signoff_3).

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan, the 1.2 GHz grade and the six-level derivative), the interface
(ports, formats, registers, resets, both builds), the design review table and
the integration notes. The release notes (doc/release_notes.rst) give what
each release changed, with its figures.

## Status

Both builds are **signed off** for release 1.4. Runs signoff_13 and
stack6_signoff_3 gave `SIGNOFF PASS` with every check of
`signoff/grebe_1200.toml` and `signoff/grebe_stack6.toml` passed in both
modes, 28 each, and their figures recorded (`--record`, commit 02355ed), on
the flow of commit fa6f020, whose layout steps are those of this commit.
Every own check passed on both (runs/signoff_13.rst,
runs/stack6_signoff_3.rst). The derivative's outline is a goal of its locked
limits and its ten cases are locked. The four-level RTL is proved equal to
release 1.3's (`make equiv-release`, run in CI). Nothing stands in
signoff/pending. The release run from a clean clone is recorded in
runs/release_5.rst.

| Target | Specification | Four-level block (signoff_13) | Derivative (stack6_signoff_3) |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS (0.63 V, 100 C): 833 ps, 27 ps setup uncertainty, 5% derates, 10% on the SRAMs | +10.2 ps, total negative slack 0 | +13.3 ps, total negative slack 0 |
| Hold | at SS and FF, 8 ps uncertainty, both modes | +5.5 ps (FF) | +4.1 ps (FF) |
| Ring clock | 100 MHz, 300 ps uncertainty | met in both modes | met in both modes |
| Port budgets | west input and output delay 365 ps, east 455 ps, ring 4.5 ns in and out (scan 40% of the period, from the plan) | met; port skew 14.1 ps | met; port skew 15.0 ps |
| Throughput | 1 pixel per clock per lane separable, 1 per clock nonseparable (goals at least 0.98) | 0.9846 and 0.9942 | 0.9846 and 0.9942 |
| Push or pop | 128 cycles to push or pop a level | 128; 256 for a nonseparable pop, because the one shared nonseparable unit blends one pixel a clock (plan, Level operation timing) | as the four-level block |
| Flatten latency | at most 4 cycles | 3 | 3 |
| Write latency | at most 20 cycles after the beat is accepted, identical for every blend mode | 20 in every mode; the RTL assertion holds in every bench run in the four-state simulator (`make bench-fourstate`, CI) | as the four-level block |
| Stack depth | four levels; six on the derivative, a push at full depth the protocol error | depth 1 to 4 | depth 1 to 6, STACK_LEVELS reads 6 |
| Function | bit-exact with the model | every bench run passes on RTL and both netlists; coverage 98.9% of lines, 97.0% of branches; 29 of 30 and 20 of 20 control mutants caught | the ten stack6 cases pass; coverage 99.0% and 97.3%; 29 of 30 and 20 of 20 |
| Cells | about 50,000, ceiling 100,000 (derivative 51,000 and 102,000) | 50,594 logic cells, 57,138 placed | 50,993 logic cells, 57,872 placed |
| Outline | 1.6:1, 54% starting utilisation; die area at most 19,416.4 um2 (derivative 21,761.6 um2) | die 19,416.4 um2, core 171.94 x 105.84 um, 58.0% routed | die 21,761.5 um2, core 182.25 x 112.32 um, 57.6% routed |
| Layers | signals M1 to M7, power M8 and M9 | met | met |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.58% | 1.68% |
| Vt mix | SLVT at most 35% of cells | 0 SLVT cells; 28.7% LVT, 71.3% RVT | 0 SLVT cells; 29.2% LVT, 70.8% RVT |
| Clock gating | at least 90% of flops behind clock gates | 99.0% | 99.0% |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 377 flops, every chain shifts | 379 to 380 flops, every chain shifts |
| Power | idle at most 15%, partial at most 45% of full load | 7.3% and 39.6% of 26.6 mW | 7.7% and 41.9% of 25.6 mW |
| Clock tree | latency and skew at SS, slew at TT | 255 ps, 27.8 ps, 30.9 ps; 580 cells | 280 ps, 32.6 ps, 30.9 ps; 504 cells |
| DRC and LVS | clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC and LVS pass | 0 router violations; DRC and LVS pass |

The own checks (`make own-checks OWN_STAGE=final`, run by `make signoff`)
give the Vt mix, clock gating, scan and power rows. Sign-off counts each SRAM
at about 10.6 mW, the 6.6 mW of the kit's Liberty view plus the
specification's 4 mW, which the locked limits add (`macro_mw`); the drop meets
its limit at that power.

### Open points and weaknesses

- The clock trees spread over 30.1 ps (four-level block) and 32.4 ps
  (derivative) at SS, at the tree builder's 30 ps limit, where the layouts of
  runs signoff_12 and stack6_signoff_2 used 15.8 and 26.1 ps. The four-level
  block took 502 hold buffers against 443 on signoff_12, 93 more of them on
  the west inputs in the ECO's functional pass, whose cause was not traced. A
  lower builder limit was not tried (runs/clock_tree_4.rst,
  runs/hold_margin_5.rst).
- The derivative's hold slack (+4.1 ps) lies 1.9 ps under the ECO's 6 ps
  margin: the flow's extraction overstated sign-off's hold slack by up to
  5.3 ps on this layout, within the margin (runs/hold_margin_5.rst).
- The flow's sessions with both corners loaded count the port budgets from a
  register that sits between the corners' mean arrivals. The ECO's setup
  pass now judges setup on the slow corner alone, but the repairs of
  placement and of the tree still read port paths that way.
- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop count each SRAM at about 10.6 mW where the
  specification assumes 4 mW. The layout tool's own solver reads the drop at
  4 mW a macro in runs/grebe_grid_3.rst.
- The DRC deck runs on 44 to 46 of the die's windows a run.
- The SRAM has a typical timing view only, so the SRAM paths, power and drop
  are estimates.
- Sign-off's mutant check keeps one survivor in each build, caught only by the
  unit test.
- Most hold buffers stand on the west inputs, whose minimum input delay of
  0 ps stays as the interface states it (runs/hold_margin_5.rst).
- Release 1.2's ECO changed the masks of M5 to M7 through re-planned touched
  nets; the plan's section on spare cells says how the next fix would hold a
  touched net's wires. It is untried.

## Releases

Each release is a commit of this history, and a tag where the tags were
fetched too. The release notes give each one's changes and figures, and the
record names the clean-clone run that released it.

| Release | Commit | Tag | What it is | Record |
|---|---|---|---|---|
| 1.4 | 02355ed | `v1.4` | the four-level block and the six-level derivative, both at 833 ps | runs/release_5.rst |
| 1.3 | eb05b35 | `v1.3` | the 1.2 GHz grade, 833 ps, with CONTROL.stop_on_error in the RTL | runs/release_4.rst |
| 1.2 | 7bf4cf8 | `v1.2` | 1.1 GHz, 909 ps, a base with spare cells and CONTROL.stop_on_error as a metal-only ECO | runs/release_3.rst |
| 1.1 | b062893 | `v1.1` | 1.1 GHz, the area and power of 1.0's hold repair and margins taken back | runs/release_2.rst |
| 1.0 | 41563aa | `v1.0` | 1.1 GHz, the first release | runs/release_1.rst |

## Hand-off views

`make views` builds the views of a build's finished layout into
build/VARIANT/views/, after `make signoff`: the GDS, the LEF, Liberty at SS
and at FF, the netlist, the SPEF, an SDC for each mode and the power report.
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
an empty build folder and `make views views-check` (for release 1.4, once for
each `VARIANT`). Release 1.3 and older predate files of the lock (release 1.3
the derivative's limits and cases, releases 1.0 to 1.2 also those of the
1.2 GHz grade), so their lock check fails unless the lock's files are copied
into the checkout first: `rsync -rl --exclude pending "$LOCK"/ .`, with `LOCK`
the folder that holds the lock. For release 1.2, `make signoff` builds the
base, checks it against `eco/base.sha256`, makes the ECO and signs off both
layouts.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): the model and both case sets, unit tests at four and six levels, the four-level RTL proved equal to release 1.3's, then for each build every bench run in the four-state simulator, sign-off's lock, design, bench and coverage checks (mutants on the four-level block), synthesis through placement with the flow checks, equivalence, sign-off's early run and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the layout stages, each keeping its database under build/VARIANT/; `eco` is the setup pass on the slow corner and the hold passes of both modes on the routed block |
| `make signoff` | for each build, every stage to GDS, the whole sign-off run of its configuration, then the own checks |
| `make views`, `make views-check` | the hand-off views and their check |
| `make own-checks OWN_STAGE=final` | power windows, clock gating, Vt mix, scan shift and balance, four-state run, utilisation |
| `make floorplan-check`, `make band-density` | the placed block's floorplan rules, and the cell density of the port register bands |
| `make clock-report`, `make crossing-hold` | clock insertion delay, skew and SRAM leads; shift-mode hold by clock pair ahead of the ECO's shift pass |
| `make hold-margin`, `make ledger`, `make leakage` | the flow's hold slack against sign-off's extraction, the cells and hold buffers that each stage added, leakage by threshold voltage |
| `make budget-map`, `make timing-paths` | setup by unit and stage, and the worst paths at the SRAMs and edges, on a sign-off run's layout |
| `make grid-study` | the static drop of a grid script, rebuilt on a sign-off run's layout, by sign-off's solver or the layout tool's |
| `make layout-picture` | the picture above, cells coloured by unit |

Run records and the table of runs are in runs/.
