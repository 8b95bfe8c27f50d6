Hold margins on the release 1.2 base layout
===========================================

The final hold repair keeps 6 ps on the flow's own extraction of the routed
block. That margin is the largest amount by which the flow's extraction
overstated sign-off's hold slack on the single layout of run hold_margin_1
(the routed block of run scan_order_1). The release 1.2 base layout, built by
the flow of commit 06d30f1 and signed off in run signoff_8, adds the spare
cells, and its wires differ from that layout's. This record repeats the
measurement on it to check whether 6 ps still covers the difference.

Measurement
-----------

The routed block of the base layout was read in the same way as before. Every
endpoint's hold slack at FF was read with ``scripts/hold_slacks.tcl`` four
times, with only the parasitics changed: the parasitics view (sign-off's
extraction), the flow's own extraction (``final/grebe.spef``), the global
route estimate and the placement estimate. Each was read in functional mode
with the scan paths timed (``SCAN_EN_FREE`` set, as the flow sets it) and in
shift mode. The DEF and GDS that were read match the frozen base checksums in
``eco/base.sha256``. ``scripts/hold_compare.py`` took each endpoint's worst
slack over both modes and compared each reading with sign-off's over the
endpoints under 30 ps:

::

    hold compare: 23370 endpoints in the reference, worst 3.48 ps
    hold compare: flow: 9066 endpoints under 30.0 ps, worst 4.13 ps; overstates the reference by at most 4.29 ps
        (99th percentile 1.98), understates by at most 4.10 ps, at g_lane[1].u_lane.g_control[4].mode[1]$_SDFF_PP0_/SI

=============================================== ============ ========
Figure                                          scan_order_1 1.2 base
=============================================== ============ ========
endpoints compared (under 30 ps)                8,236        9,066
flow's extraction, overstates by at most        5.2 ps       4.3 ps
flow's extraction, 99th percentile              2.3 ps       2.0 ps
flow's extraction, understates by at most       2.0 ps       4.1 ps
global route estimate, overstates by at most    13.8 ps      23.8 ps
global route estimate, 99th percentile          4.7 ps       7.7 ps
global route estimate, understates by at most   10.5 ps      10.4 ps
placement estimate, overstates by at most       19.8 ps      37.2 ps
placement estimate, 99th percentile             4.9 ps       6.8 ps
placement estimate, understates by at most      5.6 ps       6.7 ps
=============================================== ============ ========

On the base layout, the flow's extraction overstates sign-off by less than on
the first layout. Its four largest overstatements (3.9 to 4.3 ps) are at scan
and data pins with 22 to 30 ps of slack, far from the margin. The estimates
made before routing now miss by more, with 99th percentiles of 7.7 and 6.8 ps
against the 5 ps margin of the repairs before routing. They still bound
nothing, and the ECO mends what they leave.

Reading of the ECO
------------------

The ECO reports 6.1 ps after repair in both modes, but the same extraction
read in an FF-only session gives 4.13 ps. The ECO's session loads both
corners. In that session the port budgets of the constraints take a different
register as their clock reference, so the paths from the input ports arrive
about 2 ps later. At ``u_front.g_e0[1].half[27]``, fed from
``s_axis_tdata[91]``, the required time is 187.89 ps in both sessions, and the
arrival is 194.05 ps with both corners against 192.02 ps at FF alone. The
register-to-register endpoints read the same in both sessions. Sign-off times
each corner in its own session, like the measurement above.

The extraction read as the ECO reads it, with both corners loaded, overstates
sign-off by at most 4.6 ps (99th percentile 2.8 ps), at
``u_front.g_e0[0].half[27]``, a west input.

Result
------

The 6 ps margin still covers the largest overstatement on this layout, which
is 4.3 ps on the extraction alone and 4.6 ps as the ECO reads it. With the 6.1 ps that
the ECO kept, sign-off's worst hold slack at FF is bounded below by +1.5 ps.
The parasitics view reads +3.48 ps in both modes, at
``u_front.g_e0[0].half[17]`` from ``s_axis_tdata[17]``. The next worst
endpoint, at +3.62 ps, is also a west input. Because the hand-off record found
this view within 0.3 ps of sign-off's hold, the whole sign-off run should
report about +3.5 ps at FF, against +5.0 ps on the release 1.1 layout. The
margin that the ECO keeps at the west inputs, as sign-off times them, is
about 4 ps and not 6 ps.

The whole sign-off run of this layout (signoff_8) reported a worst hold slack
at FF of +4.2 ps in both modes, 0.7 ps above the parasitics view's reading.

Commands
--------

The parasitics view was built in the layout's own tree, after ``make -n``
showed that no stage would be rebuilt:

::

    make build/grebe/views/grebe.spef THREADS=4

Each reading in each mode ran the layout tool on four threads, with the FF
libraries (``LIB_FILES_FF``) and the platform folder of the Makefile and the
flow settings. ``$LAYOUT`` stands for the layout tool's command in the tool
settings:

::

    export HOLD_LIBS="$LIB_FILES_FF" HOLD_ODB=build/grebe/final/grebe.odb HOLD_RC=flow/layer_rc.tcl \
        PLATFORM_DIR="$PLATFORM_DIR" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7
    for reading in signoff=build/grebe/views/grebe.spef flow=build/grebe/final/grebe.spef \
            global_route=global_route placement=placement; do
        name=${reading%%=*} spef=${reading#*=}
        SCAN_EN_FREE=1 HOLD_SDC=constraints/grebe_func.sdc HOLD_SPEF=$spef HOLD_TABLE=func_$name.txt \
            $LAYOUT scripts/hold_slacks.tcl
        env -u SCAN_EN_FREE HOLD_SDC=constraints/grebe_shift.sdc HOLD_SPEF=$spef HOLD_TABLE=shift_$name.txt \
            $LAYOUT scripts/hold_slacks.tcl
        cat func_$name.txt shift_$name.txt > both_$name.txt
    done
    python3 scripts/hold_compare.py --reference both_signoff.txt --reading flow=both_flow.txt \
        --reading global_route=both_global_route.txt --reading placement=both_placement.txt

The ECO's reading was taken in a session that loaded the SS libraries as
corner ``slow`` and the FF libraries as corner ``fast``, with
``final/grebe.spef`` read into both.

Not checked
-----------

The first record does not say how it combined the two modes. Here each
endpoint takes its worst slack over both modes. When each mode is compared
on its own, the largest overstatements and understatements are unchanged.
The 99th percentiles of the estimates then become 7.7 and 6.8 ps in
functional mode and 7.1 and 6.1 ps in shift mode.

The 0.3 ps agreement between the parasitics view and sign-off was measured on
the release 1.0 layout and was not measured again on this one. Sign-off's
constraint helper may pick its clock reference register differently from the
layout tool's. Only the FF corner and the base layout were read. The layout
of the metal-only ECO, which the run in progress also signs off, was not
measured.
