Grebe-BTC integration
=====================

Grebe-BTC is delivered as one flat ASAP7 hard macro for the printer raster
controller. It is placed between the display-list interpreter, which feeds its
west edge, and the halftoner, which takes its east edge, with the
configuration ring and the clock pins on its north edge and the scan pins on
its south edge. This page gives what you need to place, connect, time, power
and test the block at the top level. The ports and registers are specified in
the interface document, and the floorplan and clocking in the plan.

Release 1.4 ships two builds of the same RTL. The four-level block has a group
stack of four levels in eight SRAMs and ships as the cell ``grebe``. The
six-level derivative has six levels in twelve SRAMs, a larger outline and its
own feed rows, and ships as the cell ``grebe_stack6``. Both have the same
ports on the same edges and layers, the same clocks and the same port budgets.
Where a figure differs, this page gives it for each build, and the section
"Six-level derivative" gives what is particular to the derivative.

Hand-off views
--------------

``make views`` builds every view from the signed-off layout into
``build/grebe/views/``. CONTROL.stop_on_error (interface, Stopping on an
error) is part of the block's RTL, so every view has it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the block's layout, with the SRAMs (eight, or twelve in the
       derivative) as empty cells named ``fakeregfile_128x64`` (see "SRAM
       model" below)
   * - LEF
     - the outline, the signal pins, the M9 supply pins, and obstructions on
       M1 to M9 over the whole outline. No other layer is obstructed
   * - Liberty, SS
     - the block as one cell at SS (0.63 V, 100 C) in func mode, for setup,
       with the operating conditions ``PVT_0P63V_100C``
   * - Liberty, FF
     - the block as one cell at FF (0.77 V, 0 C) in func mode, for hold,
       with the operating conditions ``PVT_0P77V_0C``
   * - Netlist
     - the routed Verilog netlist, with the scan chains stitched and the SRAMs
       as instances
   * - SPEF
     - the parasitics of the routed block for flat timing, extracted with
       the kit's rules and cut resistances as sign-off extracts them. ASAP7
       has one set of extraction rules, so the one file serves the slow and
       the fast corner
   * - SDC, func
     - the func-mode constraints as the timing tool holds them on the routed
       block, written out by that tool. Every value is a plain number, so the
       file reads without any helper script
   * - SDC, shift
     - the same for scan shift mode
   * - Power report
     - power at full load, partial load and idle, each from its own activity
       window of the workload run, with the standard cells by group, the
       macros and the leakage given apart

Each Liberty view holds one ``operating_conditions`` group, copied by name
and value from the kit's cell library of its corner, and names it as
``default_operating_conditions``. You can therefore select the block's
conditions by the same name as those of the kit's cells. The LEF's
obstructions lie on routing layers alone. The implant layers of the kit's
cells (``LVTN``, ``LVTP``, ``RVTN`` and ``RVTP``), which the LEF writer also
obstructs, are taken out when the view is built. ``make views-check`` fails on
a Liberty view without its corner's group as the default, on an obstruction
on any layer other than a routing or cut layer, on a view whose top carries
another name than its build's, and on a GDS view that differs from its layout
in anything but the top cell's name.

Each build ships under its own name, so that one library or one GDS can hold
both. The four-level block is the cell ``grebe`` and the six-level derivative
is the cell ``grebe_stack6``. ``make views VARIANT=grebe_stack6`` writes the
derivative's views into ``build/grebe_stack6/views/``. They are copies of the
derivative's finished layout in which only the top carries the new name, and
the SRAMs and standard cells keep their names. The RTL module is ``grebe`` in
both builds, with the same ID register value, so a simulation of the
derivative's netlist instantiates ``grebe_stack6`` where its RTL simulation
instantiates ``grebe``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - Four-level block
     - Six-level derivative
   * - GDS
     - ``grebe.gds``, top cell ``grebe``
     - ``grebe_stack6.gds``, top cell ``grebe_stack6``
   * - LEF
     - ``grebe.lef``, macro ``grebe``
     - ``grebe_stack6.lef``, macro ``grebe_stack6``
   * - Liberty
     - ``grebe_ss.lib`` and ``grebe_ff.lib``, libraries ``grebe_ss`` and
       ``grebe_ff``, cell ``grebe``
     - ``grebe_stack6_ss.lib`` and ``grebe_stack6_ff.lib``, libraries
       ``grebe_stack6_ss`` and ``grebe_stack6_ff``, cell ``grebe_stack6``
   * - Netlist
     - ``grebe.v``, module ``grebe``
     - ``grebe_stack6.v``, module ``grebe_stack6``
   * - SPEF
     - ``grebe.spef``, design ``grebe``
     - ``grebe_stack6.spef``, design ``grebe_stack6``
   * - SDC
     - ``grebe_func.sdc`` and ``grebe_shift.sdc``, design ``grebe``
     - ``grebe_stack6_func.sdc`` and ``grebe_stack6_shift.sdc``, design
       ``grebe_stack6``
   * - Power report
     - ``grebe_power.rst``
     - ``grebe_stack6_power.rst``

Placement and pins
------------------

Place the block unrotated (R0), so that its west edge faces the interpreter
and its east edge the halftoner. The outline is 176.256 x 110.16 um, long side
east to west. Every metal layer from M1 to M9 is obstructed over the whole
outline, so no top-level wire can cross the block.

Pins are 0.024 um wide and 0.084 um deep. Positions are measured from the
block's south-west corner:

======= ===== ============================================ =====================
Edge    Layer Ports                                        Position (um)
======= ===== ============================================ =====================
west    M4    ``s_axis_tdata[63:0]`` (lane 0)              y = 55.1 to 109.4
west    M4    ``s_axis_tvalid``, ``s_axis_tlast``,         y = 60.9 to 61.1
              ``s_axis_tready``
west    M4    ``s_axis_tdata[127:64]`` (lane 1)            y = 0.8 to 55.0
east    M4    ``m_axis_tdata[31:0]`` (lane 0)              y = 84.8 to 108.1
east    M4    ``m_axis_tvalid``, ``m_axis_tlast``,         y = 60.9 to 61.1
              ``m_axis_tready``
east    M4    ``m_axis_tdata[63:32]`` (lane 1)             y = 1.9 to 13.3
north   M5    ``clk``, ``rst_n``, ``ring_clk``,            x = 59.2 to 61.3
              ``ring_rst_n``, ``ring_in_*``,
              ``ring_out_*``
south   M5    ``scan_en``, ``scan_in[19:0]``,              x = 9.1 to 61.3
              ``scan_out[19:0]``
======= ===== ============================================ =====================

The order is fixed by lane and by edge, not by bit. Each lane's half of a bus
lies in its own half of the edge, and the valid, last and ready pins sit
together near the middle, so keep the lanes apart in your routing to avoid
crossing the buses. Within a half, the pin placer set the bit order by the
placement, and the LEF gives each pin's position. On the north edge the pins
run west to east as ``clk``, ``rst_n``, ``ring_clk`` and ``ring_rst_n``,
followed by the ring bytes. The north and south pins all lie west of the SRAM
rows.

Clocks
------

``clk`` runs at 1.2 GHz (833 ps) in func mode and at 100 MHz in shift mode, and
``ring_clk`` at 100 MHz in both. The periods and uncertainties are in the
plan's clock table. In func mode the two clocks are
asynchronous to each other.

The insertion delay from each clock pin to the block's registers was measured
on the routed and extracted block of run signoff_9 (``make clock-report``):

============ ====== ========== ================ ========
Clock        Corner Mean (ps)  Min to max (ps)  Spread
============ ====== ========== ================ ========
``clk``      SS     263.1      253.6 to 273.4   19.7 ps
``clk``      FF     153.3      144.3 to 162.2   17.9 ps
``ring_clk`` SS     290.6      287.4 to 293.0   5.6 ps
``ring_clk`` FF     170.8      169.1 to 172.5   3.4 ps
============ ====== ========== ================ ========

The Liberty views carry this latency inside their arcs. Every setup and hold
constraint of an input and every clock-to-output delay is measured from the
clock pin, so you time the block as a cell with its clock pins as they are and
add no latency for it. For your own clock tree, give each clock pin of the
block the mean insertion delay of the table as its pin insertion delay, so
that your interface registers are balanced against the block's registers.

The SRAM clock pins are taken from an earlier point of the ``clk`` tree than
the flops that drive them, to give the macros' inputs their hold time (plan,
"Clocks, resets and modes"). These leads are internal to the block and need
nothing from you:

=============== ================= =================
SRAM            Lead at SS (ps)   Lead at FF (ps)
=============== ================= =================
lane 0 level 0  135.2             78.9
lane 0 level 1  138.4             83.6
lane 0 level 2  137.7             83.0
lane 0 level 3  149.2             94.7
lane 1 level 0  117.9             60.3
lane 1 level 1  119.6             63.9
lane 1 level 2  119.8             64.1
lane 1 level 3  119.8             64.2
=============== ================= =================

Port budgets
------------

Each budget is the time that the top may use outside the block. It is counted
from the mean clock arrival at the block's registers, which is the insertion
delay above after the edge at the clock pin. Every port is registered at the
boundary, with no logic between the pin and its register, so the block's side
of each budget is one register and its wire. The one exception is
``m_axis_tready``, which selects, in front of each bit of the east output
register, whether the held beat stays. It reaches data inputs only, never a
clock-gate enable. The back-pressure signals take
the budget of their edge, because the same neighbour drives or receives them.

================================ ====== ================== ==================
Ports                            Mode   Input delay        Output delay
================================ ====== ================== ==================
``s_axis_*``                     func   365 ps             365 ps
``m_axis_*``                     func   455 ps             455 ps
``scan_*``                       func   333.2 ps (40%)     333.2 ps (40%)
``ring_*``                       both   4.5 ns             4.5 ns
every other port                 shift  4 ns (40%)         4 ns (40%)
================================ ====== ================== ==================

