Hand-off views under each build's own name
==========================================

Both builds keep the RTL module ``grebe``, and the derivative's views carried
that name as well. Its LEF macro, Liberty cell and GDS top cell were ``grebe``
with an outline of 186.57 x 116.64 um, against the four-level block's
176.256 x 110.16 um, so a library or GDS that takes both builds keeps only one
of them. Built with the flow of commit 0b093bb, the derivative's views showed
this when they were read beside the four-level block's:

* read into one KLayout layout, the two GDS files gave one top cell ``grebe``
  of 186.57 x 116.64 um, the two layouts drawn over each other,
* in OpenROAD the second LEF was dropped (``ODB-0229 library (grebe) already
  exists``), and the second SS Liberty was refused (``STA-1140 library
  grebe_ss already exists``).

Fix
---

``make views`` names every view after its build, so the derivative's views
are ``build/grebe_stack6/views/grebe_stack6.*`` and the four-level block's
stay ``build/grebe/views/grebe.*``. The timing model writer takes the cell and
library names (``grebe_stack6``, ``grebe_stack6_ss`` and ``grebe_stack6_ff``).
``flow/layout_view.tcl`` renames the LEF's MACRO, FOREIGN and END lines,
``flow/sdc_view.tcl`` the SDC's ``current_design``, and
``scripts/view_rename.py`` the GDS top cell's name record, the netlist's
module line and the SPEF's ``*DESIGN`` line. Every other byte is copied, so
the SRAM and standard cells keep their names. Each step stops unless it finds
exactly one line or cell of the layout's top. The timing and SDC views are
written from the layout's database and read the extraction in
``build/VARIANT/extract/``, which keeps the name ``grebe``.

``make views-check`` first runs ``scripts/check_view_names.py``, which fails
unless the top of every view carries the build's name, and compares the GDS
view shape for shape with the layout's GDS. The loading checks then read the
views by that name, so that the netlist is linked as ``grebe_stack6`` and its
parasitics and constraints must name the same design.

Results
-------

The derivative's views were built from the layout of run stack6_signoff_2 and
held to a whole sign-off run of ``signoff/grebe_stack6.toml`` on that layout
(``-j 4``, 23 minutes), whose slacks equal those of stack6_signoff_2 in every
mode and corner. Every check passed::

    check_view_names: grebe_stack6.lef: macro grebe_stack6
    check_view_names: grebe_stack6_ss.lib: cell grebe_stack6
    check_view_names: grebe_stack6.v: top module grebe_stack6
    check_view_names: grebe_stack6.spef: design grebe_stack6
    check_view_names: grebe_stack6_func.sdc: current_design grebe_stack6
    check_view_names: grebe_stack6.gds: 252 cells, the layout of build/grebe_stack6/final/grebe.gds with its top grebe named grebe_stack6
    check_views: macro grebe_stack6 186.570 x 116.640 um, 21761.5 um2, aspect 1.600, class BLOCK
    check_views: func setup slack at SS: 12.8 ps, sign-off 13.6 ps, difference -0.8 ps
    check_views: shift setup slack at SS: 4499.0 ps, sign-off 4498.8 ps, difference +0.2 ps
    check_views: func hold slack at FF: 5.0 ps, sign-off 4.9 ps, difference +0.1 ps
    check_views: shift hold slack at FF: 5.0 ps, sign-off 4.9 ps, difference +0.1 ps

Against the same views written under the name ``grebe``, each renamed view
differs only in the lines that name the top (and the SPEF in its date line),
and the slacks did not move:

=================== =========================== ===========================
Item                Derivative views as grebe   Derivative views as
                                                grebe_stack6
=================== =========================== ===========================
top of every view   ``grebe``                   ``grebe_stack6``
func setup, SS      +12.8 ps                    +12.8 ps
shift setup, SS     +4,499.0 ps                 +4,499.0 ps
func hold, FF       +5.0 ps                     +5.0 ps
shift hold, FF      +5.0 ps                     +5.0 ps
read beside the     one GDS top cell, second    two top cells, both LEF
four-level views    LEF and Liberty refused     macros and Liberty cells
=================== =========================== ===========================

The four-level block's views, rebuilt from the layout of run signoff_12, are
byte for byte those of runs/handoff_3.rst but for the SPEF's date line, and
passed every check with the slacks of that record (func setup +12.7 ps,
hold +5.6 ps).

The check on bad views
----------------------

The derivative's views as written before the fix, copied under the names
``grebe_stack6.*``, failed the name check on every view::

    check_view_names: fail: grebe_stack6.lef: macro grebe, not grebe_stack6 alone
    check_view_names: fail: grebe_stack6_ss.lib: cell grebe, not grebe_stack6 alone
    check_view_names: fail: grebe_stack6.v: top module grebe, not grebe_stack6 alone
    check_view_names: fail: grebe_stack6.spef: design grebe, not grebe_stack6 alone
    check_view_names: fail: grebe_stack6_func.sdc: current_design grebe, not grebe_stack6 alone
    check_view_names: fail: grebe_stack6.gds: top cell grebe, not grebe_stack6 alone

Each of the seven files alone in an otherwise good folder failed it too, and
so did a good GDS view with one box added
(``grebe_stack6.gds: the layout differs``). The loading checks failed on the
same folder, with no macro ``grebe_stack6`` in the LEF and no module of that
name in the netlist. A SPEF or SDC that names ``grebe`` beside a good netlist
fails the timing loads on the timing tool's warnings. The rename script
stopped on a file that it had renamed already.

Not checked
-----------

The guards in ``flow/layout_view.tcl``, ``flow/timing_view.tcl`` and
``flow/sdc_view.tcl``, which stop when the writer's output does not name the
top exactly once, were not seen to fail, since the writers gave no such
output. No top-level flow has read the renamed views.
