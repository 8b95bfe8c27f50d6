Sign-off of the four-level block with the channel flops moved, recorded
=======================================================================

The flow of commit af85acb moves a flop that global placement puts in an SRAM
pin channel to the channel's mouth before the scan stitch (one flop on this
block, ``u_stack.g_lane[0].pixel[25]``). ``make final`` rebuilt the
four-level block on eight threads, and ``make signoff-variant
SIGNOFF_ARGS=--record`` ran the whole sign-off of ``signoff/grebe_1200.toml``
beside the lock and the own checks, and wrote the run's figures to the
grade's rows of ``runs/signoff.csv`` in place of those of run signoff_11.

Result
------

::

    SIGNOFF PASS grebe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS

The DEF's md5 is f029afbd40867d2cba50d5ba1b55f980 and the GDS's
7f2f4aab7780f2d12865a56685f4fb1c.

=================================== =================== ===================
Figure                              signoff_11          signoff_12
=================================== =================== ===================
worst setup slack, SS               +10.2 ps            +13.1 ps (lane 0,
                                                        E5 to E6)
worst hold slack, FF                +5.1 ps             +5.6 ps (both
                                                        modes)
port skew                           9.9 ps              7.2 ps
clock latency, skew, slew           250, 32.6, 31.7 ps  262, 35.0, 33.9 ps
placed cells (spares)               56,944 (1,085)      56,717 (1,085)
clock tree cells                    554                 479
hold buffers (tree, grt, ECO func,  349 (309, 36, 2, 2) 443 (422, 11, 6, 4)
ECO shift)
standard-cell area, utilisation     8,167.2 um2, 57.7%  8,157.6 um2, 57.6%
static drop                         1.58%               1.58%
clock power (sign-off)              4.816 mW            4.825 mW
full load, partial, idle (own)      25.908 mW, 39.5%,   25.995 mW, 39.2%,
                                    7.0%                6.7%
Vt shares SLVT, LVT, RVT            0, 29.9, 70.1%      0.0 (10 cells),
                                                        31.2, 68.8%
wire length                         291,648 um          293,019 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

The clock tree holds 464 builder buffers, 8 SRAM clock buffers and 7 ring
delay buffers; the ECO found ``ring_clk`` 1.9 ps after ``clk`` at FF with the
seven and kept them. The ring crossing took no hold buffer. The floorplan
check passes: every functional flop is within 18.3 um of a spare flop, and the
port registers stand a median 12.3 um and at most 36.1 um from their pins.

At the tree step the register clock pins read up to 48.1 ps of slew at SS on
the placement's estimates, against the builder's target of 45 ps, and the gate
clock inputs 55.4 ps against their aim of 65 ps. Sign-off reads 33.9 ps at TT
on the routed block.

Not checked
-----------

The hold margin measurement and the hand-off views were not repeated on this
layout.
