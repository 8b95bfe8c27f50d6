Grebe-BTC release notes
=======================

Every release is a commit of the repository's history, tagged where the tags
were fetched. It was released from a fresh clone of that commit with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--release`` and then
``make views views-check``, and the record of that run is named in its
section. The newest release comes first.

Release 1.7
-----------

Release 1.7 is commit fc2c1e1, tagged ``v1.7``, released by run release_8
(runs/release_8.rst). Its RTL carries STATUS.error_stopped, which release
1.6 added to release 1.5's layouts on metal alone, and mends five faults,
each at its cause and each with a test of the project's own that fails on
release 1.6's RTL (runs/mends_1.rst):

* SoftLight's dark branch takes D(b) for b up to 63 as the nearest integer
  to 255 D(b / 255) in the model and the lanes' tables, which brings every
  (b, s) pair within 1 code of PDF 2.0, where up to 12.4 codes were off
  (plan, Arithmetic). Five locked case files change with it, and the model's
  self-test holds SoftLight to 1 code as the other separable modes.
* The core side's held read data has no reset, so a ring read that a short
  core reset meets comes back refused or with the register value.
* A ring frame claims its access record with its first data byte (a read) or
  its last (a write), so a cut frame leaves the node free for the next one.
  A read therefore needs ``clk`` at 150 MHz or faster (runs/ring_clock_1.rst),
  within the 400 MHz rule of the interface.
* The ring side's op, address and write data registers no longer load during
  a ring reset, so a ring reset at a slow core clock writes no stray byte.
* The RTL's assertions are disabled while ``scan_en`` is 1.

Both builds are laid out anew from this RTL with release 1.5's flow. The
release 1.7 figures are those of runs signoff_15 and stack6_signoff_5
(runs/signoff_15.rst, runs/stack6_signoff_5.rst), against the layouts of
release 1.5, which release 1.6 changed on metal alone.

==================================== ============== ============== ============== ==============
Figure                               Four-level,    Four-level,    Derivative,    Derivative,
                                     1.5            1.7            1.5            1.7
==================================== ============== ============== ============== ==============
logic cells (sign-off)               50,594         50,488         50,993         50,855
placed cells (spares)                56,530 (1,085) 56,758 (1,085) 57,583 (1,190) 57,187 (1,190)
worst setup slack, SS                +14.1 ps       +11.0 ps       +11.5 ps       +12.8 ps
worst hold slack, FF                 +5.3 ps        +5.0 ps        +4.9 ps        +5.5 ps
standard-cell area                   8,186.9 um2    8,175.7 um2    8,311.1 um2    8,252.1 um2
full-load standard-cell power, TT    26.143 mW      26.069 mW      25.370 mW      25.401 mW
static drop, VDD                     1.58%          1.58%          1.79%          1.68%
wire length                          302,949 um     296,896 um     335,140 um     330,816 um
==================================== ============== ============== ============== ==============

The other open points at the release are those of the README's status.

Release 1.6
-----------

Release 1.6 is commit abc18de, tagged ``v1.6``, released by run release_7
(runs/release_7.rst). It adds STATUS bit 5, error_stopped, to both builds
(interface, Stopping on an error). An error that stops the block with
stop_on_error at 1 sets the bit, and a CONTROL write with bit 0 at 0 or a
core reset clears it, so firmware can tell an error stop from its own pause.

The bit is a fix on metal alone to the signed-off layouts of release 1.5
(plan, STATUS.error_stopped on metal alone). The tree keeps release 1.5's
RTL, cases, limits and layouts, which make rebuilds, and the ECO stage stops
unless the rebuilt DEF and GDS match ``eco/base.sha256``. The change is the
patch ``eco/error_stopped.patch``, which make applies to a copy of the tree.
The ECO layout of each build is signed off in that copy with its build's
limits, a ``[frozen]`` table and goals of its own
(``signoff/grebe_1200_eco.toml``, ``signoff/grebe_stack6_eco.toml``). The
views of release 1.6 are those of the ECO layouts (``make change-views``).
Release 1.5's layouts read bit 5 as 0.

