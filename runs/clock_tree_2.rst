Clock tree size on release 1.1 and on the base of release 1.2
=============================================================

The ``clk`` tree of Grebe-BTC drives 7,309 registers. Of these, 7,116 sit
behind 134 clock gates in register groups of 1 to 143, and 193 are ungated.
The tree step builds it with a skew limit of 30 ps and no other setting, after
the SRAM clock pins are taken off the net, and the clock hook then hangs the
SRAMs on an early point and repairs. On release 1.1's placement the tree
builder made 525 buffers, and on the base of release 1.2 it made 842, with
1.16 mW more clock power in the full-load window (run signoff_8). This record
compares the two trees and finds what in the builder's inputs moved the count.

The builder was run again on both placed databases, alone and as the whole
tree step, on four threads. It is deterministic. Each input gave the same tree
every time, and the two placements gave exactly the trees of the releases::

    release 1.1    [INFO CTS-0010]  Clock net "clk" has 7309 sinks.
                   [INFO CTS-0018]     Created 525 clock buffers.
                   [INFO CTS-0017]     Max level of the clock tree: 8.
                   [INFO CTS-0100]  Leaf buffers 468
    1.2 base       [INFO CTS-0010]  Clock net "clk" has 7309 sinks.
                   [INFO CTS-0018]     Created 842 clock buffers.
                   [INFO CTS-0017]     Max level of the clock tree: 7.
                   [INFO CTS-0100]  Leaf buffers 668

The two trees
-------------

The tree figures below are those of the builder's own buffers, as it left them
before the clock hook. Latency and skew come from the clock report's arrivals
on the released tree-stage databases, with placement estimates. Power is the
clock group of the power report at TT on the same databases, at 833 ps with
the default activity, so it counts every gated branch as running.

======================================== ================= =================
Figure                                   Release 1.1       1.2 base
======================================== ================= =================
buffers on ``clk``                       525               842
buffer area                              110.9 um2         172.9 um2
levels, deepest register                 8                 7
buffers above the clock gates            171               179
buffers behind the clock gates           354               663
of them splitting, not driving registers 2                 116
leaf buffers                             468               668
registers a leaf, median (90%, largest)  15 (26, 40)       11 (19, 28)
leaf half-perimeter, median (90%)        20.9 um (45.4 um) 13.6 um (31.2 um)
leading leaf masters                     BUFx12f 223,      BUFx12f 284,
                                         BUFx6f 114        BUFx6f 154,
                                                           BUFx4f 78
register clock slew, median and largest  33.6, 45.0 ps     24.8, 37.5 ps
clock gates driving registers directly   51                37
mean latency and skew, SS                307.4, 18.8 ps    310.4, 23.9 ps
mean latency and skew, FF                170.3, 16.0 ps    172.2, 18.7 ps
clock group power, TT                    7.68 mW           8.97 mW
of it the builder's buffers              5.71 mW           7.47 mW
======================================== ================= =================

Every buffer is RVT in both trees. Above the clock gates the two trees are
alike (171 and 179 buffers, the gates fed at levels 3 to 7). The whole
difference lies behind the gates. On release 1.1 the builder put one level of
leaf buffers behind each large gate, with 16 to 19 registers a leaf and slews
up to 45 ps. On the 1.2 base it put a splitting level behind most of them and
smaller leaves below it, which keep every register clock under 37.5 ps. Sorted
by the size of the register group behind each gate (all 149 gates of both
clocks), the buffers behind the gates and their mean levels are:

========== ===== ========= ======== ======== ======= ========
Group      Gates Registers Buffers, Buffers, Levels, Levels,
                           1.1      1.2 base 1.1     1.2 base
========== ===== ========= ======== ======== ======= ========
1 to 16    47    442       9        8        0.04    0.04
17 to 40   26    849       26       79       0.42    0.96
41 to 79   58    3,975     245      435      1.03    1.81
100 to 143 18    2,186     94       160      1.00    1.78
========== ===== ========= ======== ======== ======= ========

