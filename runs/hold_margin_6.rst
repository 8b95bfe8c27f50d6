Flow against sign-off hold slack on release 1.5's layouts
==========================================================

``make hold-margin`` read the hold slack of every endpoint at FF in both
modes on the layouts of runs signoff_14 and stack6_signoff_4, as sign-off's
extraction (the parasitics view), the flow's extraction, and the estimates
at global route and placement read it::

    signoff_14
    hold compare: 23377 endpoints in the reference, worst 5.31 ps
    hold compare: flow: 9033 endpoints under 30.0 ps, worst 6.30 ps; overstates the reference by at most 4.90 ps (99th percentile 2.36)
    stack6_signoff_4
    hold compare: 23874 endpoints in the reference, worst 4.63 ps
    hold compare: flow: 9055 endpoints under 30.0 ps, worst 4.97 ps; overstates the reference by at most 5.01 ps (99th percentile 2.34)

=============================================== ============== ==================
Figure                                          signoff_14     stack6_signoff_4
=============================================== ============== ==================
endpoints compared (under 30 ps)                9,033          9,055
flow's extraction, overstates by at most        4.9 ps         5.0 ps
flow's extraction, 99th percentile              2.4 ps         2.3 ps
global route estimate, overstates by at most    11.8 ps        13.0 ps
global route estimate, 99th percentile          6.3 ps         6.8 ps
placement estimate, overstates by at most       35.9 ps        47.7 ps
placement estimate, 99th percentile             7.6 ps         9.0 ps
=============================================== ============== ==================

The flow's extraction stays within the ECO's 6 ps margin on both builds, so
the margin stays. The placement estimate's worst overstatement grew on the
derivative (47.7 ps against 40.5 ps on stack6_signoff_3), at a scan hop of
the nonseparable unit; the tree step's repair does not rest on it for the
west inputs, whose hold is judged on the extraction.

Not checked
-----------

The comparison covers endpoints under 30 ps in the reference, at FF.
