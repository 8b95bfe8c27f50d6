First whole sign-off run
========================

This is the first run of every sign-off check on the routed block, in both
modes at SS, TT and FF with extracted parasitics (``signoff run
signoff/grebe.toml -j 8 --record``, 36 minutes). The layout was the first one
that routed clean (grebe_route_1.rst): 2 um M9 straps at a 6 um pitch, M8
straps between the rails and full-width via stacks. The run wrote
``runs/signoff.csv``.

Result
------

The verdict was ``SIGNOFF FAIL`` with 23 checks passed and five failed::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 29 unread inputs not listed under [[allow]] ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.073687 ns (at least 0), u_ring.g_channel[0].requesting$_DFFE_PP_/QN
                 to u_regs.g_channel[0].u_request_sync.meta$_DFF_P_/D; 3 of 15828 endpoints miss
    FAIL  gatesim      0 of 18 items passed
            fail final/test=workload: fails from seed1, seed2, ones: BENCH FAIL: output beat 0 ...
                 (case workload, cycle 2, 1.818 ns)
    FAIL  drc          3 of 6 items passed
            fail rule/M7.W.2: 2679 of 'Max. horizontal width of M7 : 640nm'
            fail rule/M8.S.5: 219 of 'Min. spacing between two M8' edges, when one of the edges
                 is >= 80 nm and < 120 nm : 80nm'
            fail rule/V6.S.1-2-3: 68391 of 'Min. spacing between V6 : 45nm'
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.4781 % (at most 2.5), 24.3 mV at u_stack.g_lane[0].g_level[3].u_sram.u_macro
            fail drop/VSS: 3.0176 % (at most 2.5), 21.1 mV at u_stack.g_lane[0].g_level[0].u_sram.u_macro

Setup passed in both modes at every corner, with +16.8 ps at SS in func, and
so did the clocks, electrical, crossings, equivalence, RTL, LVS, routing,
power (107.2 mW) and mutant checks.

Causes and fixes
----------------

The unread inputs are the ignored bits of the source pixels, 62:50 of the even
pixel and 127:112 of the odd one. Bits 48 and 49 are header flags, so they are
read. The 29 bits are now listed under ``[[allow]]`` with that reason.

The hold misses are in shift, where both clocks come from one tester source
and the crossings of the ring handshake are timed. The ``ring_clk`` tree had
a mean latency of 184 ps against 322 ps on ``clk`` at SS, so a ring register
feeding a core synchroniser through one inverter missed by 74 ps. The clock
tree hook now puts buffers at the ``ring_clk`` root until both trees have the
same mean latency (grebe_cts_1.rst).

The DRC markers were all in the grid. The via stacks from the rails to the M9
straps were as wide as the straps, which M7 forbids above 0.64 um, and their
V6 cuts stood 34 nm apart. The stacks now keep to four columns at a cut pitch
of 0.114 um. The M8 straps between the rails stood 55 nm from the stacks'
M8 landings, and no M8 strap fits between two rails with 80 nm on both sides,
so M8 carries only the stacks' landings now.

The gate-level runs failed from random and all-ones starts, with an east beat
in the second cycle, before the synchronised reset had reached the output
register. The testbench now takes no east beat before the power-up reset has
acted, which cleared all 18 runs in the next sign-off run.

The drop is worst at the SRAMs. Cells see at most 5.3 mV (0.75%), but each
macro's 4 mW reaches the feed points through the one 2 um strap of each net
that crosses it, and lane 0's macros reach 14 um above their nearest feed
point. Straps wider than 2 um, aligned so that each macro holds a whole strap
of each net, left one net of every macro unjoined in the grid builder, whose
via stacks into the macro's M4 rails were refused under the second strap of
each macro (the log excerpt is kept with the tool notes). So the straps stay
at 2 um.

============================ ============================ ============================
Check                        First run                    Second run
============================ ============================ ============================
structure, unread inputs     29                           0 (listed)
hold, shift, SS              -73.7 ps, 3 endpoints        -43.5 ps, 1 endpoint
gate-level runs              0 of 18                      18 of 18
DRC rules failed             3 (71,289 markers)           0
drop VDD / VSS               3.48% / 3.02%                3.92% / 3.87%
setup, func, SS              +16.8 ps                     +21.1 ps
power                        107.2 mW                     104.6 mW
============================ ============================ ============================

The narrower via stacks and the loss of the M8 straps raised the drop by
about 0.5 point on each rail. The second run is recorded in signoff_2.rst.

Not checked
-----------

The DRC deck ran on 44 of the die's 216 windows, as sign-off chooses. The
SRAM's timing, power and drop rest on its typical view and the fixed 4 mW, so
they are estimates. Shift mode is not searched for crossings by sign-off.
