Hand-off views of the four-level block, signoff_12 layout
=========================================================

``make views views-check`` rebuilt the hand-off views from the layout of run
signoff_12 and loaded each as the top level would, with the slacks held to
that run's report. All five checks passed (53 seconds).

::

    check_views: signal pins 261 (west 131, east 67, north 22, south 41), netlist ports 261
    check_views: obstructions: 9 shapes on M1 M2 M3 M4 M5 M6 M7 M8 M9
    check_views: timing arcs 930 in 465 groups
    check_views: func setup slack at SS: 12.7 ps, sign-off 13.1 ps, difference -0.4 ps
    check_views: shift setup slack at SS: 4539.8 ps, sign-off 4539.9 ps, difference -0.1 ps
    check_views: func hold slack at FF: 5.6 ps, sign-off 5.6 ps, difference -0.0 ps
    check_views: shift hold slack at FF: 5.6 ps, sign-off 5.6 ps, difference -0.0 ps
    check_views: PASS

The derivative's views were not built: they are written at its release.
