Six-level derivative, first full pass
=====================================

The six-level derivative was taken from the RTL of commit bdc69b7 through the
whole flow with the outline pinned at its RTL freeze (commit 6584141): scan
chains, the clock tree of the 1.2 GHz grade with all twelve SRAMs hung with
their lead, routing, the hold ECO with the ring match, GDS and 1,190 spare
cells by the rule of release 1.2 (a 7 x 6 grid). ``make final
VARIANT=grebe_stack6`` took 6.7 minutes on eight threads, and ``make
signoff-variant VARIANT=grebe_stack6`` ran the whole sign-off of
``signoff/grebe_stack6.toml`` in both modes beside the lock, then the own
checks (23 minutes).

Result
------

::

    SIGNOFF FAIL grebe_stack6 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for grebe_stack6: run once with --record, and commit it
    own-checks: PASS

Every check of the design passed. The only failure is the record check, which
finds no recorded row for the derivative: its figures are recorded at its
sign-off, once its outline is locked as a die-area goal, and not on a first
pass. The lock check compared the locked limits of
``signoff/grebe_stack6.limits.toml`` with no note that the configuration's
limits are its own.

Figures
-------

=================================== =================== ===================
Figure                              four-level block    derivative, first
                                    (signoff_11)        pass
=================================== =================== ===================
die                                 176.256 x 110.16 um 186.57 x 116.64 um
                                    (19,416.4 um2)      (21,761.5 um2)
core, starting utilisation          171.936 x 105.84    182.25 x 112.32 um,
                                    um, 54.0%           54.0%
logic cells synthesized, registers  50,770, 7,533       51,169, 7,592
placed cells (spares)               56,944 (1,085)      57,755 (1,190)
standard-cell area, utilisation     8,167.2 um2, 57.7%  8,293.3 um2, 57.5%
worst setup slack, SS               +10.2 ps            +12.8 ps
worst hold slack, FF (both modes)   +5.1 ps             +3.3 ps (func),
                                                        +5.1 ps (shift)
port skew                           9.9 ps              11.2 ps
clock latency, skew, slew (SS/TT)   250, 32.6, 31.7 ps  321, 51.6, 31.3 ps
clock tree cells                    554                 554
hold buffers (tree, grt, ECO)       349 (309, 36, 4)    589 (455, 63, 71)
static drop                         1.58%               1.77% (12.4 mV)
clock power (sign-off)              4.816 mW            5.369 mW
full load, partial, idle (own)      25.908 mW, 39.5%,   25.514 mW, 41.7%,
                                    7.0%                7.4%
Vt shares SLVT, LVT, RVT            0, 29.9, 70.1%      0.0 (2 cells),
                                                        29.8, 70.2%
wire length                         291,648 um          331,680 um
router violations, DRC              0, 0                0, 0
coverage lines, branches            98.9%, 97.0%        99.0%, 97.3%
mutants, control mutants caught     29 of 30, 20 of 20  29 of 30, 20 of 20
=================================== =================== ===================

The clock tree holds 533 builder buffers, 12 SRAM clock buffers and 9 ring
delay buffers. The ECO found ``ring_clk`` 4.4 ps after ``clk`` at FF with the
nine buffers and kept them. The bench figures are those of the four-level
block: 0.9846 separable pixels per lane and clock, 0.9942 nonseparable, 128
cycles a level operation and a flatten latency of 3 cycles.

Paths of the plan
-----------------

``make timing-paths`` and ``make budget-map`` (``VARIANT=grebe_stack6``) read
the sign-off run's layout and SS parasitics, so the SRAM inputs and the gate
enables are judged with the routed tree:

=================================================== ==========
Path group                                          worst slack
=================================================== ==========
products (lane 0, E15 to E16)                       +12.8 ps
into the register unit                              +16.1 ps
table lookups into E4                               +16.6 ps
into an SRAM (lane 1, level 0, ``raddr_in[4]``)     +17.0 ps
``m_axis_tready`` into the flatten                  +19.7 ps
hazard compare into the held ``s_axis_tready``      +26.1 ps
into clock-gate enables (``op_read_levels`` into    +38.0 ps
lane 0's decode gate)
east output                                         +117.7 ps
out of an SRAM (stack reads into E3)                +259.8 ps
=================================================== ==========

Level 0's SRAM of lane 1 is clocked 167 ps at SS ahead of the register that
launches its read address. The in-flight level's select into the gate
enables has 38.0 ps to spare.

Open
----

* The floorplan check (``make floorplan-check VARIANT=grebe_stack6``), which
  CI runs on the placement, fails on this layout: lane 0's
  ``mix_e16[1][3]`` stands in the north pin channel between levels 3 and 4,
  20.5 um from the nearest spare flop, against 20 um. Global placement put it
  there through the channel's soft blockage, and no spare may stand in a
  channel. The flow now moves such flops to the channel's mouth after global
  placement (commit af85acb), and the pass was run again on it
  (runs/stack6_signoff_2.rst).
* The record check fails until the derivative's figures are recorded.
* Hold at FF is +3.3 ps in functional mode, on a lane path
  (``g_color_line[13].delayed[8]`` to ``prev_shape_e4[1]``), against the 6 ps
  that the ECO keeps on the flow's extraction.
* The shift-mode pass of the ECO added 70 hold buffers. Before it the worst
  shift hold was -37.5 ps at ``u_ring.g_stage[4].data[5]``, the first flop of
  scan chain 5 behind ``scan_in[5]``. The cause was not traced.
* The clock skew is 51.6 ps at SS against 32.6 ps in the four-level block,
  and the tree step read 52.7 ps at the gates' clock inputs.
* The hold margin measurement, the ledger and the hand-off views were not run
  on this layout.
