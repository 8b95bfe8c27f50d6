Release 1.4
===========

Release 1.4 is commit 02355ed, tagged ``v1.4``. This run took a fresh clone
of that commit beside the lock, with ``build/`` a link to an empty folder, and
ran ``make signoff SIGNOFF_ARGS=--release``, which builds and signs off the
four-level block and then the derivative, and then ``make VARIANT=grebe
views views-check`` and ``make VARIANT=grebe_stack6 views views-check``. It
took 52.5 minutes on eight threads: 50.1 for both layouts from synthesis,
both whole sign-off runs and the own checks, and 2.5 for the views and their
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

The derivative's goals include its die area (21,761.52 um2 against at most
21,761.6 um2), and its lock check compares the ten locked cases of
``tests/cases/stack6`` with the rest of the lock. The rebuilt DEF and GDS of
each build are byte for byte those of its recorded run:

=================== ================================ ================================
File                four-level block (signoff_13)    derivative (stack6_signoff_3)
=================== ================================ ================================
DEF, md5            a8e63f42378feef41803c34724e5ad30 0f4cbf2f4e7e74feb0b985a6afd1e581
GDS, md5            921123be3431f12b3035de9141b9c776 dc81ce906e4ef10b33d3de1ad726a044
=================== ================================ ================================

The 26 recorded figures of each build matched the record, so every figure of
the README's targets table equals this run's: +10.2 and +13.3 ps setup at
SS, +5.5 and +4.1 ps hold at FF, 57,138 and 57,872 placed cells, 58.0% and
57.6% routed, 0 SLVT cells, full load 26.569 and 25.640 mW with 39.6% and
41.9% partial and 7.3% and 7.7% idle, 1.58% and 1.68% drop, and 27.8 and
32.6 ps of clock skew. The hand-off views gave the sign-off runs' slacks
within 3.9 ps (the four-level block's func setup at SS, 6.3 against
10.2 ps) and their hold slacks within 0.1 ps.

The views ship as ``grebe`` (build/grebe/views) and ``grebe_stack6``
(build/grebe_stack6/views), and the name check passed on both.

Release 1.3's commit still passes the lock check once the lock's files are
copied into its checkout: a clone of eb05b35 gave ``LOCK FAIL`` before the
copy and ``LOCK PASS`` after it. Its whole sign-off was not run again.

Continuous integration (``.ci/run`` with an empty ``HOME``, in a clean clone
of commit f91f60f, whose code and flow are those of the release) passed in
18.4 minutes, both builds' placement and floorplan checks among its steps.
