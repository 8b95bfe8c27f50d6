Clock tree and west-input hold of the four-level block, signoff_12 against signoff_13
=====================================================================================

Between runs signoff_12 and signoff_13 the four-level block's clock tree grew
from 479 to 580 cells and its sign-off clock power from 4.825 to 5.236 mW,
the ``clk`` spread at SS went from 15.8 to 30.1 ps, and the functional pass
of the hold ECO went from 6 buffers to 113. Both were traced on the two runs'
own databases, whose final DEFs have the recorded md5 sums (f029afbd... for
signoff_12, a8e63f42... for signoff_13). No flow file was changed.

Three scripts were used:

* ``scripts/clock_rebuild.tcl`` builds only the tree on a placement, after
  taking the SRAM clock pins off as ``flow/clock_detach.tcl`` does, with the
  flow's tree arguments (``-max_skew 30 -max_slew 45`` and the LVT buffer
  list). On signoff_13's placement it printed the tree step's log lines
  exactly (546 buffers, 466 leaf buffers, latency 213.9 to 236.0 ps), so the
  rebuild of signoff_12's placement, whose step log is gone, stands for its
  tree step.
* ``scripts/clock_subtrees.tcl`` lists the subtree below the ``clk`` port and
  below each of the 134 clock gates: buffers, leaf buffers, buffer levels,
  largest leaf fanout, the span of the registers and their SS arrivals.
* ``scripts/west_hold_paths.tcl`` loads a database as a given session does,
  names the register that the port budgets count from, counts the west
  endpoints under a margin at FF and reports chosen paths with both clock
  paths.

Clock tree
----------

The tree builder's own lines, on the placements of both runs::

    signoff_12  Sinks 7310  Leaf buffers 402  Path depth 5 - 5
                Latency 209.2 - 222.2 ps, skew 13.0 ps, largest slew at a register 45.0 ps, wire 16452 um
    signoff_13  Sinks 7311  Leaf buffers 466  Path depth 5 - 7
                Latency 213.9 - 236.0 ps, skew 22.2 ps, largest slew at a register 44.8 ps, wire 18830 um

The subtree report on the final layouts::

    signoff_12  134 gates, 83 buffers in the root's subtree (27 driving a single pin), 447 in all on clk
                gates by buffer levels from the port: 2 21 3 59 4 54
    signoff_13  134 gates, 162 buffers in the root's subtree (102 driving a single pin), 554 in all on clk
                gates by buffer levels from the port: 3 30 4 45 5 55 6 4

=============================================== ============== ==============
Tree cells                                      signoff_12     signoff_13
=============================================== ============== ==============
``clk`` buffers above the gates and at the      75             154
ungated registers
of these, buffers that drive a single pin       27             102
``clk`` buffers behind the clock gates          364            392
``ring_clk`` buffers of the builder             25             21
SRAM clock buffers                              8              8
ring delay buffers after the ECO                7              5
all tree cells                                  479            580
=============================================== ============== ==============

The placements are not a small change of each other. On signoff_13 the
lanes' gated groups lie elsewhere in the core (lane 1's blend gates 7 to 13
moved from x = 22 to 31 um to x = 93 to 124 um, lane 0's stage gates the
other way), and many groups now lie in long rows. Leaves are bounded by the 45 ps
slew and 64 pins, and a gate whose registers spread over more than about
90 um (width plus height) mostly gets a second level of buffers behind it.
On signoff_12 every gated register sat behind four buffers and its gate and
every ungated one behind five. On signoff_13 the deeper gated branches set
the insertion, and the builder balanced the rest by putting the gates about
one level further down the trunk (3 to 6 buffers from the port, against 2 to
4) and padding the shallow branches with single-pin buffers: 79 of the 101 extra cells are in the trunk, 75 of them
single-pin buffers. The gated subtrees add 28, of which 23 are behind lane
1's blend gates. The latest registers now sit behind those gates (up to
268.3 ps at SS behind ``g_lane[1].u_lane.g_blend_gate[4]``), which takes the
spread to the 30 ps limit.

