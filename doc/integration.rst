Grebe-BTC integration
=====================

Grebe-BTC is delivered as one flat ASAP7 hard macro for the printer raster
controller. It is placed between the display-list interpreter, which feeds its
west edge, and the halftoner, which takes its east edge, with the
configuration ring and the clock pins on its north edge and the scan pins on
its south edge. This page gives what you need to place, connect, time, power
and test the block at the top level. The ports and registers are specified in
the interface document, and the floorplan and clocking in the plan.

The block ships as two builds of the same RTL. The four-level block has a group
stack of four levels in eight SRAMs and ships as the cell ``grebe``. The
six-level derivative has six levels in twelve SRAMs, a larger outline and its
own feed rows, and ships as the cell ``grebe_stack6``. Both have the same
ports on the same edges and layers, the same clocks and the same port budgets.
Where a figure differs, this page gives it for each build, and the section
"Six-level derivative" gives what is particular to the derivative.

Hand-off views
--------------

``make views`` builds every view from the signed-off layout into
``build/grebe/views/``. Release 1.7's views are built from the signed-off
layouts of runs signoff_15 and stack6_signoff_5, whose RTL carries
CONTROL.stop_on_error and STATUS.error_stopped (interface, Stopping on an
error).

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
and its east edge the halftoner. Both outlines are 1.6 to 1 with the long side
east to west, and both are pinned. Every metal layer from M1 to M9 is
obstructed over the whole outline, so no top-level wire can cross the block.
The figures below are those that sign-off read in runs signoff_15 and
stack6_signoff_5:

========================== ============================== ==============================
Item                       Four-level block               Six-level derivative
========================== ============================== ==============================
die                        176.256 x 110.16 um            186.57 x 116.64 um
                           (19,416.4 um²)                 (21,761.5 um²)
core                       171.936 x 105.84 um, 2.16 um   182.25 x 112.32 um, 2.16 um
                           inside the die                 inside the die
SRAM row of lane 0         y = 74.40 to 108.00 um         y = 80.88 to 114.48 um
SRAM row of lane 1         y = 2.16 to 35.76 um           y = 2.16 to 35.76 um
SRAM rows, west to east    x = 65.34 to 110.94 um         x = 46.86 to 121.26 um
========================== ============================== ==============================

Pins are 0.024 um wide and 0.084 um deep. Positions are measured from the
block's south-west corner and were read from the layouts of runs signoff_15
and stack6_signoff_5:

======= ===== ================================== ================= =================
Edge    Layer Ports                              Four-level block  Derivative
                                                 (um)              (um)
======= ===== ================================== ================= =================
west    M4    ``s_axis_tdata[63:0]`` (lane 0)    y = 55.1 to 109.4 y = 58.4 to 115.8
west    M4    ``s_axis_tvalid``,                 y = 57.2 to 57.5  y = 64.0 to 64.2
              ``s_axis_tlast``,
              ``s_axis_tready``
west    M4    ``s_axis_tdata[127:64]`` (lane 1)  y = 0.8 to 55.0   y = 0.8 to 57.5
east    M4    ``m_axis_tdata[31:0]`` (lane 0)    y = 59.2 to 80.1  y = 65.2 to 86.9
east    M4    ``m_axis_tvalid``,                 y = 52.0 to 53.9  y = 58.9 to 64.2
              ``m_axis_tlast``,
              ``m_axis_tready``
east    M4    ``m_axis_tdata[63:32]`` (lane 1)   y = 7.1 to 27.0   y = 9.9 to 33.0
north   M5    ``clk``, ``rst_n``, ``ring_clk``,  x = 59.2 to 61.3  x = 2.9 to 42.8
              ``ring_rst_n``, ``ring_in_*``,
              ``ring_out_*``
south   M5    ``scan_en``, ``scan_in[19:0]``,    x = 0.8 to 61.3   x = 0.8 to 42.8
              ``scan_out[19:0]``
======= ===== ================================== ================= =================