* The patch adds the bit to the register unit, the model and its checks,
  and a new bench case, ``error_stopped``, to each build as its 11th run.
  Every locked case regenerates byte for byte in the copy. The register
  unit test checks every event that meets the bit at a fixed cycle and
  fails on two planted faults, bit 5 copied from pause and a CONTROL write
  that wins over the error. CI runs these checks (``make change-check``).
* Each build's fix takes one scan flop and six gates from the spare cluster
  beside the register unit, mapped by hand and checked against the copy's
  synthesis on random words (``make change-hand-test`` sees that check fail
  on two planted bad patches of each build). The read term's last gate
  takes the read mux ahead of its output inverter, so the read path gains
  one NAND2 in place of that inverter. On this change, release 1.2's
  automatic mapping gave 13 and 16 gates over four clusters.
* Only the new connections are routed, on M2 to M4, in a scratch layout
  where every other net is held as special wiring, and they are spliced
  into the base. The new clock branch runs on M2 to M4 from the via stack
  of the nearest sink on the CONTROL leaf, an exception to the tree's layer
  rule, 9.6 um long in the four-level block and 11.9 um in the derivative.
* The new flop is stitched into the scan chain ahead of
  ``u_regs.stop_on_error``, so chain 2 of each build grows by one flop.

The fix changes the masks of M1 to M4 and of V1 to V3, and no others.
Sign-off's frozen check held M5 to M9, V4 to V8 and every base layer to the
base, and the comparison of each touched net found wires added on M2 to M4
and vias and pin patches on M1 to V3 only (runs/eco_2.rst).

The 1.5 figures are those of runs signoff_14 and stack6_signoff_4, and the
1.6 figures those of the ECO layouts' sign-off with ``--record`` on commit
c22bff5 (runs/eco_2.rst).

==================================== ============== ============== ============== ==============
Figure                               Four-level,    Four-level,    Derivative,    Derivative,
                                     1.5            1.6            1.5            1.6
==================================== ============== ============== ============== ==============
placed cells (spares)                56,530 (1,085) 56,530 (1,085) 57,583 (1,190) 57,583 (1,190)
spares in use                        none           7 in c25       none           7 in c29
cells added, removed, moved, resized --             0              --             0
nets rerouted (goal)                 --             21 (at most    --             22 (at most
                                                    21)                           22)
worst setup slack, SS                +14.1 ps       +14.1 ps       +11.5 ps       +11.0 ps
worst hold slack, FF, functional     +5.3 ps        +5.3 ps        +4.9 ps        +4.9 ps
worst hold slack, FF, shift          +5.3 ps        +0.8 ps        +4.9 ps        +1.9 ps
setup and hold through the spares    --             +16.8 ps,      --             +61.4 ps,
                                                    +31.5 ps                      +35.2 ps
scan chains                          20, of 376 to  20, of 376 to  20, of 379 to  20, of 379 to
                                     377 flops      378 flops      380 flops      381 flops
full-load standard-cell power, TT    26.143 mW      26.143 mW      25.370 mW      25.370 mW
static drop, VDD                     1.58%          1.58%          1.79%          1.79%
wire length                          302,949 um     303,056 um     335,140 um     335,299 um
==================================== ============== ============== ============== ==============

The spares in use are one each of ``SDFHx1``, ``OAI22x1``, ``INVx1``,
``NOR2x1`` and ``NAND2x1`` and two ``OR2x2`` in the four-level block, and
one each of ``SDFHx1``, ``INVx1``, ``AO22x1``, ``AND2x2`` and ``NOR2x1`` and
two ``NAND2x1`` in the derivative.

