Sign-off with the port registers banded and the ring clock matched
==================================================================

The four-level block was built by ``make final THREADS=4`` with the flow of
commit df5ce03, which adds to release 1.3's flow the scan stitch after global
placement and the port register bands (runs/port_registers_1.rst), the ring
clock match in the hold ECO and the clock slew aims (runs/clock_tree_3.rst).
``make signoff THREADS=3`` then ran the whole sign-off of
``signoff/grebe_1200.toml`` and the own checks.

Result
------

::

    SIGNOFF FAIL grebe_1200 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  record       25 of 26 items passed, 0 s
            fail wire_length_um: 2.9165e+05, recorded as 3.245e+05 (within 6.49e+03)
    own-checks: PASS

Every check of the design passed. The record check holds the figures to the
grade's row of ``runs/signoff.csv``, and the wire length is 10% under it,
because the port registers no longer reach across the core. The run was not
made with ``SIGNOFF_ARGS=--record``, so the row is release 1.3's. The lock
check found no lock beside the work tree it ran in and judged nothing.

================================== =================== ===================
Figure                             signoff_9 (1.3)     signoff_10
================================== =================== ===================
worst setup slack, SS              +11.4 ps            +10.2 ps
worst hold slack, FF               +6.2 ps             +5.1 ps
hold slack, shift mode, SS         +19.4 ps            +18.3 ps
port skew                          7.7 ps              9.9 ps
clock latency, skew (sign-off)     292 ps, 35.2 ps     250 ps, 32.6 ps
clock slew (sign-off)              30.7 ps             31.7 ps
placed cells                       57,571              56,944
clock tree cells                   557                 554
hold buffers                       450                 349
standard-cell area                 8,244.9 um2, 58.1%  8,167.2 um2, 57.7%
static drop                        1.58%               1.58%
clock power (sign-off)             5.306 mW            4.816 mW
full-load power, TT (own check)    26.849 mW           25.908 mW
wire length                        324,501 um          291,648 um
router violations, DRC             0, 0                0, 0
================================== =================== ===================

The clock tree holds 512 builder buffers on ``clk``, 28 on ``ring_clk``, 8
SRAM clock buffers and 6 ring delay buffers. The hold buffers split into 309
after the tree, 36 at global route and 4 in the ECO (2 in each mode), against
336, 21 and 93. The ring crossing takes none, against 81.

The own checks::

    scan_shift: PASS 20 of 20 chains shift their 7533 flops right, 0 of them spare (spare_*)
    power: PASS partial load 39.5% (limit 45%), idle 7.0% (limit 15%) of full load 25.908 mW
    clock_gating: PASS 7454 of 7533 functional flops (99.0%, at least 90%) behind clock gates
    vt_mix: PASS 0 of 56944 cells (0.0%, at most 35%) are SL, 1085 spare cells included
    utilisation: PASS 57.7% of the core with spare cells, 57.0% without
    scan_balance: PASS 20 chains of 376 to 377 flops, spread 0.3% (limit 5%)

Not checked
-----------

The hold slack at FF fell by 1.1 ps and the port skew rose by 2.2 ps, both
within their bars. Which endpoints moved was not studied. The hold margin
measurement (``make hold-margin``) was not repeated on this layout. The
six-level derivative was not built with this flow.
