Sign-off of the four-level block, recorded
==========================================

The layout of run signoff_10 was rebuilt from an empty build folder by
``make final`` with the flow of commit 7d7c246 (eight threads), and its DEF
came out byte for byte that of signoff_10 (md5 970ad193...53c), which was
built on four threads. ``make signoff-variant SIGNOFF_ARGS=--record`` then ran
the whole sign-off of ``signoff/grebe_1200.toml`` beside the lock and the own
checks. The record option wrote the run's figures to the grade's rows of
``runs/signoff.csv``, where release 1.3's stood before.

Result
------

::

    SIGNOFF PASS grebe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  lock         3 of 3 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    own-checks: PASS

The record rows that moved:

=========================== =================== ===================
Row                         release 1.3         signoff_11
=========================== =================== ===================
``setup_slack_ns``          0.011405            0.010245
``hold_slack_ns``           0.00616             0.005089
``cell_area_um2``           8244.93             8167.19
``power_mw``                111.129             110.205
``wire_length_um``          324501              291648
=========================== =================== ===================

What moved
----------

The east output registers and the flatten's skid buffer now stand in a 10 um
band along the east edge, a median 12.1 um from their pins (82.4 um in
release 1.3), and the west input registers a median 12.5 um from theirs
(26.7 um). The scan chains are stitched after the placement with pins, so
they no longer pull the two edges together (runs/port_registers_1.rst). The
rest of the placement moved with them. In the layout picture lane 1 now takes
the west half and the middle, lane 0 the east half, the nonseparable unit the
north-west corner beside the registers and ring, and the flatten the east
band. The ring clock is matched to ``clk`` on the routed block, and the ring
crossing takes no hold buffer (runs/clock_tree_3.rst).

=================================== =================== ===================
Figure                              signoff_9 (1.3)     signoff_11
=================================== =================== ===================
worst setup slack, SS               +11.4 ps            +10.2 ps
worst hold slack, FF                +6.2 ps             +5.1 ps
port skew                           7.7 ps              9.9 ps
clock latency, skew, slew           292, 35.2, 30.7 ps  250, 32.6, 31.7 ps
placed cells (spares)               57,571 (1,085)      56,944 (1,085)
clock tree cells                    557                 554
hold buffers (tree, grt, ECO)       450 (336, 21, 93)   349 (309, 36, 4)
standard-cell area, utilisation     8,244.9 um2, 58.1%  8,167.2 um2, 57.7%
static drop                         1.58%               1.58%
clock power (sign-off)              5.306 mW            4.816 mW
full load, partial, idle (own)      26.849 mW, 39.1%,   25.908 mW, 39.5%,
                                    6.3%                7.0%
Vt shares LVT, RVT (SLVT 0)         28.8%, 71.2%        29.9%, 70.1%
wire length                         324,501 um          291,648 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

The clock tree holds 512 builder buffers on ``clk``, 28 on ``ring_clk``, 8
SRAM clock buffers and 6 ring delay buffers. Coverage is 98.9% of lines and
97.0% of branches, and 29 of 30 and 20 of 20 control mutants are caught, with
the same survivor as before.

Not checked
-----------

The hold margin measurement (``make hold-margin``) and the hand-off views were
not repeated on this layout. Which endpoints moved the hold slack by 1.1 ps and
the port skew by 2.2 ps was not studied.
