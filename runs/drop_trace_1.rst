Static drop of the derivative, release 1.4 against release 1.5
===============================================================

The derivative's worst static drop rose from 1.68% on run stack6_signoff_3
(release 1.4) to 1.79% on run stack6_signoff_4 (release 1.5), both within
the 2.5% limit. The rise is on VDD alone, at one SRAM clock buffer in a pin
channel of lane 0's SRAM row, and it comes from that buffer and its
neighbour drawing 6.7% more power, because release 1.5 hangs every SRAM
clock buffer on the clock root net. No layout was changed for this trace.

Where the drop is
-----------------

Both runs have their worst VDD point at the same place. It is the SRAM clock
buffer of lane 0's level 1 SRAM (``sram_clock_1``, a ``BUFx16f``, named
``sram_clock_18937`` in release 1.4 and ``sram_clock_18938`` in release 1.5)
at x = 100.06 um, y = 112.59 um. That is the top row of the 12 um pin channel
between lane 0's level 2 and level 1 SRAMs (x = 92.46 to 104.46 um), 4.3 um
above the top feed row. The SRAM clock hook stands each buffer 5 um outside
its SRAM, at the height of the SRAM's clock pin, so level 2's buffer stands in
the same row at x = 98.06 um.

The M1 and M2 rails of that row end at the two SRAMs' halos. Their only VDD
via stack is under the M9 strap at x = 95.66 um. The VDD strap at
x = 101.66 um, beside level 1's halo, has no stack down to that row (its
nearest joint to the grid below is 6.5 um lower, at y = 106.11 um), and the
next one lies over the level 1 SRAM, where the rails stop. Both buffers
therefore draw their current along 2.4 and 4.4 um of rail from one stack,
which carried 112.6 uA in release 1.4 and 120.2 uA in release 1.5 (sign-off's
current report, M9 at x = 95.66 um). Every other row of the channel reads
under 0.9 mV. The worst VSS point is the centre of lane 1's level 4 SRAM, where
sign-off puts the macro's current, at the same 10.408 mV in both runs.

Why it rose
-----------

The drop at the worst point is the current of the two buffers times the
resistance of that rail, and the resistance did not change: the worst drop per
microwatt drawn within 5 um is 0.1489 mV in release 1.4 and 0.1490 mV in
release 1.5. The two buffers draw 84.11 uW against 78.85 uW, which accounts
for 0.78 of the 0.79 mV rise. Their switching power is unchanged (29.6 uW
each, the same SRAM clock pins and clock activity). Their internal power rose
from 9.7 to 12.4 uW each, because their input edge is slower.

In release 1.4 the hook hung lane 0's level 1 SRAM on ``clknet_0_clk``, the
output of the tree's root buffer. In release 1.5 that net led the SRAM by only
48.6 ps at FF, under the hook's 50 ps (``SRAM_CLOCK_LEAD_PS``), so the hook
took the next try, the root net ``clk`` itself (the derivative's clock tree
step log)::

    release 1.4: clock tree: u_stack.g_lane\[0\].g_level\[1\].u_sram.u_macro on clknet_0_clk, 77.7 um away, leads by 61.0 ps at FF
    release 1.5: clock tree: u_stack.g_lane\[0\].g_level\[1\].u_sram.u_macro on clknet_0_clk, 69.0 um away, leads by 48.6 ps at FF
    release 1.5: clock tree: u_stack.g_lane\[0\].g_level\[1\].u_sram.u_macro on clk, 67.5 um away, leads by 84.0 ps at FF

The same happened to all twelve SRAMs, so ``clk`` carries 13 ``BUFx16f``
inputs against 5 in release 1.4. Read in the OpenROAD timer with sign-off's
power session (TT libraries, TT parasitics and port constraints of each
run), the input slew at the worst buffer is 169.3 ps against 55.0 ps, and at
the twelve SRAM clock buffers 139 to 226 ps against 53 to 109 ps. Their
internal power rose from 121.3 to 157.1 uW in all.

