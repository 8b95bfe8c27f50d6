Ring clock on the routed block, and the clock slew aims
=======================================================

Ring clock
----------

In shift mode ``clk`` and ``ring_clk`` come from one tester source and are
timed together, so the lockup hop and the handshake's crossings see the gap
between the two trees. The tree hook delays the short ``ring_clk`` tree with
buffers at its root until its mean register latency matches that of ``clk``
at SS, on placement estimates. On release 1.3's routed block (run signoff_9)
``ring_clk`` arrived 17.5 ps after ``clk`` at FF and 27.5 ps after it at SS,
and the ECO's shift-mode pass padded 80 crossings with hold buffers.

The estimates read the routed ``clk`` tree slow. The same arrivals on release
1.3's layout, at the tree step and on the finished block:

======================= ============ ============ ============
Mean register latency   placement    global route extracted
                        estimate     estimate     (final)
======================= ============ ============ ============
``clk``, SS             282.1 ps     291.5 ps     263.1 ps
``ring_clk``, SS        297.6 ps     300.4 ps     290.6 ps
``clk``, FF             165.9 ps     172.1 ps     153.3 ps
``ring_clk``, FF        174.4 ps     176.6 ps     170.8 ps
======================= ============ ============ ============

The global route estimate misses by more than the placement estimate, so a
match at global route would not have helped. Only the extracted block gives
the gap that sign-off sees.

Fix
~~~

The hold ECO now matches the two trees at FF, where shift-mode hold binds, on
its own extraction of the routed block, before it reads hold. It measures the
mean delay of one ring delay buffer, takes whole buffers off at the port (or
adds them there) by the gap, routes the changed nets, places the fillers again
and extracts. The tree hook still matches the trees on estimates, so that the
repairs before routing see no false gap.

The hook's ``set_dont_touch`` on its delay buffers had named instances that
the layout tool had numbered (``ring_clock_delay_0`` became
``ring_clock_delay_011739``), so it held nothing. The buffers are now found by
following the net from the port.

On the banded layout (runs/port_registers_1.rst)::

    clock tree: 7 buffers at the ring_clk root, mean latency 277.0 ps against 275.8 ps on clk at SS
    eco: ring_clk +12.2 ps from clk at FF, 7 delay buffers of 15.4 ps
    eco: ring_clk -1.7 ps from clk at FF with 6 delay buffers
    eco: hold slack before -0.6 ps
    ...
    eco: ring_clk -1.7 ps from clk at FF, 6 delay buffers of 15.6 ps
    eco: hold slack before -20.5 ps
    eco: hold slack after 6.3 ps

The routed trees of the finished block (``make clock-report``, run
signoff_10) now stand 1.7 ps apart at FF, and the hold buffers by path
(``make ledger``) are:

=========================== ================ ================
Hold buffers                signoff_9        signoff_10
                            tree, grt, ECO   tree, grt, ECO
=========================== ================ ================
ring crossing               1, 0, 80         0, 0, 0
west inputs                 265, 0, 2        265, 0, 0
functional, from an SRAM    34, 10, 0        0, 30, 0
input ``scan_in``           15, 4, 6         14, 3, 3
scan, across clock leaves   11, 7, 2         8, 2, 1
ring inputs                 10, 0, 3         18, 0, 0
other                       0, 0, 0          4, 1, 0
all                         336, 21, 93      309, 36, 4
=========================== ================ ================

======================= ============ ============
Register clock arrival  signoff_9    signoff_10
======================= ============ ============
``clk``, SS, mean       263.1 ps     250.3 ps
``ring_clk``, SS, mean  290.6 ps     251.6 ps
``clk``, FF, mean       153.3 ps     147.2 ps
``ring_clk``, FF, mean  170.8 ps     145.5 ps
======================= ============ ============

Clock slew aims
---------------

The tree builder is given 45 ps as the slew at the register clock pins
(``CTS_LEAF_SLEW_PS``). Its trial on release 1.1's placements
(runs/clock_tree_2.rst) gave about 50 ps at the 32 registers of a counter and
up to 68 ps at the clock inputs of the gates. On the grade's layouts the
register pins stay at the aim, and only the gates' inputs exceed it:

=========================== ============ ============ ============ ============
Largest clock slew at SS    1.3, tree    1.3, final   banded, tree banded,
                                                                   final
=========================== ============ ============ ============ ============
register clock pins         44.7 ps      45.5 ps      45.4 ps      45.5 ps
gate clock inputs           62.2 ps      55.6 ps      61.2 ps      56.8 ps
gate inputs over 45 ps      23 of 149    17 of 149    4 of 149     1 of 149
=========================== ============ ============ ============ ============

The tree figures are placement estimates and the final ones extracted. The
registers exceed 45 ps by 0.5 ps at most, after routing, on the lane's E3
registers. The builder aims only at register pins, and the gates hang on its
upper levels, whose nets run up to 110 um on release 1.3.

A gate's clock input needs less than a register's. In the gates' SS Liberty
(``ICGx2``), the output edge that the registers behind the gate see moves by
under 2 ps as the input slew goes from 40 to 80 ps. The gate's delay grows by
about 3.5 ps, which the builder balances, and the enable's setup by about
5 ps, of which 2 to 3 ps fall between 45 and 65 ps. The gate inputs therefore
get an aim of their own, 65 ps at SS (``CTS_GATE_SLEW_PS``), and the register
aim stays at 45 ps. The tree hook reports both after its repair::

    clock tree: clock slew at SS up to 45.4 ps at registers (aim 45 ps), 61.2 ps at gates (aim 65 ps)

The aim is reported, not enforced, and the builder is not given it.
