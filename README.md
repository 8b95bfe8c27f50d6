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
| four-level block (`grebe`, the main build) | 4 levels | 8 | 176.256 x 110.16 um | 56,758, 1,085 of them spare | signed off (run signoff_15), release 1.7 |
| six-level derivative (`grebe_stack6`) | 6 levels | 12 | 186.57 x 116.64 um | 57,187, 1,190 of them spare | signed off (run stack6_signoff_5), release 1.7 |

![Layout of the four-level block](runs/grebe_layout.png)

The picture colours the standard cells of the four-level block by unit: span
front end orange, group-stack control cyan, lane 0 green, lane 1 blue,
nonseparable unit magenta, flatten red, registers and configuration ring pink
and spare cells yellow, with the clock trees, scan buffers, taps and fill in
grey. Spans enter on the west edge, and the flatten's output registers stand
on the east edge, each stream's port registers in a band along its edge.
Lane 0 takes the west half and the band between the SRAM rows, lane 1 the
east half, the nonseparable unit the south-west corner and the registers and
ring the north-west corner. The SRAMs stand in two rows of four in the middle
third of the width, under their supply mesh, with the 12 um pin channel
between the two pairs of each row (`make layout-picture`, run signoff_15).

![Layout of the six-level derivative](runs/grebe_stack6_layout.png)

The derivative's rows hold six SRAMs each, with lane 0 in the north half,
lane 1 in the south half, the nonseparable unit in the north-east beside the
flatten's band and the registers and ring in the north-west corner
(`make layout-picture VARIANT=grebe_stack6`, run stack6_signoff_5).

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan, the 1.2 GHz grade and the six-level derivative), the interface
(ports, formats, registers, resets, both builds), the design review table and
the integration notes. The release notes (doc/release_notes.rst) give what
each release changed, with its figures.

## Status

Release 1.7 carries STATUS.error_stopped in the RTL and mends five faults of
release 1.6 in both builds (table below), and lays both builds out anew from
that RTL with the flow of release 1.5. Runs signoff_15 (four-level block) and
stack6_signoff_5 (derivative) gave `SIGNOFF PASS` with every check of
`signoff/grebe_1200.toml` and `signoff/grebe_stack6.toml` passed in both
modes, 28 each, and their figures recorded (`--record`), on the files of
commit 163cea0. Every own check passed on both (runs/signoff_15.rst,
runs/stack6_signoff_5.rst). The release run from a clean clone of commit
fc2c1e1 (tag `v1.7`) gave `SIGNOFF PASS` with `--release`, 29 checks each,
the same layouts byte for byte, and passed both builds' view checks
(runs/release_8.rst). CI passed in 15.7 minutes on a clean clone of commit 163cea0 (runs/ci_time_1.rst).
Nothing stands in signoff/pending.

| Target | Specification | Four-level block (signoff_15) | Derivative (stack6_signoff_5) |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS (0.63 V, 100 C): 833 ps, 27 ps setup uncertainty, 5% derates, 10% on the SRAMs | +11.0 ps, total negative slack 0 | +12.8 ps, total negative slack 0 |
| Hold | at SS and FF, 8 ps uncertainty, both modes | +5.0 ps (FF) | +5.5 ps (FF) |
| Ring clock | 100 MHz, 300 ps uncertainty | met in both modes | met in both modes |
| Port budgets | west input and output delay 365 ps, east 455 ps, ring 4.5 ns in and out (scan 40% of the period, from the plan) | met; port skew 12.6 ps, the west input registers clocked apart | met; port skew 14.5 ps, the west input registers clocked apart |
| Throughput | 1 pixel per clock per lane separable, 1 per clock nonseparable (goals at least 0.98) | 0.9846 separable; 0.9922 nonseparable sustained (256 pixels in 258 cycles), 0.9942 in the bench's window from the first header of two spans to the last beat | as the four-level block |
| Push or pop | 128 cycles to push or pop a level | 128; 256 for a nonseparable pop, because the one shared nonseparable unit blends one pixel a clock (plan, Level operation timing) | as the four-level block |
| Flatten latency | at most 4 cycles | 3 | 3 |
| Write latency | at most 20 cycles after the beat is accepted, identical for every blend mode | 20 in every mode; the RTL assertion holds in every bench run in the four-state simulator (`make bench-fourstate`, CI) | as the four-level block |
| Stack depth | four levels; six on the derivative, a push at full depth the protocol error | depth 1 to 4 | depth 1 to 6, STACK_LEVELS reads 6 |
| Function | bit-exact with the model | every bench run passes on RTL and both netlists; coverage 98.9% of lines, 97.0% of branches; 29 of 30 and 20 of 20 control mutants caught | every bench run passes; coverage 99.1% and 97.3%; 29 of 30 and 20 of 20 |
| Cells | about 50,000, ceiling 100,000 (derivative 51,000 and 102,000) | 50,488 logic cells, 56,758 placed | 50,855 logic cells, 57,187 placed |
| Outline | 1.6:1, 54% starting utilisation; die area at most 19,416.4 um2 (derivative 21,761.6 um2) | die 19,416.4 um2, core 171.94 x 105.84 um, 57.7% routed | die 21,761.5 um2, core 182.25 x 112.32 um, 57.3% routed |
| Layers | signals M1 to M7, power M8 and M9 | met | met |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.58% | 1.68% |
| Vt mix | SLVT at most 35% of cells | 9 SLVT cells (0.0%); 30.8% LVT, 69.2% RVT | 2 SLVT cells (0.0%); 30.0% LVT, 70.0% RVT |
| Clock gating | at least 90% of flops behind clock gates | 99.0% | 99.0% |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 377 flops, every chain shifts | 379 to 380 flops, every chain shifts |
| Power | idle at most 15%, partial at most 45% of full load | 7.1% and 39.5% of 26.1 mW | 7.4% and 41.7% of 25.4 mW |
| Clock tree | latency and skew at SS, slew at TT | 271 ps; 93.3 ps over every register, the early west group included; 36.3 ps; 4.89 mW | 252 ps; 62.6 ps; 39.3 ps; 5.18 mW |
| DRC and LVS | clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC and LVS pass | 0 router violations; DRC and LVS pass |

