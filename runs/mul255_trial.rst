Product stage trial
===================

The trial places one product stage of the lane on its own: four channels of
``grebe_mul255`` that share their alpha operand, as the un-premultiply and
composite stages do, with registered operands and results
(``tests/trial/grebe_mul255_trial.sv``). It runs through the same synthesis,
scan swap, placement and repair as the block (``make trial``), at the slow
corner with 5% derates, 27 ps of setup uncertainty, scan flops and ideal
clocks. Only LVT and RVT cells are offered, so the SLVT limit holds by
construction.

Result
------

========================== ==========================
Figure                     Value
========================== ==========================
synthesized cells          944, of them 72 registers
placed cells               1031
Vt mix                     LVT 42.4%, RVT 57.6%, SLVT 0%
worst setup slack          +53.2 ps
total negative slack       0
========================== ==========================

The worst path runs from an alpha operand register to a result bit::

    alpha_q[0]/QN (SDFHx4, fanout 33)        84.3    84.3
    operand inverter (fanout 14)             45.7   130.0
    partial products and adder tree         599.3   729.3
    final sum bit (XOR2x2)                   58.8   788.1
    data arrival                                    788.1
    clock 909, uncertainty -27, setup -40.7         841.3
    slack                                            53.2

Two things cost more than the plan's estimate. The scan flop's setup time is
about 41 ps at SS, against the 24 ps assumed, and the shared operand reaches 33
loads, which costs some 84 ps from the clock edge. The division by 255 merged
into the final adder keeps the whole stage near 700 ps of logic.

Decision
--------

One product a stage fits at 909 ps with about 53 ps to spare before the clock
tree, in LVT and RVT alone, so the stage table of the plan stands. The margin
is what the clock tree's skew and the routed wires have to come out of. A
stage that adds anything to a product, or an operand that fans out further,
has no room left.

Not checked
-----------

The trial has no clock tree, no routing and no hold analysis. Its operands
come from registers placed next to the multiplier, while in the lane they may
come from farther away.