The other changes of release 1.5 do not reach the worst point. No other cell
draws power within 5 um of it. The tree buffers fell from 486 to 421 and
from 4.20 to 3.89 mW, the hold buffers from 473 to 353 and from 88 to 52 uW,
and the four buffers of the west input group (34 uW) stand 57 to 84 um west
of it.
The feed points are the same 90 VDD and 93 VSS squares on M9 in both runs,
and the total power is 152.31 and 152.09 mW. Elsewhere the drop rose by at
most 2.6 mV, where the tree's root buffer (``clkbuf_0_clk``, 45.6 uW) moved
from y = 59.13 um, on the middle feed row, to 68.85 um, 10.5 um from it, and
reads 5.39 mV against 3.48 mV at its old place. That is far under the worst point.

Figures
-------

========================================== ==================== ====================
Figure                                     stack6_signoff_3     stack6_signoff_4
========================================== ==================== ====================
worst drop VDD                             11.742 mV, 1.677%    12.532 mV, 1.790%
worst drop VSS                             10.408 mV, 1.487%    10.408 mV, 1.487%
mean drop VDD / VSS                        1.000 / 0.941 mV     0.993 / 0.935 mV
total power (sign-off)                     152.31 mW            152.09 mW
worst VDD point                            ``sram_clock_18937`` ``sram_clock_18938``
                                           at 100.06, 112.59 um at 100.06, 112.59 um
its internal / switching / total power     9.71 / 29.58 /       12.43 / 29.59 /
                                           39.30 uW             42.02 uW
both channel buffers, total power          78.85 uW             84.11 uW
worst drop per uW drawn within 5 um        0.1489 mV            0.1490 mV
net the buffer hangs on                    ``clknet_0_clk``     ``clk``
its input slew (TT)                        55.0 ps              169.3 ps
``BUFx16f`` inputs on ``clk``              5                    13
twelve SRAM clock buffers, internal power  121.3 uW             157.1 uW
========================================== ==================== ====================

The drop figures of both ``report.json`` files match the run records
(``ir_drop_mv`` 11.742 and 12.532, ``ir_drop_pct`` 1.677 and 1.790). The
second copy of stack6_signoff_3 holds the same figures but a simulation time,
and the same voltage report byte for byte.

Reproducing the comparison
--------------------------

You can repeat the comparison with ``scripts/drop_compare.py``. It reads two
sign-off output folders and prints, for each rail, the worst drop and its
instance, whether it moved, the cells that draw power around it with their
internal and switching power, the tiles where the drop rose most, and the
power of each class of cell over the die::

    python3 scripts/drop_compare.py --before RUN_3 --after RUN_4

with ``RUN_3`` and ``RUN_4`` the ``build/signoff/grebe_stack6`` folders of
the two runs. It stops with a message when a report is missing or cannot be
read. On an empty folder, and on a run whose drop log was cut short, it
gave::

    drop_compare: cannot read EMPTY/report.json (No such file or directory)
    drop_compare: SHORT/ir/VDD.log has no 'Supply voltage' line; the solver did not finish

Files read, in each run's sign-off output folder: ``report.json``,
``ir/VDD.log``, ``ir/VSS.log``, ``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``,
``ir/VDD.current.csv`` (the stack's current), ``ir/VDD.tcl`` and
``ir/VSS.tcl`` (the feed points and the power given to the solver), and
``power/instances.tsv``. The slews were read on ``layout/final.odb`` with
``parasitics/TT.spef``, and the hook's choices come from each build's
``4_1_cts.log``. The macro positions come from each build's final DEF.

Not checked
-----------

The solver was not run again, so no figure here is a new drop reading. The
slews come from the power session's port constraints, which drive ``clk``
from a ``BUFx4`` with an ideal input edge, so they fit the power figures
but are not a timing reading. The four-level block was not compared.
