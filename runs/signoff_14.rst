Sign-off of the four-level block for release 1.5, recorded
==========================================================

The flow of commit 013149c builds the tree at a 55 ps leaf slew, hangs the
four clock gates of the west input registers on an earlier point of it so
that their latest register leads the mean at FF by 30 ps, counts the port
budgets from each corner's own mean register in every repair after the tree,
and ends each repair step with a read of the port paths' setup
(runs/clock_tree_5.rst). The west input registers are listed as clocked
apart for pin timing in the sign-off settings. ``make final`` rebuilt the
block from synthesis on eight threads (the placed DEF is release 1.4's, md5
d68cf0ce...), and ``make signoff-variant THREADS=7 SIGNOFF_ARGS=--record``
ran the whole sign-off of ``signoff/grebe_1200.toml`` beside the lock and the
own checks, and wrote the run's figures to the grade's rows of
``runs/signoff.csv``.

Result
------

::

    SIGNOFF PASS grebe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS

The DEF's md5 is 07142b076ffc427571ce180a9d4da7fb and the GDS's
244f897ff9df15abc31777d81d472f60.

=================================== =================== ===================
Figure                              signoff_13          signoff_14
=================================== =================== ===================
worst setup slack, SS               +10.2 ps            +14.1 ps
total negative slack                0                   0
worst hold slack, FF                +5.5 ps             +5.3 ps (both
                                                        modes)
port skew (outside the west group)  14.1 ps             9.3 ps
clock latency, skew, slew           255, 27.8, 30.9 ps  266, 74.4, 39.3 ps
``clk`` spread at SS, outside the   30.1 ps (all)       23.2 ps
west group
placed cells (spares)               57,138 (1,085)      56,530 (1,085)
clock tree cells                    580                 462
hold buffers (tree, grt, ECO)       502 (374, 10, 118)  232 (164, 55, 13)
hold buffers on the west inputs     396                 18
standard-cell area, utilisation     8,221.4 um2, 58.0%  8,186.9 um2, 57.8%
static drop                         1.58%               1.58%
clock power (sign-off)              5.236 mW            4.806 mW
full load, partial, idle (own)      26.569 mW, 39.6%,   26.143 mW, 38.9%,
                                    7.3%                6.3%
Vt shares SLVT, LVT, RVT            0.0 (0 cells),      0.0 (11 cells),
                                    28.7, 71.3%         29.2, 70.8%
leakage at SS, TT                   245.4, 23.6 uW      246.2, 23.7 uW
wire length                         300,807 um          302,949 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

Sign-off's clock skew is the spread over every register, the west group
included, which leads the others by 55.4 ps at SS. The group is listed
under ``[[timing.offset]]``, so the port skew counts the other 105 port
registers. The clock tree holds 443 builder buffers, 8 SRAM clock buffers, 6
ring delay buffers and 5 buffers of the west gates. The worst setup path
now runs inside lane 0's pipeline (``mix_e16`` to ``color_e17``), and the
east input ``m_axis_tready``, the worst path of release 1.4, holds +22.8 ps.
The worst hold path is a hop of lane 1's colour delay line between stages 8
and 9.

Not checked
-----------

The hand-off views, the hold margin and the ledger on this layout are
recorded in runs/clock_tree_5.rst and runs/hold_margin_6.rst, and the
release run in runs/release_6.rst.
