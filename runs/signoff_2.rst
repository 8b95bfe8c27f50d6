Second whole sign-off run
=========================

This run checked the layout that followed the first one (signoff_1.rst): the
grid with narrow via stacks and no M8 straps, the ``ring_clk`` tree brought to
the latency of the ``clk`` tree, the ignored pixel bits listed, and the
testbench that takes no east beat before the power-up reset has acted
(``signoff run signoff/grebe.toml -j 8``, 28 minutes).

Result
------

``SIGNOFF FAIL`` with 25 checks passed and four failed. DRC, the gate-level
runs and the structure check passed, and the crossings of shift mode met
hold. What was left::

    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.043462 ns (at least 0), scan_in[18] to
                 u_ring.g_channel[1].requesting$_DFFE_PP_/SI; 1 of 15828 endpoints miss
    FAIL  rtl          5 of 6 items passed
            fail registers: 4 of 7529 registers' next states differ from the RTL:
                 u_regs.g_channel[0].acknowledged, u_regs.g_channel[0].ready, ...
            note: 2 registers of the RTL have no partner: u_ring_reset_core.meta, ring_rst_core_n
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9204 % (at most 2.5), 27.4 mV at u_stack.g_lane[0].g_level[3].u_sram.u_macro
            fail drop/VSS: 3.8711 % (at most 2.5), 27.1 mV at u_stack.g_lane[0].g_level[0].u_sram.u_macro
    FAIL  record       21 of 26 items passed
            fail hold_slack_ns: -0.043462, recorded as -0.073687 (within 0.0182)

Causes and fixes
----------------

The RTL check failed because the layout was older than the RTL. The core now
synchronises the ring reset itself (``u_ring_reset_core``) and serves no ring
request while it lasts, which the netlist did not have yet. The block was
rebuilt from synthesis. ``ring_rst_n`` now enters two synchronisers, on
``ring_clk`` and on ``clk``, both under the reset entry of the crossings.

The last hold miss is the first flop of the chain that carries the ring
flops. Its scan input arrives with the core clock's mean latency, through one
input buffer, at a flop whose ``ring_clk`` branch is 44 ps later. The flow
repairs with the functional constraints, in which a core input into a
``ring_clk`` flop is a crossing with no hold check, so it never saw the path.
A stage after routing now times the block in shift on extracted parasitics,
repairs hold with a margin of 10 ps, routes the changed nets and fills the
rows again (``make eco``). It took the shift hold from -49.4 ps to +12.6 ps
by the layout tool's extraction, with 909 hold buffers, most of them on scan
paths that routing had brought under the margin.

The rebuilt block also failed to route at first: 821 violations were left at
the west pins of the lane 1 and lane 0 level 1 macros, which had moved by
54 nm with the new core width. The router's wires to those pins ran into the
ends of the macros' M4 supply rails wherever an M5 track lay a few nanometres
inside the pin edge. Each macro's pin edge now lies on an M5 track, and the
route closes with no violation.

The drop rose by about 0.5 point on each rail over the first run, with the
narrower stacks and without the M8 straps. It stays a miss (grebe_grid_1.rst).
The record check compares with the first run's figures, so the next whole run
is recorded again.

========================== ====================== ======================
Figure                     Second run             Layout that followed
========================== ====================== ======================
hold, shift, SS            -43.5 ps (1 endpoint)  +12.6 ps (layout tool)
setup, func, SS            +21.1 ps               +1.4 ps (layout tool)
route violations           0                      0
RTL registers matched      7,525 of 7,529         rebuilt from the RTL
========================== ====================== ======================

Not checked
-----------

The DRC deck ran on 44 of 216 windows. The SRAM paths, power and drop rest on
the macro's typical view and fixed power, so they are estimates.
