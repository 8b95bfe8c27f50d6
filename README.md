# Grebe-BTC

Grebe-BTC is the band transparency compositor of a printer raster controller.
It takes span headers and source pixels from the display-list interpreter,
composites the objects of each 256-pixel band segment in paint order into a
four-level group stack (PDF 2.0 transparency on CMYK: twelve separable and four
nonseparable blend modes, isolated, knockout and nested groups), and streams
the finished page level to the halftoner. It is a flat ASAP7 macro of 54,346
placed cells and eight 128x64 SRAMs on a 176.26 x 110.16 um die, closed at
1.1 GHz at the slow corner.

![Layout](runs/grebe_layout.png)

The picture shows the cells in grey and the eight SRAMs in two rows of two
back-to-back pairs, each SRAM under its supply mesh, with the 12 um pin
channel between the pairs of a row. The signal wires and the M9 supply straps,
which cover two thirds of the die, are left out (`make layout-picture`).

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan), the interface (ports, formats, registers, resets), the design
review table and the integration notes.

## Status

The design is **signed off**. Release 1.1 recovers the area and power that
release 1.0 spent on hold repair and on margins that no analysis asked for,
with the same RTL, outline, limits and testbench (see Release 1.1 below). The
layout of commit fbb037d, built from synthesis into an empty build folder,
gave `SIGNOFF PASS` with every check passed, and the project's own checks
passed on the routed block (run signoff_7, `make signoff
SIGNOFF_ARGS=--record`, 18 minutes after the 3-minute layout). The commits
after fbb037d change documents, records and report scripts only, and the
release run of v1.1 rebuilt the same layout. The RTL is frozen at commit
2798cdb. Nothing stands in signoff/pending.

All figures below come from run signoff_7 unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.1 GHz at SS (0.63 V, 100 C): 909 ps, 27 ps setup uncertainty, 5% derates | +13.7 ps worst slack, routed and extracted; the three worst paths are in runs/signoff_7.rst | signoff_7 |
| Hold | at SS and FF, 8 ps uncertainty, both modes | +5.0 ps worst slack (FF, both modes); worst paths in runs/signoff_7.rst | signoff_7 |
| Ring clock | 100 MHz, 300 ps uncertainty | met in both modes | signoff_7 |
| Port budgets | west input delay 365 ps, east output delay 455 ps, ring 4.5 ns in and out (scan 40% of the period, from the plan) | met; worst port path on each edge in runs/signoff_7.rst (east input +44.4 ps the least); port skew 8 ps | signoff_7 |
| Separable throughput | 1 pixel per clock per lane (goal at least 0.98) | 0.9846 | signoff_7, bench workload run |
| Nonseparable throughput | 1 pixel per clock (goal at least 0.98) | 0.9942 | signoff_7, bench workload run |
| Push or pop | 128 cycles to push or pop a level | 128 for a push or a separable pop; 256 for a nonseparable pop, because the one shared nonseparable unit blends one pixel a clock and a segment holds 256 pixels (plan, Level operation timing) | signoff_7, bench workload run |
| Flatten latency | at most 4 cycles | 3 | signoff_7, bench workload run |
| Write latency | at most 20 cycles after the beat is accepted, identical for every blend mode | 20 cycles in every mode; the RTL assertion holds in every bench run in the four-state simulator | `make bench-fourstate`, CI |
| Function | bit-exact with the model | every bench run passes on RTL and both netlists; coverage 99.0% of lines, 97.2% of branches; 29 of 30 and 20 of 20 control mutants caught. The survivor (the reset term of the idle sequencer's clock-gate enable) changes no port or SRAM pin; the unit test `tests/unit/tb_stack_reset.sv` catches it (plan, Verification) | signoff_7, `make unit-check` |
| Cells | about 50,000, ceiling 100,000 | 50,463 logic cells synthesized, 54,346 placed | signoff_7, runs/cell_count.rst |
| Outline | 1.6:1, 54% starting utilisation; die area at most 19,416.4 um2 (the outline frozen with the RTL) | die 176.26 x 110.16 um (19,416.4 um2), core 171.94 x 105.84 um, 53.9% at the floorplan, 56.2% routed | signoff_7, runs/grebe_place_2.rst |
| Layers | signals M1 to M7, power M8 and M9 | met; the supply also has rails on M1 and M2 and a mesh on M5 to M7 over each SRAM (plan, Size and floorplan) | signoff_7 |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.50% VDD, 1.28% VSS with each SRAM at 10.06 mW (see below) | signoff_7, runs/grebe_grid_2.rst |
| Vt mix | SLVT at most 35% of cells | 0% (23.6% LVT, the rest RVT) | signoff_7, own check, runs/vt_swap_1.rst |
| Clock gating | at least 90% of flops behind clock gates, at register-group grain | 99.0% (7,451 of 7,530) | signoff_7, own check |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 377 flops, 0.3%; every chain shifts; shift mode timed at 100 MHz | signoff_7, own checks |
| Idle power | standard cells at most 15% of full load | 9.2% of 24.8 mW | signoff_7, own check |
| Partial-load power | standard cells at most 45% of full load | 41.1% | signoff_7, own check |
| DRC and LVS | DRC and LVS clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC passes on the deck's 44 windows; LVS passes (ASAP7 has no antenna rules) | signoff_7 |

The own checks (`make own-checks OWN_STAGE=final`, run by `make signoff`)
ran on the same routed block.

Sign-off counts each SRAM at 10.06 mW: the 6.06 mW that the kit's Liberty
view gives it at full load, plus the specification's 4 mW, which the locked
limits add (`macro_mw`) rather than set. Its power at full load, 104.7 mW, is
24.8 mW of standard cells and 80.5 mW of SRAMs on that count; at the
specification's 4 mW per SRAM the block takes 56.8 mW, as the own power check
reports. The drop therefore meets its limit at 2.5 times the specification's
SRAM power. At 4 mW per SRAM the grid study of release 1.0 gave 1.27%, set by
the cells (runs/grebe_grid_2.rst). The grid is unchanged in 1.1.

Open points and weaknesses:

- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop figures count each SRAM at 10.06 mW where the
  specification assumes 4 mW. Nothing fails from it.
- With the layout tool's own solver, which spreads an SRAM's current over all
  its rails, the drop of release 1.0 at 10.06 mW per SRAM read 3.7%; at the
  specification's 4 mW it read 1.5% (runs/grebe_grid_2.rst). It was not read
  again on the 1.1 layout.
- The DRC deck runs on 44 of the die's 216 windows a run.
- The SRAM has a typical timing view only, so the SRAM paths, power and drop
  are estimates.
- Sign-off's mutant check keeps one survivor, caught only by the unit test.
- Hold now holds +5.0 ps at FF where 1.0 held +12.0 ps. The flow's last hold
  repair keeps 6 ps on its own extraction, the most by which that extraction
  overstated sign-off's hold slack on one layout (runs/hold_margin_1.rst). A
  layout whose wires differ more could show a larger difference.
- Of the 371 hold buffers, 273 stand on the west inputs, whose minimum input
  delay of 0 ps stays as the interface states it.
- The worst SRAM input path has +45.2 ps of setup slack at SS, against 112 ps
  in 1.0, because the threshold swap spent slack there too.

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

The views are built into build/grebe/views/ by `make views` after
`make signoff` (or `make final`): the GDS, the LEF, Liberty at SS and at FF,
the netlist, the SPEF, an SDC for each mode and the power report. The
integration notes (doc/integration.rst) say how to use each. Each Liberty view
holds the kit's operating conditions of its corner (`PVT_0P63V_100C` at SS,
`PVT_0P77V_0C` at FF) and names them as its default, and the LEF's
obstructions lie on M1 to M9 alone. Both are added or taken out after the
tool writes the view, and `make views-check` fails on a view without them.
runs/handoff_1.rst and runs/handoff_2.rst say what loading each view showed.

