Operating conditions and obstructions of the hand-off views
===========================================================

The first check of the hand-off views (``runs/handoff_1.rst``) passed but left
two weaknesses in them. The Liberty views stated their corner only by
``nom_process``, ``nom_voltage`` and ``nom_temperature``, with no
``operating_conditions`` group, so a top-level tool that selects conditions by
name found none. The LEF obstructed the implant layers ``LVTN``, ``LVTP``,
``RVTN`` and ``RVTP`` over the whole outline as well as M1 to M9.

Cause and fix
-------------

The timing model writer puts the nominal values of the first library it
loads into the view and writes no ``operating_conditions`` group, and it has
no option for one. ``flow/timing_view.tcl`` now reads the
``default_operating_conditions`` of the first kit library of the corner and
its group, and adds that group and the default after the nominal values. It
stops if the group's values differ from the nominal values in the view. The
SS view gets ``PVT_0P63V_100C`` (process 1, 0.63 V, 100 C) and the FF view
``PVT_0P77V_0C`` (process 1, 0.77 V, 0 C), as in the kit's Liberty files of
those corners.

The abstract LEF writer obstructs every layer that the placed cells draw, and
the kit's cell LEF files draw the implant layers. None of the writer's options
leaves a layer out (the options tried are listed in the tool notes), so
``flow/layout_view.tcl`` drops each obstruction whose layer is neither a
routing nor a cut layer in the technology LEF. Apart from these lines the
views are unchanged: the LEF lost the eight lines of the four implant
obstructions, and each Liberty view gained the seven lines of the group.

``scripts/check_views.tcl`` now also fails in these cases:

* a Liberty view without a group of the name that the kit's library of its
  corner gives as ``default_operating_conditions``,
* a group of that name whose process, voltage or temperature, as the timing
  tool reads them, differ from the kit's,
* a view whose ``default_operating_conditions`` is missing or names another
  group,
* a LEF obstruction on a layer that is not a routing or cut layer.

Results
-------

The views were built with ``make views`` from the released layout and
checked with ``make views-check``. The timing loads were compared with a
sign-off run of the slack check alone on the same layout (``signoff run
signoff/grebe.toml --only slack -j 4``, 4 minutes 43 seconds), which gave
the figures of signoff_6 (setup +20.1 ps, hold +12.0 ps). The slacks of the
release views are those of the first check.

================== ================================= =================================
Item               Release 1.0 views                 These views
================== ================================= =================================
SS Liberty         nominal values only               ``PVT_0P63V_100C``, the default
FF Liberty         nominal values only               ``PVT_0P77V_0C``, the default
LEF obstructions   13 shapes, M1 to M9 and the four  9 shapes, M1 to M9
                   implant layers
func setup, SS     +20.0 ps                          +20.0 ps
shift setup, SS    +4,532.4 ps                       +4,532.4 ps
func hold, FF      +11.7 ps                          +11.7 ps
shift hold, FF     +11.7 ps                          +11.7 ps
================== ================================= =================================

Before the change, the check printed these lines for the release views and
passed::

    check_views: obstructions: 13 shapes on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP
    check_views: stated: process 1.0, 0.63 V, 100.0 C, operating_conditions groups: none
    check_views: stated: process 1.0, 0.77 V, 0.0 C, operating_conditions groups: none

On the new views every load passed, and no session log held a warning or an
error::

    check_views: obstructions: 9 shapes on M1 M2 M3 M4 M5 M6 M7 M8 M9
    check_views: stated: process 1.0, 0.63 V, 100.0 C, operating_conditions groups: PVT_0P63V_100C, default: PVT_0P63V_100C
    check_views: read operating_conditions PVT_0P63V_100C: process 1.0, 0.630 V, 100.0 C
    check_views: stated: process 1.0, 0.77 V, 0.0 C, operating_conditions groups: PVT_0P77V_0C, default: PVT_0P77V_0C
    check_views: read operating_conditions PVT_0P77V_0C: process 1.0, 0.770 V, 0.0 C
    check_views: func setup slack at SS: 20.0 ps, sign-off 20.1 ps, difference -0.1 ps
    check_views: func hold slack at FF: 11.7 ps, sign-off 12.0 ps, difference -0.3 ps

The new LEF was also read in the open OpenROAD release over the kit's LEF
files, and both Liberty views in OpenSTA, without a warning. OpenSTA found
each view's default conditions with the kit's values.

Not checked
-----------

* No top-level tool other than these selected the conditions by name.
* One of the kit's ten FF cell libraries (``SIMPLE``, RVT) names its group
  ``FF_0.77_0`` with the same values. The FF view holds only
  ``PVT_0P77V_0C``, which the other nine use.
* The timing loads were compared with the slack check of sign-off alone, not
  with a whole sign-off run. The GDS and the power report were rebuilt but
  not loaded, as in the first check.
* What the first check left out is still left out.
