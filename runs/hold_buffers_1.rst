Cells added by the back end of release 1.0
==========================================

This record counts the cells that each layout stage of release 1.0 added
beyond synthesis, and sorts every hold buffer by the path that it mends. It
was taken before any change to the flow. The layout was rebuilt from a clean
build folder at commit 38fbaa4, whose flow and RTL are those of ``v1.0``
(``make final``, 2 minutes 23 seconds on eight threads), and gave the same
figures as run signoff_6: 59,053 cells, 8,264.8 um2 of cells and the logged
2,359, 1,106 and 879 hold buffers. ``make ledger`` then exported the netlist
of each stage, and ``scripts/cell_ledger.py`` gave a cell to the stage in
whose netlist its name first appears. The power of each cell is that of the
own power check's full-load window (TT, the routed block's SPEF, the locked
workload), from ``make ledger`` after ``make check-power-ratio
OWN_STAGE=final``.

Cells by stage
--------------

======================================= ======= ========== =========
Cells added by                          Cells   Area (um2) Power (mW)
======================================= ======= ========== =========
synthesis                               49,765  7,472.8    18.150
tie cells (SRAM write masks)            528     23.1       0.000
port buffers                            223     17.4       0.048
repair at the floorplan                 28      1.7        0.016
setup and design repair at placement    2,153   141.6      1.370
scan enable tree                        453     42.0       0.000
scan lockup latch                       1       0.2        0.000
clock tree                              950     166.2      5.626
setup repair after the tree             608     63.7       0.154
hold repair after the tree              2,359   190.2      0.374
hold repair at global route             1,106   81.0       0.167
hold repair in the ECO                  879     64.8       0.109
all standard cells                      59,053  8,264.8    26.014
======================================= ======= ========== =========

The scan swap adds no cell but made 7,530 flops scan flops, which cost
532.9 um2. The eight SRAMs (2,201.5 um2) are left out of every row.

Hold buffers by path
--------------------

Each hold buffer is traced back through buffers and inverters to the pin
that starts its path and forward through other hold buffers to the pins that
end it. A scan path starts at a flop and ends only at scan inputs. Its clock
leaf is the net at the flop's clock pin, after the tree.

==================================== ====== ====== ====== ====== ========== =========
Path                                 Tree   GRT    ECO    All    Area (um2) Power (mW)
==================================== ====== ====== ====== ====== ========== =========
scan, Q to SI across clock leaves    1,712  831    578    3,121  237.5      0.449
scan, Q to SI within one clock leaf  0      0      1      1      0.1        0.000
scan and functional ends together    93     75     31     199    16.0       0.043
functional, flop to flop             260    150    156    566    43.2       0.101
functional, from an SRAM             88     18     0      106    9.0        0.011
ring crossing (shift mode)           0      0      82     82     6.5        0.000
west inputs                          180    19     13     212    19.0       0.047
scan inputs                          11     12     15     38     3.2        0.000
ring inputs                          15     0      3      18     1.6        0.000
``m_axis_tready``                    0      1      0      1      0.1        0.000
all hold buffers                     2,359  1,106  879    4,344  336.1      0.650
==================================== ====== ====== ====== ====== ========== =========

Scan paths between leaves take 72% of the hold buffers, and a scan path
within one leaf needed one buffer. This bears out the clock tree record:
the chains were stitched by location before the tree existed, so that a
chain crossed between leaves at nearly every one of its 7,530 links. The
west inputs, whose minimum input delay of 0 ps stays, cost 212 buffers
(19.0 um2, 0.047 mW).

The hold repairs at global route and in the ECO found 308 and 81 endpoints
under their 10 ps margin, but added 1,106 and 879 buffers. Their logs show
the worst slack at the start already positive, so that most of these buffers
lift ends from a few picoseconds to the margin, and the repair keeps a
reserve above the margin too.

Leakage and threshold voltage
-----------------------------

``make leakage`` sums the standard cells' leakage from the kit's Liberty at
the default state probabilities:

=========== ======= =============== ===============
Threshold   Cells   SS, 100 C (uW)  TT, 25 C (uW)
=========== ======= =============== ===============
LVT         23,397  197.7           20.5
RVT         35,656  55.8            4.0
all         59,053  253.5           24.5
=========== ======= =============== ===============

LVT is 39.6% of the cells and 78% of the leakage at SS. At TT the leakage is
0.1% of the full-load power, so a change of threshold moves the own power
check's figure by little and shows in the leakage.

Not checked
-----------

The power of each cell comes from the same window, corner and parasitics as
the own power check, whose standard-cell total it equals (26.014 mW). The
leakage uses no activity. A buffer's path kind follows the netlist alone: the
slack that made the repair insert it was not read.
