SRAM clock lead against the slacks it moves
===========================================

The clock hook hangs each SRAM on a point of the ``clk`` tree that leads the
flops driving it by at least ``SRAM_CLOCK_LEAD_PS`` (50 ps) at FF on the
placed tree. The clock report gives 106.9 ps at SS for the SRAM of lane 1,
level 0, while run signoff_7 has the same macro's clock 149 ps ahead of the
launch flop of its worst input path. This run explains the difference and
weighs the floor by the slacks on both sides of the macros. The layout was
not rebuilt.

Measurement
-----------

``scripts/sram_lead.tcl`` times the layout of run signoff_7 in OpenROAD with
sign-off's extraction and libraries at SS and FF and the functional
constraints. Its worst ends equal sign-off's own (+13.7 ps of setup at SS,
+5.0 ps of hold at FF, and the 45.2, 43.4 and 39.0 ps SRAM ends below). It
measures the lead as the clock report does, from the macro's clock pin to the
earliest of the flops that drive the SRAM, each side at the mean of its early
and late arrival. On sign-off's extraction this reads up to 2.1 ps under the
clock report, which uses the flow's own extraction.

The launch flop ``u_stack.g_stage[7].valid[0]`` is clocked through seven
buffers to ``clkbuf_leaf_83_clk`` and then the stage's clock gate
``u_stack.g_stage[7].u_gate.u_cell``. At SS its clock arrives at 266.9 ps
early and 315.3 ps late. The macro's clock comes through ``clkbuf_2_2__f_clk``
and ``sram_clock_45027`` at 166.1 ps early and 190.3 ps late. The setup check
takes the late launch against the early capture, which are 149.2 ps apart:

================================================ ========
Part of the 149.2 ps at SS                       Time
================================================ ========
clock report's lead, to ``g_stage[5].valid[1]``  106.4 ps
launch flop's clock later than that flop's       6.5 ps
late derate on the launch clock                  24.2 ps
early derate on the macro clock                  12.1 ps
================================================ ========

The check gives back 8.6 ps of reconvergence pessimism at ``clkbuf_0_clk``,
so the path pays 140.6 ps. The launch flop is the 54th of the 132 driving
flops by clock arrival. The report's lead suits hold, which the earliest flop
sets, and is not what a setup path loses.

Result
------

The SRAM's Liberty is one typical view, read at both corners, while the lead
at SS is about 1.9 times the lead at FF. The lead gives the inputs hold at FF
and takes setup from them and hold from the read paths at SS. Hold at the
inputs is at least 147.3 ps at SS and at the read ends at least 107.0 ps at
FF, so neither is shown.

=============== ======= ======= ============= ============== ============= ============
SRAM            Lead SS Lead FF Input hold FF Input setup SS Read setup SS Read hold SS
=============== ======= ======= ============= ============== ============= ============
lane 0, level 0 105.7   53.5    72.1          53.9           490.3         40.7
lane 0, level 1 96.7    47.6    64.0          409.4          510.9         89.3
lane 0, level 2 96.1    47.0    48.8          411.3          518.1         84.8
lane 0, level 3 100.0   51.2    60.5          410.5          516.1         107.6
lane 1, level 0 106.4   54.2    43.4          45.2           483.0         39.0
lane 1, level 1 106.7   52.8    58.4          381.1          467.6         77.9
lane 1, level 2 113.6   59.8    63.8          384.0          503.3         72.2
lane 1, level 3 116.1   62.2    61.7          386.7          507.5         98.6
=============== ======= ======= ============= ============== ============= ============

All figures are in ps. The worst input hold is ``wdata_in[63]`` of lane 1,
level 0 from ``u_stack.g_lane[1].write_data[63]``, and the worst read hold
is ``rdata_out[14]`` of the same macro into ``u_flatten.g_entry[1].held[46]``.
No SRAM path has a hold buffer.

To weigh the floor, the script moves every SRAM clock by an assigned delay on
its clock buffer, 20 ps at FF and 38 ps at SS, and times the block again:

======================================= ============ ============ ============
Figure                                  Lead -20 ps  Signed off   Lead +20 ps
======================================= ============ ============ ============
least lead, FF                          27.0 ps      47.0 ps      67.0 ps
worst input hold, FF                    +22.7 ps     +43.4 ps     +64.7 ps
worst input setup, SS                   +82.0 ps     +45.2 ps     +9.8 ps
worst read setup, SS                    +428.5 ps    +467.6 ps    +508.3 ps
worst read hold, SS                     +75.7 ps     +39.0 ps     +3.5 ps
SRAM ends under 6 ps of hold            0            0            28
block's worst setup, SS                 +13.7 ps     +13.7 ps     +9.8 ps
block's worst hold, either corner       +5.0 ps      +5.0 ps      +3.5 ps
LVT data cells whose worst slack moves  2            0            9
======================================= ============ ============ ============

A lower lead moves no slack that binds the block. The worst setup path stays
on the lane's soft light stage and the worst hold path stays on
``g_lane[1].u_lane.color_e2[2]`` at FF. No hold buffer can be
saved, because the SRAM paths have none. Of the 11,254 LVT data cells, only 2
have their worst slack set by an SRAM path, and the ECO's swap, run on them
alone, takes both to RVT at the signed-off lead as well (0.027 uW at SS). The
three LVT cells on the worst input path are held at 30.9 ps by the enable of
``u_stack.g_lane[1].u_write_gate``, which the lead does not move. A lower lead
would only trade 21 ps of input hold at FF, which rests on the macro's typical
view, for input setup that no path needs.

A higher lead makes the level 0 SRAMs the block's worst ends. Their read
address falls to +9.8 ps, under the swap's 10 ps margin, and 28 read ends of
the two macros fall under the hold ECO's 6 ps margin at SS, the worst at
+3.5 ps. By the same rates the lead can rise about 18 ps at FF, or fall about
36 ps, before an SRAM end crosses an ECO margin.

The floor therefore stays at 50 ps. A lower one gains nothing, and a higher
one puts the SRAM paths at the block's worst.

Commands
--------

From the repository root, with ``$ss_libs`` holding the libraries that
``make timing-paths`` passes (the run's own sequential Liberty, the kit's for
the other cells, and the SRAM's) and ``$ff_libs`` the same at FF::

    env -u SCAN_EN_FREE LEAD_SS_LIBS="$ss_libs" LEAD_FF_LIBS="$ff_libs" \
        LEAD_ODB=build/signoff/grebe/layout/final.odb \
        LEAD_SS_SPEF=build/signoff/grebe/parasitics/SS.spef \
        LEAD_FF_SPEF=build/signoff/grebe/parasitics/FF.spef \
        LEAD_SDC=constraints/grebe_func.sdc LEAD_SLOW_RATIO=1.9 LEAD_SHIFTS_PS="-20 20" \
        LEAD_REPORT=sram_lead.txt openroad -threads 4 -no_init -exit scripts/sram_lead.tcl

The run took 7 minutes 19 seconds on four threads. Its report begins::

    ss: launch clock 266.9 to 315.3 ps, macro clock 166.1 to 190.3 ps, early to late
    ss: launch late less macro early 149.2 ps, mid to mid 112.9 ps
    ss: earliest driver u_stack.g_stage[5].valid[1]$_SDFF_PP0_/CLK at 284.6 ps leads by 106.4 ps, launch flop at 291.1 ps leads by 112.9 ps
    launch flop is 54 of 132 driving flops by SS arrival, latest at 299.3 ps

and ends::

    LVT cells whose worst slack moves: 9, newly above 10 ps: 0, newly under: 3
    swap of the 2 moved cells with the lead moved by +0 ps at FF: 2 swapped, 0.027 uW saved at SS, worst setup 13.7 ps
    swap of the 2 moved cells with the lead moved by -20 ps at FF: 2 swapped, 0.027 uW saved at SS, worst setup 13.7 ps

Not checked
-----------

The moved leads are assigned delays on the eight SRAM clock buffers, not a
rebuilt tree. A new floor would hang the SRAMs on other taps, with other
wires and reconvergence, and repair and routing would move the leads by a few
ps, as they took the least lead 3 ps under the floor here. The SS shift is
taken as 1.9 times the FF shift, where the SRAM leads give 1.87 to 2.04. The
swap was tried only on the cells that the shift moves, on sign-off's
extraction, not the ECO's own. Shift mode and the TT corner were not timed.
Every SRAM figure rests on the macro's typical view and is an estimate.
