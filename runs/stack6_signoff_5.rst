Sign-off of the six-level derivative for release 1.7, recorded
===============================================================

The derivative is built from the same RTL and flow as the four-level block
(runs/signoff_15.rst). ``make VARIANT=grebe_stack6 final`` laid it out anew
from synthesis on eight threads, and ``make signoff-variant
VARIANT=grebe_stack6 THREADS=7 SIGNOFF_ARGS=--record`` ran the whole
sign-off of ``signoff/grebe_stack6.toml`` beside the lock and the own
checks, on the files of commit 163cea0, and wrote the run's figures to the
derivative's rows of ``runs/signoff.csv``. Sign-off took 33 minutes, the own
checks 5 more.

Result
------

::

    SIGNOFF PASS grebe_stack6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: PASS

The DEF's md5 is e8dcfda482e8988bc5a03541105ac820 and the GDS's
afdb642ca7241919949af7c7a3b72a14.

=================================== =================== ===================
Figure                              stack6_signoff_4    stack6_signoff_5
                                    (1.5)               (1.7)
=================================== =================== ===================
worst setup slack, SS               +11.5 ps            +12.8 ps
total negative slack                0                   0
worst hold slack, FF                +4.9 ps             +5.5 ps (both modes)
port skew                           6.2 ps              14.5 ps
clock latency, skew, slew           294, 57.1, 37.3 ps  252, 62.6, 39.3 ps
clock power (sign-off)              5.168 mW            5.177 mW
logic cells, placed cells (spares)  50,993, 57,583      50,855, 57,187
                                    (1,190)             (1,190)
standard-cell area, utilisation     8,311.1 um2, 57.5%  8,252.1 um2, 57.3%
static drop                         1.79%               1.68%
full load, partial, idle (own)      25.370 mW, 41.6%,   25.401 mW, 41.7%,
                                    7.3%                7.4%
Vt shares SLVT, LVT, RVT            0.0 (0 cells),      0.0 (2 cells),
                                    28.5, 71.5%         30.0, 70.0%
coverage, lines and branches        99.0%, 97.3%        99.1%, 97.3%
mutants, all and control            29 of 30, 20 of 20  29 of 30, 20 of 20
wire length                         335,140 um          330,816 um
router violations, DRC              0, 0                0, 0
=================================== =================== ===================

The worst setup path is SoftLight's stage from E7 to E8 in lane 1, whose
dark-branch table release 1.7 changes. The worst hold path at FF, in both
modes, runs from ``u_regs.keep_page`` into the scan input of a lane 0 delay
line register. Lines from the sign-off report:

::

    setup/func/SS | 0.012824 ns (at least 0), g_lane[1].u_lane.g_channel[0].soft_x_e7[5]$_DFF_P_/QN to g_lane[1].u_lane.g_channel[0].soft_second_e8[7]$_DFF_P_/D
    hold/func/FF | 0.00554 ns (at least 0), u_regs.keep_page$_SDFFE_PP0P_/QN to g_lane[0].u_lane.g_word_line[10].delayed[3]$_DFF_P_/SI
    drop/VDD | 1.6814 % (at most 2.5), 11.8 mV at sram_clock_110553 (100.062, 112.59)

Not checked
-----------

The hold margin, the cell ledger and the clock tree's cell count were not
run on this layout. The hand-off views are built and checked in the release
run (runs/release_8.rst).
