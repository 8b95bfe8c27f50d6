CONTROL.stop_on_error on metal alone
====================================

Release 1.2 brings CONTROL bit 2, stop_on_error (interface, Stopping on an
error), as a change on metal alone to the frozen base of run signoff_8. The
frozen tree stays as it is. ``make change`` copies it, applies
``eco/stop_on_error.patch``, regenerates every case (the 18 locked files come
out byte for byte, and the new case ``stop_on_error`` is added), synthesizes
the copy, checks the rebuilt base against ``eco/base.sha256``, and runs the
ECO on the base's routed database. The ECO's own configuration
(``signoff/grebe_eco.toml``) then signs the result off in the copy, with the
same limits, a ``[frozen]`` table and its own goals.

The patch
---------

``scripts/eco_patch.py`` pairs the registers of the base and of the new
synthesis by name and simulates both netlists on 8,192 random words. Eight
inputs take a new value, each with its clock gate open in the new netlist:

===================================================== ================================================================
Input                                                 Patch
===================================================== ================================================================
``u_regs.u_control_gate`` enable                      old enable OR a two-signal term (3 gates)
``u_regs.g_channel[0..1].read_held[2]`` D             old input kept under a select (3 and 4 gates)
``u_regs.keep_page`` D                                old input kept under a select (3 gates)
``u_regs.pause`` D                                    new cone copied whole (see below)
``u_regs.stop_on_error`` D                            new register on a spare flop, new cone
``u_ring.g_channel[0..1].g_write_byte[0].value[2]`` D new registers on spare flops, wired to the ring's input register
===================================================== ================================================================

Where the new input is the old one with a term or a select added, the old net
is kept and only the rest is built. Every signal taken from the base, and every
kept input with its term, must hold on ten further sets of words, some biased
to 1 or 0. The rest of each new cone is cut where the base already has the
signal. The 11 gates of the new netlist that remain were mapped onto the spare
gates alone (ABC, with a library of the spare masters), 8 tries that priced a
kind up when the nearest cluster ran short, and the best gave 27 gates. Each
gate was placed where its connections pull it, and the gates that load the
base nets with the least setup slack took the nearest free spares first.

A first ECO kept pause's old input with a single term. Sign-off's
equivalence check refuted it: the term left out a ring write to CONTROL in the
error's cycle, where the error must still set pause, an event that no set of
random words had drawn. Pause's new cone is now copied whole
(``ECO_PATCH_OPTIONS`` in the Makefile), and the kept inputs rest on the
equivalence proof below.

Spares used
-----------

================ ==== ====================================================
Spare            Used Cluster
================ ==== ====================================================
AND2x2           9    c19 and the clusters north, east and south of it
OAI22x1          3
INVx1            5
AO21x1           2
AO22x1           2
NAND2x1          2
OR2x2            2
NOR2x1           1
OA21x2           1
SDFHx1           3    all in c19, beside the register unit
================ ==== ====================================================

