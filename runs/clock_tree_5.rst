Clock tree and west input registers of both builds, release 1.5
================================================================

Release 1.4's trees were whatever the builder made of each placement under a
30 ps skew limit, and the west input registers were clocked wherever their
leaves fell (runs/clock_trace_1.rst). The flow of release 1.5 builds the tree
at a 55 ps leaf slew, hangs the four clock gates of the west input group on
an earlier point of it, counts the port budgets from each corner's own mean
register in every repair, and ends each repair step with a setup read of the
port paths (plan, Clock tree and port registers). All layouts below start
from the same synthesis and placement as release 1.4's, which the changed
constraints did not move (equal md5 sums of both builds' placed DEFs).

Leads tried
-----------

The hook's aim is the lead of each gate's latest register over the mean
``clk`` arrival at FF, on placement estimates. The layouts were taken to the
end of the flow and counted there (hold buffers of all stages):

================================= ========= ========= =========== =========
Four-level block                  west      out of    all hold    clock
                                  inputs    the group buffers     tree cells
================================= ========= ========= =========== =========
release 1.4 (signoff_13)          396       0         502         580
mean lead 22 ps, first hook       122       about 20  323         463
mean lead 25 ps                   51        35        312         462
latest register 24 ps             56        22        373         462
latest register 30 ps (chosen)    17        45        232         462
================================= ========= ========= =========== =========

================================= ========= ========= =========== =========
Derivative                        west      out of    all hold    clock
                                  inputs    the group buffers     tree cells
================================= ========= ========= =========== =========
release 1.4 (stack6_signoff_3)    292       0         473         504
mean lead 22 ps, first hook       128       few       305         445
latest register 18 ps (chosen)    183       0         353         445
latest register 21 ps             122       102       484         445
latest register 24 ps             100       114       444         445
latest register 30 ps             69        130       539         443
================================= ========= ========= =========== =========

The four-level block's layout with a 24 ps aim also took 146 buffers on the
lanes' delay lines, 125 of them between two pairs of stage gates (lane 1's
stages 8 and 9, lane 0's 13 and 14), against 26 on the chosen layout: the
repairs of each layout move those gates' leaves by several picoseconds. In the
derivative, the paths out of the group end mostly at the stack's decode
registers (``u_stack.g_lane[*].pixel``), which E0 reaches through one ``AO32``
and which sit on a deep branch of its tree, about 25 ps after the mean at
FF. Each picosecond of lead past about 20 ps cost more hold buffers there than
it saved on the inputs, so the derivative keeps the smallest of the leads
tried and misses the target on its west inputs.

Two hook designs were dropped on the way. Gates hung on the port's net
behind a chain of five or six delay buffers took 541 and 1,091 hold buffers
at the derivative's tree step alone, because E0's paths then shared no clock path with their
loads and the chain drifted by 7 ps at FF through the repairs. Gates wired
straight to a tree net below the root delayed the registers below that net
and left edges of up to 290 ps at SS on the gate's clock input, and the
four-level block took 319 hold buffers at the tree step alone.

The chosen leads are those of runs signoff_14 (four-level block) and
stack6_signoff_4 (derivative), on the flow of commit 013149c.

Figures against the targets
---------------------------

Sign-off's clock power, the clock report's spread (``make clock-report``)
and the ledger's hold buffers (``make ledger``), on the signed-off layouts:

=============================== ========== ========== ========== ========== ======================
Figure                          four-level four-level derivative derivative target
                                1.4        1.5        1.4        1.5
=============================== ========== ========== ========== ========== ======================
clock tree cells                580        462        504        445        at most 1.4's; the
                                                                            four-level block at
                                                                            most 479
clock power (sign-off)          5.236 mW   4.806 mW   5.371 mW   5.168 mW   at most 1.4's; the
                                                                            four-level block at
                                                                            most 4.825 mW
hold buffers on the west inputs 396        18         292        190        at most 40 and 29
hold buffers in all             502        232        473        353        at most 301 and 283
``clk`` spread at SS, registers 30.1 ps    23.2 ps    32.4 ps    19.8 ps    within 30 ps (plan)
outside the port groups         (all)                 (all)
=============================== ========== ========== ========== ========== ======================

The four-level block meets every target. The derivative meets those on the
tree, the clock power and the spread, and misses both hold-buffer targets:
190 buffers on the west inputs against at most 29, and 353 in all against at
most 283. Its best layouts on either count were the first hook's (305 in
all, 128 on the west inputs) and the 30 ps lead's (69 on the west inputs,
539 in all). The first hook aimed at the group's mean lead and read the port
references only once, before the setup pass, and on the four-level block it
left 122 buffers on the west inputs and 323 in all. One flow builds both
blocks, so that layout was not signed off, and no later run of the derivative
reached it again. What limits it is the stack's decode registers, which E0 reaches
through one mux and which sit about 25 ps after the mean at FF: every lead
that frees the inputs moves the hold onto those paths.

The clock report on the routed layouts::

    signoff_14
    clk rest  slow      254.3     266.9     277.4      23.2
    clk rest  fast      140.2     155.0     166.2      26.0
    clk west  slow      204.2     211.5     219.6      15.4
    clk west  fast      112.8     118.6     126.8      14.0
    stack6_signoff_4
    clk rest  slow      287.0     297.4     306.8      19.8
    clk rest  fast      174.5     181.3     195.7      21.2
    clk west  slow      248.8     257.8     265.0      16.2
    clk west  fast      154.4     161.0     165.5      11.1

