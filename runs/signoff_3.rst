Third whole sign-off run
========================

This run checked the block rebuilt from the current RTL, with each SRAM's pin
edge on an M5 track and the shift-mode hold ECO after routing (``signoff run
signoff/grebe.toml -j 8 --record``, 30 minutes). It renewed
``runs/signoff.csv``. The flow from synthesis to GDS took about nine minutes
on eight threads, and rebuilt it to the same DEF.

.. image:: grebe_route.png

Result
------

The verdict was ``SIGNOFF FAIL`` with 27 checks passed and the static drop
alone failed, which ``signoff/pending`` lists. With that list the verdict is
``SIGNOFF OPEN``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
    PASS  rtl          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9111 % (at most 2.5), 27.4 mV at u_stack.g_lane[0].g_level[3].u_sram.u_macro
            fail drop/VSS: 3.9034 % (at most 2.5), 27.3 mV at u_stack.g_lane[0].g_level[0].u_sram.u_macro

=============================== ==========================================
Figure                          Value
=============================== ==========================================
worst setup slack               +7.2 ps
worst hold slack                +12.2 ps
power at full load              106.5 mW
cells at synthesis              50,642
cell area                       8,362 um2
die                             176.256 x 110.16 um (19,416 um2)
core                            171.936 x 105.84 um (18,198 um2)
wire length                     317,120 um
static drop, VDD and VSS        3.91% and 3.90%
=============================== ==========================================

Stages
------

The slacks up to global routing are the layout tool's, at SS for setup and
over both corners for hold, on its own estimates. The last row is
sign-off's, on extracted parasitics.

=================== ========= ========= ========= ============ ========= ============
Stage               WNS (ps)  TNS (ps)  Hold (ps) Overflow     DRC       Utilisation
=================== ========= ========= ========= ============ ========= ============
placement           +20.5     0         --        --           --        54%
clock tree          +18.6     0         +9.8      --           --        58.2%
global route        +10.2     0         +11.3     0            --        58.5%
detailed route      --        --        --        --           0         58%
hold ECO (shift)    --        --        +12.6     --           0         58.9%
sign-off            +7.2      0         +12.2     --           0         --
=================== ========= ========= ========= ============ ========= ============

Global routing left 58 gcell edges over the capacity that it keeps in reserve
for detailed routing, each with free tracks, so there was no overflow. Hold
repair added 3,006 buffers after the tree, 1,043 at global routing and 909 in
the ECO, none of them in front of an SRAM input. The clock figures are in
grebe_cts_1.rst, and the grid's in grebe_grid_1.rst.

Not checked
-----------

The DRC deck ran on 44 of 216 windows, drawn by sign-off. The SRAM paths,
power and drop rest on the macro's typical view and fixed 4 mW, so they are
estimates. The project's own checks (power windows, clock gating, Vt mix,
scan shift, four-state run) were not part of this run.
