First layout of the 1.2 GHz grade
=================================

The first layout at 833 ps was built by ``make final`` with the flow of
commit e88ac13: the function of release 1.2 folded into the RTL, the
flatten's output clock gate without ``m_axis_tready``, the outline pinned,
synthesis at 909 ps, and each repair first in LVT and RVT, then with SLVT on
the paths that still fail. The clock tree still had the builder's defaults
and the 30 ps skew limit. ``make signoff`` then ran the whole sign-off of
``signoff/grebe_1200.toml`` and the own checks on it.

Synthesis
---------

Synthesis at 833 ps gave 9,303.1 um2 and a scan netlist of 7,650.8 um2, which
starts the pinned core at 55.1%, outside the floorplan check's 54% +-1 band.
At 909 ps it gave 9,114.3 um2 and 7,461.9 um2, 54.0%, within 8 um2 of release
1.2's netlist. The grade therefore synthesises at 909 ps
(``SYNTH_CORE_PERIOD_PS``), and the faster cells come from repair.

Repairs and thresholds
----------------------

A single setup repair with SLVT allowed took placement to +25.9 ps with
22,002 SLVT cells (38.8%), and the flow's share check stopped it. The repair
sizes every cell together, for slack and area, and puts SLVT on paths that
met. Split into a repair in LVT and RVT and then one for setup with SLVT on
the failing paths alone, each stage gave:

=========================== ============ ========== ============ =============
Stage                       Worst setup  SLVT cells LVT share    after SLVT
=========================== ============ ========== ============ =============
placement                   +22.9 ps     0          53.1%        no SLVT taken
clock tree (before: -20.3)  +14.1 ps     165        51.1%
global route                -            165        51.0%
threshold swap (routed)     +9.8 ps      46         31.4%        119 to LVT
=========================== ============ ========== ============ =============

In the tree stage, the repair in one pass had turned 14,249 cells to SLVT
before the split. The placement's fill also needs fillers of each threshold,
because the placer fills an SLVT implant only with its own fillers
(DPL-0050).

Sign-off
--------

::

    SIGNOFF FAIL grebe_1200 (not signed off): 28 passed; failed: record;
        not applicable: frozen, antenna, rebuilt, levels, faults
    figures: period_ns=0.833 setup_slack_ns=0.012425 hold_slack_ns=0.005044

Every check passed but the record, whose figures are release 1.2's, and the
own checks passed. The worst setup path is a product into E5
(``back_color_e4[27]`` to ``backdrop_e5[24]``, +12.4 ps), and ``make
budget-map`` on this layout finds no failing endpoint and every hard path of
the plan met: the SRAM inputs by +43.2 ps with the 50 ps lead, the hazard
compare by +31.1 ps, ``m_axis_tready`` into the output register's data inputs
by +27.3 ps, and the CONTROL gate's enable from the error decode by +23.6 ps.

==================================== ============== ==============
Figure                               1.2 base       grade_1
==================================== ============== ==============
worst setup, SS                      +14.0 ps       +12.4 ps
worst hold, FF                       +4.2 ps        +5.0 ps
placed cells                         55,866         58,247
standard-cell area                   8,099.8 um2    8,356.1 um2
utilisation, routed                  57.3%          58.7%
clock tree buffers on ``clk``        842            1,295
SLVT, LVT share                      0%, 23.2%      0.1%, 31.4%
full-load power, TT                  25.965 mW      29.805 mW
sequential                           9.778 mW       10.959 mW
combinational                        9.228 mW       10.547 mW
clock                                6.939 mW       8.271 mW
partial load, idle                   40.9%, 9.2%    42.3%, 11.3%
leakage, SS                          196.8 uW       257.6 uW
leakage, TT                          18.5 uW        25.1 uW
drop, VDD                            1.50%          1.58%
==================================== ============== ==============

The clock tree grew to 1,295 buffers, 453 more than the 1.2 base's, and its
power to 8.27 mW. That is the builder's rework at the 30 ps limit
(runs/clock_tree_2.rst), which the next layout replaces with a tree of set
structure. Leakage rose by 31% with the LVT share.