The extra leaves stand wherever the large register groups stand, over the
whole core, and no nearer the spare clusters than before (a tree buffer stands
11.0 um from the nearest cluster centre on average in release 1.1 and 11.1 um
on the 1.2 base). The two lanes take 142 of the 200 (lane 0 went from 184 to
250 leaves and lane 1 from 175 to 251, for about 2,800 registers each). By
thirds of the core, the west-north third gained 62, the east-north 32, the
west-south 31 and the east-south 25. Latency is the same within 3 ps at both
corners. Measured the same way on the trees as the builder left them, the skew
at SS was 15.0 ps on release 1.1 and 10.6 ps on the 1.2 base, and the SRAM
taps and the repair after the tree added 4 ps to the first and 13 ps to the
second.

Cause
-----

The builder's inputs are nearly the same on both placements. Both have 7,309
register sinks and 134 gates on ``clk``. The 93 spare flops of the 1.2 base
are no sinks, because their clock pins are on the clusters' tie-low nets
(``spare_c00_low_4`` and the like). The base adds 1,085 spare cells and about
130 placement repair buffers that differ from release 1.1's. Of the 7,531
flops, 655 stand where they stood in release 1.1, half moved by under 0.32 um,
90% by under 0.92 um and none by more than 11.1 um. No gate moved by more than
1.7 um. The builder alone was then run on edited copies of the 1.2 base:

=========================================================== ========
Input to the builder                                        Buffers
=========================================================== ========
release 1.1 placement                                       525
1.2 base placement                                          842
1.2 base, 93 spare flops removed                            842
1.2 base, spare flop clock pins taken off their tie nets    842
1.2 base, 806 spare gates removed                           842
1.2 base, all 1,085 spare cells removed                     776
1.2 base, flops moved to their release 1.1 places           623
1.2 base, 136 clock gates moved to their release 1.1 places 1,070
1.2 base, every cell at its release 1.1 place               909
1.2 base, every cell at its release 1.1 place, no spares    909
both placements, skew limit 31 ps                           525, 842
both placements, skew limit 32 to 80 ps                     539, 525
both placements, placed constraints at 833 ps               966, 595
=========================================================== ========

The spare cells are not the cause. Neither the spare flops nor their clock
pins change the tree, and with every cell at release 1.1's place the count
stays at 909, not 525, so the remaining netlist difference flips it too. Moves
of under two microns on 136 gates alone take the tree from 842 to 1,070
buffers. The count is not a smooth function of the placement.

The skew limit is where the switch sits. At 32 ps and above, both placements
keep the builder's first tree, 539 and 525 buffers with about 20 ps of skew
and 257 to 289 ps of latency at SS. At 31 ps and below, the first tree misses
the limit in the builder's own accounting, which adds an allowance for routing
that it reports as 47 to 50 ps on these placements, and the builder reworks
the tree. The rework has two outcomes. On release 1.1 it deepened the trunk
and upsized the leaves (latency +36 ps, skew 15.3 ps, 525 buffers). On the 1.2
base it added the splitting level behind the gates and cut the leaves to its
37.5 ps slew target (skew 7.1 ps, 842 buffers). The 30 ps limit therefore puts
every run into a rework whose outcome depends on sub-micron differences. At
the new grade's period the same settings flip the other way (966 buffers on
release 1.1, 595 on the 1.2 base), where the builder also picks a slew target
of 35.7 ps and LVT buffers of its own accord. The rework is not the only
switch. With LVT buffers and a 40 ps leaf slew, but built without regard to
the data paths, the tree still flipped between the same two structures (548
and 840 buffers) at limits of 30 and 40 ps.

So the extra 1.16 mW of release 1.2's base is the builder's second structure
behind the clock gates, which a 30 ps limit with default leaf settings leaves
to chance. The fix sets the leaf slew, the buffer masters and the limit so
that the first tree already meets the limit (clock tree settings on two
placements).

