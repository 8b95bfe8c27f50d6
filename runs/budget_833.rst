Budget at 833 ps on the release 1.2 layout
==========================================

Release 1.2's routed ECO layout, the one it hands off, was timed again at
833 ps with no new layout: ``make budget-map`` with ``MAP_RUN`` set to the
sign-off folder of run release_3 (its ``layout/final.odb``, the SS
parasitics that sign-off extracted and the Liberty copies that it read), and
the committed functional constraints at the 1.2 GHz grade's period. Nothing
else changed: 27 ps setup uncertainty, 5% derates, 10% on the SRAMs, the
port budgets in ns and the tree as routed.

At 909 ps the layout met setup by +14.0 ps. At 833 ps 1,130 endpoints fail,
with a worst slack of -62.0 ps and a total of -44,411 ps. The miss is
spread, not local. The flow had closed every stage to within a few ps of
0 at 909 ps, so every stage that was near the period then is now 60 ps
short, whatever logic it holds.

================ ======= ========= ==========
End unit         worst   endpoints total
================ ======= ========= ==========
both lanes       -62.0   804       -33,350
registers        -61.6   108       -3,544
nonseparable     -60.9   104       -4,688
stack control    -49.4   107       -2,596
front end        -43.5   4         -167
flatten          -35.2   3         -66
================ ======= ========= ==========

By pipeline stage, the lanes fail at E2, from E4 to E8 and at E16 and E17,
each stage between -52 and -62 ps (E5 and E6 hold the most endpoints, 128 and
244 in the two lanes), and the nonseparable unit from S1 to S7 (-55 to
-61 ps, but S2 at one endpoint by -16.5 ps). E0, E1, E3, E9 to E15 and E18 of
the lanes and S8 of the nonseparable unit meet 833 ps. In the register unit the event counters and the ring
handshake fail against themselves, and from the E0 register through the error
decode (-59.3 ps), which also reaches the enables of the CONTROL and ERRORS
clock gates.

The plan's hard paths, each by its worst path:

================================================ ======= ==================================================
Path                                             slack   worst path
================================================ ======= ==================================================
into an SRAM (address, enables, data)            -49.4   in-flight valid at E1 to ``raddr_in``
out of an SRAM (stack reads)                     +411.3  ``rdata_out`` to the E3 register
hazard compare into the held ``s_axis_tready``   -42.8   span address counter to ``s_axis_tready``
hazard stall into the E0 clock-gate enables      +319.9  from the core reset
table lookups (into E4)                          -60.1   E3 read word to the reciprocal index
products (into E5, E7, E9, E11, E16)             -61.2   E4 backdrop to its E5 product
west to east past the macros (into the flatten)  -18.3   in-flight valid to the flatten's address
into the register unit                           -61.6   ring handshake state and the event counters
into other clock-gate enables                    -44.9   in-flight valid to a lane's write gate
``m_axis_tready`` into the output clock gate     -35.2   port, input buffer, OR2, gate enable
west input into the E0 registers                 +235.5
east output                                      +47.9
west output ``s_axis_tready``                    +162.9
================================================ ======= ==================================================

The SRAM input path pays the clock lead: the macro's clock arrives 167 ps
before its driving flop's at SS (the 50 ps lead at FF grows with the slow
corner's tree), and its 50 ps setup is derated to 55 ps. The path from
``m_axis_tready`` into the enable of the flatten's output clock gate has the
port's 455 ps budget after the mean register arrival (317 ps), against a gate
that is clocked at 150 ps with an 88 ps setup, so no stage can absorb it.

Every failing endpoint by end unit and stage, as the map gives it (a stage
of ``-`` is a register whose name carries no stage, such as the counters and
the stack control's state; ``gate`` is a clock-gate enable)::

       worst   ends     total  unit stage
       -62.0     40   -1794.9  g_lane[0].u_lane E17
       -61.6    107   -3525.8  u_regs -
       -61.2     64   -3516.1  g_lane[1].u_lane E5
       -61.2    123   -4991.2  g_lane[1].u_lane E6
       -60.9     26   -1222.6  u_nonsep S1
       -60.8     37   -1822.6  g_lane[1].u_lane E7
       -60.2    121   -4455.3  g_lane[0].u_lane E6
       -60.1     53   -1793.1  g_lane[0].u_lane E4
       -59.7     49   -1601.9  g_lane[1].u_lane E8
       -59.7     18    -642.3  u_nonsep S4
       -59.6     60   -2116.4  g_lane[1].u_lane E4
       -59.3      7    -250.7  g_lane[1].u_lane E2
       -59.3     64   -3553.8  g_lane[0].u_lane E5
       -59.2      8    -469.3  u_nonsep S7
       -58.9     38   -1772.3  g_lane[0].u_lane E7
       -58.8     42   -1454.2  g_lane[0].u_lane E8
       -58.8      8    -395.2  u_nonsep S3
       -58.3     30   -1413.3  g_lane[1].u_lane E16
       -58.1     24   -1275.8  u_nonsep -
       -57.1     32   -1317.2  g_lane[0].u_lane E16
       -57.0      9    -404.7  u_nonsep S6
       -55.5     10    -262.0  u_nonsep S5
       -54.6     40   -1355.6  g_lane[1].u_lane E17
       -52.9      4    -141.1  g_lane[0].u_lane E2
       -49.4      6    -140.7  u_stack SRAM
       -44.9      1     -44.9  u_stack gate
       -44.0    100   -2410.7  u_stack -
       -43.5      4    -167.3  u_front -
       -35.2      1     -35.2  u_flatten gate
       -18.4      1     -18.4  u_regs gate
       -18.3      2     -30.3  u_flatten -
       -16.5      1     -16.5  u_nonsep S2

Generator: ``scripts/budget_map.tcl`` through ``make budget-map``. The rest of
the report (the failing endpoints by start and end, and each hard path in
full) is not committed; it rebuilds from the sign-off folder of release 1.2's
ECO layout.
