Six-level derivative, trial placement
=====================================

This run took the six-level RTL (``LEVELS=6``) through synthesis, the
floorplan and placement at 833 ps, to size the derivative's outline, to settle
where its SRAM rows stand, and to set its feed rows before the outline is
pinned. The RTL was that of commit 30930ac, and the four-level block was
built beside it from the same flow for comparison (``make place timing`` and ``make VARIANT=grebe_stack6 place
timing``, four threads).

Size and outline
----------------

============================== ================== ==================
Figure                         Four-level block   Derivative
============================== ================== ==================
cells after synthesis          50,778             51,513
scan netlist's cell area       7,461.9 um²        7,561.5 um²
flops                          7,533              7,592
macros                         8                  12
core                           171.936 x 105.84   182.628 x 112.32
                               um (pinned)        um (sized)
die area                       19,416.4 um²       21,805.6 um²
cells after placement          56,464             56,996
============================== ================== ==================

Synthesis added 735 cells for the two levels, against the plan's estimate of
about 560, and the scan netlist grew by 99.6 um² against about 85. The outline
hook sized the core from that netlist at 54.0% and 1.63 to 1, so the die is
186.948 x 116.64 um, near the plan's estimate of 186.62 x 116.64 um.

Rows
----

Two placements of the rows were tried, both grown westward from level 0:

================================= ================= =================
Figure at placement (ideal clock) Level 0 at x of   Level 0 63.16 um
                                  the four-level    from the east
                                  block (110.94 um) edge (kept)
================================= ================= =================
worst setup slack                 +17.1 ps          +16.9 ps
total negative slack              0                 0
level 0 SRAM inputs, lane 0, 1    +151.0, +144.2 ps +132.8, +129.1 ps
into the flatten (m_axis_tready)  +60.3 ps          +66.8 ps
east outputs                      +87.1 ps          +65.5 ps
strip west of the rows            32 um             43 um
================================= ================= =================

The four-level block's placement gives +127.3 and +142.0 ps at level 0's
SRAM inputs and +63.5 ps into the flatten by the same script. The SRAM input
figures have no clock lead yet, which costs them 118 to 162 ps after the
tree. The layout keeps level 0 at its distance from the east edge, because
the east port budgets are the specification's and the west-to-east paths can
be mended inside the block. Global placement ended at an overflow of 0.098
(0.100 for the four-level block) with 15% more wire length. The trial was not
routed, so congestion is unchecked.

The macro rows take the middle columns of four of the spare grid's five rows,
which leaves one row of clusters for the 45 um band between them. The first
placement failed the floorplan check with a flop 33.2 um from a spare, and
the layout now has six rows of clusters. On the kept placement every flop
outside the pin channels is within 20 um of a spare flop.

Feed rows
---------

``make grid-study`` was run on the kept placement with each SRAM at 10.06 mW
and the standard cells without power, since the trial has no power run:

=============================== ============= ============= =============
Feed rows (y, um)               VDD           VSS           Worst SRAM
=============================== ============= ============= =============
27.16, 77.16 (four-level block) 25.15 mV      20.47 mV      lane 0
33.32, 83.32                    11.70 mV      13.65 mV      lane 1
8.32, 58.32, 108.32 (kept)      8.34 mV       9.61 mV       lane 1
=============================== ============= ============= =============

The same study on the four-level block's trial placement reads 10.49 mV on
VDD with its own rows. The two rows at 33.32 and 83.32 um cross the macro
rows 2.4 um from a macro's end, and lane 1 then drops more than lane 0 at the
same distance from the centre, because the mesh is not symmetric along the
macro. The kept rows stay 50 um apart and leave each macro 10.64 um from one
of them.

Not passed
----------

The floorplan check fails on the kept placement of commit 30930ac: four of
lane 0's E16 flops (``mix_e16``) stand inside the north row's pin channels,
22.7 to 23.8 um from the nearest spare flop, against the 20 um rule. In the
other placement eight of them stood in the channel between levels 1 and 2 at
the north edge, 32 um from a spare. The soft blockages over the channels do
not keep them out, and no spare may stand in a channel.

The RTL of commit bdc69b7, which pads the stack's level selects to a power of
two, gives 51,181 cells after synthesis and 7,536.9 um² of scan netlist, a
core of 182.25 x 112.32 um and a die of 186.57 x 116.64 um, with the rows and
feed rows as above. Its placement meets 833 ps by +19.1 ps (worst path
``u_nonsep`` S2 to S3, then lane 0's E15 to E16 at +22.3 ps) with no failing
endpoint, and it passes the floorplan check with every functional flop
within 15.6 um of a spare (``make VARIANT=grebe_stack6 ci-variant``, 10 minutes
on four threads). The channel flops came with the first placement and may
come back with another, since the soft blockages do not bar them, and the
floorplan check catches them.