Not checked
-----------

The builder's rule for reworking a tree is inferred from these runs, not read.
The latency, skew and power here are from placement estimates, and the power
uses the default activity, not the workload, so only its difference between
the trees is meaningful. The routed skew of either tree was not measured for
this record.

Clock tree settings on two placements
-------------------------------------

The tree step of Grebe-BTC builds the ``clk`` and ``ring_clk`` trees on the
placed block, hangs the SRAMs on an early point of ``clk`` and repairs setup
and hold at 833 ps. Today it runs with a skew limit of 30 ps and the tree
builder's defaults for everything else. The proposed settings fix the tree's
structure instead:

============================== ============================== ==============================
Setting                        Today                          Proposed
============================== ============================== ==============================
buffer masters                 picked by the builder          ``BUFx4f`` to ``BUFx24``,
                               (RVT at 909 ps, LVT at 833 ps) seven sizes, all LVT
slew at register clocks        picked by the builder          45 ps
                               (37.5 ps at 909 ps, 35.7 ps
                               at 833 ps)
skew limit                     30 ps                          30 ps
leaf cluster size and diameter bounded by the slew            bounded by the slew
SRAM and ring delay buffers    ``BUFx16f`` and ``BUFx4``, RVT ``BUFx16f`` and ``BUFx4``, LVT
clock wire estimate            M5 at register nets,           unchanged
                               routing layers M4 to M7
                               for trunks
============================== ============================== ==============================

The 45 ps slew is the largest that release 1.1's signed-off tree ran at its
registers after the tree step (45.2 ps). With it and the LVT list, the
builder's first tree meets the 30 ps limit on every placement tried (a 40 ps
limit gives the same trees), so the builder never reworks it, and the rework
is what switched today's tree between 525 and 842 buffers (clock tree size on
release 1.1 and on the base of release 1.2). Each gate keeps its own register
group. Gates of up to 16 registers drive them directly, larger groups get a
level of leaf buffers, and the largest also a splitting level above it. The
tree has 5 or 6 levels where today's has 7 or 8.

Runs
~~~~

Each run is the flow's tree step (``make cts`` on a copy of the repository at
commit e0a8ac2, four threads) on release 1.1's placed database and on the
placed database of release 1.2's base. The tree builder reads the placement's
own constraints, which are at 909 ps, and the clock hook repairs with the
committed constraints at 833 ps. Latency, skew, SRAM lead and slew are the
clock report's arrivals (``make clock-report``) with placement estimates.
Power is the clock group of the power report at TT on the same database, at
833 ps and the default activity, which counts every gated branch as running.
Slacks are the flow's own at the end of the step, before global routing.

======================================= =========== =========== =========== ===========
Figure                                  Today,      Today,      Proposed,   Proposed,
                                        1.1         1.2 base    1.1         1.2 base
======================================= =========== =========== =========== ===========
buffers on ``clk``                      525         842         503         485
buffers on ``ring_clk``                 66          42          41          36
buffer area on ``clk``                  110.9 um2   172.9 um2   78.3 um2    78.2 um2
levels, deepest register                8           7           5           5
leaf buffers                            468         668         449         440
registers a leaf, median (90%, largest) 15 (26, 40) 11 (19, 28) 15 (25, 38) 16 (25, 41)
clock group power, TT                   7.71 mW     8.98 mW     6.27 mW     6.59 mW
of it the builder's buffers             5.73 mW     7.49 mW     4.90 mW     5.16 mW
mean latency, SS                        307.5 ps    310.4 ps    281.6 ps    277.8 ps
skew, SS                                19.1 ps     24.1 ps     21.4 ps     23.4 ps
mean latency, FF                        170.4 ps    172.2 ps    167.3 ps    166.8 ps
skew, FF                                16.2 ps     18.7 ps     19.6 ps     20.4 ps
largest register clock slew             45.5 ps     38.1 ps     48.5 ps     50.1 ps
least SRAM lead, FF                     49.9 ps     56.3 ps     50.4 ps     53.5 ps
buffers of the setup repair             2,329       2,546       3,014       2,403
hold buffers                            315         312         386         356
worst setup slack                       +2.6 ps     -2.1 ps     +14.3 ps    +13.5 ps
worst hold slack                        +5.4 ps     +5.4 ps     +5.1 ps     -1.7 ps
======================================= =========== =========== =========== ===========