The new flop's clock branch loads the CONTROL gate's leaf, whose late
arrival at FF rises by about 5 ps, so the hold of the leaf's registers in
shift mode falls: keep_page's D, fed from the ring's write byte, holds by
+0.8 ps in the four-level block and +1.9 ps in the derivative, the thinnest
margins of release 1.6 (runs/eco_2.rst). The derivative's worst setup path
moves to the ERRORS counter, whose error strobe the fix taps. The new case
cannot raise an error under a pause that a ring write set alone, because
the input takes no beats while pause is set, so that event rests on the
register unit test. The other open points at the release are those of the
README's status, among them the derivative's two hold-buffer misses of
release 1.5, whose buffers the fix leaves as they are.

Release 1.5
-----------

Release 1.5 is commit e3e9c62, tagged ``v1.5``, released by run release_6
(runs/release_6.rst). It keeps both builds of release 1.4, with the same
RTL, outlines, limits and placements, and designs their clock trees (plan,
Clock tree and port registers). The four-level block's RTL is proved equal to release
1.3's (``make equiv-release``). Both were signed off with their figures
recorded (runs/signoff_14.rst, runs/stack6_signoff_4.rst).

* The tree is built at a 55 ps slew at the register clock pins, where
  release 1.4's 45 ps gave the builder a second buffer level behind more
  gates from one placement to the next (runs/clock_trace_1.rst). Its skew
  limit, 30 ps at SS for the registers outside the port groups, is derived
  from the lanes' delay-line hops.
* Every register that a west input reaches directly (102, behind four gates
  of their own) is clocked ahead of the rest: the tree hook hangs each gate
  on an earlier point of the tree, so that its latest register leads the
  mean at FF by 30 ps in the four-level block and by 18 ps in the
  derivative. The lead is over sign-off's port bar at SS, so the group is
  listed as clocked apart for pin timing, and the integration notes give
  its insertion delay.
* The repairs after the tree count the port budgets from the register at
  each corner's own mean, picked again after every setup pass and, in the
  ECO, after extraction. Release 1.4's ECO had picked it before reading its
  extraction, and padded 93 west inputs against a register 12.8 ps early.
* Each repair step ends with a read of the port paths' setup, and the ECO
  with a setup pass on the slow corner alone after both hold passes.
* The clock report gives the west group and the other registers apart, the
  ledger counts the hold buffers on paths out of the west group, and ``make
  clock-subtrees`` gives the buffers and levels behind each class of gate.

The figures are those of runs signoff_14 and stack6_signoff_4, on the flow of
commit 013149c, beside release 1.4's (runs signoff_13 and stack6_signoff_3).
Power is that of the own power check's full-load window at TT, leakage that
of ``make leakage`` and the hold buffers those of ``make ledger``.

==================================================== ====================== ====================== ====================== ======================
Figure                                               Four-level, 1.4        Four-level, 1.5        Derivative, 1.4        Derivative, 1.5
==================================================== ====================== ====================== ====================== ======================
placed cells (spares)                                57,138 (1,085)         56,530 (1,085)         57,872 (1,190)         57,583 (1,190)
utilisation, routed                                  58.0%                  57.8%                  57.6%                  57.5%
worst setup slack, SS                                +10.2 ps               +14.1 ps               +13.3 ps               +11.5 ps
worst hold slack, FF                                 +5.5 ps                +5.3 ps                +4.1 ps                +4.9 ps
hold buffers (tree, global route, ECO)               502 (374, 10, 118)     232 (164, 55, 13)      473 (454, 14, 5)       353 (289, 51, 13)
hold buffers on the west inputs                      396                    18                     292                    190
clock tree cells                                     580                    462                    504                    445
clock power (sign-off)                               5.236 mW               4.806 mW               5.371 mW               5.168 mW
``clk`` spread at SS, outside the west group         30.1 ps (all)          23.2 ps                32.4 ps (all)          19.8 ps
clock latency and skew at SS (all registers)         255 ps, 27.8 ps        266 ps, 74.4 ps        280 ps, 32.6 ps        294 ps, 57.1 ps
port skew (outside the west group)                   14.1 ps                9.3 ps                 15.0 ps                6.2 ps
SLVT, LVT and RVT share of the cells                 0%, 28.7%, 71.3%       0.0%, 29.2%, 70.8%     0%, 29.2%, 70.8%       0%, 28.5%, 71.5%
full-load standard-cell power, TT                    26.569 mW              26.143 mW              25.640 mW              25.370 mW
partial load, idle                                   39.6%, 7.3%            38.9%, 6.3%            41.9%, 7.7%            41.6%, 7.3%
leakage at SS (100 C), TT (25 C)                     245.4 uW, 23.6 uW      246.2 uW, 23.7 uW      248.5 uW, 23.9 uW      243.7 uW, 23.4 uW
static drop                                          1.58%                  1.58%                  1.68%                  1.79%
wire length                                          300,807 um             302,949 um             334,379 um             335,140 um
==================================================== ====================== ====================== ====================== ======================

