Release 1.6
===========

Release 1.6 is commit abc18de, tagged ``v1.6``. This run took a fresh clone
of that commit beside the lock, with ``build/`` a link to an empty folder,
and ran on eight threads, one step after the other:

#. ``make signoff SIGNOFF_ARGS=--release``, which builds and signs off both
   bases, release 1.5's layouts, with their own checks;
#. ``make signoff-change SIGNOFF_ARGS=--release``, which makes the patched
   copy of the tree, checks each rebuilt base against ``eco/base.sha256``,
   makes each build's ECO layout with held wires and signs it off in the
   copy with its own checks;
#. ``make VARIANT=grebe change-views`` and ``make VARIANT=grebe_stack6
   change-views``, the hand-off views of the ECO layouts and their checks.

It started at 15:17 and ended at 17:00 UTC on 2026-12-21, 102 minutes: 53
for the two bases, 47 for the two ECO layouts and 2 for the views. The
clone's working tree stayed equal to the commit (``git status`` empty after
the run).

Result
------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe_stack6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    release signoff exit 0
    change: all 40 locked case files regenerate byte for byte in the copy, which has 11 cases of the four-level block and 11 of the derivative
    eco_held: PASS: 21 nets changed, all of them touched, nothing changed above M4
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       15 of 15 items passed, 225 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe_1200_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own-checks: PASS
    eco_held: PASS: 22 nets changed, all of them touched, nothing changed above M4
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       15 of 15 items passed, 233 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe_stack6_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own-checks: PASS
    release signoff-change exit 0
    release change-views grebe exit 0
    release change-views grebe_stack6 exit 0

The ECO layouts are signed off in the patched copy of the tree, which has
no lock beside it, so their lock check is not applicable; the base runs of
the same clone compared the lock and passed it. Each ECO run compared its
26 figures with the record of runs/eco_2.rst (rows ``grebe_1200_eco`` and
``grebe_stack6_eco`` of ``runs/signoff.csv``) and matched.

Layouts
-------

The rebuilt bases are byte for byte release 1.5's (runs signoff_14 and
stack6_signoff_4, runs/release_6.rst), and the ECO layouts byte for byte
those of runs/eco_2.rst:

=================== ================================ ================================
File, md5           four-level block                 derivative
=================== ================================ ================================
base DEF            07142b076ffc427571ce180a9d4da7fb 62a78c01bf68a2211f588d1571291e08
base GDS            244f897ff9df15abc31777d81d472f60 3d30063d4ebfa488e0080da32f04c70f
ECO DEF             63aa17c1f5011fa2baf2dfcea93f0203 fe024e8ee599cb51559d948dae36cd3f
ECO GDS             fd803ff4f230af6dd7a19cc4e4bf63c6 986e4e71fb5b2c998f03d49dcfd65c71
=================== ================================ ================================

The ECO layouts' sha256 checksums are ``15a1ed89...0354875`` (DEF) and
``6a3a6533...6cdd78e5`` (GDS) for the four-level block, and
``f8df4fb5...b882ccf`` and ``1cdc6c2e...813a3b9`` for the derivative.

Figures against the README
--------------------------

Every figure that the README gives for the bases equals this run's: setup
+14.1 and +11.5 ps at SS, hold +5.3 and +4.9 ps at FF in both modes, static
drop 1.58% and 1.79%, wire length 302,949 and 335,140 um, full load 26.143
and 25.370 mW with 38.9% and 41.6% partial and 6.3% and 7.3% idle, and
scan chains of 376 to 377 and 379 to 380 flops. For the ECO layouts the
README's release 1.6 table also matches: 0 cells added, removed, moved or
resized, 21 and 22 rerouted nets (goals 21 and 22), frozen 15 of 15, setup
+14.1 and +11.0 ps, hold +5.3 and +4.9 ps functional and +0.8 and +1.9 ps
in shift mode, wire length 303,056 and 335,299 um, the same power and drop,
and chains of 376 to 378 and 379 to 381 flops (0.5%).

The views of the ECO layouts passed their checks. Their slacks against the
ECO sign-off runs':

=============================== ======================= =======================
Slack, view against sign-off    four-level block        derivative
=============================== ======================= =======================
setup at SS, functional         12.8 against 14.1 ps    10.9 against 11.0 ps
setup at SS, shift              4,517.1 against 4,517.0 4,524.7 against 4,524.6
hold at FF, functional          5.3 against 5.3 ps      4.9 against 4.9 ps
hold at FF, shift               0.4 against 0.8 ps      1.2 against 1.9 ps
=============================== ======================= =======================

The hold in shift mode at keep_page reads 0.4 and 1.2 ps on the views,
met, and the view check passed with these differences; on release 1.5 the
four-level block's functional setup also read 12.8 against 14.1 ps.

Release 1.5's commit passes the lock check as it stands: a clone of e3e9c62
gave ``LOCK PASS``. Its whole sign-off was not run again.

Continuous integration (``.ci/run`` in the emptied environment, in a clean
clone of commit d0e040a, which differs from the release commit only in
documents, records and a timing script that CI does not run) passed in 12.4 minutes (runs/ci_time_1.rst).
