Threshold voltage swap by setup slack
=====================================

After the hold and padding changes (run padding_2), 23,895 of the 54,346
cells were LVT (44.0%), and they gave 206.0 of the 255.4 uW of standard-cell
leakage at SS. The repairs choose LVT wherever a path is short, and never
take a cell back to RVT once the path has slack again. The worst setup slack
at SS was +20.9 ps, with most paths far from it.

Fix
---

The functional ECO now swaps LVT data cells to their RVT twins on the routed
block (``flow/vt_swap.tcl``). The kit's LVT and RVT cells have the same
footprint and pin shapes, and differ only in their implant layers, so the
wires stay as routed. Every LVT cell whose worst setup slack, on the ECO's
own extraction, is above the 10 ps margin is a candidate. The candidates are
swapped in batches of 2,000 from the most slack down. Where a batch takes the
worst slack under the margin, its cells on the failing paths, and the cells
that load those paths' nets, go back to LVT. The cells that went back are
tried again in batches of 250 and then of 30. Clock tree cells, clock gates,
flops and latches are not swapped.

The first version swapped flops too, and its first batch took the worst slack
to -12.7 ps on a path with no swapped cell: an RVT flop's clock pin loads its
leaf differently and moves the arrivals of the other flops on that leaf. With
sequential cells left out, the batches converged. The swap comes ahead of the
ECO's hold repair, because slower data cells only add hold slack.

Run vt_swap_1 built commit fbb037d from synthesis. The ECO reported::

    vt swap: 21791 LVT cells above 10 ps of setup slack
    vt swap: 8919 of 21791 cells swapped in batches of 2000
    vt swap: 1136 of 12872 cells swapped in batches of 250
    vt swap: 1010 of 11736 cells swapped in batches of 30
    vt swap: 11065 cells now RVT, 10726 kept LVT, worst setup slack 10.0 ps

Result
------

================================ =========== ===========
Figure                           padding_2   vt_swap_1
================================ =========== ===========
LVT cells                        23,895      12,830
LVT share of the cells           44.0%       23.6%
leakage at SS, 100 C             255.4 uW    194.5 uW
leakage at TT, 25 C              24.9 uW     18.3 uW
full-load standard-cell power    24.970 mW   24.803 mW
worst setup slack, SS            +20.9 ps    +13.7 ps
worst hold slack, FF             +4.9 ps     +5.0 ps
hold buffers in the ECO          11          11
================================ =========== ===========

The leakage is from ``make leakage`` (the kit's Liberty at default state
probabilities), the power from the own power check's full-load window at TT,
and the vt_swap_1 slacks from the whole sign-off run signoff_7, which timed
the same layout. The padding_2 slacks were read with sign-off's extraction in
the project's own session.

The setup slack fell by 7.2 ps, to 6.4 ps below release 1.0's +20.1 ps, and
this is the slack that the swap was set to spend. Sign-off's extraction reads
3.7 ps more than the ECO's 10 ps margin. The full-load power fell by 0.17 mW,
of which 0.007 mW is leakage. At TT the leakage is under 0.1% of the full-load
power, so the gain shows mainly at SS.

Not checked
-----------

Leakage was not measured from the workload's states, and the leakage at the
FF corner was not reported.