Today's settings differ by 60% in buffers and 16.5% in clock power between the
two placements, and the proposed ones by 3.7% and 5.0%. The proposed tree is
also the cheaper one on both placements, by 1.4 and 2.4 mW in the clock group,
and its insertion delay is under today's at both corners. Its worst skew at
SS, 23.4 ps, is under today's worst (24.1 ps), though on release 1.1 it is 2.3
ps above today's tree.

For the grade, placement will run at 833 ps, and the builder then sees the new
period. The same four runs with the placement's constraints set to 833 ps
gave:

======================== ========= ======== ========= =========
Figure                   Today,    Today,   Proposed, Proposed,
                         1.1       1.2 base 1.1       1.2 base
======================== ========= ======== ========= =========
buffers on ``clk``       966       595      498       486
buffer area on ``clk``   145.9 um2 88.7 um2 80.2 um2  76.4 um2
levels, deepest register 8         7        6         5
clock group power, TT    8.26 mW   6.92 mW  6.27 mW   6.52 mW
mean latency, SS         259.7 ps  285.6 ps 288.0 ps  277.5 ps
skew, SS                 9.8 ps    20.7 ps  20.4 ps   18.4 ps
mean latency, FF         153.5 ps  163.1 ps 171.8 ps  159.2 ps
skew, FF                 11.7 ps   22.6 ps  16.9 ps   17.7 ps
least SRAM lead, FF      49.9 ps   49.6 ps  71.0 ps   59.7 ps
worst setup slack        +3.9 ps   +10.1 ps +13.4 ps  +18.2 ps
worst hold slack         +5.4 ps   +5.6 ps  +5.5 ps   +5.4 ps
======================== ========= ======== ========= =========

Here today's settings differ by 62% in buffers and 19% in power, the other way
round, and the proposed ones by 2.5% and 3.9%. At this period the builder
already picks LVT buffers of its own accord, and today's tree on release 1.1
is shorter and better balanced than the proposed one (259.7 ps and 9.8 ps at
SS, against 288.0 ps and 20.4 ps), at 966 buffers and 2.0 mW more. The
proposed trees stay within the 30 ps limit and under today's 310 ps.

The tree builder alone was also run on four more inputs, so that you can see
how far the count moves with small changes of placement:

======================================================= ===== ========
Input to the builder                                    Today Proposed
======================================================= ===== ========
release 1.1 placement                                   525   503
1.2 base placement                                      842   485
release 1.1 placement, constraints at 833 ps            966   498
1.2 base placement, constraints at 833 ps               595   486
1.2 base, flops moved to their release 1.1 places       623   512
1.2 base, clock gates moved to their release 1.1 places 1,070 487
1.2 base, every cell at its release 1.1 place           909   518
1.2 base without its spare cells                        776   485
======================================================= ===== ========

Today's settings range from 525 to 1,070 buffers over these inputs, and the
proposed ones from 485 to 518.

Settings left out
~~~~~~~~~~~~~~~~~

A fixed leaf cluster of at most 32 registers within 50 um, on top of the
proposal, kept the count as steady (509 to 542 over the eight inputs), but the
skew after the step rose to 26.1 and 27.3 ps at SS on release 1.1's placement,
against 21.4 and 20.4 ps without it. With that tree and the RVT SRAM buffer,
the clock hook also stopped on the 1.2 base::

    clock tree: no clk net reaches u_stack.g_lane\[1\].g_level\[0\].u_sram.u_macro by -1.5045000000000073 ps at FF

