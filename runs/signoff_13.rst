Sign-off of the four-level block for release 1.4, recorded
==========================================================

The flow of commit fa6f020 carries the changes of this release: port
register bands 3 um wide (runs/port_registers_2.rst), the ring flops late in
their scan chain behind a lockup latch on ``clk`` and the ECO's ring match on
the crossings (runs/clock_tree_4.rst), the channel flops moved after every
legalisation that follows a repair, and a setup pass of the ECO on the slow
corner alone. ``make final`` rebuilt the block on eight threads, and ``make
signoff-variant THREADS=7 SIGNOFF_ARGS=--record`` ran the whole sign-off of
``signoff/grebe_1200.toml`` beside the lock and the own checks, and wrote the
run's figures to the grade's rows of ``runs/signoff.csv`` (commit 02355ed).

Result
------

::

    SIGNOFF PASS grebe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS

The DEF's md5 is a8e63f42378feef41803c34724e5ad30 and the GDS's
921123be3431f12b3035de9141b9c776.

=================================== =================== ===================
Figure                              signoff_12          signoff_13
=================================== =================== ===================
worst setup slack, SS               +13.1 ps            +10.2 ps
                                                        (``m_axis_tready``
                                                        to the flatten's
                                                        read pointer)
total negative slack                0                   0
worst hold slack, FF                +5.6 ps             +5.5 ps (both
                                                        modes)
port skew                           7.2 ps              14.1 ps
clock latency, skew, slew           262, 35.0, 33.9 ps  255, 27.8, 30.9 ps
placed cells (spares)               56,717 (1,085)      57,138 (1,085)
clock tree cells                    479                 580
hold buffers (tree, grt, ECO func,  443 (422, 11, 6, 4) 502 (374, 10, 113,
ECO shift)                                              5)
standard-cell area, utilisation     8,157.6 um2, 57.6%  8,221.4 um2, 58.0%
static drop                         1.58%               1.58%
clock power (sign-off)              4.825 mW            5.236 mW
full load, partial, idle (own)      25.995 mW, 39.2%,   26.569 mW, 39.6%,
                                    6.7%                7.3%
Vt shares SLVT, LVT, RVT            0.0 (10 cells),     0.0 (0 cells),
                                    31.2, 68.8%         28.7, 71.3%
wire length                         293,019 um          300,807 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

The clock tree holds 567 builder buffers, 8 SRAM clock buffers and 5 ring
delay buffers. The tree builder used most of its 30 ps skew limit on this
placement, with the latest registers on gated branches two buffer levels
behind their gate, and the functional pass of the ECO padded 113 endpoints:
93 on the west inputs, 18 on ``scan_in`` and 2 scan hops between clock
leaves. This record first gave most of the 113 as scan hops. The count was
corrected from the pass's log, the buffers in its output database and the
ledger (runs/clock_trace_1.rst). The floorplan check passes:
every functional flop is within 17.7 um of a spare flop, and the port
registers stand a median 5.0 um and at most 23.1 um from their pins.

The worst setup path is the east input ``m_axis_tready`` into the flatten's
read pointer. On the layout of the same flow without the ECO's setup pass,
sign-off read -5.3 ps on it, because the threshold swap had judged it in a
session with both corners loaded, where the port budgets count from a
register 16.7 ps earlier than the slow corner's mean arrival. The setup pass
runs on the slow corner alone.

Not checked
-----------

The hand-off views, the hold margin, the ledger, the leakage and the drop by
the layout tool's own solver on this layout are recorded with the release
(runs/release_5.rst, runs/hold_margin_5.rst, runs/grebe_grid_3.rst).
