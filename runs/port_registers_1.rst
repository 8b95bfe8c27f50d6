Port registers at the edges
===========================

The plan puts every port register at the boundary, next to its pin. On
release 1.3's layout the east output registers (``u_flatten.m_axis_t*``)
stood a median 82.4 um and up to 128.4 um from their pins. Those of
``m_axis_tdata[36]`` to ``[63]`` and the skid buffer's ``held`` bits stood at
x = 49 to 62 um by the south edge, west of lane 1's SRAM row, while their pins
are at x = 176.2 um. The west input registers stood a median 26.7 um and up to
46.9 um from theirs.

Cause
-----

The placement stage places the cells once without pins, places the pins on
that result, and then places everything again from the middle of the core.
The scan chains were stitched by location on the placement without pins. There
the front end's input registers and the flatten's output registers, which no
pin yet pulled to an edge, stood side by side east of the level 0 SRAMs, and
the chains joined them::

    placement without pins   u_flatten.m_axis_tdata[40]    (125, 4)
                             u_front.g_e0[1].half[5]       (129, 2)
    global placement         u_flatten.m_axis_tdata[40]    (49, 4)
                             u_front.g_e0[1].half[5]       (42, 3)

In the full placement each input register went to its pin on the west edge,
and the output registers between them on the chain followed, since two chain
links outweigh the one net to the port buffer.

With the chains stitched after the full placement, the output registers still
stood by the level 0 SRAMs (x = 119 to 132 um), which their read data reach
first, a median 53.6 um from their pins. The front end is pulled as hard
towards the lanes as towards its pins. On one placement that differed only in
the east, it moved into the middle with its input register (median 64.1 um).

Fix
---

Three changes in the placement stage:

* The chains are stitched after the global placement with pins
  (``POST_GLOBAL_PLACE_TCL``), so that they steer no cell. The scan ports,
  which the flow's port buffering passes over while they are unconnected,
  get port buffers of the same master there. The tree step's re-stitch
  follows an inverter pair, which repair put in place of one such buffer on
  the ring chain.
* ``flow/port_registers.tcl`` finds the registers that each ``s_axis`` and
  ``m_axis`` port reaches through logic alone, adds the skid buffer's
  ``held`` registers to the east, and holds each group in a region 10 um wide
  along its edge of the core (``PORT_BAND_UM``). Other cells may share the
  band. It runs before the first placement, so that the pins are placed
  facing the registers.
* The floorplan check (``make floorplan-check``) measures each register on
  an ``s_axis`` or ``m_axis`` port path to the nearest of its pins.

The check's limit is 40 um. The west input registers had stood at most
46.9 um from their pins, with some drawn inward by the chains, so the limit
lies under that. In the band the data registers stand at most 21 um from
their pins, but ``s_axis_tvalid``'s register ``u_front.stall_offered`` stands
34.9 um off, because the control pins are held within 6 um of the middle of
the edge while its loads lie further north. The limit lies over that.

Result
------

Distances are from the register's centre to the pin's centre, over the ports
that reach a register (101 on the west, 66 on the east). Placed layouts of
``make place`` at four threads:

=============================== ============ ============ ============
Port registers                  release 1.3  chains after banded
                                             placement
=============================== ============ ============ ============
west inputs, median             26.7 um      9.9 um       12.5 um
west inputs, largest            46.9 um      25.9 um      34.9 um
east outputs, median            82.4 um      53.6 um      12.1 um
east outputs, largest           128.4 um     78.9 um      16.0 um
``s_axis_tready``               19.4 um      23.0 um      14.8 um
worst setup slack, placed       +22.9 ps     --           +22.9 ps
placed cells                    56,464       --           56,261
=============================== ============ ============ ============

The finished layout of the banded flow keeps the same distances (west median
12.3 um, at most 35.0 um, east median 12.1 um, at most 16.0 um). Each output
register still drives its pin through the inverter that its QN needs and the
port buffer, as in release 1.3.

The check on release 1.3's placed DEF::

    check_floorplan: FAIL u_flatten.m_axis_tdata\[10\]$_DFFE_PP_ stands 109.1 um from m_axis_tdata[10], more than 40 um
    check_floorplan: FAIL 87 more port registers stand over 40 um from their pins
    check_floorplan: port registers: 172, median 40.5 um and at most 170.2 um from their pins (limit 40 um)

and on the banded placement::

    check_floorplan: port registers: 172, median 12.3 um and at most 36.1 um from their pins (limit 40 um)
    check_floorplan: passed

The check's 36.1 um is a register that only ``m_axis_tready`` reaches,
measured to that pin.

Not checked
-----------

The six-level derivative was not placed with the bands. Its hook finds the
registers by port and by name, not by position, so it needs no change there.
The placement without pins is no longer what sets the chain order, and the
scan ports' placement no longer sees the chains, so the scan pins land
anywhere in their stretch of the south edge. Hold on the west inputs was not
studied again here.
