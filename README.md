# Grebe-BTC

Grebe-BTC is the band transparency compositor of a printer raster controller.
It takes span headers and source pixels from the display-list interpreter,
composites the objects of each 256-pixel band segment in paint order into a
four-level group stack (PDF 2.0 transparency on CMYK: twelve separable and four
nonseparable blend modes, isolated, knockout and nested groups), and streams
the finished page level to the halftoner. It is a flat ASAP7 macro of 55,866
placed cells, 1,085 of them spare cells for fixes on metal alone, and eight
128x64 SRAMs on a 176.26 x 110.16 um die, closed at 1.1 GHz at the slow
corner. Release 1.2 hands off the ECO layout, which adds CONTROL bit 2,
stop_on_error, to the frozen base by a change on metal alone.

![Layout](runs/grebe_layout.png)

The picture shows the cells in grey and the eight SRAMs in two rows of two
back-to-back pairs, each SRAM under its supply mesh, with the 12 um pin
channel between the pairs of a row. The signal wires and the M9 supply straps,
which cover two thirds of the die, are left out (`make layout-picture`).

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan), the interface (ports, formats, registers, resets), the design
review table and the integration notes.

## Status

Release 1.2 is **signed off** in both of its layouts, with the RTL, outline,
locked limits and testbench of release 1.1:

- The base layout carries 1,085 spare cells in its base layers and is
  frozen. Run signoff_8 gave `SIGNOFF PASS` with every check passed and
  every own check passed, and `eco/base.sha256` holds its DEF's and GDS's
  checksums (runs/signoff_8.rst, commit 926fb4b).
- The ECO layout adds CONTROL.stop_on_error to the frozen base on metal
  alone, on 27 spare gates and 3 spare flops, with no cell added, moved or
  resized. Its own sign-off configuration gave `SIGNOFF PASS`, with
  equivalence against the changed RTL's synthesis, the RTL check against the
  patched RTL, the bench with the new case, coverage and mutants, and the own
  checks passed (run eco_1, runs/eco_1.rst). This is the layout that release
  1.2 hands off.

The RTL is frozen at commit 2798cdb; the change is a patch in eco/ that make
applies to a copy of the tree. Release 1.2 is commit 7bf4cf8, rebuilt and
signed off from a clean clone (run release_3); the commits after it change
documents and records only. Nothing stands in signoff/pending.

