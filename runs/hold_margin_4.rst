Hold margins on the 1.2 GHz grade
=================================

The final hold repair keeps 6 ps on the flow's own extraction of the routed
block, the largest amount by which that extraction overstated sign-off's hold
slack on the layouts measured so far (runs/hold_margin_1.rst,
runs/hold_margin_3.rst). The grade's layout has faster cells, an LVT clock
tree of another structure and more hold work (450 hold buffers against 345 in
release 1.2's base), so the measurement was repeated on it: the layout of run
signoff_9, built by the flow of commit 42e3c39.

Measurement
-----------

``make hold-margin`` reads every endpoint's hold slack at FF with
``scripts/hold_slacks.tcl`` four times, with only the parasitics changed: the
parasitics view (sign-off's extraction), the flow's own extraction, the global
route estimate and the placement estimate, each in functional mode with the
scan paths timed and in shift mode. ``scripts/hold_compare.py`` takes each
endpoint's worst slack over both modes and compares each reading with
sign-off's over the endpoints under 30 ps:

::

    hold compare: 23377 endpoints in the reference, worst 5.94 ps
    hold compare: flow: 8578 endpoints under 30.0 ps, worst 6.12 ps; overstates the reference by at most 3.88 ps
        (99th percentile 2.20), understates by at most 3.31 ps
    hold compare: global_route: ... overstates the reference by at most 19.99 ps (99th percentile 5.73)
    hold compare: placement: ... overstates the reference by at most 28.97 ps (99th percentile 9.07)

=============================================== ============ ======== =========
Figure                                          scan_order_1 1.2 base grade
=============================================== ============ ======== =========
endpoints compared (under 30 ps)                8,236        9,066    8,578
flow's extraction, overstates by at most        5.2 ps       4.3 ps   3.9 ps
flow's extraction, 99th percentile              2.3 ps       2.0 ps   2.2 ps
global route estimate, overstates by at most    13.8 ps      23.8 ps  20.0 ps
global route estimate, 99th percentile          4.7 ps       7.7 ps   5.7 ps
placement estimate, overstates by at most       19.8 ps      37.2 ps  29.0 ps
placement estimate, 99th percentile             4.9 ps       6.8 ps   9.1 ps
=============================================== ============ ======== =========

Result
------

The 6 ps margin of the final repair still covers the flow's extraction, which
overstates sign-off by at most 3.9 ps on the grade. With the 6.1 ps that the
repair kept in both modes, sign-off's worst hold slack at FF is bounded below
by +2.2 ps. The parasitics view reads +5.94 ps, and the whole sign-off run of
this layout (signoff_9) reported +6.16 ps at FF in both modes. The estimates
before routing miss by more than their 5 ps margin at the 99th percentile
(5.7 and 9.1 ps). They bound nothing, and the final repair mends what they
leave: 10 hold buffers in functional mode and 83 in shift mode, where the
repair found -38.9 ps before it, against 7 and none on release 1.2's base.
The ledger of the layout (``make ledger``) sorts the hold buffers by the
path that they mend:

======================= ===== ====== ===== =====
Path                    tree  global ECO   all
                              route
======================= ===== ====== ===== =====
west inputs             265   0      2     267
ring crossing           1     0      80    81
functional, from an     34    10     0     44
SRAM
input ``scan_in``       15    4      6     25
scan, across leaves     11    7      2     20
ring inputs             10    0      3     13
all                     336   21     93    450
======================= ===== ====== ===== =====

80 of the ECO's buffers mend the ring crossing in shift mode, where both
clocks come from one source and are timed together. The tree hook delays the
``ring_clk`` tree to the ``clk`` tree's mean latency on the tree step's
estimates. After routing, the clock report gives ``ring_clk`` 290.6 ps
against 263.1 ps at SS and 170.8 against 153.3 ps at FF, so the ring
arrives 17.5 ps late at FF and the crossing's hold is mended by buffers.
Matching the two trees on the routed block was not tried.
