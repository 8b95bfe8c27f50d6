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
resets), the design review table and the integration notes.

## Status

The 1.2 GHz grade is **signed off**. Run signoff_9 gave `SIGNOFF PASS` with
every check of `signoff/grebe_1200.toml` passed, and every own check passed,
on the layout of the flow of commit 42e3c39 (runs/signoff_9.rst). Nothing
stands in signoff/pending. Release 1.3 is commit eb05b35, tagged `v1.3`, rebuilt and
signed off from a clean clone with the release bars (run release_4); the
commits after it change documents and records only.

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
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.58% with each SRAM at 10.06 mW (see below) | signoff_9 |
| Vt mix | SLVT at most 35% of cells | 0% (0 cells); 28.8% LVT and 71.2% RVT, or 29.4% and 70.6% without the spares, which are RVT | signoff_9, own check, `make leakage` |
| Clock gating | at least 90% of flops behind clock gates, at register-group grain | 99.0% (7,454 of 7,533) | signoff_9, own check |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 377 flops, 0.3%; every chain shifts; shift mode timed at 100 MHz | signoff_9, own checks |
| Idle power | standard cells at most 15% of full load | 6.3% of 26.8 mW | signoff_9, own check |
| Partial-load power | standard cells at most 45% of full load | 39.1% | signoff_9, own check |
| DRC and LVS | DRC and LVS clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC passes on the deck's 44 windows; LVS passes (ASAP7 has no antenna rules) | signoff_9 |

The own checks (`make own-checks OWN_STAGE=final`, run by `make signoff`) ran
on the same routed block.

Sign-off counts each SRAM at 10.06 mW: the 6.06 mW that the kit's Liberty
view gives it at full load, plus the specification's 4 mW, which the locked
limits add (`macro_mw`) rather than set. Its power at full load, 111.1 mW, is
26.3 mW of standard cells and 84.8 mW of SRAMs on that count; at the
specification's 4 mW per SRAM the block takes 58.8 mW, as the own power check
reports. The drop therefore meets its limit at 2.5 times the specification's
SRAM power. The grid is unchanged since release 1.0.

Open points and weaknesses:

- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop figures count each SRAM at 10.06 mW where the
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

## Release 1.3

Release 1.3 is commit eb05b35, tagged `v1.3`. A fresh clone of it, with an
empty build folder, ran `make signoff SIGNOFF_ARGS=--release` and then
`make views views-check` (run release_4, runs/release_4.rst, 26 minutes).
Sign-off with the release bars gave `SIGNOFF PASS` (29 checks passed, the lock
and the 26 recorded figures among them), the own checks passed, every
hand-off view loaded as the top level would load it, the DEF and GDS were byte
for byte those of run signoff_9, and every figure equals the tables here. The
open points are those listed under Status; none is a listed miss.

Release 1.3 is the 1.2 GHz grade of the block: the function of release 1.2
with CONTROL.stop_on_error in its RTL, closed at 833 ps in the same outline
under every other limit of the 1.1 GHz grade (plan, 1.2 GHz grade). Timed at
833 ps, release 1.2's layout missed setup at 1,130 endpoints by up to 62 ps,
spread evenly over the pipeline's stages (runs/budget_833.rst). The grade
keeps the stage assignment and takes the speed from the cells, the clock tree
and one change of the RTL:

- The flatten's output clock gate no longer takes `m_axis_tready`, which
  reached its enable through one OR2 and missed by 35 ps. The port now
  selects in front of the register's data inputs, and the assertion
  `a_skid_behind_beat` and the flatten's unit test cover the change (design
  review rows 18 and 23).
- Synthesis maps at 909 ps, so that the scan netlist keeps release 1.2's
  area in the pinned outline. Each repair from placement on runs first in LVT
  and RVT and then once more with SLVT on the failing paths alone, and the
  flow stops if SLVT passes 35%. On this layout LVT closed every path, and
  the threshold swap left no SLVT cell.
