Padding only the masters that need it
=====================================

Release 1.0 kept one free site on either side of every cell in global and
detailed placement. The padding came from the second route of grebe_route_1.rst,
which stopped at 355 violations with more nets than tracks over abutting AO
and OA cells. The router's log names the cells under its worst places (tool
notes, ``logs/route_pin_access.txt``): AO332x1, AO221x1, AO331x1, AO32x1 and
OA332x1, in both thresholds. No other master appears there.

Fix
---

The global padding is now 0, and ``flow/padding.tcl`` gives one site on
either side to the masters of those five functions (``PADDED_MASTERS``, 20
masters in all drive strengths and thresholds), 14% of the cells. The detailed
placer keeps a master's padding only within one session, so the hook runs
before every legalisation: in placement, in the clock tree stage, at global
route and in the ECO. Global placement has no per-master padding, and it now
spreads the cells without any.

Runs padding_1 and padding_2 added this change to hold_margin_1 and to
hold_margin_2 (commit 0736056).

Result
------

============================= ============= ========= ============= =========
Figure                        hold_margin_1 padding_1 hold_margin_2 padding_2
============================= ============= ========= ============= =========
detailed route violations     0             0         0             0
route iterations              9             8         8             7
wire length (um)              327,233       315,163   327,783       314,375
utilisation at global route   57.2%         56.7%     56.8%         56.4%
all hold buffers              1,955         1,344     516           371
standard-cell area (um2)      8,091.6       7,974.6   7,979.7       7,904.6
worst setup slack, SS (ps)    +13.5         +17.1     +22.9         +20.9
worst hold slack, FF (ps)     +10.2         +10.8     +4.3          +4.9
============================= ============= ========= ============= =========

The router closed with no violation in both runs, in one iteration fewer
than with every cell padded, so the record bears out the narrower padding.
The wires are 4% shorter. Hold buffers fell in both pairs. In the second, the
functional flop-to-flop buffers fell from 155 to 40 and those behind the SRAMs
from 66 to none, while the west inputs rose from 184 to 273. The input
registers now stand closer to the west pins, so those paths lost wire delay
that the 0 ps minimum input delay needs.

Not checked
-----------

DRC with the kit's deck ran only in the whole sign-off run of the final
layout (signoff_7.rst).
