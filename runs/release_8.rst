Release 1.7
===========

Release 1.7 is commit fc2c1e1, tagged ``v1.7``. This run took a fresh clone
of that commit beside the lock, with ``build/`` a link to an empty folder,
and ran the two builds side by side, each on eight threads:

#. ``make VARIANT=grebe signoff-variant SIGNOFF_ARGS=--release``, which lays
   the four-level block out from synthesis and signs it off with its own
   checks, then ``make VARIANT=grebe views-check``, its hand-off views and
   their check;
#. the same for ``VARIANT=grebe_stack6``.

It started at 02:10 and ended at 03:00 UTC on 2026-12-22, 50 minutes: both
layouts were built by 02:18, the four-level block's sign-off and views ended
at 02:52 and the derivative's at 03:00. The clone's working tree stayed equal
to the commit (``git status`` empty after the run).

Result
------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    check_views: PASS (5 of 5 parts)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe_stack6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    check_views: PASS (5 of 5 parts)

Each run compared its 26 figures with the record of runs signoff_15 and
stack6_signoff_5 (``runs/signoff.csv``) and matched.

Layouts
-------

The layouts are byte for byte those of runs signoff_15 and
stack6_signoff_5:

=================== ================================ ================================
Build               DEF md5                          GDS md5
=================== ================================ ================================
four-level block    ff1325665c0209f8045e70dc3561cf75 cce40c744db7706ea84bc033d2aff98c
derivative          e8dcfda482e8988bc5a03541105ac820 afdb642ca7241919949af7c7a3b72a14
=================== ================================ ================================

The views' slacks against sign-off's, from the derivative's check (the
four-level block's differ by at most 0.2 ps)::

    check_views: func setup slack at SS: 12.3 ps, sign-off 12.8 ps, difference -0.5 ps
    check_views: shift setup slack at SS: 4528.9 ps, sign-off 4529.0 ps, difference -0.1 ps
    check_views: func hold slack at FF: 5.6 ps, sign-off 5.5 ps, difference +0.0 ps
    check_views: shift hold slack at FF: 5.6 ps, sign-off 5.5 ps, difference +0.0 ps

Not checked
-----------

The two builds ran at once, so each layout step shared the machine's 15
cores with the other; the layouts still match the records. CI's time on
this commit's tree is that of commit 163cea0 (runs/ci_time_1.rst), which
differs from it in documents and run records only.