The order is fixed by lane and by edge, not by bit. Each lane's half of a bus
lies in its own half of the edge, and the valid, last and ready pins sit
within 6 um of the middle of the edge, so keep the lanes apart in your routing
to avoid crossing the buses. Within a half, and among the north pins, the pin
placer set the order by the placement, so the order differs between the
builds and the LEF gives each pin's position. The north and south pins lie
west of the SRAM rows, in the part of the edge that ends 4 um short of the
rows' west end (x = 61.34 um on the four-level block and 42.86 um on the
derivative), which leaves the edge above and below the SRAMs free of pins.

Clocks
------

``clk`` runs at 1.2 GHz (833 ps) in func mode and at 100 MHz in shift mode, and
``ring_clk`` at 100 MHz in both. Both builds use these periods, which the
plan's clock table gives with their uncertainties. In func mode the two clocks
are asynchronous to each other.

The insertion delay from each clock pin to the block's registers was measured
by ``make clock-report`` on the routed and extracted layouts of runs
signoff_15 (four-level block) and stack6_signoff_5 (derivative). Each register
is counted at its active edge, so the lockup latch of the scan chains counts
in the ``clk`` figures at its falling edge. The 102 west input registers
are clocked ahead of the rest (below), so ``clk`` is given for the other
registers and for that group apart:

==================== ====== ========================= =========================
Clock                Corner Four-level block:         Derivative:
                            mean (min to max), ps     mean (min to max), ps
==================== ====== ========================= =========================
``clk``              SS     273.1 (262.3 to 294.1)    253.9 (238.1 to 269.0)
``clk``              FF     158.3 (150.8 to 167.6)    152.5 (139.3 to 171.1)
``clk``, west group  SS     205.5 (200.5 to 225.9)    215.3 (206.7 to 229.4)
``clk``, west group  FF     118.2 (112.0 to 126.4)    128.3 (125.4 to 133.4)
``ring_clk``         SS     244.4 (241.8 to 246.6)    234.3 (232.5 to 236.0)
``ring_clk``         FF     141.6 (139.6 to 144.2)    139.0 (136.4 to 141.3)
==================== ====== ========================= =========================

The mean over all ``clk`` registers, from which the port budgets count, is
272.1 ps at SS and 157.7 ps at FF in the four-level block, and 253.4 and
152.2 ps in the derivative.

The hold ECO set the delay at the root of the ``ring_clk`` tree for the
crossings between the two clocks in shift mode, where both pins are driven in
phase. The ``ring_clk`` registers therefore see their clock before the mean
``clk`` arrival, by 27.7 ps at SS in the four-level block and by 19.1 ps in
the derivative.

The west input registers (every register that an ``s_axis_*`` input reaches:
both halves of the input register E0, its valid and last bits and the front
end's stall register) are hung on an earlier point of the tree, so that the
inputs' 0 ps minimum delay holds inside the block without delay cells. Their
lead over the mean is larger than sign-off's rule for port registers allows,
41.65 ps at every corner, so they are listed as clocked apart for pin timing
in each build's sign-off settings. The Liberty views carry their insertion
delay in the setup and hold constraints of the ``s_axis_*`` inputs. If you
time the interface against your own registers instead, count from the
group's insertion delay above for those inputs.

The Liberty views carry this latency inside their arcs. Every setup and hold
constraint of an input and every clock-to-output delay is measured from the
clock pin, so you time the block as a cell with its clock pins as they are and
add no latency for it. For your own clock tree, give each clock pin of the
block the mean insertion delay of its build as its pin insertion delay, so
that your interface registers are balanced against the block's registers.

The SRAM clock pins are taken from an earlier point of the ``clk`` tree than
the flops that drive them, to give the macros' inputs their hold time (plan,
"Clocks, resets and modes"). These leads are internal to the block and need
nothing from you. They come from the same clock reports:

=============== ============== ============== ============== ==============
SRAM            Four-level     Four-level     Derivative     Derivative
                lead at SS     lead at FF     lead at SS     lead at FF
                (ps)           (ps)           (ps)           (ps)
