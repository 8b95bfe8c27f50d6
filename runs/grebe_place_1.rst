First placement of the block
============================

This run takes the whole block from RTL through synthesis, floorplan, scan
swap, global placement, scan stitching and setup repair, and times it at the
slow corner with ideal clocks, 5% derates and 27 ps of setup uncertainty
(``make ci-flow timing picture``, six minutes on eight threads). It settled the
power grid and showed where the long paths are.

Result
------

========================== ==================================================
Figure                     Value
========================== ==================================================
synthesized cells          50,743, of them 7,528 registers (``LANES = 2``)
placed cells               53,578, of them 0 SLVT, 46% LVT and 54% RVT
core                       171.99 x 105.84 um, 1.62 to 1
utilisation                53.9% at the floorplan, 55.3% after repair
worst setup slack          +39.6 ps, no failing endpoint
scan                       7,528 flops in 20 chains of 376 and 377
scan enable                a tree of 312 buffers in 8 levels, at most 64 loads a net
clock gating               7,451 of 7,528 flops (99%) behind a clock gate
equivalence with the RTL   proved, with ``scan_en`` at 0
sign-off early run         sdc, constrained, exceptions and taps pass
========================== ==================================================

.. image:: grebe_place.png

Worst paths
-----------

Every endpoint within 50 ps of the clock lies in a lane's product and
reciprocal stages or in the nonseparable unit::

    slack  stages   unit                 endpoint
     39.6  E4-E5    g_lane[1].u_lane     backdrop_e5[24]
     42.9  E4-E5    g_lane[0].u_lane     source_e5[3]
     43.3  -        u_front -> u_regs    g_counter[3].value[31]
     47.5  E3-E4    g_lane[1].u_lane     keep_color_e4[7]
     48.7  -        u_nonsep             ns_result[21]
     48.8  E15-E16  g_lane[1].u_lane     mix_e16[0][2]
     49.0  E5-E6    g_lane[1].u_lane     knock_color_e6[14]

========================== ============ ===============
Start unit to end unit     Worst (ps)   Ends within 300
========================== ============ ===============
lane 1 to lane 1           39.6         124
lane 0 to lane 0           42.9         102
front end to registers     43.3         3
nonseparable unit          48.7         59
lane 1 to nonseparable     50.9         10
stack to lane 0            61.1         2
ring to registers          337.6        299
========================== ============ ===============

The worst path is the un-premultiply product of E4 to E5: 79 ps from the clock
to the backdrop register's output, 730 ps of product and rounding logic, and
31 ps of scan flop setup. The counter path from the front end to the
registers is the only one near the clock outside the datapath.

Floorplan
---------

The starting floorplan values stand. A trial global route of the placed
database on M2 to M7, with the platform's 25% reduction of each layer, found
no congested region::

    [INFO GRT-9010] 208 gcell edges exceed the adjusted capacity by 217 tracks; all have free tracks.

The edges over the reduced capacity are scattered in ones and twos over the
core, not gathered at the SRAMs or their channel mouths. The SRAM paths have
room to spare at this stage: +274.6 ps into the macros (a read address) and
+382.1 ps out of them (read data to the flatten stage's output register).
Hold into the macros is +64.6 ps at ideal clocks, against which the clock
offset of the SRAMs still has to be set.

Faults found and mended
-----------------------

The first grid had M8 straps in the same grid as the rails' via stacks to M9.
The grid builder could not stack vias through a layer that carries straps of
its own grid and stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (172.7460, 107.1990) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The M8 straps now form a grid of their own, 0.08 um wide and each above a rail
of its own net, so the other net's stacks a row away clear them. The SRAMs'
M4 supply rails could not be reached at all, because the platform's LEF covers
them with its own M4 obstruction (352 stacks reported as obstructed). The flow
now uses a copy of the LEF, made at build time, whose M4 obstruction stops one
spacing short of each rail. Sign-off must be given that copy as the macro's LEF
(``build/grebe/views/fakeregfile_128x64.lef``).

The flow check then found the scan lockup latch with open supply pins,
because it is added after the grid's global connection::

    check: FAIL supply pin scan_lockup_18/VDD is not connected

The stitching script now connects the supplies again after it adds the latch.

========================== =========================== ======================
Figure                     Before                      After
========================== =========================== ======================
grid build                 stops (PDN-0179)            complete
SRAM supply pins joined    0 of 16                     16 of 16
open supply pins           2 (lockup latch)            0
========================== =========================== ======================

Not checked
-----------

No clock tree, routing, hold repair or IR analysis has run. Hold at ideal
clocks (+18.7 ps) says nothing yet. The SRAM paths use the macro's typical
view with a 10% derate, so their slack is an estimate. The M9 straps are
1.2 um wide at a 6 um pitch, and their static drop against the 2.5% limit is
still open. The flow times with ``scan_en`` free so that repair sees the shift
paths and the ``scan_en`` tree; the functional report above holds it at 0.
Repair added about 2,800 cells and no crosstalk buffering was seen, so that
repair is left on.
