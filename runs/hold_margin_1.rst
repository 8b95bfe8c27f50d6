Hold margins from the measured difference to sign-off
=====================================================

Release 1.0 repaired hold with a flow margin of 10 ps (``HOLD_SLACK_MARGIN``)
after the tree and at global route, and with 10 ps more in a shift-mode ECO on
the routed block. These margins sit on top of the specification's 8 ps hold
uncertainty and the 5% early derate, and the released block held +12.0 ps at
FF. No analysis had set them.

Measurement
-----------

On the routed block of run scan_order_1, every endpoint's hold slack at FF was
read four ways in the same timing session (``scripts/hold_slacks.tcl``),
changing only the parasitics: sign-off's extraction (the parasitics view,
which the hand-off record found within 0.3 ps of sign-off's hold), the flow's
own extraction, the global route estimate and the placement estimate.
``scripts/hold_compare.py`` then compared each with sign-off's over the 8,236
endpoints under 30 ps, in functional mode with the scan paths timed and in
shift mode:

===================== ============================== =============== ==============
Reading               Overstates sign-off by at most 99th percentile Understates by
===================== ============================== =============== ==============
flow's extraction     5.2 ps                         2.3 ps          2.0 ps
global route estimate 13.8 ps                        4.7 ps          10.5 ps
placement estimate    19.8 ps                        4.9 ps          5.6 ps
===================== ============================== =============== ==============

Only the extraction on the routed block bounds sign-off's slack. The final
repair therefore belongs there, with a margin of 6 ps, the worst overstatement
rounded up. The repairs before routing cannot bound anything, so their margin
is the 99th percentile of the estimates, 5 ps, and the ECO mends the rest.
The ECO now repairs functional mode first, with the scan paths timed, and then
shift mode, which alone times the two clocks together.

Runs
----

Run hold_margin_1 built commit 3a64580 (these margins). Its global route
repair found 5 endpoints under 5 ps but added 760 buffers, and the functional
ECO found none under 6 ps but added 354. The router's log shows why: up to its
final row, the repair aims above the margin, and keeps a reserve at ends that
meet the margin narrowly. The tool settings now turn that reserve off (run
hold_margin_2, commit 6556ab4), so that each repair pads only the ends that
miss its margin.

============================ ============ ============= =============
Figure                       scan_order_1 hold_margin_1 hold_margin_2
============================ ============ ============= =============
hold buffers after the tree  678          672           408
hold buffers at global route 824          760           89
hold buffers, functional ECO --           354           13
hold buffers, shift ECO      802          169           6
all hold buffers             2,304        1,955         516
standard-cell area           8,120.3 um2  8,091.6 um2   7,979.7 um2
worst setup slack, SS        +10.7 ps     +13.5 ps      +22.9 ps
worst hold slack, FF         +12.2 ps     +10.2 ps      +4.3 ps
============================ ============ ============= =============

Slacks are read with sign-off's extraction in both modes. The +4.3 ps of
hold_margin_2 is the 6 ps that the ECO keeps on its own extraction, less the
overstatement measured above. The west inputs, whose minimum input delay of
0 ps is the interface's, took 184 of the 516 buffers.

Not checked
-----------

The comparison was made on one layout. A later layout whose wires differ could
show a larger overstatement, which a whole sign-off run would catch as a hold
miss.
