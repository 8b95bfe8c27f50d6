Release 1.1
===========

Release 1.1 is commit b062893, tagged ``v1.1``. This run took a fresh clone of
that commit beside the locked limits, with ``build/`` a link to an empty
folder, and ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make views
views-check`` once each. The clone's working tree stayed equal to the commit
(``git status`` empty after the run). The layout took 3 minutes from
synthesis, sign-off 14 minutes and the own checks, views and their check 4 on
eight threads.

Result
------

Sign-off with the release bars gave ``SIGNOFF PASS`` with 29 checks passed,
the lock and the record among them: the 26 recorded figures of
``runs/signoff.csv`` (run signoff_7) were measured again and agreed. The own
checks printed ``own-checks: PASS``, and every load of ``make views-check``
passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    check_views: obstructions: 9 shapes on M1 M2 M3 M4 M5 M6 M7 M8 M9
    check_views: read operating_conditions PVT_0P63V_100C: process 1.0, 0.630 V, 100.0 C
    check_views: read operating_conditions PVT_0P77V_0C: process 1.0, 0.770 V, 0.0 C
    check_views: func setup slack at SS: 13.5 ps, sign-off 13.7 ps, difference -0.2 ps
    check_views: func hold slack at FF: 5.1 ps, sign-off 5.0 ps, difference +0.1 ps
    check_views: shift hold slack at FF: 4.9 ps, sign-off 5.0 ps, difference -0.0 ps

The DEF is byte for byte the one of run signoff_7, and every figure equals the
README's:

=============================== ======================= ======================
Figure                          README (signoff_7)      release_2
=============================== ======================= ======================
worst setup slack (SS)          +13.7 ps                +13.7 ps
worst hold slack (FF)           +5.0 ps                 +5.0 ps
static drop, VDD and VSS        1.50%, 1.28%            1.50%, 1.28%
placed cells                    54,346                  54,346
standard-cell area              7,904.5 um2             7,904.5 um2
utilisation                     56.2%                   56.2%
port skew                       8 ps                    8 ps
mutants caught                  29 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines and branches    99.0%, 97.2%            99.0%, 97.2%
full-load standard cells        24.803 mW               24.803 mW
idle and partial load           9.2%, 41.1%             9.2%, 41.1%
clock gating                    99.0%                   99.0%
SLVT cells                      0%                      0%
scan chains                     376 to 377 flops        376 to 377 flops
=============================== ======================= ======================

The views in ``build/grebe/views/`` are the GDS, the LEF, Liberty at SS and
FF, the netlist, the SPEF, the SDC of each mode and the power report. Each
Liberty view holds its corner's operating conditions as its default, and the
LEF's obstructions lie on routing and cut layers alone (runs/handoff_2.rst).

The tag ``v1.0`` was missing from the repository and was set again on commit
41563aa, the commit of release 1.0 (runs/release_1.rst).

Not checked
-----------

The DRC deck ran on 44 of the die's 216 windows. The items that
``runs/handoff_1.rst`` and ``runs/handoff_2.rst`` list as not checked were not
checked here either. The writer's warning that the timing views leave out
exceptions with ``-through`` or ``-to`` stands, as in release 1.0. Release 1.0
was not built again from its tag in this run. Its layout was rebuilt for the
ledger of hold_buffers_1.rst at commit 38fbaa4, whose flow and RTL are those
of ``v1.0``, and gave release 1.0's figures.