The four-level block meets every target of the release. The derivative
meets those on tree cells, clock power and spread, and misses both
hold-buffer targets: 190 on the west inputs against at most 29, and 353 in
all against at most 283. Its stack's decode registers, which E0 reaches
through one mux, sit late in its tree, so leads that free the inputs move
the hold onto those paths (runs/clock_tree_5.rst). The other open points at
the release are those of the README's status.

Release 1.4
-----------

Release 1.4 is commit 02355ed, tagged ``v1.4``. It releases two builds of one
RTL at 833 ps: the four-level block, with release 1.3's function, and the
six-level derivative, which stacks six levels on twelve SRAMs in its own
outline (plan, Six-level derivative). Both were signed off with their figures
recorded (runs/signoff_13.rst, runs/stack6_signoff_3.rst), and both ship
their hand-off views under their own names, ``grebe`` and ``grebe_stack6``.

The four-level block's RTL is proved equal to release 1.3's (``make
equiv-release``). Its layout changed since 1.3:

* The port registers of each stream stand in a band 3 um wide along their
  edge, so that they sit by their pins (a median 5.0 um from them, against
  82.4 um for the east outputs on 1.3). The bands were 10 um wide at first
  and held the registers alone, which left the rest of the core at 58.0%
  (runs/port_registers_1.rst, runs/port_registers_2.rst).
* The scan chains are stitched after the global placement with pins, so that
  they steer no cell.
* The ring flops stand late in their chain, behind a lockup latch on
  ``clk``, and a ``clk`` flop ends the chain. ``scan_in`` had missed hold at
  the first ring flop by 11 ps at FF, and the lockup latch on ``ring_clk``
  had set sign-off's clock skew with its falling edge.
* The hold ECO matches the ring tree to ``clk`` on the routed block, and now
  sets the ring root's delay from the crossings between the two clocks, so
  that the shift pass pads 5 endpoints (runs/clock_tree_3.rst,
  runs/clock_tree_4.rst).
* A flop that placement or a later legalisation puts in an SRAM pin channel is
  moved to the channel's mouth, within reach of a spare flop.
* The ECO begins with a setup pass on the slow corner alone, which repairs
  setup to 10 ps on the flow's extraction and gives the slack beyond it to
  leakage. With both corners loaded, the threshold swap had read the east
  input paths 17 ps better than sign-off.

The hold margin was measured again on both builds (runs/hold_margin_5.rst),
and the drop read by the layout tool's own solver at 4 mW a macro
(runs/grebe_grid_3.rst).

The figures of the four-level block are those of run signoff_13, and those
of the derivative of run stack6_signoff_3, both on the flow of commit
fa6f020. Power is that of the own power check's full-load window at TT,
leakage that of ``make leakage`` and the hold buffers those of ``make
ledger``, on the same layouts.

