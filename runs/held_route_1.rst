Held-wire route on release 1.5's four-level layout
==================================================

Release 1.6 maps its fix onto the spare cells of release 1.5's routed layouts
on metal alone, and every wire that the fix does not need must stay as it
is. ``scripts/eco_held.py scratch`` writes the base DEF as a scratch layout in
which every net that keeps its wiring is special wiring, so that the router
cannot move it. Only the new nets and a tap from each extended net's nearest
pin (the anchor, a sink's pin on a clock net) to its new pins are routed
(``flow/held_route.tcl``), on M2 to M4. ``splice`` puts the new wiring into
the base DEF, ``flow/held_check.tcl`` checks the whole patched layout, and
``compare`` lists each changed net layer by layer.

This first run tried the method on 11 edits of its own
(``eco/held_test_edits.tsv``), which change no function that
matters but give every class of net. You run it on the layout of run
signoff_14 (DEF md5 ``07142b076ffc427571ce180a9d4da7fb``) with::

    make THREADS=4 HELD_BASE=<signoff_14>/final/grebe.def held-test

========================== ============== ================================================================================
Net                        Class          Change
========================== ============== ================================================================================
``eco_test_n``             new            ``spare_c19_inv_0`` Y to ``spare_c19_nand2_0`` A and ``spare_c19_flop_0`` D
``eco_test_q``             new            ``spare_c19_flop_0`` QN to SI of ``g_lane[0].u_lane.keep_group_e5[1]``
``_020196_``               tapped         ``spare_c19_inv_0`` A, anchor ``_068004_`` Y, 0.37 um away
``clknet_leaf_0__008154_`` tapped (clock) ``spare_c19_flop_0`` CLK, anchor CLK of ``keep_group_e5[6]``, 7.29 um away
``net2445``                tapped         ``spare_c19_flop_0`` SE (scan enable), 5.18 um away
``_005701_``               tapped and cut ``spare_c19_flop_0`` SI in, ``keep_group_e5[1]`` SI out, 6 of 13 elements pruned
``spare_c19_low_0``        cut            2 spare inputs out, their 2 vias pruned
``spare_c19_low_4``        cut            4 pins of ``spare_c19_flop_0`` out, 7 of 42 elements pruned
========================== ============== ================================================================================

Held shapes
-----------

Special wires end flush unless a point gives its own extension, where a
regular wire ends half its width beyond its points. This was seen in small
DEFs read by the router and by OpenROAD, and on the whole base. The scratch
layout therefore gives each held segment an extension of half its width,
and writes each patch as a rectangle. The shape check lists every box as the
router read it from both files::

    eco_held: shapes_base.tsv: 1095476 shapes of 61726 nets
    eco_held: shapes_scratch.tsv: 1095461 shapes of 61726 nets
    eco_held: PASS: every held shape is the base shape, 15 shapes pruned from the cut nets

The derivative's DEF (stack6_signoff_4), written with no edits, gave all of
its 1,140,998 shapes box for box. No route was made on it.

Route and check
---------------

=========================================== ==========
Step (4 threads)                            Time
=========================================== ==========
scratch layout and plan                     13.6 s
shape lists and check                       8.5 s
route (global 0.3 s, detailed 5.0 s)        7.2 s
splice                                      3.6 s
check of the patched layout                 1.9 s
comparison                                  6.4 s
=========================================== ==========

The router left 8 markers, all on M1 at the four anchor pins: a short
between the held net's own via and the tap net, and that via's pad below
minimum area, since the pin belongs to the tap net in the scratch layout.
These are let through and every other marker stops the route. The patched
layout, with each tap back on its own net, had none::

    held route: 8 routing violations, 8 of them between a net and its own tap
    held route: 0 antenna violations on the routed nets
    held check: 0 routing violations, 0 wiring faults, 0 antenna violations

OpenROAD's DRC in a 20 by 12 um window around cluster c19 found the same two
markers on the base and on the patched layout, on M3 between nets that the
edits do not touch. A second run gave the same patched DEF byte for byte.

The comparison found only the touched nets changed, and nothing above M4::

    layer   nets  shapes added  removed   wire added  removed (um)
    M1         8             9        3         0.00     0.00
    V1         8             9        3         0.00     0.00
    M2         8            31        8         0.59     0.00
    V2         7            13        5         0.00     0.00
    M3         7            52       11         3.27     0.75
    V3         5            21        2         0.00     0.00
    M4         5            32        3        29.12     3.06
    eco_held: PASS: 8 nets changed, all of them touched, nothing changed above M4

The clock tap runs 7.2 um (0.35 um on M2, 0.93 um on M3, 5.87 um on M4).

Planted faults
--------------

=================================================================== ============= =================================================
Fault                                                               Check         Result
=================================================================== ============= =================================================
one held M4 wire of ``_000001_`` written without end extensions     shapes        FAIL, 1 base shape missing and 1 added
pruned via of ``spare_c19_low_4`` put back on the new CLK pin       route         12 markers, 4 of them left, route stopped
M5 wire added to ``eco_test_n``                                     comparison    FAIL, 1 shape added on M5, which is held
one M2 wire of ``_000001_`` made 36 nm longer                       comparison    FAIL, net changed but is not a touched net
``eco_test_n`` wire laid over the ``_020196_`` tap                  layout check  6 violations, 1 wiring fault
M5 stripe of VDD made 36 nm longer (once, by hand)                  comparison    FAIL on both counts
=================================================================== ============= =================================================

Limitations
-----------

At each anchor the router kept its spacing to the held via and entered the
pin a second time: 36 nm from it on ``_068004_`` Y and on the clock sink,
72 nm on ``_068671_`` A, and on the scan-enable anchor, the SE pin of
``u_regs.g_counter[1].value[1]``, at the pin's other M1 leg, 0.99 um away
across the cell's own M2 bar. Each new branch therefore joins its net
through the cell's pin, not through a wire of the net. Both checks accept
this, and extraction will see the branch through the pin.

Signal taps start on M2, the flow's lowest routing layer. With M1 allowed
the router drew an M1 wire on the ``_005701_`` tap, and the base has none.

Held nets keep their shapes but not a non-default rule's spacing, so new
wires keep only the default spacing to a held clock trunk.

Not checked: the pruning's own faults (remaining pins left apart, metal left
on a lost pin) have not been seen to fire, since no edit here makes either
case. Timing was not read in the scratch session.
