Sign-off of the 1.2 GHz grade
=============================

The grade's layout was built by ``make final`` with the flow of commit
42e3c39, which adds the set clock tree structure to the first layout's flow
(runs/grade_1.rst, runs/clock_tree_2.rst). ``make signoff
SIGNOFF_ARGS=--record`` then ran the whole sign-off of
``signoff/grebe_1200.toml`` on it, wrote the grade's 24 recorded figures to
``runs/signoff.csv``, and ran the own checks. A run of ``make signoff`` without
``--record`` on the same layout just before had given the same figures, with
only the record check failing for want of the grade's row.

Result
------

::

    SIGNOFF PASS grebe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fourstate: PASS netlist 0 of 2383 control output samples unknown; rtl 0 of 2383 ...
    scan_shift: PASS 20 of 20 chains shift their 7533 flops right, 0 of them spare (spare_*)
    power: PASS partial load 39.1% (limit 45%), idle 6.3% (limit 15%) of full load 26.849 mW
    clock_gating: PASS 7454 of 7533 functional flops (99.0%, at least 90%) behind clock gates
    vt_mix: PASS 0 of 57571 cells (0.0%, at most 35%) are SL, 1085 spare cells included
    utilisation: PASS 58.1% of the core with spare cells, 57.5% without
    scan_balance: PASS 20 chains of 376 to 377 flops, spread 0.3% (limit 5%)
    own-checks: PASS

================================== ===============================================
Figure                             Value
================================== ===============================================
period                             833 ps
worst setup slack, SS              +11.4 ps, lane 0's E5 group term into the
                                   E6 knockout mix
worst hold slack, FF               +6.2 ps in both modes
port skew                          7.7 ps
clock latency, skew (sign-off)     292 ps, 35.2 ps at SS; clock slew 30.7 ps
placed cells                       57,571, 1,085 of them spare
clock tree cells                   557 (513 builder buffers on ``clk``, 29 on
                                   ``ring_clk``, 8 SRAM and 7 ring delay buffers)
hold buffers                       450: 336 after the tree, 21 at global route,
                                   10 and 83 in the ECO's functional and shift
                                   passes
standard-cell area                 8,244.9 um2, 58.1% of the core
threshold voltages                 0 SLVT, 16,584 LVT (28.8%), 40,987 RVT (71.2%,
                                   the 1,085 spares among them)
full-load power, TT (own check)    26.849 mW: 10.957 sequential, 10.478
                                   combinational, 5.388 clock
leakage, SS and TT                 244.7 uW, 23.5 uW (``make leakage``)
static drop                        1.58%
wire length                        324,501 um, 0 router violations, DRC 0 on 44
                                   windows
================================== ===============================================

``make budget-map`` on this run finds no failing endpoint and every hard
path of the plan met:

::

    28.8  into an SRAM (address, data, enables)
    23.6  hazard compare into the held s_axis_tready
    14.4  table lookups (into E4)
    12.4  products (into E5, E7, E9, E11, E16)
    24.1  west to east past the macros (into the flatten)
    15.7  into the register unit (error decode, counters, CONTROL)
    24.1  east input m_axis_tready
    none  east input into clock-gate enables
    20.8  into clock-gate enables

The SLVT step of the flow was not needed here: the repairs took two SLVT
cells after the tree and two more at global route, and the threshold swap
turned all four back into LVT.
