Clock tree and SRAM clocks
==========================

This run builds the clock trees on the placed block and sets the SRAM clock
lead that design review row 11 asks for (``make cts clock-report``, under a
minute on eight threads). The figures below are from the routed block with
extracted parasitics unless a row says otherwise.

How the tree is built
---------------------

The sixteen SRAM clock pins leave ``clk`` before the tree is built, so the
tree builder balances the 7,307 flops and 149 clock gates alone, with a skew
limit of 30 ps. After the tree, each SRAM is hung on a point of the
unconditional part of the ``clk`` tree that leads the flops driving it by at
least 50 ps at FF, through a ``BUFx16f`` a few rows from its pins. The hook
measures the lead after each try and moves to an earlier point by the
shortfall, and each micron of wire to the point costs as much as a picosecond
of extra lead. The constraints are then read again, so that the port budgets follow
the tree, and setup and hold are repaired at both corners with a hold margin of
10 ps.

The first buffer, a ``BUFx6f``, took 40 ps at FF to drive the 51 fF of a
macro's two clock pins, and the leads came out 20 to 40 ps short of the
estimate. The ``BUFx16f`` and an allowance of 35 ps for buffer and wires fixed
that. The tree starts with inverters, so only every other level offers the
rising edge. The nearest points therefore give leads of about 30 ps or about
55 ps, and where neither fits, the clock port itself (about 100 ps).

The ``ring_clk`` tree is far shorter than the ``clk`` tree (184 ps against
322 ps mean latency at SS). In shift both pins come from one tester clock and
the two clocks are timed together, and the first whole sign-off run failed
hold there by 74 ps on the crossing into ``u_regs.g_channel[0].u_request_sync``
(signoff_1.rst). Three ``BUFx4`` at the ``ring_clk`` root now bring its mean
latency to that of ``clk``.

Result
------

========================== ========== ========== ========== ==========
Clock                      Corner     Mean (ps)  Skew (ps)  Registers
========================== ========== ========== ========== ==========
``clk``                    SS         292.4      26.9       7,307
``clk``                    FF         160.0      23.3       7,307
``ring_clk``               SS         300.7      14.4       222
``ring_clk``               FF         159.7      9.4        222
========================== ========== ========== ========== ==========

=============================== ========== ========== =============
SRAM                            Lead SS    Lead FF    Hold buffers
=============================== ========== ========== =============
lane 0 level 0                  190.8      99.8       0
lane 0 level 1                  194.4      105.1      0
lane 0 level 2                  92.8       50.1       0
lane 0 level 3                  198.9      110.0      0
lane 1 level 0                  100.7      51.3       0
lane 1 level 1                  135.9      72.3       0
lane 1 level 2                  135.8      72.2       0
lane 1 level 3                  94.9       50.6       0
=============================== ========== ========== =============

No hold buffer stands in front of any SRAM input, and the worst input hold
slack of a macro is +47.0 ps over both corners. Hold repair added 2,140
buffers after the tree and 1,039 more at global routing, nearly all on scan
paths between flops under different leaves and on the west inputs, whose
minimum delay outside the block is 0.

The leads are larger than the plan's 75 ps at SS wherever an SRAM hangs on an
early point. That costs setup only on the paths into the macros, and the worst
of them, a read address of lane 0 level 0 (lead 191 ps at SS), kept +79 ps at
SS in the second sign-off run.

Not checked
-----------

The SRAM model is a typical view with a 10% derate, so every lead, hold slack
and setup slack at a macro pin is an estimate.