============================ ====== ========= =========== ============= ==========
Gates                        count  registers buffers     two or more   mean span
                                              12 to 13    levels        12 to 13
============================ ====== ========= =========== ============= ==========
lane blend gates             26     2,104     105 to 128  3 to 10       56 to 83 um
lane stage gates             34     2,828     177 to 179  16 to 17      79 to 96 um
lane ``u_gate_pixel_e2``     2      80        0 to 5      0 to 0        17 to 36 um
other gates                  72     2,239     82 to 80    2 to 1        27 to 26 um
============================ ====== ========= =========== ============= ==========

A few of the gates that changed (span as width by height, levels behind the
gate, levels from the port to the gate):

========================================== ========== ========== ======== ======== =========
Gate                                       span 12    span 13    levels   trunk    buffers
                                           (um)       (um)                         (leaves)
========================================== ========== ========== ======== ======== =========
``g_lane[1].u_lane.g_blend_gate[4]``       43 x 13    70 x 33    1 to 2   3 to 3   5 to 8 (7)
``g_lane[1].u_lane.g_blend_gate[7]``       45 x 27    116 x 36   1 to 2   3 to 3   5 to 11 (8)
``g_lane[1].u_lane.g_blend_gate[9]``       32 x 22    106 x 31   1 to 2   3 to 3   4 to 6 (5)
``g_lane[1].u_lane.g_stage[8]``            10 x 56    139 x 26   1 to 2   3 to 3   4 to 7 (6)
``g_lane[0].u_lane.g_stage[8]``            39 x 72    108 x 16   2 to 3   2 to 3   8 to 12 (8)
``g_lane[1].u_lane.g_stage[18]``           89 x 16    24 x 17    2 to 1   2 to 4   10 to 3 (3)
``g_lane[1].u_lane.u_gate_pixel_e2``       4 x 9      29 x 10    0 to 1   4 to 4   0 to 3 (3)
========================================== ========== ========== ======== ======== =========

The largest leaf fanout fell where a group was split into more leaves (34 to
22 behind ``g_blend_gate[7]``), and the largest register slew stayed at the
aim (45.0 and 44.8 ps). The tree is thus a product of where the placer puts
each gated group, so a limit on skew alone does not fix its size.

West-input hold buffers of the ECO
----------------------------------

``eco/func.odb`` of signoff_13 holds 113 of the ECO's 118 buffers, and the
ledger sorts them as 93 on the west inputs, 18 on ``scan_in`` and 2 scan hops
across clock leaves. The shift pass added the 5 ring crossings. The
functional pass of signoff_12 added 6 buffers, none on a west input (three
into scan inputs behind slew buffers, one scan hop, two on functional D
pins).

The hold ECO reads the functional constraints before its extraction is
loaded, so ``at_mean_arrival`` picks the port reference from arrivals
without wire parasitics, with both corners loaded. On signoff_13 it picked
an ungated leaf register that the extracted wires put 12.8 ps before the FF
mean and 16.3 ps before the SS mean. The same session with the extraction
read first picks a register at the mean of both corners, and no west
endpoint is then under the 6 ps margin::

    ECO functional pass, constraints read first (as the flow runs)
    west hold: reference g_lane[0].u_lane.valid[15]$_SDFF_PP0_/CLK at 137.8 ps, mean of 7311 clk registers 150.6 ps at FF
    west hold: reference at 239.7 ps, mean 256.0 ps at SS
    west hold: west inputs: 102 endpoints under 100 ps, 94 under 6.0 ps, worst -3.5 ps at FF
    ECO functional pass, extraction read first
    west hold: reference g_lane[1].u_lane.g_mix_line[7].delayed[28]$_DFF_P_/CLK at 150.5 ps, mean of 7311 clk registers 150.6 ps at FF
    west hold: west inputs: 102 endpoints under 100 ps, 0 under 6.0 ps, worst 8.0 ps at FF

On signoff_12 the same order picked
``g_lane[0].u_lane.g_color_line[10].delayed[18]``, 1.5 ps after the FF mean,
and every west input read at least +14.6 ps.

