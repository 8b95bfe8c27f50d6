Port register bands narrowed
============================

The port registers of the west and east streams are held in a region along
their edge of the core (runs/port_registers_1.rst). The plan said that other
cells may share the band. On the layout pictures of runs signoff_12 and
stack6_signoff_2 the bands looked empty but for the registers, so the cell
area in them was measured on the routed DEF (``make band-density``, which
counts every placed cell by the area it covers in each band, without fill and
taps, and splits it into port registers, spares and other cells).

Measurement
-----------

The bands held the port registers alone. The global placer keeps every cell
that is not a member of a region out of it, so the port buffers, the west
inputs' hold buffers and every other cell stood inward of the band::

    signoff_12, 10 um bands
    area      port_regs       spares        other         fill cell_density
    west           61.5          0.0          0.0        996.9       5.8%
    east           75.3          0.0          0.0        983.1       7.1%
    rest            0.0        116.6       7904.2       5084.7      58.0%

Each band covered 1,058.4 um² of the four-level core (11.6% of it for the
two) and held 61.5 and 75.3 um² of registers. The rest of the core, less the
SRAMs, therefore ran at 58.0% while the whole core read 54.0% at the
floorplan and 57.6% routed.

Fix
---

The bands are now 3 um wide (``PORT_BAND_UM``). The west band's registers
fill 62 to 68 um² of its 317.5 um² on the four-level core, about a fifth,
which leaves the legaliser room to put each register by its pin. Other cells
still stay out, but the band now costs 2 x 3 um of the core's width instead
of 2 x 10 um. The floorplan check's 40 um limit is unchanged.

Results
-------

Runs signoff_13 and stack6_signoff_3 (commit fa6f020), routed block:

================================ ================ ================ ================ ================
Figure                           signoff_12       signoff_13       stack6_signoff_2 stack6_signoff_3
                                 (10 um)          (3 um)           (10 um)          (3 um)
================================ ================ ================ ================ ================
west band, cell density          5.8%             21.5%            5.1%             18.3%
east band, cell density          7.1%             23.9%            6.5%             22.4%
rest of the core, cell density   58.0%            52.7%            55.3%            49.9%
port registers to their pins,    12.3 um,         5.0 um,          12.4 um,         5.1 um,
median and most (placement)      36.1 um          23.1 um          36.8 um          31.2 um
================================ ================ ================ ================ ================

The rest of the core now runs 5.3 points (four-level block) and 5.4 points
(derivative) less dense, and the registers stand closer to their pins. The
outline, which the locked limits pin, is unchanged.
