Sign-off of the four-level block for release 1.7, recorded
==========================================================

Release 1.7's RTL carries STATUS.error_stopped and the five mends of
runs/mends_1.rst. ``make VARIANT=grebe final`` laid the block out anew from
synthesis on eight threads with release 1.5's flow, and ``make
signoff-variant VARIANT=grebe THREADS=7 SIGNOFF_ARGS=--record`` ran the
whole sign-off of ``signoff/grebe_1200.toml`` beside the lock and the own
checks, on the files of commit 163cea0, and wrote the run's figures to the
grade's rows of ``runs/signoff.csv``. Sign-off took 31 minutes, the own
checks 5 more.

Result
------

::

    SIGNOFF PASS grebe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS

The DEF's md5 is ff1325665c0209f8045e70dc3561cf75 and the GDS's
cce40c744db7706ea84bc033d2aff98c.

=================================== =================== ===================
Figure                              signoff_14 (1.5)    signoff_15 (1.7)
=================================== =================== ===================
worst setup slack, SS               +14.1 ps            +11.0 ps
total negative slack                0                   0
worst hold slack, FF                +5.3 ps             +5.0 ps (both modes)
port skew                           9.3 ps              12.6 ps
clock latency, skew, slew           266, 74.4, 39.3 ps  271, 93.3, 36.3 ps
clock power (sign-off)              4.806 mW            4.891 mW
logic cells, placed cells (spares)  50,594, 56,530      50,488, 56,758
                                    (1,085)             (1,085)
standard-cell area, utilisation     8,186.9 um2, 57.8%  8,175.7 um2, 57.7%
static drop                         1.58%               1.58%
full load, partial, idle (own)      26.143 mW, 38.9%,   26.069 mW, 39.5%,
                                    6.3%                7.1%
Vt shares SLVT, LVT, RVT            0.0 (11 cells),     0.0 (9 cells),
                                    29.2, 70.8%         30.8, 69.2%
coverage, lines and branches        98.9%, 97.0%        98.9%, 97.0%
mutants, all and control            29 of 30, 20 of 20  29 of 30, 20 of 20
wire length                         302,949 um          296,896 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

The worst setup path runs from the flatten's ``offered`` register into bit
30 of the OUT_STALLS counter. The worst hold path at FF, in both modes, is
the west input's half-word register into lane 1's pixel register. The
surviving mutant is the one of release 1.5, the reset term of the stack
sequencer's clock gate, which the stack controller's unit test catches.
Lines from the sign-off report:

::

    setup/func/SS | 0.01096 ns (at least 0), u_flatten.offered$_SDFF_PP0_/QN to u_regs.g_counter[6].value[30]$_SDFF_PP0_/D
    hold/func/FF | 0.005027 ns (at least 0), u_front.g_e0[1].half[9]$_DFF_P_/QN to u_stack.g_lane[1].pixel[9]$_DFFE_PP_/D
    port_skew/func/SS/clk | 0.012611 ns (at most 0.04165), ...; 0 of 110 port registers over
    drop/VDD | 1.5773 % (at most 2.5), 11 mV at u_stack.g_lane[0].g_level[1].u_sram.u_macro (98.32, 91.344)

Not checked
-----------

The hold margin between the flow's extraction and sign-off's, the cell
ledger and the clock tree's cell count were not run on this layout. The
hand-off views are built and checked in the release run
(runs/release_8.rst).
