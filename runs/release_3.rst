Release 1.2
===========

Release 1.2 is commit 7bf4cf8, tagged ``v1.2``. This run took a fresh clone of
that commit beside the locked limits, with ``build/`` a link to an empty
folder, and ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make views
views-check`` once each (43 minutes on eight threads, the layout, the ECO, both
sign-off runs, both sets of own checks, the views and their check). The
clone's working tree stayed equal to the commit (``git status`` empty after
the run).

Result
------

The base, rebuilt from synthesis, matched the frozen checksums before the ECO
stage went on::

    grebe.def: OK
    grebe.gds: OK

Both configurations gave ``SIGNOFF PASS`` with the release bars, each with its
26 recorded figures of ``runs/signoff.csv`` measured again and in agreement,
and both sets of own checks printed ``own-checks: PASS``. Every load of
``make views-check`` passed on the views of the ECO layout::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    PASS  frozen       5 of 5 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 870 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grebe-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own-checks: PASS
    check_views: func setup slack at SS: 13.7 ps, sign-off 14.0 ps, difference -0.4 ps
    check_views: func hold slack at FF: 4.2 ps, sign-off 4.2 ps, difference -0.0 ps
    check_views: shift hold slack at FF: 4.2 ps, sign-off 4.2 ps, difference -0.0 ps

The ECO configuration's lock check reads N/A, because the patched copy in
``build/grebe/change/tree`` has no lock beside it; the base configuration
compared the lock. The ECO layout's DEF is byte for byte that of run eco_1,
and every figure equals the README's:

=============================== ========================= =========================
Figure                          README (signoff_8, eco_1) release_3
=============================== ========================= =========================
base DEF and GDS checksums      eco/base.sha256           equal
worst setup slack (SS)          +14.0 ps, +14.0 ps        +14.0 ps, +14.0 ps
worst hold slack (FF)           +4.2 ps, +4.2 ps          +4.2 ps, +4.2 ps
placed cells, spare cells       55,866, 1,085             55,866, 1,085
standard-cell area              8,099.8 um2               8,099.8 um2
utilisation                     57.3%                     57.3%
full-load standard cells        25.965 mW, 25.966 mW      25.965 mW, 25.966 mW
idle and partial load           9.2%, 40.9%               9.2%, 40.9%
clock gating (ECO layout)       7,454 of 7,533            7,454 of 7,533
scan chains (ECO layout)        376 to 379 flops          376 to 379 flops
cells added, moved, resized     0                         0
nets rerouted                   83                        83
=============================== ========================= =========================

The views in ``build/grebe/views/`` are those of the ECO layout: the GDS, the
LEF, Liberty at SS and FF, the netlist, the SPEF, the SDC of each mode and the
power report.