As built, the LVT tree reaches the registers about 35 ps sooner at FF (128
against 163 ps mean), so the SRAMs now hang on the root net or the port, and
an LVT ``BUFx16f`` gives the hook the lead there. The proposal keeps LVT
buffers in the hook for that reason, although the proposed tree also passed
with the RVT buffer on the 1.2 base (least lead 60.9 ps).

A leaf slew of 40 ps with the same cluster limits raised the skew to 33.2 ps
at SS on release 1.1 at 833 ps. RVT buffers with an explicit structure stay
bimodal at a 30 ps limit (470 to 827 buffers over the eight inputs) and reach
up to 41 ps of skew at limits of 35 and 40 ps. Today's defaults with a limit
of 32 ps or more keep the first tree too (539 and 525 buffers), but at 833 ps
they gave 655 and 595. Copies of the clock gates for each cluster cut the
buffers to 133 to 181 but added about 500 gates (479 and 520), and each copy
loads the gate enables, which already bind at the input registers, so they
were not pursued. Routing the trunks on M5 to M7 instead of M4 to M7 changed
the count by under 3% (496 and 498), so the clock layers stay as they are.

Not checked
~~~~~~~~~~~

Only the tree step was run, so routed skew, the hold repair at global route
and in the ECO, and sign-off were not run on the proposed tree. The largest
register clock slew came out at 48.5 to 50.1 ps after the step, above the 45
ps aim, on the 32 registers of a counter that its clock gate drives directly.
The clock inputs of the gates see up to 58.6 and 67.9 ps, against 41.0 and
51.7 ps today, since the slew aim is for register pins. The power uses the
default activity, so its spread between placements is meaningful and its level
is not the workload's. The LVT buffers raise the clock group's leakage at TT
from 1.2 and 1.4 uW to 2.2 uW, small against its dynamic power. The worst hold
slack of -1.7 ps on the 1.2 base at the end of the step is for the repair at
global route to mend, as the flow intends. Both placements come from 909 ps
builds, so a placement made at 833 ps was not tried.

On two placements of the grade
-------------------------------

The settings were then laid out in full on two placements of the 1.2 GHz
grade, each from synthesis to the finished layout: placement A with the
flow's density of 0.62 (the grade's layout, signed off as run signoff_9), and
placement B with a density of 0.58, which spreads the cells and moves every
register and gate. The buffers are the builder's own on ``clk``, and the
power is the clock group of the own power check's full-load window at TT on
each routed block, from the workload's activity.

======================================= ============ ============ ========
Figure                                  A, 0.62      B, 0.58      B to A
======================================= ============ ============ ========
buffers on ``clk``                      513          537          +4.7%
leaf buffers                            458          468          +2.2%
levels, deepest register                6            7
latency at SS after the tree step       211.6 to     215.7 to
                                        229.1 ps     235.0 ps
skew after the tree step                17.5 ps      19.3 ps
clock power, full load, TT              5.388 mW     5.490 mW     +1.9%
full-load standard-cell power, TT       26.849 mW    27.105 mW    +1.0%
idle, partial load                      6.3%, 39.1%  6.5%, 39.2%
======================================= ============ ============ ========

The cell count and clock power stay within 5% and 2% across the two
placements, against the 10% asked of the tree. The grade's first layout,
with the builder's defaults, had 1,295 buffers and 8.27 mW of clock power
(runs/grade_1.rst); the set structure takes 782 buffers and 2.9 mW off it.
Placement B was built with ``make BUILD=... THREADS=4 PLACE_DENSITY=0.58``
in a build folder of its own, and its own power check with ``make
check-power-ratio`` on its finished netlist, DEF and SPEF.