==================================================== ============================ ============================
Figure                                               Four-level block             Six-level derivative
==================================================== ============================ ============================
SRAMs (``fakeregfile_128x64``)                       8                            12
logic cells (synthesis), placed cells, spare cells   50,594, 57,138, 1,085        50,993, 57,872, 1,190
die                                                  176.256 x 110.16 um,         186.57 x 116.64 um,
                                                     19,416.4 um²                 21,761.5 um²
core                                                 171.936 x 105.84 um          182.25 x 112.32 um
utilisation, starting and routed                     54.0%, 58.0%                 54.0%, 57.6%
worst setup slack, SS, and total negative slack      +10.2 ps, 0                  +13.3 ps, 0
worst hold slack, FF                                 +5.5 ps                      +4.1 ps
hold buffers (after the tree, global route, ECO)     502 (374, 10, 118)           473 (454, 14, 5)
clock tree cells                                     580                          504
clock latency and skew at SS, clock power            255 ps, 27.8 ps, 5.24 mW     280 ps, 32.6 ps, 5.37 mW
SLVT, LVT and RVT share of the cells                 0%, 28.7%, 71.3%             0%, 29.2%, 70.8%
full-load standard-cell power, TT                    26.569 mW                    25.640 mW
partial load, idle                                   39.6%, 7.3%                  41.9%, 7.7%
leakage at SS (100 C), TT (25 C)                     245.4 uW, 23.6 uW            248.5 uW, 23.9 uW
static drop                                          1.58%                        1.68%
wire length                                          300,807 um                   334,379 um
==================================================== ============================ ============================

Against release 1.3 (run signoff_9), the four-level block placed 433 fewer
cells and 7.3% less wire (324,501 um), and its full-load power fell from
26.849 to 26.569 mW. Its setup slack fell from +11.4 to +10.2 ps and its hold
slack from +6.2 to +5.5 ps, and it took 502 hold buffers against 450 and 580
tree cells against 557, the tree builder using more of its 30 ps skew limit
on this placement (runs/clock_tree_4.rst). Leakage and drop are unchanged
within 1%. The derivative costs 12% more die area than the four-level block
for four more SRAMs, and its standard cells draw 3.5% less power at full
load, on the same activity.

The release run (run release_5, runs/release_5.rst) took 52.5 minutes for
both builds. Sign-off with the release bars gave ``SIGNOFF PASS`` with 29
checks passed for each build, the lock, the goals and the 26 recorded figures
among them, and the derivative's die area under its goal. The own checks
passed, every hand-off view of both builds loaded as the top level would load
it under the build's own name, and each build's DEF and GDS were byte for
byte those of its recorded run. The open points at the release are those of
the README's status, and none of them is a listed miss.

Release 1.3
-----------

Release 1.3 is commit eb05b35, tagged ``v1.3``. It is the 1.2 GHz grade of the
block: the function of release 1.2 with CONTROL.stop_on_error in its RTL,
closed at 833 ps in the same outline under every other limit of the 1.1 GHz
grade (plan, 1.2 GHz grade).

Timed at 833 ps, release 1.2's layout missed setup at 1,130 endpoints by up to
62 ps, spread evenly over the pipeline's stages (runs/budget_833.rst). The
grade keeps the stage assignment and takes the speed from the cells, the clock
tree and one change of the RTL:

* The flatten's output clock gate no longer takes ``m_axis_tready``, which
  reached its enable through one OR2 and missed by 35 ps. The port now selects
  in front of the register's data inputs, and the assertion
  ``a_skid_behind_beat`` and the flatten's unit test cover the change (design
  review rows 18 and 23).
* Synthesis maps at 909 ps, so that the scan netlist keeps release 1.2's area
  in the pinned outline. Each repair from placement on runs first in LVT and
  RVT and then once more with SLVT on the failing paths alone, and the flow
  stops if SLVT passes 35%. On this layout LVT closed every path, and the
  threshold swap left no SLVT cell.
