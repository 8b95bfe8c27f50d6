First routes of the block
=========================

These runs took the placed block of the second placement record through the
clock tree, global routing and detailed routing for the first time
(``make route``, about four minutes a try on eight threads). Neither closed.
They settled the M8 straps of the grid and the cell padding.

Grid vias
---------

The first detailed route stopped after three rounds with 91,436 violations,
almost all in the grid itself rather than in the signal wires::

    52244 Cut Spacing on V8, 33324 Cut Short on V8, 4498 Min Step on M8,
    355 Metal Spacing on M4, 252 Lef58EolKeepOut on M4, 156 Short on M4

The router's checker on the bare floorplan gave the same 90,080 markers, so
they came with the grid and not with routing. Every marker lay on an M8 strap.
Each of those straps ran over a rail of its own net and carried its own vias
up to M9, which landed on the V8 cuts of the rails' via stacks at every
crossing with an M9 strap of that net.

The M8 straps were then moved midway between the rails, clear of the stacks,
with their own vias to M9. The grid was clean in the router's checker, the
static drop estimate fell from 3.04% to 2.68% on VDD, and routing went on to
the next fault. The first whole sign-off run later found these straps 55 nm
from the stacks' M8 landings, against 80 nm in the kit's deck (rule M8.S.5), so
the second grid leaves M8 to the stacks alone (signoff_1.rst).

Pin access
----------

With a clean grid the route fell from 13,659 violations to 355 and stopped
there, leaving open nets. The places it named were small and spread over the
core, each with more nets than tracks over abutting AO332, AO221, AO331 and
OA332 cells. A longer time limit ended at the same count, and letting wires
leave the tracks ended at 321.

Every cell now keeps one free site on either side in global and detailed
placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1). The route then closed.

========================== ================ ================ ================
Figure                     M8 over rails    M8 between rails with padding
========================== ================ ================ ================
violations left            91,436           355              0
utilisation after repair   58.9%            58.9%            59.0%
global route overflow      none             none             none
worst setup slack, global  +14.7 ps         +14.7 ps         +10.4 ps
========================== ================ ================ ================

The router's log excerpts of both stops are kept with the tool notes. The
macros also stood 10 nm apart in each back-to-back pair, which the checker
flagged as 12 spacing markers on M1 to M3. The pairs now stand 0.118 um apart,
more than M4's wide-metal spacing of 0.072 um.

Not checked
-----------

These runs were judged by the router and its checker alone. Timing after
routing, DRC with the kit's deck and the static drop came with the first whole
sign-off run.