## Building and testing

You need the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the OpenROAD flow scripts in `$FLOW_HOME`, Python 3,
Verilator and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Make `build/` a link to a scratch folder
before building.

Each release is a tag. `git checkout v1.1` (or `v1.0`) and `make signoff`
from an empty build folder build and check that release; the views follow
with `make views views-check`. Release 1.0 builds with its own flow settings,
which the table above compares.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model self-test, case check, unit tests, every bench run in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks, then synthesis through placement with the flow checks, equivalence, sign-off's early run and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the layout stages, each keeping its database under build/grebe/ |
| `make eco` | the hold repair of both modes and the threshold swap on the routed block (runs/hold_margin_1.rst, runs/vt_swap_1.rst) |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, then the project's own checks |
| `make views` | the hand-off views in build/grebe/views/: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the power report (doc/integration.rst) |
| `make views-check` | each view loaded as the top level would, with the slacks held to the sign-off run's, the Liberty views' operating conditions and the LEF's obstruction layers (runs/handoff_2.rst) |
| `make own-checks OWN_STAGE=final` | the project's own checks on the routed block: power windows, clock gating, Vt mix, scan shift and balance, four-state run, utilisation |
| `make clock-report` | clock insertion delay, skew, and each SRAM's clock lead, hold and setup slacks |
| `make ledger`, `make leakage` | the cells that each stage added, with area and full-load power, every hold buffer by the path it mends, and the leakage by threshold voltage at SS and TT (runs/hold_buffers_1.rst) |
| `make timing-paths` | the worst setup paths into and out of the SRAMs and at each edge, on the last sign-off run's layout and parasitics (runs/signoff_7.rst) |
| `make grid-study GRID_PDN=...` | the static drop of another grid script, rebuilt on the layout of a sign-off run (runs/grebe_grid_2.rst) |

Run records and the table of runs are in runs/.