=============== ============== ============== ============== ==============
lane 0 level 0  142.7          89.2           84.9           44.4
lane 0 level 1  93.2           54.2           155.2          93.3
lane 0 level 2  92.3           53.3           86.3           45.9
lane 0 level 3  167.3          106.8          89.4           49.0
lane 0 level 4  no SRAM        no SRAM        157.8          95.8
lane 0 level 5  no SRAM        no SRAM        163.6          101.8
lane 1 level 0  120.8          65.5           94.6           51.9
lane 1 level 1  133.4          73.3           103.8          66.1
lane 1 level 2  132.8          72.9           104.0          66.3
lane 1 level 3  134.4          74.5           103.5          65.8
lane 1 level 4  no SRAM        no SRAM        102.9          65.2
lane 1 level 5  no SRAM        no SRAM        98.9           60.9
=============== ============== ============== ============== ==============

Port budgets
------------

Each budget is the time that the top may use outside the block. It is counted
from the mean clock arrival at the block's registers, which is the insertion
delay above after the edge at the clock pin. Every port is registered at the
boundary, with no logic between the pin and its register, so the block's side
of each budget is one register and its wire. The one exception is
``m_axis_tready``, which selects, in front of each bit of the east output
register, whether the held beat stays. It reaches data inputs only, never a
clock-gate enable. The back-pressure signals take the budget of their edge,
because the same neighbour drives or receives them. The port registers of
both streams are placed in a band 3 um wide along their own edge, in front of
their pins.

The budgets are the same in both builds, at the 833 ps core clock and the
10 ns ring clock. The SDC views of each build give them as plain numbers:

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
release, and ``ring_rst_n`` also in the ``clk`` domain, which serves no ring
request during it. Hold ``rst_n`` low for at least four ``clk`` cycles and
``ring_rst_n`` for at least four cycles of both ``ring_clk`` and ``clk``,
with the clocks running. Inside the block each reset pin reaches its
synchronisers within one period of the mode's core clock and has no hold
check, so you may drive it from any domain. The interface document
("Resets") gives the full behaviour.

================ ============ ===============================================
Reset            Domain       What it does alone
================ ============ ===============================================
``rst_n``        ``clk``      Clears the pipeline, the stack state and the
                              registers, then clears level 0 of both lanes
                              (128 cycles) before ``s_axis_tready`` rises.
                              The ring node keeps forwarding and refuses
                              accesses to this node (op 3) once it sees the
                              reset. A write that the reset meets can be
                              lost, so read the registers back after it.
``ring_rst_n``   ``ring_clk`` Clears the ring node only. Bytes in its delay
                              line are lost and it forwards nothing, so the
                              ring is broken at this node. Registers keep
                              their values. The node refuses accesses (op 3)
                              until the core has seen the reset end, up to
                              three ``clk`` cycles and two ring cycles after
                              ``ring_rst_n`` rises.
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
                   to start) while ``clk`` runs at 400 MHz or faster (the
                   RTL to 150 MHz, with no margin). Below 150 MHz a read
                   can come back refused (op 3), or a frame can be passed on
                   with its op unchanged while the node is busy, and the
                   master sends it again. Frames that start 150 ns plus six
                   ``clk`` cycles apart are never passed on
slowest ``clk``    400 MHz for reads and back-to-back frames; writes are
                   done at any ``clk``, but below 50 MHz writes closer than
                   the spacing above can be performed out of order
                   (interface, Where requests meet)
addressing         the node acts on a read or write at hop 0. Every complete
                   frame leaves with hop - 1, modulo 256
================== ==========================================================

``ring_out_data`` is undefined while ``ring_out_valid`` is low. The
forwarding delay adds to the time that a frame takes round the loop. The
master can find the block's hop number by reading the ID register at each
hop. A frame cut short by ``ring_in_valid`` going low is passed on unchanged
and changes no register.

Both builds return the same ID (0x47524542). To tell them apart, read the
read-only register STACK_LEVELS at address 0x0B:

===================== ============= ========================
Build                 STACK_LEVELS  Depth in STATUS bits 2:0
===================== ============= ========================
four-level block      0 (unlisted)  1 to 4
six-level derivative  6             1 to 6
===================== ============= ========================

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

The straps are 2 um wide, with a VSS and a VDD strap side by side every 6 um,
1 um apart. The first VSS strap lies at x = 1.66 to 3.66 um and the first VDD
strap at x = 4.66 to 6.66 um in both builds. Each build assumes its own feed
points, one every 50 um along each strap, each a 2 um square, in rows across
the core:

====================================== ======================== ========================
Item                                   Four-level block         Six-level derivative
====================================== ======================== ========================
straps                                 29 VSS and 29 VDD        31 VSS and 30 VDD, the
                                                                last VSS at x = 181.66
                                                                to 183.66 um
feed rows                              y = 27.16 and 77.16 um   y = 8.32, 58.32 and
                                                                108.32 um
first row above the core's south edge  25 um                    6.16 um
block's share of the drop              2.5% per rail (17.5 mV)  2.5% per rail (17.5 mV)
drop from the feed rows, VDD           11.0 mV (1.58%)          11.8 mV (1.68%)
drop from the feed rows, VSS           10.3 mV (1.48%)          10.4 mV (1.49%)
====================================== ======================== ========================

The drops are sign-off's, on the layouts of runs signoff_15 and
stack6_signoff_5. The feed points stand for your bumps or grid taps of each
rail at a 50 um pitch. The drop counts the standard cells at their full-load
power and each SRAM at about 10.6 mW (see "Power"). Drops add through the hierarchy, so your grid must deliver each rail to
the feed points with the chip's budget less the block's 2.5%. If your feed
points are farther apart than 50 um, or stand off the rows of the table, the
block's drop rises above its share and must be computed again from your feed
points.

Power
-----

The power report of each build (``grebe_power.rst`` and
``grebe_stack6_power.rst``) gives the block's power at TT (0.7 V, 25 C) in
three windows of its workload run on the routed netlist: full load (the
sustained workload), partial load (Normal mode only, no groups, one input beat
in four) and idle (clock running, no spans). The figures below are those of
the power check on the layouts of runs signoff_15 and stack6_signoff_5, from
which the reports are made. Each build runs its own workload case, so the
windows differ in length. The leakage at SS is that of ``make leakage`` on the
same layouts.

======================================== ==================== ====================
Figure                                   Four-level block     Six-level derivative
======================================== ==================== ====================
standard cells, full load                26.07 mW             25.40 mW
standard cells, partial load             10.31 mW (39.5%)     10.59 mW (41.7%)
standard cells, idle                     1.86 mW (7.1%)       1.88 mW (7.4%)
standard-cell leakage, TT, full load     25 uW                26 uW
standard-cell leakage, SS (100 C)        244.6 uW             253.3 uW
SRAMs at 4 mW each                       32 mW (8)            48 mW (12)
block at full load                       58.07 mW             73.40 mW
======================================== ==================== ====================

The percentages are of the full-load figure of the same build. The clock runs
in every window, so the idle figure is mostly the clock tree and the clock
gates.

Each SRAM is counted at the specification's 4 mW. The kit's Liberty view of
``fakeregfile_128x64`` gives about 6.6 mW a macro at the workload's activity
(52.8 mW for the four-level block's eight and 79.2 mW for the derivative's
twelve), and sign-off adds the two, about 10.6 mW a macro. Sign-off's power
check therefore reads 110.4 mW for the four-level block and 152.1 mW for the
derivative, of which 25.5 and 24.9 mW are standard cells. Both SRAM figures are
estimates (see "SRAM model"). The static drop in "Supply" counts the higher
one.

Scan
----

The block has full scan in 20 chains, ``scan_in[i]`` to ``scan_out[i]``,
ordered by clock leaf after the clock tree. The netlist gives each chain's
order. The chains of each build were traced from ``scan_in`` to ``scan_out``
on the layouts of runs signoff_15 and stack6_signoff_5:

============================= ================================ ================================
Item                          Four-level block                 Six-level derivative
============================= ================================ ================================
chains                        20, of 376 to 377 flops,         20, of 379 to 380 flops,
                              7,534 flops in all               7,593 flops in all
chain with the lockup latch   chain 6: 153 ``clk`` flops, the  chain 1: 155 ``clk`` flops, the
                              latch, 223 ``ring_clk`` flops,   latch, 223 ``ring_clk`` flops,
                              1 ``clk`` flop                   1 ``clk`` flop