The minimum delay outside the block is 0 at every port. Every input is assumed
to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to drive 5 fF. A
stronger load or a weaker driver at the top uses up part of your own budget.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and independent.
Each is synchronised in its own domain by two flops, for assertion and
release, so it must stay low for at least four cycles of its own clock with
that clock running. Inside the block each reset pin reaches its synchronisers
within one period of the mode's core clock and has no hold check, so you may
drive it from any domain. The interface document ("Resets") gives the full
behaviour.

================ ============ ===============================================
Reset            Domain       What it does alone
================ ============ ===============================================
``rst_n``        ``clk``      Clears the pipeline, the stack state and the
                              registers, then clears level 0 of both lanes
                              (128 cycles) before ``s_axis_tready`` rises.
                              The ring node keeps forwarding and refuses
                              accesses to this node (op 3).
``ring_rst_n``   ``ring_clk`` Clears the ring node only. Bytes in its delay
                              line are lost and it forwards nothing, so the
                              ring is broken at this node. Registers keep
                              their values.
================ ============ ===============================================

The two resets may be released in either order at power-up. Reset the ring
nodes together, or let the ring master send its frames again after a ring
reset. After a scan test, assert both resets before functional use, because
shifting leaves random data in every flop and in the SRAMs.

Configuration ring
------------------

