Release 1.3
===========

Release 1.3 is commit eb05b35, tagged ``v1.3``. This run took a fresh clone of
that commit beside the locked limits, with ``build/`` a link to an empty
folder, and ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make views
views-check`` once each (26 minutes on eight threads: the layout from
synthesis, the whole sign-off, the own checks, the views and their check). The
clone's working tree stayed equal to the commit (``git status`` empty after
the run).

Result
------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    release signoff exit 0
    check_views: PASS          (five times: layout, Liberty at SS and FF, timing at SS and FF)
    release views exit 0

The rebuilt DEF and GDS are byte for byte those of run signoff_9:

::

    b83a1b7b89ec58521021e9ca086639688c1ab380e1244477851c240564ef19bf  grebe.def
    84ee15158f5066e2f15c9ec104fd5be5897095bf75752500fda52b32a68a16d7  grebe.gds

Every figure equals the README's and run signoff_9's: +11.4 ps setup at SS,
+6.2 ps hold at FF, 57,571 placed cells, 8,244.9 um2, 58.1% routed, 0 SLVT
cells, full load 26.849 mW with 39.1% partial and 6.3% idle, and the 26
recorded figures within their 2%. The hand-off views gave the sign-off run's
slacks within 0.4 ps (func setup at SS 11.1 against 11.4 ps).

Release 1.2's commit still passes the lock check once the lock's files are
copied into its checkout, as the README says: a clone of 7bf4cf8 gave
``LOCK FAIL`` before the copy and ``LOCK PASS`` after it. Its whole sign-off
was not run again.