* The clock tree's structure is set (LVT buffers, a 45 ps leaf slew, the
  30 ps skew limit). The 896 tree cells of release 1.2's base, 842 of them
  the builder's buffers, were the builder's rework at the skew limit, which
  switched between one and two buffer levels behind the clock gates when the
  placement moved by less than a micron. The set tree has 557 cells, and on
  two placements of the grade its buffers and clock power stayed within 5%
  and 2% (runs/clock_tree_2.rst).
* The first layout (runs/grade_1.rst) passed every check at 833 ps with the
  builder's default tree, at 8.27 mW of clock power, and the set tree took
  2.9 mW off it. The hold margin was measured again (runs/hold_margin_4.rst).

The 1.2 figures below are those of run eco_1 and its base's ledger, and the
1.3 figures those of run signoff_9. Power is that of the own power check's
full-load window at TT, on each block's own activity at its own period, and
leakage is that of ``make leakage``.

==================================================== ============================ ==========================
Figure                                               Release 1.2 (ECO layout)     Release 1.3
==================================================== ============================ ==========================
period, core clock                                   909 ps                       833 ps
worst setup slack, SS, and total negative slack      +14.0 ps, 0                  +11.4 ps, 0
worst hold slack, FF                                 +4.2 ps                      +6.2 ps
placed cells, of them spare cells                    55,866, 1,085 (30 in use)    57,571, 1,085
hold buffers (after the tree, global route,          345 (305, 33, 7, 0)          450 (336, 21, 10, 83)
ECO func, ECO shift)
clock tree cells                                     896                          557
clock power, full load, TT                           6.939 mW                     5.388 mW
SLVT, LVT and RVT share of the cells                 0%, 23.2%, 76.8%             0%, 28.8%, 71.2%
standard-cell area                                   8,099.8 um²                  8,244.9 um²
utilisation, routed                                  57.3%                        58.1%
full-load standard-cell power, TT                    25.966 mW                    26.849 mW
sequential, combinational                            9.778, 9.229 mW              10.957, 10.478 mW
partial load, idle                                   40.9%, 9.2%                  39.1%, 6.3%
leakage at SS (100 C), TT (25 C)                     196.8 uW, 18.5 uW            244.7 uW, 23.5 uW
static drop                                          1.50%                        1.58%
wire length                                          317,407 um                   324,501 um
==================================================== ============================ ==========================

The grade runs 9% faster on 3.1% more cells and 3.4% more standard-cell
power, because the set clock tree saves most of what the faster clock costs.
The idle ratio fell from 9.2% to 6.3% with the smaller tree and with the
flatten's output register, whose old gate enable opened on every cycle
without a beat, idle ones included. Leakage rose by 24% with the LVT share.

The release run (run release_4, runs/release_4.rst) took 26 minutes. Sign-off
with the release bars gave ``SIGNOFF PASS`` with 29 checks passed, the lock
and the 26 recorded figures among them. The own checks passed, every hand-off
view loaded as the top level would load it, and the DEF and GDS were byte for
byte those of run signoff_9. Every figure equals those above and in the
README's targets table. The open points at the release are those of the
README's status, and none of them is a listed miss.

Release 1.2
-----------

Release 1.2 is commit 7bf4cf8, tagged ``v1.2``. It gives the block spare cells
in its base layers, so that a late fix can be made on metal alone, and makes
one such fix.

The base keeps the RTL, outline, limits, testbench and flow of release 1.1 and
adds 31 clusters of spare gates and flops (plan, Spare cells). It was signed
off and frozen (runs/signoff_8.rst). ``make`` rebuilds exactly its database,
and the ECO stage stops unless the rebuilt DEF and GDS match the checksums in
``eco/base.sha256``.

The fix adds CONTROL.stop_on_error (interface, Stopping on an error). Its RTL,
model, bench case and unit test are the patch ``eco/stop_on_error.patch``,
which make applies to a copy of the tree, and ``make change`` maps the change
onto the base's spares and wires it on metal alone (runs/eco_1.rst). The SRAM
clock lead was judged and kept (runs/sram_lead_1.rst), and the hold margin was
measured again on the base (runs/hold_margin_3.rst).