The own checks (`make own-checks OWN_STAGE=final`, run by `make signoff`)
give the Vt mix, clock gating, scan and power rows. Sign-off counts each SRAM
at about 10.6 mW, the 6.6 mW of the kit's Liberty view plus the
specification's 4 mW, which the locked limits add (`macro_mw`); the drop meets
its limit at that power.

Release 1.7's mends, each with the test that failed on release 1.6's RTL
(commit 1f110b3) and passes on this RTL (runs/mends_1.rst):

| Fault | Rule | Test | Before | After |
|---|---|---|---|---|
| SoftLight's dark branch up to 12.4 codes from PDF 2.0, falling where it should rise | PDF 2.0 transparency model | model self-test with SoftLight held to 1 code; the locked cases modes, ring, workload and the derivative's modes and workload | fails; 7 beats wrong in modes | passes; worst 0.97 codes over all (b, s) |
| a ring read that a short core reset meets comes back done with data 0 | op 0 carries the register value, a read in a core reset is refused | `tests/unit/run_unit.sh ring` (tb_ring) | 101 of 505 reads wrong | 0 |
| a frame closely after a cut frame passed on as if no node took it | a cut frame is not acted on, back-to-back frames are taken | tb_ring | 16 of 600 trials wrong | 0 |
| a ring reset with `clk` below `ring_clk` writes a stray byte | a write cut by a ring reset is performed once or not at all | tb_ring at 50, 40 and 83 MHz | 124, 122 and 118 of 124 trials | 0 |
| the RTL's assertions fire in shift mode | an assertion holds in every mode | `tests/unit/run_unit.sh shift` (tb_shift) | `a_skid_behind_beat` fires | passes at 4 and 6 levels |

### Open points and weaknesses

- With `clk` below 400 MHz, under the requirements' rule, the ring node
  serves reads and back-to-back frames from 150 MHz up, where release 1.6
  served a lone read from 100 MHz, because a read now claims its record at
  its first data byte (runs/ring_clock_1.rst). Below about 42 MHz two
  writes close together can be performed in reverse order, and after a ring
  reset of four ring cycles at 33 MHz or below the core can serve the
  withdrawn request with the next frame's data. The interface gives the
  spacing and the reset length that avoid both.
- The locked bench sends no cut ring frame, so the ring node's claim logic
  is checked by tb_ring alone, which sign-off's mutant check does not run.
- `a_no_collision` in the SRAM wrapper is not disabled in shift mode,
  because the wrapper has no `scan_en` port. It did not fire in any shift
  run.
- The `ring` and `shift` unit steps also run their tests on commit
  1f110b3's RTL, read from git, so a shallow clone fails them.
- The west input registers lead the mean by more than sign-off's port rule
  allows, so both builds list them as clocked apart for pin timing; the
  integration notes give their insertion delay.
- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop count each SRAM at about 10.6 mW where the
  specification assumes 4 mW.
- The derivative's worst drop (1.68%) is at an SRAM clock buffer
  (`sram_clock_110553`) on the north edge. Release 1.5 hangs every SRAM
  clock buffer on the root net `clk`, whose slow edge raises their power
  (runs/drop_trace_1.rst, on release 1.5's layout).
- The hold margin between the flow's extraction and sign-off's, and the
  hold buffers by stage, were not measured on these layouts; release 1.5's
  are in runs/hold_margin_6.rst and runs/clock_tree_5.rst.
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
| 1.7 | fc2c1e1 | `v1.7` | both builds laid out anew with STATUS.error_stopped in the RTL and five faults mended | runs/release_8.rst |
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

Release 1.6's metal-only change stays in the tree so that it can be read:
the STATUS.error_stopped patch, its fix tables and the base hashes in eco/,
the make fragments `eco/change.mk` and `eco/layout.mk`, the held-wire route's
make lines `eco/held.mk`, the held-wire route and check scripts
`flow/held_*.tcl`, the ECO scripts `scripts/eco_hand.py`, `eco_held.py`,
`eco_estimate.tcl`, `eco_paths.tcl`, `eco_clock_branch.tcl`, `eco_taps.tcl`
and `eco_taps_table.py`, and the sign-off configurations
`signoff/grebe_1200_eco.toml` and `signoff/grebe_stack6_eco.toml`. They work on release 1.5's layouts and
run at commit abc18de (tag `v1.6`), as above, and nowhere else. The change
picture (`make change-picture` in `eco/layout.mk`, `flow/eco_picture.tcl`)
was added after the tag and runs at commit 0dee5fb. No make include, target
or CI step of this tree reaches any of these files.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`), printing each step's time: the model and both case sets, unit tests at four and six levels (the ring node's and the shift-mode tests each also run on release 1.6's RTL and must fail there), then for each build every bench run in the four-state simulator, sign-off's lock, design, bench and coverage checks (mutants on the four-level block), synthesis through placement with the flow checks, equivalence, sign-off's early run and the floorplan check |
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
| `make ring-sweep` | the ring node's slowest core clock for reads, writes and back-to-back frames, by a sweep of `clk` and phase (runs/ring_clock_1.rst) |

Run records and the table of runs are in runs/.
