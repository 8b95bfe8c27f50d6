Six-level derivative, first pass run again
==========================================

The first pass (runs/stack6_signoff_1.rst) left a flop in a pin channel out
of reach of the spare flops, which fails the floorplan check that CI runs. The
flow of commit af85acb moves such flops to the channel's mouth after global
placement (one flop here, lane 0's ``mix_e16[1][3]``), and the pass was run
again from the same RTL (bdc69b7) and pinned outline: ``make final
VARIANT=grebe_stack6`` on eight threads, then ``make signoff-variant
VARIANT=grebe_stack6``, the whole sign-off of ``signoff/grebe_stack6.toml`` in
both modes beside the lock and the own checks.

Result
------

::

    SIGNOFF FAIL grebe_stack6 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for grebe_stack6: run once with --record, and commit it
    own-checks: PASS

As in the first pass, every check of the design passed, and the record check
fails because the derivative's figures are not recorded before its sign-off.
The floorplan check now passes: every functional flop is within 17.0 um of a
spare flop, and the port registers stand a median 12.4 um and at most 36.8 um
from their pins. The DEF's md5 is 3e59454c5bbd002527436a9bcbb33d1a and the
GDS's 53a667cd78cd85be119ced195345b1b7.

=================================== =================== ===================
Figure                              stack6_signoff_1    stack6_signoff_2
=================================== =================== ===================
worst setup slack, SS               +12.8 ps            +13.6 ps
                                                        (nonseparable, S2
                                                        to S3)
worst hold slack, FF (both modes)   +3.3 ps             +4.9 ps
port skew                           11.2 ps             13.2 ps
clock latency, skew, slew           321, 51.6, 31.3 ps  277, 45.7, 30.5 ps
placed cells (spares)               57,755 (1,190)      57,854 (1,190)
clock tree cells                    554                 536
hold buffers (tree, grt, ECO func,  589 (455, 63, 1,    512 (401, 47, 27,
ECO shift)                          70)                 37)
standard-cell area, utilisation     8,293.3 um2, 57.5%  8,351.8 um2, 57.7%
static drop                         1.77%               1.70% (11.9 mV)
clock power (sign-off)              5.369 mW            5.292 mW
full load, partial, idle (own)      25.514 mW, 41.7%,   25.666 mW, 41.5%,
                                    7.4%                7.2%
Vt shares SLVT, LVT, RVT            0.0 (2 cells),      0.0 (5 cells),
                                    29.8, 70.2%         29.5, 70.5%
wire length                         331,680 um          334,670 um
router violations, DRC              0, 0                0, 0
floorplan check                     fails (20.5 um)     passes (17.0 um)
=================================== =================== ===================

The clock tree holds 517 builder buffers, 12 SRAM clock buffers and 7 ring
delay buffers. The ECO found ``ring_clk`` 11.4 ps after ``clk`` at FF with
eight delay buffers of 14.8 ps, took one off, and the shift-mode pass then
padded 37 endpoints from a worst of -9.3 ps. At the tree step the register
clock pins read up to 47.0 ps of slew at SS against the builder's target of
45 ps, and the gate clock inputs 55.6 ps against 65 ps; sign-off reads 30.5 ps
at TT.

``make timing-paths`` and ``make budget-map`` on the run's layout and SS
parasitics, so with the routed tree:

=================================================== ==========
Path group                                          worst slack
=================================================== ==========
products (lane 1, E6 to E7)                         +13.8 ps
table lookups into E4                               +15.5 ps
into the register unit                              +16.2 ps
into clock-gate enables (flatten's read pointer     +16.4 ps
into lane 1's write gate)
hazard compare into the held ``s_axis_tready``      +26.6 ps
west to east into the flatten (read pointer to      +35.0 ps
address)
into an SRAM (flatten's read pointer to lane 0,     +36.3 ps
level 0, ``raddr_in[6]``)
``m_axis_tready`` into the flatten                  +38.4 ps
east output                                         +117.7 ps
out of an SRAM (stack reads into E3)                +258.9 ps
=================================================== ==========

Not checked
-----------

The hold margin measurement, the ledger and the hand-off views were not run on
this layout. The cause of the shift-mode hold buffers was not traced.
