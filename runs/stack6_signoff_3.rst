Sign-off of the six-level derivative, recorded
==============================================

The derivative's outline is now a goal of its locked limits (die area at most
21,761.6 um2), and its ten cases are in the lock. The flow of commit fa6f020
(see runs/signoff_13.rst for its changes) rebuilt the derivative from the
RTL of its freeze (bdc69b7) in the pinned outline on eight threads, and
``make signoff-variant VARIANT=grebe_stack6 THREADS=7 SIGNOFF_ARGS=--record``
ran the whole sign-off of ``signoff/grebe_stack6.toml`` beside the lock and
the own checks, and wrote the derivative's rows of ``runs/signoff.csv`` for
the first time (commit 02355ed).

Result
------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS grebe_stack6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS

The die measures 186.57 x 116.64 um, 21,761.52 um2, under the goal. The DEF's
md5 is 0f4cbf2f4e7e74feb0b985a6afd1e581 and the GDS's
dc81ce906e4ef10b33d3de1ad726a044.

=================================== =================== ===================
Figure                              stack6_signoff_2    stack6_signoff_3
=================================== =================== ===================
worst setup slack, SS               +13.6 ps            +13.3 ps
                                                        (``m_axis_tready``
                                                        to the flatten's
                                                        read pointer)
total negative slack                0                   0
worst hold slack, FF                +4.9 ps             +4.1 ps (lane 1,
                                                        E4 to E4)
port skew                           13.2 ps             15.0 ps
clock latency, skew, slew           277, 45.7, 30.5 ps  280, 32.6, 30.9 ps
placed cells (spares)               57,854 (1,190)      57,872 (1,190)
clock tree cells                    536                 504
hold buffers (tree, grt, ECO func,  512 (401, 47, 27,   473 (454, 14, 1, 4)
ECO shift)                          37)
standard-cell area, utilisation     8,351.8 um2, 57.7%  8,325.7 um2, 57.6%
static drop                         1.70%               1.68%
clock power (sign-off)              5.292 mW            5.371 mW
full load, partial, idle (own)      25.666 mW, 41.5%,   25.640 mW, 41.9%,
                                    7.2%                7.7%
Vt shares SLVT, LVT, RVT            0.0 (5 cells),      0.0 (0 cells),
                                    29.5, 70.5%         29.2, 70.8%
wire length                         334,670 um          334,379 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

The clock tree holds 486 builder buffers, 12 SRAM clock buffers and 6 ring
delay buffers. The shift pass of the ECO padded 4 endpoints where the first
pass had padded 37, and sign-off's clock skew fell from 45.7 to 32.6 ps,
because the scan lockup latch now stands on ``clk`` (runs/clock_tree_4.rst).
The floorplan check passes: every functional flop is within 15.4 um of a
spare flop, and the port registers stand a median 5.1 um and at most 31.2 um
from their pins. The mutant draw keeps the one survivor of the four-level
block (the reset term of the idle sequencer's clock-gate enable), which the
unit test ``tests/unit/tb_stack_reset.sv`` catches at both depths.

Not checked
-----------

The hand-off views, the hold margin, the ledger, the leakage and the drop by
the layout tool's own solver on this layout are recorded with the release
(runs/release_5.rst, runs/hold_margin_5.rst, runs/grebe_grid_3.rst).
