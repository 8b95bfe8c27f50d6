Sign-off of the six-level derivative for release 1.5, recorded
===============================================================

The derivative is built on the same flow as the four-level block
(runs/signoff_14.rst), with its west registers' latest register led by
18 ps at FF, the smallest of the leads tried (runs/clock_tree_5.rst).
``make final VARIANT=grebe_stack6`` rebuilt it from synthesis on eight threads
(the placed DEF is release 1.4's, md5 52d64db9...), and ``make
signoff-variant VARIANT=grebe_stack6 THREADS=7 SIGNOFF_ARGS=--record`` ran
the whole sign-off of ``signoff/grebe_stack6.toml`` beside the lock and the
own checks, and wrote the run's figures to the derivative's rows of
``runs/signoff.csv``.

Result
------

::

    SIGNOFF PASS grebe_stack6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS

The DEF's md5 is 62a78c01bf68a2211f588d1571291e08 and the GDS's
3d30063d4ebfa488e0080da32f04c70f.

=================================== =================== ===================
Figure                              stack6_signoff_3    stack6_signoff_4
=================================== =================== ===================
worst setup slack, SS               +13.3 ps            +11.5 ps
total negative slack                0                   0
worst hold slack, FF                +4.1 ps             +4.9 ps (both
                                                        modes)
port skew (outside the west group)  15.0 ps             6.2 ps
clock latency, skew, slew           280, 32.6, 30.9 ps  294, 57.1, 37.3 ps
``clk`` spread at SS, outside the   32.4 ps (all)       19.8 ps
west group
placed cells (spares)               57,872 (1,190)      57,583 (1,190)
clock tree cells                    504                 445
hold buffers (tree, grt, ECO)       473 (454, 14, 5)    353 (289, 51, 13)
hold buffers on the west inputs     292                 190
standard-cell area, utilisation     8,325.7 um2, 57.6%  8,311.1 um2, 57.5%
static drop                         1.68%               1.79%
clock power (sign-off)              5.371 mW            5.168 mW
full load, partial, idle (own)      25.640 mW, 41.9%,   25.370 mW, 41.6%,
                                    7.7%                7.3%
Vt shares SLVT, LVT, RVT            0, 29.2, 70.8%      0, 28.5, 71.5%
leakage at SS, TT                   248.5, 23.9 uW      243.7, 23.4 uW
wire length                         334,379 um          335,140 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

The clock tree holds 421 builder buffers, 12 SRAM clock buffers, 8 ring
delay buffers and 4 buffers of the west gates. The worst setup path runs
inside lane 1's pipeline (``blend_e15`` to ``mix_e16``), and the worst hold
path is a hop of lane 0's word delay line. The static drop rose from 1.68
to 1.79%, within the 2.5% limit; the cause was not traced.

The derivative misses two of release 1.5's targets: 190 hold buffers on the
west inputs against at most 29, and 353 in all against at most 283
(runs/clock_tree_5.rst).

Not checked
-----------

The hand-off views, the hold margin and the ledger on this layout are
recorded in runs/clock_tree_5.rst and runs/hold_margin_6.rst, and the
release run in runs/release_6.rst.