The west group leads the mean of the other registers by 55.4 ps at SS and
36.4 ps at FF in the four-level block, and by 39.6 and 20.3 ps in the
derivative. Sign-off's clock skew, over all registers, is 74.4 and 57.1 ps;
its port skew, over the port registers outside the group, 9.3 and 6.2 ps
against the 41.65 ps bar.

The west gates hang as follows (the hook's log, placement estimates):

=============================== =========================== ===========================
Gate                            four-level block            derivative
=============================== =========================== ===========================
``g_e0[0].u_gate``              root buffer's net, BUFx6f   root buffer's net, BUFx8
``g_e0[1].u_gate``              port's net, BUFx3 and one   root buffer's net, BUFx6f
                                delay buffer
``u_e0_control_gate``           first level, BUFx6f         a leaf net, BUFx4f
``u_stall_gate``                root buffer's net, BUFx8    a leaf net, BUFx4f
latest register's lead at FF    30.0 to 31.1 ps             18.0 to 20.0 ps
=============================== =========================== ===========================

Hold buffers by class
---------------------

``make ledger`` (tree step, global route, ECO, all):

=================================== ================== ================== ================== ==================
Class                               four-level 1.4     four-level 1.5     derivative 1.4     derivative 1.5
=================================== ================== ================== ================== ==================
west inputs                         303, 0, 93, 396    15, 3, 0, 18       292, 0, 0, 292     186, 3, 1, 190
functional, out of the west group   0                  49, 4, 1, 54       0                  0
scan, out of the west group         0                  11, 0, 1, 12       0                  2, 0, 3, 5
functional, from an SRAM            32, 0, 0, 32       46, 9, 0, 55       65, 0, 0, 65       43, 5, 0, 48
functional, flop to flop            0, 4, 0, 4         7, 21, 2, 30       27, 0, 1, 28       8, 32, 2, 42
scan, across clock leaves           13, 5, 2, 20       12, 8, 5, 25       34, 2, 1, 37       6, 6, 1, 13
input ``scan_in``                   11, 1, 18, 30      10, 10, 1, 21      13, 12, 0, 25      23, 5, 2, 30
ring inputs                         13, 0, 0, 13       12, 0, 2, 14       18, 0, 0, 18       18, 0, 0, 18
ring crossing                       0, 0, 5, 5         0, 0, 1, 1         0, 0, 2, 2         0, 0, 3, 3
input ``m_axis_tready``             2, 0, 0, 2         2, 0, 0, 2         5, 0, 0, 5         3, 0, 0, 3
scan, across the ring hop           0                  0                  0, 0, 1, 1         0, 0, 1, 1
all                                 374, 10, 118, 502  164, 55, 13, 232   454, 14, 5, 473    289, 51, 13, 353
=================================== ================== ================== ================== ==================

Release 1.4's figures are those of runs/hold_margin_5.rst, whose ring
inputs join ``ring_in_data`` and ``ring_in_valid``. The new classes count
the buffers on paths that start at a group register, directly or through up
to four gates. In release 1.4, with E0 at the mean, such buffers fell in
the flop-to-flop class, which held 4 and 28 buffers in all. ``m_axis_tready``
takes 2 and 3 buffers, against 2 and 5, so the east output registers at the
mean cost no new buffer. The scan hops out of the group took 12 and 5
buffers.

Port paths in the flow and in sign-off
--------------------------------------

The flow's worst port path of each edge after the ECO (setup from its final
pass on the slow corner alone, hold from its functional hold pass at FF),
beside sign-off's (``scripts/port_slacks.py`` on the runs' tables):

=============== ================= ================= ================= =================
Edge            four-level flow   four-level        derivative flow   derivative
                setup, hold       sign-off          setup, hold       sign-off
=============== ================= ================= ================= =================
west inputs     249.4, 6.4 ps     250.9, 7.1 ps     221.0, 6.1 ps     222.5, 5.6 ps
west output     146.1, 88.1 ps    169.7, 97.9 ps    161.0, 89.0 ps    184.2, 92.7 ps
east outputs    84.6, 42.2 ps     120.8, 57.6 ps    90.5, 41.2 ps     120.7, 57.7 ps
east input      18.5, 14.5 ps     22.8, 15.5 ps     12.1, 18.8 ps     21.6, 19.6 ps
=============== ================= ================= ================= =================

The flow reads every port path's setup at or below sign-off's, and its hold
at most 0.5 ps above sign-off's. No repair step after the
tree had to repair a port path's setup after its hold pass: each step's read
found every edge met.

The E0 gates' enable setup at SS fell with the lead, from 226.3 to 117.5 ps
on the four-level block and from 359.1 to 325.3 ps on the derivative (the
worst ``ENA`` pin of the four gates in sign-off's tables).

The two new readers were seen to fail on bad input: ``scripts/gate_classes.py``
stops on a subtree table whose first row is not the root's ("the table does
not start with the root's subtree", exit 1), and ``scripts/port_slacks.py``
on a timing table with a short row ("unread line", exit 1) and on a run
folder without tables.

Not checked
-----------

The tree's size at the 55 ps slew was compared on two placements only,
those of runs signoff_12 and signoff_13, with the builder alone. Each row of
the first tables is one layout. On four-level layouts that differed only in
the west gates' hook, the lanes' delay lines took between 26 and 146 hold
buffers, so a repeat of a row may land elsewhere.