- The clock tree's structure is set (LVT buffers, a 45 ps leaf slew, the 30
  ps skew limit). The 896 tree cells of release 1.2's base (842 of them the
  builder's buffers) were the builder's rework at the skew limit, which switched between one and two buffer levels
  behind the clock gates with sub-micron moves. The set tree has 557 cells,
  and on two placements of the grade its buffers and clock power stayed
  within 5% and 2% (runs/clock_tree_2.rst).
- The first layout (runs/grade_1.rst) passed every check at 833 ps with the
  builder's default tree, at 8.27 mW of clock power; the set tree took
  2.9 mW off it. The hold margin was measured again (runs/hold_margin_4.rst).

| Figure | Release 1.2 (ECO layout) | Release 1.3 |
|---|---|---|
| period, core clock | 909 ps | 833 ps |
| worst setup slack, SS; total negative slack | +14.0 ps; 0 | +11.4 ps; 0 |
| worst hold slack, FF | +4.2 ps | +6.2 ps |
| placed cells, of them spare cells | 55,866, 1,085 (30 in use) | 57,571, 1,085 |
| hold buffers (after the tree, global route, ECO func, ECO shift) | 345 (305, 33, 7, 0) | 450 (336, 21, 10, 83) |
| clock tree cells | 896 | 557 |
| clock power, full load, TT | 6.939 mW | 5.388 mW |
| SLVT, LVT, RVT share of the cells | 0%, 23.2%, 76.8% | 0%, 28.8%, 71.2% |
| standard-cell area | 8,099.8 um2 | 8,244.9 um2 |
| utilisation, routed | 57.3% | 58.1% |
| full-load standard-cell power, TT | 25.966 mW | 26.849 mW |
| sequential, combinational | 9.778, 9.229 mW | 10.957, 10.478 mW |
| partial load, idle | 40.9%, 9.2% | 39.1%, 6.3% |
| leakage at SS (100 C), TT (25 C) | 196.8 uW, 18.5 uW | 244.7 uW, 23.5 uW |
| static drop | 1.50% | 1.58% |
| wire length | 317,407 um | 324,501 um |

The 1.2 figures are those of run eco_1 and its base's ledger, the 1.3 figures
those of run signoff_9, with the power of the own power check's full-load
window at TT on each block's own activity at its own period, and the leakage
of `make leakage`. The grade runs 9% faster on 3.1% more cells and 3.4% more
standard-cell power, because the set clock tree saves most of what the
faster clock costs. The idle ratio fell from 9.2% to 6.3% with the smaller
tree and with the flatten's output register, whose old gate enable opened on
every cycle without a beat, idle ones included. The leakage rose by 24% with
the LVT share.


## Release 1.2