The block is one node of the controller's configuration ring, on
``ring_clk``. Connect ``ring_in_data`` and ``ring_in_valid`` to the previous
node and ``ring_out_data`` and ``ring_out_valid`` to the next one. The frame
format and the registers are in the interface document ("Configuration
ring").

================== ==========================================================
Item               Value
================== ==========================================================
frame              six consecutive valid bytes: hop, op and address, four
                   data bytes
frame start        the first valid byte after a cycle with
                   ``ring_in_valid`` low, or the byte after a frame's sixth
forwarding delay   every byte and its valid bit, exactly 8 ring cycles
frame spacing      frames may follow back to back (six ring cycles from start
                   to start) while ``clk`` runs at 400 MHz or faster
addressing         the node acts on hop 0 and passes hop - 1 on
================== ==========================================================

The forwarding delay adds to the time that a frame takes round the loop. The
master can find the block's hop number by reading the ID register at each
hop. A frame cut short by ``ring_in_valid`` going low is passed on unchanged
and not acted on.

Both builds return the same ID (0x47524542). To tell them apart, read the
read-only register STACK_LEVELS at address 0x0B:

================== ================= ==========================================
Build              STACK_LEVELS      Depth in STATUS bits 2:0
================== ================= ==========================================
four-level block   0 (unlisted)      1 to 4
six-level          6                 1 to 6
derivative
================== ================= ==========================================

On the four-level block 0x0B is an unlisted address and reads 0, as every
unlisted address does. A push at the full depth (four or six) is the protocol
error of the interface document ("Commands"), so the interpreter must flatten
deeper nesting upstream to the depth of the build that it drives.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are M9 straps
that run north to south over the whole core. Connect your grid to every
strap. Over each SRAM a mesh on M5 to M8 joins the macro's rails to the
straps above it, so you need not reach the SRAMs yourself.

================================ ===========================================
Item                             Value
================================ ===========================================
straps                           2 um wide, a VSS and a VDD strap side by
                                 side every 6 um, 1 um apart, 29 of each
first straps from the west       VSS at x = 1.66 to 3.66 um, VDD at
                                 x = 4.66 to 6.66 um
feed points assumed              one every 50 um along each strap, the first
                                 25 um above the south edge of the core
                                 (y = 27.16 and 77.16 um), each a 2 um square
block's share of the drop        2.5% per rail (17.5 mV)
block's drop from those points   1.58% (run signoff_9)
================================ ===========================================

The feed points stand for your bumps or grid taps of each rail at a 50 um
pitch. The drop counts the standard cells at their full-load power and each
SRAM at about 10.6 mW, which is the 6.6 mW that the kit's Liberty view gives
it at the grade's activity plus the specification's 4 mW. Drops add through the hierarchy,
so your grid must deliver each rail to the feed points with the chip's budget
less the block's 2.5%. If your feed points are farther apart than 50 um, the
block's drop rises above its share and must be computed again from your feed
points.

Scan
----

The block has full scan in 20 chains, ``scan_in[i]`` to ``scan_out[i]``,
ordered by clock leaf after the clock tree. The netlist gives each chain's
order.

============== ==============================================================
Item           Value
============== ==============================================================
chains         20, of 376 to 377 flops (spread 0.3%), 7,533 flops in all
inversion      every scan flop drives the chain from QN, so a chain with an
               odd number of flops gives out the complement of what goes in
spare flops    93 more, on no chain and with their clock tied low (see
               "Spare cells")
enable         ``scan_en`` at 1 to shift and at 0 otherwise. It is also the
               test enable of every clock gate
shift clock    ``clk`` and ``ring_clk`` at 100 MHz from one tester source, in
               phase
lockup latch   one, in the chain that holds the ``ring_clk`` flops (see
               below)
============== ==============================================================

All the ``ring_clk`` flops stand together in one chain, late in it. That chain
runs from ``scan_in`` through its ``clk`` flops, then through a lockup latch
clocked by ``clk`` and open while ``clk`` is low, then through every
``ring_clk`` flop, and one more ``clk`` flop ends it at ``scan_out``. The
``ring_clk`` tree arrives later than the ``clk`` tree, so a ``ring_clk`` flop
at the head of a chain would miss hold from ``scan_in``, which is timed to the
mean ``clk`` arrival. The latch holds the last ``clk`` bit for half a shift
cycle, so the hop into the later ``ring_clk`` flops holds. The last ``clk``
flop keeps ``scan_out`` on ``clk``, the clock on which the func mode times
it.

In shift mode every port has 40% of the 10 ns period outside the block (4 ns),
except the ring ports, which keep their 4.5 ns (see "Port budgets"). Sign-off
times ``clk`` and ``ring_clk`` together in shift mode with the two pins in
phase. The lockup latch tolerates a skew between the pins of less than half a
shift cycle, and your shift-mode timing must show it. Sign-off holds
``scan_en`` constant in each mode, so its change between shift and capture is
not a timed path, and you must let it settle before the next clock edge.

Capture runs with ``scan_en`` at 0 on the shift clock. The flops that receive
a crossing between the two clock domains (the ring side's copy of the core
reset and the synchronisers of the ring handshake) are not timed in capture,
so your test patterns must mask what they capture.

Spare cells
-----------

The base layers hold 31 clusters of spare cells, 1,085 cells in all, for a
later fix of the block on metal alone (plan, Spare cells). Each cluster has
small gates, hold-delay cells and three scan flops, with every input tied low
and every output open. They hold no timing path and draw only leakage
(1.3 uW at SS). Release 1.2 used 30 of them to add CONTROL.stop_on_error on
metal alone. That function is now part of the RTL, so every spare is free. A
later fix of the block keeps the base layers and changes metal and vias only,
so the LEF and the GDS's base layers stay as they are.

SRAM model
----------

The kit's ``fakeregfile_128x64`` is an abstract model, and the block's figures
inherit its limits:

* It has a typical timing view only. The block's timing derates it by 10%,
  so every path into or out of an SRAM, and every Liberty arc that depends on
  one, is an estimate until the macro has a slow and a fast view.
* Its power is the figure of its Liberty view plus the specification's fixed
  4 mW.
* It has no layout. The GDS holds an empty cell of its name, and your DRC and
  LVS must treat it as the kit's abstract.

Estimates
---------

These figures rest on the SRAM model and are estimates:

* the slack of every path into or out of an SRAM, and the SRAM clock leads
* the Liberty arcs that depend on an SRAM path
* the SRAMs' share of the power report
* the static drop, which counts each SRAM at about 10.6 mW injected at the macro's
  centre

With the SRAM current spread over all of the macro's rails instead, the drop
reads 3.7% at sign-off's SRAM power and 1.5% at the specification's 4 mW
(``runs/grebe_grid_2.rst``).

Six-level derivative
--------------------

The six-level derivative is the same block built with a stack of six levels
(``make VARIANT=grebe_stack6``). It has twelve SRAMs, six for each lane, and
you place, connect, time and test it as the four-level block, with every pin
on the same edge and layer. Its outline and its feed rows differ. The outline
was sized from the derivative's own scan netlist by the four-level block's rule
(1.6 to 1, long side east to west, 54% starting utilisation) and is pinned
since its RTL freeze. The figures below are those of its first full pass
(run stack6_signoff_2).

=============================== ==============================================
Item                            Value
=============================== ==============================================
die                             186.57 x 116.64 um (21,761.5 um²)
core                            182.25 x 112.32 um (416 rows), 2.16 um
                                inside the die
SRAM rows                       lane 0 at y = 80.88 to 114.48 um, lane 1 at
                                y = 2.16 to 35.76 um, each from x = 46.86 to
                                121.26 um
north and south pins            west of x = 43.2 um
straps                          as in the four-level block, 31 VSS and 30 VDD,
                                the last VSS at x = 181.66 to 183.66 um
feed points assumed             one every 50 um along each strap, in rows at
                                y = 8.32, 58.32 and 108.32 um, each a 2 um
                                square
block's share of the drop       2.5% per rail (17.5 mV)
=============================== ==============================================

Level 0 of each lane stands as far from the east edge as in the four-level
block (its pin edge 63.16 um inside the core's east edge), and the deeper
levels extend westward. The paths to the east pins are therefore as long as
in the four-level block.

The feed rows keep the 50 um pitch of the four-level block, and the outer two
cross the macro rows, each 10.64 um from the centres of that row's macros.
The four-level block's rows (25 um above the core's south edge) would leave
the north row's macros 20.5 um from the nearest feed row in this taller
outline. Your bumps or grid taps must stand at the rows of the table, which
lie 6.16 um above the core's south edge and every 50 um after it. If yours
stand elsewhere, the block's drop must be computed again from your feed
points.

The drop was computed by ``make grid-study VARIANT=grebe_stack6`` on the
trial placement, with each SRAM's current at the macro's centre as sign-off
puts it. The trial has no power run, so the standard cells draw nothing in
it. The same study on the four-level block's trial placement reads 10.49 mV
(1.50%) at 10.06 mW, against sign-off's 1.58% with the cells on the routed
block of run signoff_9.

=========================== =============== =============== ===============
Feed rows (y, um)           Rail            SRAM at         SRAM at
                                            10.06 mW        4 mW
=========================== =============== =============== ===============
8.32, 58.32, 108.32         VDD             8.34 mV (1.19%) 3.31 mV (0.47%)
8.32, 58.32, 108.32         VSS             9.61 mV (1.37%) 3.82 mV (0.55%)
27.16, 77.16 (four-level)   VDD             25.15 mV        not run
                                            (3.59%)
=========================== =============== =============== ===============

These drops are estimates, for the reasons of "Estimates" above, and because
the cells were left out. On the routed first pass, with the cells' power of
its workload and each SRAM at its Liberty power plus 4 mW, sign-off read
11.9 mV (1.70%) from these feed rows (run stack6_signoff_2).