30 spares in all: 16 cells of cluster c19 (x = 11.6, y = 76.1 um), 6 of c20,
4 of c25, 3 of c12 and 1 of c13. The three new registers stand on
``spare_c19_flop_0`` (stop_on_error, clocked from the CONTROL gate's leaf net),
``spare_c19_flop_1`` and ``spare_c19_flop_2`` (bit 2 of the write data of ring
channels 0 and 1, each clocked from its byte gate's leaf net). Each is
stitched into a scan chain on metal, ahead of the nearest chained register of
its own clock: before ``u_regs.pause``, before
``u_ring.g_channel[0].g_write_byte[0].value[1]`` and before
``u_ring.g_channel[1].g_write_byte[0].value[0]``. All three neighbours stand
in chain 1, which passes from the ``ring_clk`` flops through its lockup latch
to the ``clk`` flops, so chain 1 grows from 376 to 379 flops. The chains then
run from 376 to 379 flops (0.8%), and every chain shifts. The two write-data flops are
listed under the write data's qualified crossing by their spare names.

Routing
-------

``flow/function_eco.tcl`` reconnects 112 pins on the routed database, with
no cell added, removed, moved, resized or swapped, and fill in place. The
incremental global route takes off the parts of the touched nets' wires that
no longer serve, and the detailed router joins the new pins, with new signal
wires on M2 to M4. It ends with 0 violations. Sign-off's frozen check counted
83 nets rerouted, against the goal's bound of 100: the 82 nets that the
change touches (the patch's own nets, the base signals that it taps, the tie
nets of the used spares, the three clock leaf nets and the scan links) and
one neighbour. ``make change-paths`` compares the two DEFs layer by layer:

====== ====== ================= ========================================================
Layer  Nets   Shapes +/-        Why the mask changes
====== ====== ================= ========================================================
M1, V1 77     298/244, 149/122  every new connection to a spare's pin lands a V1 via
                                and its M1 pad on the pin; the tie stubs come off
M2, V2 83     1472/685, 476/174 the new signal wires and their rerouted neighbours
M3, V3 80     2138/469, 545/62  the same
M4     65     865/171           the same, and the clock leaf nets' new branches
V4, M5 7      7/25, 16/48       parts of seven nets that ran above M4 were re-planned
M6, V5 3      8/16, 2/4         two clock leaf nets of the new flops and one data net
M7, V6 2      3/6, 2/4          one clock leaf net and one data net
====== ====== ================= ========================================================

So the fix changes the masks of M1 to M7 and V1 to V6. M8, M9, V7 and V8,
which carry only the supply grid, and every base layer stay as they are. New
signal wires stay on M2 to M4 (``ECO_SIGNAL_LAYERS``); M5 to M7 change
because the incremental route re-plans a touched net whole, including the
clock leaf nets, which the tree's rule keeps on M4 and above.

Timing
------

====================================== ============ ============
Figure                                 Base         ECO layout
====================================== ============ ============
worst setup slack, SS (sign-off)       +14.0 ps     +14.0 ps
worst hold slack, FF (sign-off)        +4.2 ps      +4.2 ps
flow's extraction, setup               +10.0 ps     +2.6 ps
flow's extraction, hold                +6.1 ps      +6.1 ps
wire length                            316,323 um   317,407 um
====================================== ============ ============

Through the patch, on sign-off's own layout and parasitics
(``make change-paths``), the worst setup at SS is +173.5 ps and the worst
hold at FF +47.8 ps, at the write-data spare flop of ring channel 0. The flow's
extraction put the register read path (``read_held[20]``) at +2.6 ps, because
the patch loads the serve select of the two ring channels. Sign-off's
extraction reads that path above the block's worst, which stays on the lane
datapath at +14.0 ps.

Result
------

The ECO stage and its sign-off ran in a clean work tree at commit 15f2ea3,
on the frozen base of run signoff_8, whose rebuilt DEF and GDS matched
``eco/base.sha256``: ``make change``, then sign-off of the ECO configuration
in the copy with ``--record`` (17 minutes on eight threads), the own checks
on the ECO layout and ``make change-paths``. Sign-off gave ``SIGNOFF PASS``
with 28 checks passed::

    PASS  frozen       5 of 5 items passed, 172 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 833 s
    PASS  rtl          7 of 7 items passed, 1038 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS grebe-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    scan_balance: PASS 20 chains of 376 to 379 flops, spread 0.8% (limit 5%), 7530 of 7530 functional flops on chains, 93 spare flops (spare_*), 3 of them on a chain
    scan_shift: PASS 20 of 20 chains shift their 7533 flops right, 3 of them spare (spare_*)
    clock_gating: PASS 7454 of 7533 functional flops (99.0%, at least 90%) behind clock gates, 90 spare flops (spare_*) left out
    power: PASS partial load 40.9% (limit 45%), idle 9.2% (limit 15%) of full load 25.966 mW
    own-checks: PASS

It covers the bench with the new case on the RTL and both netlists,
coverage (99.0% of lines, 97.3% of branches), mutants (29 of 30 and 20 of 20,
the one survivor the same as the base's, in the stack sequencer),
equivalence with the new synthesis,
the RTL check against the patched RTL, frozen (``base_layers``, ``pins``,
``pin_order``, ``outline``, ``ports``: 0 changes) and the goals
(``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
all 0, ``nets_rerouted`` 83 of at most 100). The own checks count the three
used spare flops as functional flops. The drop is 1.50% on VDD and 1.28% on
VSS, the standard cells take 25.966 mW at full load (9.778 sequential, 9.229
combinational, 6.939 clock) and leak 196.8 uW at SS (``make leakage
LEAKAGE_LAYOUT=build/grebe/change/final``), as on the base.

Not checked
-----------

The kept old inputs and their terms rest on random words and on sign-off's
equivalence and RTL checks, not on a proof of their own. The lock check reads
N/A in the copy, which has no lock beside it; the copy's locked files are the
tree's, and ``make change`` fails unless the locked cases are regenerated
byte for byte. The DRC deck ran on 44 of the 216 windows.
