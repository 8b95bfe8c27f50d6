Eighth whole sign-off run, the frozen base of release 1.2
=========================================================

Release 1.2 starts from a base layout that carries spare cells in its base
layers, so that a late fix can be made on metal alone. The base keeps the RTL,
outline, locked limits and testbench of release 1.1 and the flow of release
1.1, with three additions: the spare-cell clusters (plan, Spare cells), GDS
dates set to 1970-01-01 so that a rebuild gives the same bytes, and tie nets
named apart from their tie cells. The layout was built with the flow of
commit 06d30f1, whose layout inputs are unchanged up to the commit of this
record. Synthesis and the floorplan came from an earlier build of the same RTL
and scripts, and placement through the GDS were built anew (2 minutes 39
seconds on eight threads). ``make signoff SIGNOFF_ARGS=--record`` then ran in a
clean work tree at commit ca340eb and renewed the base's rows of
``runs/signoff.csv``.

Result
------

Sign-off gave ``SIGNOFF PASS`` with 28 checks passed, and every own check
passed::

    PASS  slack        36 of 36 items passed, 239 s
    PASS  drc          3 of 3 items passed, 695 s
    PASS  ir           2 of 2 items passed, 833 s
    SIGNOFF PASS grebe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power: PASS partial load 40.9% (limit 45%), idle 9.2% (limit 15%) of full load 25.965 mW
    clock_gating: PASS 7451 of 7530 functional flops (99.0%, at least 90%) behind clock gates, 93 spare flops (spare_*) left out
    vt_mix: PASS 0 of 55866 cells (0.0%, at most 35%) are SL, 1085 spare cells included
    utilisation: PASS 57.3% of the core with spare cells, 56.7% without (starting target 54%, +3.3 points)
    scan_balance: PASS 20 chains of 376 to 377 flops, spread 0.3% (limit 5%), 7530 of 7530 functional flops on chains, 93 spare flops (spare_*), on no chain
    scan_shift: PASS 20 of 20 chains shift their 7530 flops right, 0 of them spare (spare_*)
    fourstate: PASS netlist 0 of 2383 control output samples unknown
    own-checks: PASS

The floorplan check on the placed block (``make floorplan-check``) reads::

    check_floorplan: spares: 1085 cells (1.99% of 54468 placed), 93 flops on no chain; every functional flop within 18.9 um of one

================================= ============ ============
Figure                            signoff_7    signoff_8
================================= ============ ============
placed cells                      54,346       55,866
of them spare cells               --           1,085
standard-cell area                7,904.5 um2  8,099.8 um2
of it spare cells                 --           116.6 um2
utilisation                       56.2%        57.3%
wire length                       314,383 um   316,323 um
worst setup slack, SS             +13.7 ps     +14.0 ps
worst hold slack, FF              +5.0 ps      +4.2 ps
port skew                         8 ps         11 ps
static drop, VDD                  1.50%        1.50%
full-load standard-cell power, TT 24.803 mW    25.965 mW
leakage at SS, 100 C              194.5 uW     196.8 uW
of it spare cells                 --           1.3 uW
leakage at TT, 25 C               18.3 uW      18.5 uW
LVT share of the cells            23.6%        23.2%
mutants caught                    29 of 30     29 of 30
================================= ============ ============

The leakage comes from ``make leakage`` and the standard-cell power from the
own power check, on the same workload window at TT. The spare cells add 1,085
cells and 116.6 um2 (1.5% of the standard-cell area), 1.1 points of
utilisation and 1.3 uW of leakage at SS. The other 435 new cells and 79 um2
come from the flow's response to the moved placement. The tree builder made
842 buffers for the 7,309 ``clk`` sinks in 7 levels, where it made 525 in 8
levels on release 1.1's placement, so the clock tree has 896 cells against
602, and the setup repair after the tree inserted 466 buffers against 259.
Hold repair added fewer (305 after the tree and 33 at global route, against
312 and 48). The power report of the own check splits the full-load power:

================================ ============ ============
Full-load power, TT (mW)         signoff_7    signoff_8
================================ ============ ============
sequential, dynamic              9.792        9.778
combinational, dynamic           9.236        9.228
clock, dynamic                   5.776        6.939
standard cells                   24.803       25.965
================================ ============ ============

The 1.16 mW that the base gained is the larger clock tree's. The tree builder's
result moves with the placement (release 1.1's padding change took it from
950 to 602 cells), and this run did not look further into why the spares'
placement gave the larger tree. It stands as an open point.

Hold slack at sign-off is +4.2 ps, 0.8 ps less than on release 1.1. The flow
versus sign-off hold measurement was repeated on this layout
(runs/hold_margin_3.rst): the flow's extraction overstated sign-off by at most
4.3 ps, inside the ECO's 6 ps margin. The SRAM clock lead was judged on the
release 1.1 layout and kept (runs/sram_lead_1.rst).

Freeze
------

This layout is the frozen base of release 1.2. From the commit that records
it on, the tree's RTL, flow scripts and settings are the frozen design's, and
``make`` rebuilds exactly this database. The ECO stage (``make change``) stops
unless the rebuilt base matches these checksums, which ``eco/base.sha256``
holds::

    fcfd48c9400813484b3d1c8bd9d3a127fa2527999e8edd018ad70ba0328d7586  grebe.def
    d43e485623c7e6e6107ae39b070fa64a6c4061aee9bb704e407c54c2363be0b7  grebe.gds

Not checked
-----------

The DRC deck ran on 44 of the 216 windows. The SRAM paths, power and drop rest
on the macro's typical view and the fixed 4 mW, so they are estimates. The
rebuild from synthesis into an empty folder, which the checksums are to hold
to, is the release run's (runs/release_3.rst).
