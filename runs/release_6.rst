Release 1.5
===========

Release 1.5 is commit e3e9c62, tagged ``v1.5``. This run took a fresh clone
of that commit beside the lock, with ``build/`` a link to an empty folder, and
ran ``make signoff SIGNOFF_ARGS=--release``, which builds and signs off the
four-level block and then the derivative, and then ``make VARIANT=grebe
views views-check`` and ``make VARIANT=grebe_stack6 views views-check``. It
took 49.7 minutes on eight threads: 47.0 for both layouts from synthesis,
both whole sign-off runs and the own checks, and 2.7 for the views and their
checks. The clone's working tree stayed equal to the commit (``git status``
empty after the run).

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
    check_views: PASS          (each build: names, layout, Liberty at SS and FF, timing at SS and FF)
    release views grebe exit 0
    release views grebe_stack6 exit 0

The rebuilt DEF and GDS of each build are byte for byte those of its
recorded run:

=================== ================================ ================================
File                four-level block (signoff_14)    derivative (stack6_signoff_4)
=================== ================================ ================================
DEF, md5            07142b076ffc427571ce180a9d4da7fb 62a78c01bf68a2211f588d1571291e08
GDS, md5            244f897ff9df15abc31777d81d472f60 3d30063d4ebfa488e0080da32f04c70f
=================== ================================ ================================

The 26 recorded figures of each build matched the record, and the own checks
gave the recorded runs' figures, so every figure of the README's targets
table equals this run's: +14.1 and +11.5 ps setup at
SS, +5.3 and +4.9 ps hold at FF, 56,530 and 57,583 placed cells, 57.8% and
57.5% routed, full load 26.143 and 25.370 mW with 38.9% and 41.6% partial
and 6.3% and 7.3% idle, 1.58% and 1.79% drop, and 74.4 and 57.1 ps of clock
skew over all registers. The hand-off views gave the sign-off runs' setup
slacks within 1.3 ps (the four-level block's func setup at SS, 12.8 against
14.1 ps) and their hold slacks within 0.3 ps (the derivative's, 4.6 against
4.9 ps).

Release 1.4's commit passes the lock check as it stands: a clone of 02355ed
gave ``LOCK PASS``. Its whole sign-off was not run again.

Continuous integration (``.ci/run`` with an empty ``HOME`` and an emptied
environment, in a clean clone of commit e3e9c62) passed in 20.3 minutes,
both builds' placement and floorplan checks among its steps. A second run,
in a clean clone of the record's commit f38a022, passed in 21.1 minutes.
Both are over the 20 minute aim, by 0.3 and 1.1 minutes, where release 1.4's
took 18.4; its steps are release 1.4's, and the difference was not traced.