The 1.1 figures below are from run signoff_7, the base's from run signoff_8
and the ECO layout's from run eco_1. Power is that of the own power check's
full-load window at TT, and leakage that of ``make leakage``.

================================= ============= ======================== ====================
Figure                            Release 1.1   1.2 base                 1.2 (ECO layout)
================================= ============= ======================== ====================
placed cells                      54,346        55,866                   55,866
of them spare cells               none          1,085                    1,085, 30 in use
standard-cell area                7,904.5 um²   8,099.8 um²              8,099.8 um²
of it spare cells                 none          116.6 um²                116.6 um²
utilisation, routed               56.2%         57.3%                    57.3%
full-load standard-cell power, TT 24.803 mW     25.965 mW                25.966 mW
sequential                        9.792 mW      9.778 mW                 9.778 mW
combinational                     9.236 mW      9.228 mW                 9.229 mW
clock                             5.776 mW      6.939 mW                 6.939 mW
partial load, idle                41.1%, 9.2%   40.9%, 9.2%              40.9%, 9.2%
leakage at SS, 100 C              194.5 uW      196.8 uW (spares 1.3)    196.8 uW
leakage at TT, 25 C               18.3 uW       18.5 uW (spares 0.11)    18.5 uW
worst setup slack, SS             +13.7 ps      +14.0 ps                 +14.0 ps
worst hold slack, FF              +5.0 ps       +4.2 ps                  +4.2 ps
static drop, VDD                  1.50%         1.50%                    1.50%
wire length                       314,383 um    316,323 um               317,407 um
================================= ============= ======================== ====================

The spares themselves add 1,085 cells, 116.6 um² and 1.3 uW of leakage at SS.
The base's other 435 new cells come mostly from the tree builder's larger
clock tree and the setup repair after it, and its clock power is 1.16 mW
higher (runs/signoff_8.rst).

The ECO's own figures (runs/eco_1.rst):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - inputs re-driven
     - 8: the CONTROL gate's enable, pause, keep_page, ``read_held[2]`` of
       both ring channels, and the three new registers
   * - spares used
     - 9 AND2, 5 INV, 3 OAI22, 2 AO21, 2 AO22, 2 NAND2, 2 OR2, 1 NOR2, 1 OA21
       and 3 scan flops, 30 of 1,085, 16 of them in the cluster beside the
       register unit
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off's frozen check, whose bound in the goals is 0)
   * - nets rerouted
     - 83 (bound 100): the 82 nets whose pins the change moves and one
       neighbour
   * - masks that change
     - M1 to M7 and V1 to V6. M8, M9, V7, V8 and every base layer stay
   * - setup, SS
     - +14.0 ps before and after, +173.5 ps at worst through the new logic
   * - hold, FF
     - +4.2 ps before and after, +47.8 ps at worst through the new logic
   * - scan
     - the three new bits on spare flops in their chains, 376 to 379 flops,
       every chain shifts

The release run (run release_3, runs/release_3.rst) took 43 minutes. The
rebuilt base matched the frozen checksums, and both configurations gave
``SIGNOFF PASS`` with the release bars, 29 checks passed in each. The 26
recorded figures of each were among them, and the lock was compared in the
base's. Both sets of own checks passed, every hand-off view of the ECO layout
loaded as the top level would load it, and the ECO layout's DEF was byte for
byte that of run eco_1. Every figure equalled the README's at that release.
The open points were those that the README then listed, and none was a listed
miss.

Release 1.1
-----------

