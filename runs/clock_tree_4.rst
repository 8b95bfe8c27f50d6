Shift-mode hold and clock skew of both builds
=============================================

On the derivative's first pass (run stack6_signoff_2) the hold ECO's shift
pass padded 37 endpoints from a worst of -9.3 ps, and 70 from -37.5 ps on the
first run, and sign-off read 45.7 ps of clock skew at SS against 35.0 ps on
the four-level block (run signoff_12). Both were traced on those runs'
databases and mended in the flow of both builds.

Shift-mode hold
---------------

``make crossing-hold`` reads the hold slack of each launching and capturing
clock in shift mode, at FF, on the block that the ECO's shift pass takes in::

    stack6_signoff_2
    crossing hold: clk      to clk      worst    4.9 ps ..., 1 endpoints under 6.0 ps
    crossing hold: clk      to ring_clk worst  -10.5 ps at u_ring.g_stage[5].data[5]$_DFF_P_/SI from scan_in[5], 36 endpoints under 6.0 ps
    crossing hold: ring_clk to clk      worst   18.2 ps at u_regs.g_channel[1].u_request_sync.meta$_DFF_P_/D ...
    crossing hold: ring_clk to ring_clk worst    9.4 ps ...

Every endpoint under the margin was a crossing into the ring, of two kinds:

* The first flop of scan chain 5. The ring flops stood at the head of the
  chain, and ``scan_in`` is timed from the mean ``clk`` latency (142.3 ps at
  FF), while the first ring flop, behind the ring stage's gate, was clocked
  at 166.6 ps. The 26.8 ps from the port could not cover that. On the
  four-level block the same hop was its worst (-11.2 ps, chain 6).
* The handshake's crossings from the register unit's ``read_held`` into the
  ring node's ``read_value``, a direct QN-to-D hop of 43 ps. Shift mode times
  both clocks as one source, and there the register unit's read gate clocked
  ``read_held`` at 139.4 ps while the ring's read gate clocked ``read_value``
  at 167.9 ps. The ECO had matched the ring tree to ``clk`` on the mean
  latencies of all registers, which leaves this local gap of 28.5 ps.

Fix
~~~

* The ring flops now stand late in their chain: the chain's ``clk`` flops, a
  lockup latch on the ``clk`` leaf of the last of them, the ring flops, and
  one ``clk`` flop that ends the chain. The latch opens on the low phase of
  ``clk``, so the hop into the later ring clock holds by half a shift cycle,
  and ``scan_in`` now reaches a ``clk`` flop. The last ``clk`` flop keeps
  ``scan_out``, which the functional mode times on ``clk``, from being driven
  by a ring flop: with the ring flops last, sign-off's crossing check failed
  on that in both builds.
* The ECO's shift pass sets the ring root's delay from the crossings: it
  reads the hold slack of every endpoint from ``clk`` into ``ring_clk`` and
  back, and takes delay buffers off the root (or adds them) to leave the
  fewest crossing endpoints under the 6 ps margin, then the best worst slack.
  The functional pass, whose constraints do not time the crossings, leaves
  the root alone.

On the final layouts (runs signoff_13 and stack6_signoff_3)::

    signoff_13
    eco: ring_clk +3.3 ps from clk at FF, 6 delay buffers of 14.8 ps, crossings worst -10.6 ps into the ring and 24.2 ps out of it
    eco: 1 delay buffers off the ring root leave 5 crossing endpoints under 6.0 ps
    eco: ring_clk -11.0 ps from clk at FF with 5 delay buffers, crossings worst 4.4 ps into the ring and 10.8 ps out of it
    stack6_signoff_3
    eco: ring_clk +1.7 ps from clk at FF, 8 delay buffers of 14.5 ps, crossings worst -12.2 ps into the ring and 20.1 ps out of it
    eco: 2 delay buffers off the ring root leave 5 crossing endpoints under 6.0 ps
    eco: ring_clk -26.8 ps from clk at FF with 6 delay buffers, crossings worst 18.0 ps into the ring and -6.9 ps out of it

``scan_in`` now reaches its flops with +24.1 ps (four-level block) and
+17.7 ps (derivative) of hold slack.

=================================== ================ ================ ================ ================
Shift pass of the hold ECO          signoff_12       signoff_13       stack6_signoff_2 stack6_signoff_3
=================================== ================ ================ ================ ================
worst hold on entry (crossing-hold) -11.2 ps         -10.6 ps         -10.5 ps         -12.2 ps
endpoints under 6 ps on entry       3                65               37               68
worst hold after the ring match,    -16.7 ps         +4.4 ps          -9.3 ps          -6.9 ps
the ECO's own reading
hold buffers of the shift pass      4                5                37               4
=================================== ================ ================ ================ ================

