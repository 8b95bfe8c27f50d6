Seventh whole sign-off run, the layout of release 1.1
=====================================================

This run took the layout of commit fbb037d, which holds every flow change of
release 1.1 (the scan order by clock leaf, the hold margins, the padding and
the threshold swap), built from synthesis into an empty build folder in
3 minutes 13 seconds. ``make signoff SIGNOFF_ARGS=--record`` then ran sign-off
and the own checks in the working tree (18 minutes on eight threads) and
renewed ``runs/signoff.csv``. The commits after fbb037d up to the run changed
the tool notes and documents only.

Result
------

Sign-off gave ``SIGNOFF PASS`` with 28 checks passed, and the own checks
printed ``own-checks: PASS``::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  drc          3 of 3 items passed, 723 s
    PASS  ir           2 of 2 items passed, 831 s
            pass drop/VDD: 1.4974 % (at most 2.5), 10.5 mV at u_stack.g_lane[0].g_level[1].u_sram.u_macro
            pass drop/VSS: 1.2809 % (at most 2.5), 8.97 mV at sram_clock_15024 (89.748, 106.38)
    SIGNOFF PASS grebe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power: PASS partial load 41.1% (limit 45%), idle 9.2% (limit 15%) of full load 24.803 mW
    scan_balance: PASS 20 chains of 376 to 377 flops, spread 0.3% (limit 5%), 7530 of 7530 flops on chains
    own-checks: PASS

============================== ============ ============
Figure                         signoff_6    signoff_7
============================== ============ ============
placed cells                   59,053       54,346
standard-cell area             8,264.7 um2  7,904.5 um2
utilisation                    58.2%        56.2%
wire length                    315,425 um   314,383 um
worst setup slack, SS          +20.1 ps     +13.7 ps
worst hold slack, FF           +12.0 ps     +5.0 ps
port skew                      15 ps        8 ps
static drop, VDD and VSS       1.50%, 1.28% 1.50%, 1.28%
power, sign-off's count        105.9 mW     104.7 mW
mutants caught                 29 of 30     29 of 30
============================== ============ ============

Worst paths
-----------

The setup and hold paths below are quoted from sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run's folder).
Sign-off reports five paths of each path group, and none of them enters or
leaves an SRAM or crosses the east or west edge. Those paths were timed by
``make timing-paths`` (``scripts/timing_paths.tcl``) on sign-off's own
layout, SS parasitics and libraries, in OpenROAD with the committed
constraints. Its east output path (+133.2 ps) and scan input path (+100.7 ps)
equal the ones that sign-off reports. Times are at SS in functional mode
unless a row says otherwise. The clock arrivals count from the ``clk`` pin.

================= ============================================== =================================================== =========== ====================================================
Path              Startpoint                                     Endpoint                                            Slack       Where the time goes
================= ============================================== =================================================== =========== ====================================================
setup, first      ``g_lane[1].u_lane.g_channel[1].soft_x_e7[1]`` ``g_lane[1].u_lane.g_channel[1].soft_second_e8[7]`` +13.7 ps    soft light stage E7 to E8: 816 ps of data through 19
                                                                                                                                 cells, of which a full adder and five MAJ cells of
                                                                                                                                 one carry chain take 288 ps
setup, second     ``g_lane[1].u_lane.back_color_e4[28]``         ``g_lane[1].u_lane.backdrop_e5[25]``                +13.9 ps    un-premultiply product E4 to E5: 829 ps of data
                                                                                                                                 through 18 cells, four of them full adders
setup, third      ``u_nonsep.position_s3[1]``                    ``u_nonsep.color_s4[7]``                            +13.9 ps    nonseparable stage s3 to s4: 819 ps of data through
                                                                                                                                 19 cells, eight of them full adders and MAJ cells
hold, FF func     ``u_stack.g_lane[1].pixel[2]``                 ``g_lane[1].u_lane.color_e2[2]``                    +5.0 ps     clock-to-Q and one inverter (46 ps), against a
                                                                                                                                 capture clock 37 ps later behind the lane's E2 clock
                                                                                                                                 gate
hold, FF shift    ``u_ring.g_channel[1].requesting``             ``u_regs.g_channel[1].u_request_sync.meta``         +5.0 ps     the ring handshake's request into its synchroniser,
                                                                                                                                 timed with both clocks from one source
into an SRAM      ``u_stack.g_stage[7].valid[0]``                read address of lane 1, level 0                     +45.2 ps    read select logic, nine cells (495 ps), against the
                                                                                                                                 macro's clock 149 ps ahead of the launch flop
out of an SRAM    the macro of lane 1, level 1                   ``g_lane[1].u_lane.keep_e3[2]``                     +467.6 ps   the macro's 240 ps read and three cells into E3,
                                                                                                                                 launched 123 ps ahead of the flops' clock
west edge, input  ``s_axis_tdata[81]``                           ``u_front.g_e0[1].half[17]``                        +301.9 ps   365 ps outside, one input buffer to the E0 register
west edge, output ``u_front.s_axis_tready``                      ``s_axis_tready``                                   +253.3 ps   365 ps outside, the port register's clock-to-Q
east edge, input  ``m_axis_tready``                              the enable of ``u_flatten.u_out_gate``              +44.4 ps    455 ps outside, a buffer and an OR3 (122 ps), and
                                                                                                                                 the clock gate's 80 ps setup
east edge, output ``u_flatten.m_axis_tdata[30]``                 ``m_axis_tdata[30]``                                +133.2 ps   455 ps outside, the skid register's clock-to-Q
north edge        ``u_ring.ring_out_valid``                      ``ring_out_valid``                                  +4,955.6 ps 4.5 ns outside of the 10 ns ring period
south edge        ``scan_in[1]``                                 SI of ``u_ring.g_stage[5].position[2]``             +100.7 ps   364 ps outside (40% of the period), a buffer and two
                                                                                                                                 inverters, bounded by the ring crossing's 909 ps
================= ============================================== =================================================== =========== ====================================================

Cells by stage
--------------

``make ledger`` on this layout, counted as in hold_buffers_1.rst:

======================================= ============== ============== ============== ==============
Cells added by                          1.0 cells      1.1 cells      1.0 area (um2) 1.1 area (um2)
======================================= ============== ============== ============== ==============
synthesis                               49,765         50,129         7,472.8        7,526.5
setup and design repair at placement    2,153          1,773          141.6          121.1
scan enable tree                        453            443            42.0           40.2
clock tree                              950            602            166.2          126.8
setup repair after the tree             608            253            63.7           16.5
hold repair after the tree              2,359          312            190.2          27.3
hold repair at global route             1,106          48             81.0           3.6
hold repair in the ECO                  879            11             64.8           0.8
all standard cells                      59,053         54,346         8,264.8        7,904.6
======================================= ============== ============== ============== ==============

Of the 371 hold buffers, 273 stand on the west inputs, whose minimum input
delay of 0 ps is the interface's. The scan paths between clock leaves take
27, and functional paths 40. The clock tree and the setup repair after it
shrank with the padding change (padding_1.rst).

Not checked
-----------

The deck ran on sign-off's usual 44 of the 216 windows. The SRAM paths,
power and drop rest on the macro's typical view, the Liberty's power and the
fixed 4 mW, so they are estimates.