Release 1.1 is commit b062893, tagged ``v1.1``. It takes back the area and
power that release 1.0 spent on hold repair and on margins. The RTL, the
outline, the locked limits and the testbench are those of 1.0, and the power
figures come from the same workload window, corner (TT) and kind of
parasitics (the routed block's SPEF). Each change was judged on its own
layout against the last, and each has a record in runs/:

* The chains are ordered by clock leaf after the tree
  (runs/scan_order_1.rst). The ledger of 1.0 (runs/hold_buffers_1.rst)
  confirmed the cause: 3,121 of its 4,344 hold buffers mended scan paths
  between leaves, and one a scan path within a leaf.
* The flow's hold margins are what the measured difference to sign-off
  needs. They are 6 ps in the ECO on the routed block, which now repairs both
  modes, and 5 ps before routing, in place of 10 ps at every step, and the
  repair keeps no reserve above them (runs/hold_margin_1.rst). The
  measurement confirmed that the 10 ps were more than needed, since the
  flow's extraction overstated sign-off's hold slack by at most 5.2 ps.
* Only the AO and OA masters under the router's pin access faults are padded
  (runs/padding_1.rst). The router's record bore it out. The route closed
  with no violation, and the wires are 4% shorter.
* LVT data cells are swapped to RVT where setup slack stays above 10 ps
  (runs/vt_swap_1.rst).
* The west inputs keep their 0 ps minimum input delay. Their hold buffers
  were 212 in 1.0 and are 273 in 1.1.

The 1.0 figures below are from runs signoff_6 and hold_buffers_1, the 1.1
figures from run signoff_7 and its ledger (``make ledger``,
``make leakage``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - placed cells
     - 59,053
     - 54,346
     - -4,707
   * - hold buffers (after the tree, global route, ECO)
     - 4,344 (2,359, 1,106, 879)
     - 371 (312, 48, 11)
     - -91%
   * - standard-cell area
     - 8,264.7 um²
     - 7,904.5 um²
     - -360.2 um² (-4.4%)
   * - full-load standard-cell power
     - 26.015 mW
     - 24.803 mW
     - -1.212 mW (-4.7%)
   * - sequential
     - 9.503 mW
     - 9.792 mW
     - +0.289 mW
   * - combinational
     - 10.096 mW
     - 9.236 mW
     - -0.860 mW
   * - clock
     - 6.416 mW
     - 5.776 mW
     - -0.640 mW
   * - partial load, idle
     - 41.0%, 9.1%
     - 41.1%, 9.2%
     -
   * - leakage at SS, 100 C
     - 253.5 uW
     - 194.5 uW
     - -59.0 uW (-23%)
   * - leakage at TT, 25 C
     - 24.5 uW
     - 18.3 uW
     - -6.2 uW
   * - LVT share of the cells
     - 39.6%
     - 23.6%
     -
   * - worst setup slack, SS
     - +20.1 ps
     - +13.7 ps
     - -6.4 ps
   * - worst hold slack, FF
     - +12.0 ps
     - +5.0 ps
     - -7.0 ps
   * - static drop, VDD and VSS
     - 1.50%, 1.28%
     - 1.50%, 1.28%
     -
   * - utilisation, routed
     - 58.2%
     - 56.2%
     - -2.0 points
   * - wire length
     - 315,425 um
     - 314,383 um
     -

The setup slack that 1.1 gives up is the slack that the threshold swap was set
to spend. The hold slack is the ECO's 6 ps margin less the difference between
the flow's extraction and sign-off's.

The release run (run release_2, runs/release_2.rst) took 21 minutes.
Sign-off with the release bars gave ``SIGNOFF PASS`` with 29 checks passed,
the lock and the 26 recorded figures among them. The own checks passed, every
hand-off view loaded as the top level would load it, and the DEF was byte for
byte that of run signoff_7. Every figure equalled the README's targets table
at that release. The open points were those that the README then listed, and
none was a listed miss.

Release 1.0
-----------

Release 1.0 is commit 41563aa, tagged ``v1.0``, the first release of the
block, at the 1.1 GHz grade (909 ps). Its release run (run release_1, runs/release_1.rst) gave
``SIGNOFF PASS`` with the release bars, 29 checks passed, the lock and the
recorded figures among them. The own checks passed, every hand-off view
loaded as the top level would load it, and every figure equalled that of run
signoff_6.
