# Grebe-BTC

Grebe-BTC is the band transparency compositor of a printer raster controller.
It takes span headers and source pixels from the display-list interpreter,
composites the objects of each 256-pixel band segment in paint order into a
four-level group stack (PDF 2.0 transparency on CMYK: twelve separable and four
nonseparable blend modes, isolated, knockout and nested groups), and streams
the finished page level to the halftoner. It is a flat ASAP7 macro of about
54,000 cells and eight 128x64 SRAMs, built for 1.1 GHz at the slow corner.

![Placed layout](runs/grebe_place.png)

The specification is in doc/: the plan (units, arithmetic, pipeline, clocking,
floorplan), the interface (ports, formats, registers, resets), the design
review table and the integration notes.

## Status

The design is **not signed off**. The RTL, model and testbench are complete and
pass; the layout is closed through placement. Clock tree, routing, GDS and the
whole sign-off run are in progress. Open items stand in signoff/pending.

Figures below come from commit 7b4cfa4 unless a row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 909 ps, 27 ps uncertainty, 5% derates | +42.6 ps worst setup slack at placement, ideal clocks | runs/grebe_place_2.rst (4d2bdf7) |
| Separable throughput | at least 0.98 pixel per lane per clock | 0.9846 | bench, workload run |
| Nonseparable throughput | at least 0.98 pixel per clock | 0.9942 | bench, workload run |
| Push or separable pop | at most 128 cycles | 128 | bench, workload run |
| Nonseparable pop | 256 cycles (one shared unit) | 256 | bench, workload run |
| Flatten latency | at most 4 cycles | 3 | bench, workload run |
| Write latency | exactly 20 cycles after acceptance | RTL assertion holds in every run | bench, all runs |
| Cells | about 50,000 (ceiling 100,000) | 50,743 synthesized, 53,788 placed | runs/cell_count.rst |
| Outline | 1.6:1, 54% starting utilisation | 171.99 x 105.84 um core, 53.9% | runs/grebe_place_2.rst |
| Scan | 20 chains within 5% | 20 chains of 376 and 377 flops | runs/grebe_place_1.rst |
| Clock gating | at least 90% of flops | 99% | runs/grebe_place_1.rst |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | runs/grebe_place_2.rst |
| Static IR drop | at most 2.5% per rail | 3.2% estimate, open | runs/grebe_place_2.rst |
| Hold at FF, power ratios, routing, DRC, LVS | as the specification | not yet run | |

## Building and testing

You need the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the OpenROAD flow scripts in `$FLOW_HOME`, Python 3,
Verilator and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model self-test, case check, unit tests, sign-off's lock, design, bench, coverage and mutant checks, then synthesis through placement with the flow checks, equivalence, sign-off's early run and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the layout stages, each keeping its database under build/grebe/ |
| `make timing`, `make picture` | the placed timing report and the layout picture |

Make `build/` a link to a scratch folder before building. Run records and the
table of runs are in runs/.