The tree step left these paths because they met its margin. It reads its
constraints after the placement estimates, against
``g_lane[1].u_lane.back_color_e5[17]`` at the FF mean, and found the west
inputs at +9.5 ps at worst against its 5 ps margin. The extraction with a
reference at the mean reads them at +8.0 ps at worst, so the estimates
overstated these paths by about 1.5 ps, which is within the ECO's margin.

Hold paths at FF of three E0 registers, as the tree step, the ECO's
functional pass and sign-off see them (clock arrivals are those of the path,
early at the reference register and late at the E0 register):

================================ ========= =========== =========== ========== ======= ========
Endpoint and view                reference E0 register path from   cells on   hold    slack
                                 register  clock       the pin     the path   time
================================ ========= =========== =========== ========== ======= ========
``g_e0[0].half[19]``, tree step  148.4 ps  177.1 ps    52.6 ps     4          6.3 ps  +9.6 ps
``g_e0[0].half[19]``, ECO        126.1 ps  166.6 ps    52.6 ps     4          6.3 ps  -2.2 ps
``g_e0[0].half[19]``, sign-off   137.4 ps  166.1 ps    64.2 ps     5          6.3 ps  +21.2 ps
``g_e0[0].half[1]``, ECO         126.1 ps  167.0 ps    52.5 ps     4          6.3 ps  -2.7 ps
``g_e0[0].half[1]``, sign-off    137.4 ps  166.5 ps    64.8 ps     5          6.3 ps  +21.4 ps
``g_e0[1].half[36]``, ECO        126.1 ps  162.7 ps    51.9 ps     4          7.7 ps  -0.4 ps
``g_e0[1].half[36]``, sign-off   137.4 ps  161.8 ps    63.8 ps     5          8.0 ps  +23.4 ps
================================ ========= =========== =========== ========== ======= ========

Each path starts at the port with the driving cell's ``BUFx4`` edge (0.7 to
0.9 ps to the pin) and runs through the port buffer (``input650``, a
``BUFx2``, 12.4 ps on ``half[19]``), the three hold buffers of the tree step
(39.2 ps) and a few tenths of a picosecond of wire. Sign-off adds the ECO's
``BUFx2`` (``hold13340``, 11.9 ps). The minimum input delay is 0 ps and
counts from a reference pin, so no clock path is common and the 8 ps
uncertainty and the 5% derates of both whole insertions stand in full. On
``half[19]`` in sign-off the derates take 7.2 ps off the reference
register's 144.6 ps and add 7.9 ps to the E0 register's 158.2 ps, 15.1 ps in
all. The ECO's reference starts the data 11.6 ps earlier than the register
picked with the extraction read first, which turns +9.4 ps into -2.2 ps on
the same path. Without the ECO's buffer these paths would have held by 9 to
11 ps in sign-off.

The sign-off rows come from a session on sign-off's own libraries, FF
parasitics and constraints. It picked ``u_stack.e1_back[0]`` as the
reference where sign-off picked ``g_lane[1].u_lane.g_color_line[15].delayed[37]``,
both at the FF mean, and its slacks are within 0.1 ps of sign-off's table
(+21.13, +21.31 and +23.36 ps).

Record corrected
----------------

runs/signoff_13.rst said that most of the 113 endpoints of the ECO's
functional pass were scan hops between clock leaves. The pass log
(``Inserted 113 hold buffers``), the buffers in ``eco/func.odb`` and the
ledger's ECO column give 93 west inputs, 18 on ``scan_in`` and 2 scan hops,
as runs/hold_margin_5.rst counts them, so signoff_13.rst was corrected.

Not checked
-----------

The derivative (stack6_signoff_3) was not traced. The ECO's setup pass also
reads its constraints before its extraction, and the register it picks was
not measured. Which way the builder goes for a gate whose registers span 70
to 165 um is inferred from the spans of both trees, where both one and two
levels occur in that range. Only three west endpoints were reported in full.
