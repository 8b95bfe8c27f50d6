Wider M9 straps
===============

The first placement left the grid's static drop unchecked. An estimate on
its placed database put it at twice the limit, so this run widens the M9
straps from 1.2 um to 2 um and repeats the placement (``make ci-flow timing
picture``, 5 minutes 42 seconds on eight threads).

Cause
-----

The drop was estimated with the layout tool's grid analysis on the placed
database, with typical libraries at 0.7 V, 4 mW for each SRAM and the default
switching activity for the cells (193 mW in all). The sources were the feed
points of the integration notes: one every 50 um along each M9 strap, the first
25 um from the south edge of the core. With 1.2 um straps::

    Net              : VDD
    Average IR drop  : 7.32e-03 V
    Worstcase IR drop: 3.67e-02 V
    Percentage drop  : 5.25 %

The worst rows lay midway between two feed points (y of 53 um) and at the
north end of the straps, 31 um past the last feed point, in every column. So
the drop is mostly along the M9 straps themselves, not in the rails or the via
stacks.

Fix
---

The M9 straps are now 2 um wide at the same 6 um pitch. The spacing of 1 um
between a VDD and a VSS strap is the least that straps of the core's length
may have, so this is the widest strap at that pitch, and the pitch stays below
the SRAM width so that both nets still cross every macro.

========================== ============== ==============
Figure                     1.2 um straps  2.0 um straps
========================== ============== ==============
worst drop, VDD            5.25%          3.17%
worst drop, VSS            4.74%          2.89%
average drop, VDD          1.05%          0.63%
worst setup slack          +39.6 ps       +42.6 ps
placed cells               53,578         53,788
========================== ============== ==============

Timing is not changed by the grid. The difference in slack and cells comes
with the RTL of the later commit. The worst endpoints are now the
nonseparable unit's S2 to S3 stage (+42.6 ps), the lanes' E5 to E6 blend and
product stages (+44.0 ps) and the E4 to E5 un-premultiply (+47.9 ps).

Still open
----------

The estimate is still above the limit of 2.5% on each rail, and it rests on
a default activity, not on the workload's, and on the layout tool's own
resistances. Sign-off's IR check with the full-load power decides. If that
also misses, the remaining levers are feed points closer than 50 um, which the
integration notes would have to change, or wider straps at a wider pitch, as
long as both nets still cross every SRAM.
