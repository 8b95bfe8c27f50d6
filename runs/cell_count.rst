Cell count and lane count
=========================

The first synthesis of the whole block at ``LANES = 2`` (``make synth``, commit
10ca673, slow corner, LVT and RVT) gave 50,743 cells, of them 7,528 registers,
before scan. The placed design of run grebe_place_2 holds 53,788 cells after the
scan swap, the scan enable tree and setup repair.

A synthesis at ``LANES = 1`` was not run. The RTL accepts only ``LANES = 2``
and stops at elaboration otherwise, because one lane breaks two requirements
(see below). The one-lane figure in the table is therefore an estimate: the
two-lane count less one lane, whose own synthesis at 909 ps gave 20,742 cells.

========= ============== =================== ============================
``LANES`` Cells          Pop cycles          Source
========= ============== =================== ============================
2         50,743         128 (256 for a      synthesis of the block
                         nonseparable pop)
1         about 30,000   256                 estimate, not synthesized
========= ============== =================== ============================

Choice
------

``LANES`` stays at 2. It is also the value nearest 50,000 cells. With one lane
a beat would still carry two pixels, so the odd pixel would follow the even
one through un-premultiply, blend and composite a cycle later and be written
at E21, past the 20-cycle bound of the requirements. Every pop would take 256
cycles, against the required 128 and the specification's limit on
``level_op_cycles``. The cell count of the requirements is approximate, and the
specification's ceiling is 100,000 cells, so the second lane costs nothing
that a limit holds.
