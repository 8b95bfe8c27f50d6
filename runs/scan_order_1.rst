Scan chains ordered by clock leaf
=================================

The cell ledger of release 1.0 (hold_buffers_1.rst) found 3,121 of the 4,344
hold buffers on scan paths between flops under different clock leaves, and one
on a scan path within a leaf. The chains were stitched by location after
global placement, before the tree existed, so 5,540 of the 7,509 links from
one scan flop to the next crossed between leaves. Where the next flop's leaf
is clocked later than the last one's, the direct QN to SI wire misses hold at
FF by up to the skew between the leaves.

Fix
---

The placement stitch stays as it was, so that the continuous integration
checks still see 20 chains on the placed block. After the tree, the clock
hook takes the chains apart and wires them again (``flow/scan_order.tcl``).
The core flops are grouped by the net at their clock pins. The leaves are
ordered along a snake over ten columns of about equal flop count, and the
flops of each leaf along the column's direction, so that a chain enters and
leaves each leaf once. The order is then cut into 20 chains as before. The
ring flops still head the chain nearest them, behind the lockup latch, and no
chain ends on a synchroniser's first stage. The port buffers of ``scan_in``
and ``scan_out`` and the test enables of the clock gates are kept. The
shared procedures of both stitches moved to ``flow/scan_chain.tcl``, and the
placed DEF stayed byte for byte as before.

Run scan_order_1 built commit 1fe3899 from synthesis (``make final``). The
hook reported::

    scan order: 7309 core flops on 637 clock leaves, 221 ring flops
    scan order: chain 2 has 377 flops with the ring behind a lockup latch
    scan order: 636 hops between clock leaves

Result
------

============================ ============== ============
Figure                       hold_buffers_1 scan_order_1
============================ ============== ============
links between clock leaves   5,540          816
hold buffers after the tree  2,359          678
hold buffers at global route 1,106          824
hold buffers in the ECO      879            802
hold buffers on scan paths   3,121          409
all hold buffers             4,344          2,304
standard-cell area           8,264.8 um2    8,120.3 um2
worst setup slack, SS        +20.0 ps       +10.7 ps
worst hold slack, FF         +12.0 ps       +12.2 ps
============================ ============== ============

The slacks were read on the routed block with sign-off's extraction (the
parasitics view of ``make views``) in both modes. The own scan shift check
passed through all 20 chains, and the balance check gave 376 to 377 flops.

The scan buffers fell by seven eighths, but the functional buffers rose from
566 to 1,252, and the repairs at global route and in the ECO still added about
800 each for 55 endpoints. Their logs show the worst hold slack at the start
already above 0, so those buffers come from the 10 ps margin and the repair's
reserve, which hold_margin_1.rst takes on. The setup loss of 9.3 ps came with
a new placement of the repair cells. It is regained by the later runs
(padding_2 +20.9 ps).

Not checked
-----------

No whole sign-off run was made on this layout.
