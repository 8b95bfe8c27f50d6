Hold margin and hold buffers on the release 1.4 layouts
=======================================================

The hold ECO keeps 6 ps on the flow's own extraction, the most by which that
extraction has overstated sign-off's hold slack (runs/hold_margin_4.rst). The
margin was last measured on release 1.3's layout, and the ledger was last run
on that of signoff_10, so both were run again on the layouts of runs
signoff_13 and stack6_signoff_3 (commit fa6f020): ``make hold-margin`` and
``make ledger`` for each build.

Hold margin
-----------

::

    signoff_13
    hold compare: 23377 endpoints in the reference, worst 5.58 ps
    hold compare: flow: 8680 endpoints under 30.0 ps, worst 6.09 ps; overstates the reference by at most 4.05 ps (99th percentile 2.09), ...
    stack6_signoff_3
    hold compare: 23874 endpoints in the reference, worst 4.14 ps
    hold compare: flow: 9062 endpoints under 30.0 ps, worst 6.57 ps; overstates the reference by at most 5.33 ps (99th percentile 2.53), ...

=============================================== ============ ============ ================
Figure                                          grade        signoff_13   stack6_signoff_3
                                                (signoff_9)
=============================================== ============ ============ ================
endpoints compared (under 30 ps)                8,578        8,680        9,062
flow's extraction, overstates by at most        3.9 ps       4.1 ps       5.3 ps
flow's extraction, 99th percentile              2.2 ps       2.1 ps       2.5 ps
global route estimate, overstates by at most    20.0 ps      10.5 ps      11.0 ps
global route estimate, 99th percentile          5.7 ps       4.8 ps       5.0 ps
placement estimate, overstates by at most       29.0 ps      34.0 ps      40.5 ps
placement estimate, 99th percentile             9.1 ps       5.8 ps       7.7 ps
=============================================== ============ ============ ================

The flow's extraction stays within the 6 ps margin on both builds, so the
margin stays. On the derivative it overstates by 5.3 ps at most, and the
endpoint that the ECO left at +6.6 ps reads +4.1 ps in sign-off, which is the
derivative's worst hold slack.

Hold buffers by path
--------------------

``make ledger`` sorts every hold buffer by the path that it mends:

=============================== ========================= =========================
Path                            signoff_13                stack6_signoff_3
                                (tree, grt, ECO, all)     (tree, grt, ECO, all)
=============================== ========================= =========================
west inputs                     303, 0, 93, 396           292, 0, 0, 292
functional, from an SRAM        32, 0, 0, 32              65, 0, 0, 65
input ``scan_in``               11, 1, 18, 30             13, 12, 0, 25
scan, across clock leaves       13, 5, 2, 20              34, 2, 1, 37
functional, flop to flop        0, 4, 0, 4                27, 0, 1, 28
ring inputs                     13, 0, 0, 13              18, 0, 0, 18
``m_axis_tready``               2, 0, 0, 2                5, 0, 0, 5
ring crossing                   0, 0, 5, 5                0, 0, 2, 2
scan, across the ring hop       0, 0, 0, 0                0, 0, 1, 1
all                             374, 10, 118, 502         454, 14, 5, 473
=============================== ========================= =========================

The west inputs, whose minimum input delay is 0 ps as the interface states
it, take most of the buffers in both builds, as on signoff_10 (265 of 349).
On the four-level block the ECO's functional pass padded 113 endpoints from
a worst of -13.4 ps, 93 of them west inputs that the tree step had left. The ring crossing takes 5 and 2
buffers in the shift pass (runs/clock_tree_4.rst).

Not checked
-----------

The cause of the four-level block's 93 west-input buffers in the ECO was not
traced.
