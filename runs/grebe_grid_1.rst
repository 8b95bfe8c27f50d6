Power grid against the static drop
==================================

The block's supply pins are its M9 straps, and the static drop is judged from
the feed points of the integration notes: one every 50 um along each strap,
the first 25 um above the south edge of the core (y = 27.16 um and 77.16 um in
the layout). The limit is 2.5% of 0.7 V, 17.5 mV, on each rail. This record
gives the grids that were tried and why the layout keeps the one it has.

Where the drop comes from
-------------------------

Sign-off reads M9 at about 0.4 ohm a square, so a 2 um strap has 0.2 ohm/um.
The first whole sign-off run found the cells at 5.3 mV at worst (0.75%) and
the eight SRAMs far above them. Sign-off counts each macro's 4 mW (5.7 mA at
0.7 V) at its centre, and a macro is crossed by one whole strap of each net.
Lane 0's macros stand against the north edge, with their centres at
y = 91.3 um, 14.2 um above the nearest feed point. The macro's own current
therefore drops about

.. math::

   \Delta V = I\,r\,L = 5.7\ \mathrm{mA} \times 0.2\ \Omega/\mu\mathrm{m} \times 14.2\ \mu\mathrm{m}
            \approx 16\ \mathrm{mV}

along that strap, before the cells' current on the same strap and the via
stacks add to it. The drop can only fall below 17.5 mV at lane 0 with about
twice the strap width over each macro.

Grids tried
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Grid
     - VDD drop
     - VSS drop
     - Outcome
   * - 2 um straps at 6 um, M8 straps between the rails, full-width via stacks
     - 3.48%
     - 3.02%
     - 71,000 DRC markers in the stacks and M8 straps (signoff_1.rst)
   * - 3.24 um straps at the pair pitch of the macros (8.478 um), each macro
       under a whole strap of each net
     - not reached
     - not reached
     - the grid builder joined one net of each macro and drew M4 straps of its
       own over the pins, 802 route violations, no layout
   * - 2 um straps at 6 um, stacks of four columns, no M8 straps
     - 3.92%
     - 3.87%
     - clean in DRC (signoff_2.rst)

The second grid failed for every strap wider than 2.2 um and for every
position tried at 8.478 um: the via stacks into the macros' M4 rails were
refused under the second strap over each macro, so the builder fell back on
straps of its own on M4. The 2 um straps at 6 um are the widest whose stacks
the builder makes for both nets of all eight macros. Four columns of cuts keep
the stacks' M7 landings under the 0.64 um that M7 allows and their V6 cuts
45 nm apart. An M8 strap between two rails can't keep 80 nm from both rails'
stack landings, so M8 carries nothing else.

The static drop stays a miss, listed in ``signoff/pending`` with its figure.
It can close without a change to the block's layers only if the feed points
come nearer the lane 0 macros (a feed point on every strap near y = 91 um, or
a pitch of 25 um), which is a change to the integration notes and so to the
top level's bumps.

Not checked
-----------

The SRAM's 4 mW is the specification's fixed figure, and sign-off places it at
the macro's centre, so the macros' drop is an estimate. The project's own
``make ir-drop`` uses the layout tool's solver, default switching activity and
sources of the strap's width, and reads about 1% lower at the macros than
sign-off does. It serves to compare grids, not to sign off.