Before the change the functional pass had already matched the mean
latencies, so the shift pass of runs signoff_12 and stack6_signoff_2 took in
a block whose ring root was set; the 65 and 68 endpoints on entry of the new
runs are those of a root that no pass has set yet.

Clock skew
----------

Sign-off's ``clock_skew_ns`` is, for each mode, corner and clock, the spread
of the clock latency over every register clock pin at its active edge,
midway between early and late, SRAM pins and clock gates left out, and the
figure is the largest of these. On runs signoff_12 and stack6_signoff_2 the
``clk`` registers spread over 16.7 and 26.4 ps at SS, and ``ring_clk`` set the
figure at 35.0 and 45.7 ps. The scan lockup latch, the one register active on
a falling edge, stood on a ``ring_clk`` leaf, and its falling edge arrived
41.0 ps after the rising edge at SS on the derivative, 30.1 ps of it from the
seven ``BUFx4`` ring delay buffers, whose falling edge lags the rising one by
about 4.5 ps each. The ring registers' rising edges spread over 5.1 ps. The
lag cost no timing: the latch passes its bit half a shift cycle before the
next ``clk`` flop captures it.

With the lockup latch now on ``clk``, ``ring_clk`` spreads over 4.3 ps
(four-level block) and 3.7 ps (derivative) at SS on the routed blocks, and
``clk`` sets the figure. ``make clock-report`` names the earliest and latest
``clk`` registers at SS::

    signoff_13        earliest g_lane[0].u_lane.g_control[7].op[1] (238.3 ps), latest g_lane[1].u_lane.back_recip_e4[6] (268.3 ps)
    stack6_signoff_3  earliest u_regs.g_channel[1].u_request_sync.q (264.9 ps), latest g_lane[1].u_lane.g_channel[2].result_e8[7] (297.3 ps)

The earliest registers sit on ungated leaves or one gate from the root, the
latest on gated branches with two buffer levels behind their gate in the
middle of the wider rows. The tree builder is held to 30 ps of skew
(``CTS_SKEW_LIMIT_PS``), and both trees now use most of it, where the layouts
of signoff_12 and stack6_signoff_2 used 16.7 and 26.4 ps: the spread of a
built tree moves within that limit from one placement to the next. The
derivative's clock gates and SRAM clock wires add about 5 ps of its spread
(the SRAM buffers hang on the trunk by wires of up to 105 um after the tree
is balanced without them; with them unhooked in a trial session the spread at
the tree step fell from 23.6 to 18.5 ps). A buffer beside each tap to drive
that wire made the registers earlier, and lane 1's level 0 SRAM then led its
flops by only 47.8 ps at FF, under the 50 ps floor, so that change was
dropped.

The spread stays within the builder's limit. Its cost in hold buffers was
not separated from the placement's: the four-level block took 502 against
443 on signoff_12, the functional ECO pass padding 113 endpoints, 93 of them
on the west inputs (runs/hold_margin_5.rst), where that of signoff_12 padded
6; the derivative took 473 against 512. Setup stays met with +10.2 and
+13.3 ps. The spread also moves the register that the port budgets count
from, which the flow now reads on the slow corner alone for setup (the setup
pass of the ECO).

=================================== ================ ================ ================ ================
Figure                              signoff_12       signoff_13       stack6_signoff_2 stack6_signoff_3
=================================== ================ ================ ================ ================
sign-off clock skew, SS             35.0 ps          27.8 ps          45.7 ps          32.6 ps
``clk`` spread at SS (clock report) 15.8 ps          30.1 ps          26.1 ps          32.4 ps
``ring_clk`` spread at SS           35.0 ps          4.3 ps           45.7 ps          3.7 ps
ring delay buffers at the end       7                5                7                6
hold buffers (tree, grt, ECO        443 (422, 11,    502 (374, 10,    512 (401, 47,    473 (454, 14,
functional, ECO shift)              6, 4)            113, 5)          27, 37)          1, 4)
=================================== ================ ================ ================ ================

Not checked
-----------

A lower skew limit for the tree builder was not tried. The falling edge of
the ``ring_clk`` lockup latch was measured on the databases of runs
signoff_12 and stack6_signoff_2 only, and the SRAM wire trial was made at the
tree step of the derivative's first pass.