lockup latch cell             ``DLLx2_ASAP7_75t_R``            ``DLLx1_ASAP7_75t_R``
============================= ================================ ================================

Both builds share these rules:

============== ==============================================================
Item           Value
============== ==============================================================
inversion      every scan flop drives the chain from QN, so a chain with an
               odd number of flops gives out the complement of what goes in
spare flops    on no chain, with their clock tied low (see "Spare cells")
enable         ``scan_en`` at 1 to shift and at 0 otherwise. It is also the
               test enable of every clock gate
shift clock    ``clk`` and ``ring_clk`` at 100 MHz from one tester source, in
               phase
lockup latch   one, clocked by ``clk`` and open while ``clk`` is low
============== ==============================================================

All the ``ring_clk`` flops stand together in one chain, late in it. That chain
runs from ``scan_in`` through its ``clk`` flops, then through the lockup latch,
then through every ``ring_clk`` flop, and one more ``clk`` flop ends it at
``scan_out``. Both ends of every chain are therefore on ``clk``, to whose mean
arrival the scan ports are timed in both modes, while the two trees arrive
apart (see "Clocks"). The latch passes the last ``clk`` bit on when ``clk``
falls, half a shift cycle after that bit was launched, so the hop into the
``ring_clk`` flops holds.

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

The base layers hold clusters of spare cells for a later fix of the block on
metal alone (plan, Spare cells). Each cluster has small gates, hold-delay cells
and three scan flops, with every input tied low and every output open. They
hold no timing path and draw only leakage. The derivative has a sixth row of
clusters for the taller band between its SRAM rows. The counts are those of
the layouts of runs signoff_15 and stack6_signoff_5, and the leakage that of
``make leakage`` on those layouts:

=================== ======================= =======================
Item                Four-level block        Six-level derivative
=================== ======================= =======================
clusters            31                      34
cells               1,085 (116.6 um²)       1,190 (127.9 um²)
of them scan flops  93                      102
leakage at SS       1.29 uW                 1.41 uW
=================== ======================= =======================

Every spare is free in both builds. A fix of the block keeps the base
layers and changes metal and vias only, so the LEF and the GDS's base layers
stay as they are.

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
* the static drop, which injects each SRAM's current at the macro's centre

With the SRAM current spread over the macro's rails instead, by the layout
tool's own solver at the specification's 4 mW a macro, the worst drop reads
1.62% on the four-level block and 2.11% on the derivative, against 1.43% and
1.68% by sign-off's solver at the same power (runs/grebe_grid_3.rst, on the
layouts of runs signoff_13 and stack6_signoff_3).

Six-level derivative
--------------------

The six-level derivative is the same RTL built with a stack of six levels
(``make VARIANT=grebe_stack6``). It has twelve SRAMs, six for each lane, and
you place, connect, time and test it as the four-level block, with every pin
on the same edge and layer. Its outline, its pin positions and its feed rows
differ, and the tables above give each build's figures.

The outline was sized from the derivative's own scan netlist by the
four-level block's rule (1.6 to 1, long side east to west, 54% starting
utilisation) and has been pinned since its RTL freeze. Level 0 of each lane
stands as far from the east edge as in the four-level block (its pin edge
about 63.2 um inside the core's east edge in both builds), and the deeper
levels extend westward.
The paths to the east pins are therefore as long as in the four-level block,
and the north and south pins move west with the rows' west end.

The feed rows keep the 50 um pitch of the four-level block, and the outer two
cross the macro rows, each 10.64 um from the centres of that row's macros.
The four-level block's rows (25 um above the core's south edge) would leave
the north row's macros 20.5 um from the nearest feed row in this taller
outline. Your bumps or grid taps must stand at the derivative's rows, which
lie 6.16 um above the core's south edge and every 50 um after it. If yours
stand elsewhere, the block's drop must be computed again from your feed
points. The rows were chosen by ``make grid-study VARIANT=grebe_stack6`` on the
derivative's trial placement, with the SRAM currents alone (10.06 mW a macro
at its centre, no cell power), in run stack6_trial_1. It read 8.34 mV on VDD
and 9.61 mV on VSS from these rows, against 25.15 mV on VDD from the
four-level block's rows.
