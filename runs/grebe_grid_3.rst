Static drop of both builds by the layout tool's own solver
==========================================================

Sign-off solves the drop with the open OpenROAD release's solver, which puts
each SRAM's current at the macro's centre, and counts each SRAM at about
10.6 mW (the kit's Liberty power plus the locked limits' ``macro_mw``). The
layout tool's own solver spreads a macro's current over its rails. On release
1.0 it read 3.7% at 10.05 mW a macro and 1.5% at the specification's 4 mW
(runs/grebe_grid_2.rst), and it was not read again since. Both builds'
release layouts were read at 4 mW a macro with ``make grid-study``, which
rebuilds the grid on a sign-off run's layout with the cells' power of that
run and sign-off's feed points: once with the layout tool's solver on the
flow's final database (``GRID_SOLVER='$(LAYOUT)'``,
``GRID_LAYOUT=build/VARIANT/final/grebe.odb``), once with sign-off's solver.

Results
-------

::

    grebe, layout tool's solver, 4 mW
    VDD sram: worst drop 10.27 mV (1.47% of 0.70 V) at {u_stack.g_lane[0].g_level[1].u_sram.u_macro}, 98.3200 91.3440 um
    VSS cell: worst drop 11.35 mV (1.62% of 0.70 V) at sram_clock_18778, 89.7480 106.3800 um
    grebe_stack6, layout tool's solver, 4 mW
    VDD cell: worst drop 14.78 mV (2.11% of 0.70 V) at sram_clock_18937, 100.0620 112.5900 um
    VSS cell: worst drop 10.42 mV (1.49% of 0.70 V) at sram_clock_98951, 71.2800 34.0200 um

============================================ ============ ================
Worst static drop                            signoff_13   stack6_signoff_3
============================================ ============ ================
sign-off, about 10.6 mW a macro              1.58%        1.68%
sign-off's solver, 4 mW a macro, VDD / VSS   0.88 / 1.43% 1.68 / 1.27%
layout tool's solver, 4 mW a macro,          1.47 / 1.62% 2.11 / 1.49%
VDD / VSS
============================================ ============ ================

Every reading meets the 2.5% limit. At 4 mW the worst point of either solver
is a standard cell, not an SRAM, on both builds: an SRAM clock buffer by the
north row of SRAMs. On the derivative that buffer stands at y = 112.6 um,
4.3 um above the top feed row (y = 108.32 um), and both solvers find the
same spot. The layout tool's solver, which spreads the SRAMs' current over
their rails, reads 0.2 to 0.6 points more than sign-off's.

Not checked
-----------

The layout tool's solver was not run at sign-off's 10.6 mW a macro.