Release 1.2 is commit 7bf4cf8, tagged `v1.2`. A fresh clone of it, with an
empty build folder, ran `make signoff SIGNOFF_ARGS=--release` and then
`make views views-check` (run release_3, runs/release_3.rst, 43 minutes). The
rebuilt base matched the frozen checksums, both configurations gave
`SIGNOFF PASS` with the release bars (29 checks passed in each, the 26
recorded figures of each among them, the lock compared in the base's), both
sets of own checks passed, every hand-off view of the ECO layout loaded as
the top level would load it, the ECO layout's DEF was byte for byte that of
run eco_1, and every figure equals the tables here. The open points are those
listed under Status; none is a listed miss.

Release 1.2 gives the block spare cells in its base layers, so that a late fix
can be made on metal alone, and makes one such fix. The base keeps the RTL,
outline, limits, testbench and flow of release 1.1 and adds 31 clusters of
spare gates and flops (plan, Spare cells). It was signed off and frozen
(runs/signoff_8.rst): `make` rebuilds exactly its database, and the ECO stage
stops unless the rebuilt DEF and GDS match the checksums in `eco/base.sha256`.
The fix adds CONTROL.stop_on_error (interface, Stopping on an error). Its RTL,
model, bench case and unit test are the patch `eco/stop_on_error.patch`,
which make applies to a copy of the tree, and `make change` maps the change
onto the base's spares and wires it on metal alone (runs/eco_1.rst). The SRAM
clock lead was judged and kept (runs/sram_lead_1.rst), and the hold margin
was measured again on the base (runs/hold_margin_3.rst).

| Figure | Release 1.1 | 1.2 base | 1.2 (ECO layout) |
|---|---|---|---|
| placed cells | 54,346 | 55,866 | 55,866 |
| of them spare cells | -- | 1,085 | 1,085, 30 in use |
| standard-cell area | 7,904.5 um2 | 8,099.8 um2 | 8,099.8 um2 |
| of it spare cells | -- | 116.6 um2 | 116.6 um2 |
| utilisation, routed | 56.2% | 57.3% | 57.3% |
| full-load standard-cell power, TT | 24.803 mW | 25.965 mW | 25.966 mW |
| sequential | 9.792 mW | 9.778 mW | 9.778 mW |
| combinational | 9.236 mW | 9.228 mW | 9.229 mW |
| clock | 5.776 mW | 6.939 mW | 6.939 mW |
| partial load, idle | 41.1%, 9.2% | 40.9%, 9.2% | 40.9%, 9.2% |
| leakage at SS, 100 C | 194.5 uW | 196.8 uW (spares 1.3) | 196.8 uW |
| leakage at TT, 25 C | 18.3 uW | 18.5 uW (spares 0.11) | 18.5 uW |
| worst setup slack, SS | +13.7 ps | +14.0 ps | +14.0 ps |
| worst hold slack, FF | +5.0 ps | +4.2 ps | +4.2 ps |
| static drop, VDD | 1.50% | 1.50% | 1.50% |
| wire length | 314,383 um | 316,323 um | 317,407 um |

The 1.1 figures are from run signoff_7, the base's from run signoff_8 and the
ECO layout's from run eco_1, with the power of the own power check's full-load
window at TT and the leakage of `make leakage`. The spares themselves add
1,085 cells, 116.6 um2 and 1.3 uW of leakage at SS. The base's other 435 new
cells come mostly from the tree builder's larger clock tree and the setup
repair after it, and its clock power is 1.16 mW higher (runs/signoff_8.rst).

The ECO's figures (runs/eco_1.rst):

| Figure | Value |
|---|---|
| inputs re-driven | 8: the CONTROL gate's enable, pause, keep_page, read_held[2] of both ring channels, and the three new registers |
| spares used | 9 AND2, 5 INV, 3 OAI22, 2 AO21, 2 AO22, 2 NAND2, 2 OR2, 1 NOR2, 1 OA21 and 3 scan flops, 30 of 1,085, 16 of them in the cluster beside the register unit |
| cells added, removed, moved, resized | 0, 0, 0, 0 (sign-off's frozen check; the goals' bound is 0) |
| nets rerouted | 83 (bound 100): the 82 nets whose pins the change moves and one neighbour |
| masks that change | M1 to M7 and V1 to V6; M8, M9, V7, V8 and every base layer stay |
| setup, SS | +14.0 ps before and after; +173.5 ps at worst through the new logic |
| hold, FF | +4.2 ps before and after; +47.8 ps at worst through the new logic |
| scan | the three new bits on spare flops in their chains, 376 to 379 flops, every chain shifts |

## Release 1.1

Release 1.1 is commit b062893, tagged `v1.1`. A fresh clone of it, with an
empty build folder, ran `make signoff SIGNOFF_ARGS=--release` and then
`make views views-check` (run release_2, runs/release_2.rst, 21 minutes).
Sign-off with the release bars gave `SIGNOFF PASS` (29 checks passed, the lock
and the 26 recorded figures among them), the own checks passed, every
hand-off view loaded as the top level would load it, the DEF was byte for
byte that of run signoff_7, and every figure equals the table above. The open
points are those listed above; none is a listed miss.

Release 1.1 takes back the area and power that release 1.0 spent on hold
repair and on margins. The RTL, the outline, the locked limits and the
testbench are those of 1.0, and the power figures come from the same workload
window, corner (TT) and kind of parasitics (the routed block's SPEF). Each
change was judged on its own layout against the last, and each has a record
in runs/:

- The chains are ordered by clock leaf after the tree (runs/scan_order_1.rst).
  The ledger of 1.0 (runs/hold_buffers_1.rst) confirmed the cause: 3,121 of
  its 4,344 hold buffers mended scan paths between leaves, and one a scan path
  within a leaf.
- The flow's hold margins are what the measured difference to sign-off needs:
  6 ps in the ECO on the routed block, which now repairs both modes, and 5 ps
  before routing, in place of 10 ps at every step, and the repair keeps no
  reserve above them (runs/hold_margin_1.rst). The measurement confirmed that
  the 10 ps were more than needed: the flow's extraction overstated
  sign-off's hold slack by at most 5.2 ps.
- Only the AO and OA masters under the router's pin access faults are padded
  (runs/padding_1.rst). The router's record bore it out: the route closed
  with no violation, and the wires are 4% shorter.
- LVT data cells are swapped to RVT where setup slack stays above 10 ps
  (runs/vt_swap_1.rst).
- The west inputs keep their 0 ps minimum input delay. Their hold buffers
  were 212 in 1.0 and are 273 in 1.1.

| Figure | Release 1.0 | Release 1.1 | Change |
|---|---|---|---|
| placed cells | 59,053 | 54,346 | -4,707 |
| hold buffers (after the tree, global route, ECO) | 4,344 (2,359, 1,106, 879) | 371 (312, 48, 11) | -91% |
| standard-cell area | 8,264.7 um2 | 7,904.5 um2 | -360.2 um2 (-4.4%) |
| full-load standard-cell power | 26.015 mW | 24.803 mW | -1.212 mW (-4.7%) |
| sequential | 9.503 mW | 9.792 mW | +0.289 mW |
| combinational | 10.096 mW | 9.236 mW | -0.860 mW |
| clock | 6.416 mW | 5.776 mW | -0.640 mW |
| partial load, idle | 41.0%, 9.1% | 41.1%, 9.2% | |
| leakage at SS, 100 C | 253.5 uW | 194.5 uW | -59.0 uW (-23%) |
| leakage at TT, 25 C | 24.5 uW | 18.3 uW | -6.2 uW |
| LVT share of the cells | 39.6% | 23.6% | |
| worst setup slack, SS | +20.1 ps | +13.7 ps | -6.4 ps |
| worst hold slack, FF | +12.0 ps | +5.0 ps | -7.0 ps |
| static drop, VDD and VSS | 1.50%, 1.28% | 1.50%, 1.28% | |
| utilisation, routed | 58.2% | 56.2% | -2.0 points |
| wire length | 315,425 um | 314,383 um | |

The 1.0 figures are from runs signoff_6 and hold_buffers_1, the 1.1 figures
from run signoff_7 and its ledger (`make ledger`, `make leakage`). The setup
slack that 1.1 gives up is the slack that the threshold swap was set to
spend. The hold slack is the ECO's 6 ps margin less the difference between
the flow's extraction and sign-off's.

## Release 1.0

Release 1.0 is commit 41563aa, tagged `v1.0`. A fresh clone of it, with an
empty build folder, ran `make signoff SIGNOFF_ARGS=--release` and then
`make views views-check` (run release_1, runs/release_1.rst). Sign-off with the
release bars gave `SIGNOFF PASS` (29 checks passed, the lock and the recorded
figures among them), the own checks passed, every hand-off view loaded as the
top level would load it, and every figure equalled that of run signoff_6.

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

Each release is a commit of this history, and a tag where the tags were
fetched too:

| Release | Commit | Tag | Grade |
|---|---|---|---|
| 1.3 | eb05b35 | `v1.3` | 1.2 GHz, 833 ps |
| 1.2 | 7bf4cf8 | `v1.2` | 1.1 GHz, 909 ps, base and ECO layout |
| 1.1 | b062893 | `v1.1` | 1.1 GHz |
| 1.0 | 41563aa | `v1.0` | 1.1 GHz |

`git checkout COMMIT` and `make signoff` from an empty build folder build and
check that release; the views follow with `make views views-check`. Releases
1.0 to 1.2 predate the lock's limits of the 1.2 GHz grade, so their lock check
fails unless the lock's files are copied into the checkout first:
`rsync -rl --exclude pending "$LOCK"/ .`, with `LOCK` the folder that holds
the lock. No configuration of those releases includes the new limits. Each
release builds with its own flow settings, which the tables above compare.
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