All figures below are the ECO layout's, from run eco_1, unless the row says
otherwise. The base layout's differ only where runs/eco_1.rst says.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.1 GHz at SS (0.63 V, 100 C): 909 ps, 27 ps setup uncertainty, 5% derates | +14.0 ps worst slack, routed and extracted, on the lane datapath; through the ECO's gates +173.5 ps | eco_1 |
| Hold | at SS and FF, 8 ps uncertainty, both modes | +4.2 ps worst slack (FF, both modes); through the ECO's gates +47.8 ps | eco_1, runs/hold_margin_3.rst |
| Ring clock | 100 MHz, 300 ps uncertainty | met in both modes | eco_1 |
| Port budgets | west input delay 365 ps, east output delay 455 ps, ring 4.5 ns in and out (scan 40% of the period, from the plan) | met; port skew 11 ps | eco_1 |
| Separable throughput | 1 pixel per clock per lane (goal at least 0.98) | 0.9846 | eco_1, bench workload run |
| Nonseparable throughput | 1 pixel per clock (goal at least 0.98) | 0.9942 | eco_1, bench workload run |
| Push or pop | 128 cycles to push or pop a level | 128 for a push or a separable pop; 256 for a nonseparable pop, because the one shared nonseparable unit blends one pixel a clock and a segment holds 256 pixels (plan, Level operation timing) | eco_1, bench workload run |
| Flatten latency | at most 4 cycles | 3 | eco_1, bench workload run |
| Write latency | at most 20 cycles after the beat is accepted, identical for every blend mode | 20 cycles in every mode; the RTL assertion holds in every bench run in the four-state simulator | `make bench-fourstate`, CI |
| Function | bit-exact with the model | every bench run, the new stop_on_error run among them, passes on RTL and both netlists; coverage 99.0% of lines, 97.3% of branches; 29 of 30 and 20 of 20 control mutants caught. The survivor (the reset term of the idle sequencer's clock-gate enable) changes no port or SRAM pin; the unit test `tests/unit/tb_stack_reset.sv` catches it (plan, Verification) | eco_1, `make unit-check` |
| Stop on error | (the ECO's change) `s_axis_tready` low from the second edge after the erring beat's | the RTL assertion holds in every bench run; the register unit's unit test places the same-cycle events | eco_1, `make change-check`, CI |
| Cells | about 50,000, ceiling 100,000 | 50,401 logic cells synthesized from the changed RTL, 55,866 placed, 1,085 of them spare | eco_1, runs/cell_count.rst |
| Outline | 1.6:1, 54% starting utilisation; die area at most 19,416.4 um2 (the outline frozen with the RTL) | die 176.26 x 110.16 um (19,416.4 um2), core 171.94 x 105.84 um, 53.9% at the floorplan, 57.3% routed (56.7% without the spares) | eco_1, runs/grebe_place_2.rst |
| Layers | signals M1 to M7, power M8 and M9 | met; the supply also has rails on M1 and M2 and a mesh on M5 to M7 over each SRAM (plan, Size and floorplan) | eco_1 |
| Static IR drop | at most 2.5% per rail, 4 mW per SRAM | 1.50% VDD with each SRAM at 10.06 mW (see below) | eco_1, runs/grebe_grid_2.rst |
| Vt mix | SLVT at most 35% of cells | 0% (23.2% LVT, the rest RVT) | eco_1, own check, `make leakage` |
| Clock gating | at least 90% of flops behind clock gates, at register-group grain | 99.0% (7,454 of 7,533, the three new register bits among them) | eco_1, own check |
| Scan | full scan in 20 chains, balanced within 5%, shift at 100 MHz | 376 to 379 flops, 0.8%, the three new bits on spare flops stitched in on metal; every chain shifts; shift mode timed at 100 MHz | eco_1, own checks |
| Idle power | standard cells at most 15% of full load | 9.2% of 26.0 mW | eco_1, own check |
| Partial-load power | standard cells at most 45% of full load | 40.9% | eco_1, own check |
| DRC and LVS | DRC and LVS clean (ASAP7: no class of error beyond a stock block's) | 0 router violations; DRC passes on the deck's 44 windows; LVS passes (ASAP7 has no antenna rules) | eco_1 |

The own checks (`make own-checks OWN_STAGE=change/final OWN=build/own/change`,
run by `make signoff`) ran on the same routed block.

Sign-off counts each SRAM at 10.06 mW: the 6.06 mW that the kit's Liberty
view gives it at full load, plus the specification's 4 mW, which the locked
limits add (`macro_mw`) rather than set. Its power at full load, 105.9 mW, is
25.3 mW of standard cells and 80.5 mW of SRAMs on that count; at the
specification's 4 mW per SRAM the block takes 58.0 mW, as the own power check
reports. The drop therefore meets its limit at 2.5 times the specification's
SRAM power. At 4 mW per SRAM the grid study of release 1.0 gave 1.27%, set by
the cells (runs/grebe_grid_2.rst). The grid is unchanged since.

Open points and weaknesses:

- The locked limits' `macro_mw` is added to the Liberty's SRAM power, so
  sign-off's power and drop figures count each SRAM at 10.06 mW where the
  specification assumes 4 mW. Nothing fails from it.
- The base's clock tree has 896 cells against release 1.1's 602, and its
  clock power is 1.16 mW higher at full load. The tree builder gave this
  result on the placement with the spare clusters; why was not looked into
  (runs/signoff_8.rst).
- The ECO's kept old inputs and their terms were chosen on random words.
  Sign-off's equivalence and RTL checks prove the result, and they refuted
  the first choice for pause, whose cone is now copied whole
  (runs/eco_1.rst).
- The ECO changes the masks of M1 to M7 and V1 to V6. Its new wires stay on
  M2 to M4, but the incremental route re-plans seven touched nets, three
  clock leaf nets among them, that ran above M4 (runs/eco_1.rst).
- In the ECO copy, sign-off's lock check reads N/A, as the copy has no lock
  beside it; the base configuration compares the lock, and `make change`
  fails unless the copy regenerates the locked cases byte for byte.
- With the layout tool's own solver, which spreads an SRAM's current over all
  its rails, the drop of release 1.0 at 10.06 mW per SRAM read 3.7%; at the
  specification's 4 mW it read 1.5% (runs/grebe_grid_2.rst). It was not read
  again since.
- The DRC deck runs on 44 of the die's 216 windows a run.
- The SRAM has a typical timing view only, so the SRAM paths, power and drop
  are estimates.
- Sign-off's mutant check keeps one survivor, caught only by the unit test.
- Hold holds +4.2 ps at FF. The flow's last hold repair keeps 6 ps on its own
  extraction, which overstated sign-off's hold slack by at most 5.2 ps and
  4.3 ps on the two layouts measured (runs/hold_margin_1.rst,
  runs/hold_margin_3.rst). At the west inputs the repair's session reads
  about 2 ps high, so the margin there is nearer 4 ps.
- Most hold buffers stand on the west inputs, whose minimum input delay of
  0 ps stays as the interface states it.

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

The views of the ECO layout, which release 1.2 hands off, are built into
build/grebe/views/ by `make views` after `make signoff` (or `make change`):
the GDS, the LEF, Liberty at SS and at FF,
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

Each release is a commit of this history, and a tag where the tags were
fetched too:

| Release | Commit | Tag |
|---|---|---|
| 1.2 | 7bf4cf8 | `v1.2` |
| 1.1 | b062893 | `v1.1` |
| 1.0 | 41563aa | `v1.0` |

`git checkout COMMIT` and `make signoff` from an empty build folder build and
check that release; the views follow with `make views views-check`. Each
release builds with its own flow settings, which the tables above compare.
For release 1.2, `make signoff` builds the base, checks it against
`eco/base.sha256`, makes the ECO and signs off both layouts.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model self-test, case check, unit tests, the ECO copy's checks, every bench run in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks, then synthesis through placement with the flow checks, equivalence, sign-off's early run and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the layout stages, each keeping its database under build/grebe/ |
| `make eco` | the hold repair of both modes and the threshold swap on the routed block (runs/hold_margin_1.rst, runs/vt_swap_1.rst) |
| `make change` | the metal-only ECO of CONTROL.stop_on_error on the frozen base: the patched copy of the tree in build/grebe/change/tree, its synthesis, the base's checksums, the patch on spare cells and the ECO layout (runs/eco_1.rst) |
| `make change-check` | the patched copy's model self-test, cases and the register unit's unit test (part of `make ci`) |
| `make change-paths` | setup and hold through every spare cell that the ECO used, and the layers whose shapes it changed |
| `make signoff` | every stage from a clean checkout to GDS and the ECO, the whole sign-off run of the base and then of the ECO layout in the copy, each followed by the project's own checks |
| `make views` | the hand-off views of the ECO layout in build/grebe/views/: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the power report (doc/integration.rst) |
| `make views-check` | each view loaded as the top level would, with the slacks held to the sign-off run's, the Liberty views' operating conditions and the LEF's obstruction layers (runs/handoff_2.rst) |
| `make own-checks OWN_STAGE=final` | the project's own checks on the routed block: power windows, clock gating, Vt mix, scan shift and balance, four-state run, utilisation |
| `make clock-report` | clock insertion delay, skew, and each SRAM's clock lead, hold and setup slacks |
| `make ledger`, `make leakage` | the cells that each stage added, with area and full-load power, every hold buffer by the path it mends, and the leakage by threshold voltage and of the spare cells at SS and TT (runs/hold_buffers_1.rst) |
| `make timing-paths` | the worst setup paths into and out of the SRAMs and at each edge, on the last base sign-off run's layout and parasitics (runs/signoff_7.rst) |
| `make grid-study GRID_PDN=...` | the static drop of another grid script, rebuilt on the layout of a sign-off run (runs/grebe_grid_2.rst) |

Run records and the table of runs are in runs/.
