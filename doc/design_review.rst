Grebe-BTC design review
=======================

Each row below is a case worked through the Grebe-BTC plan that broke it,
together with its severity, the change to the plan and the test or run that
shows the fix. A case is serious when it gives a wrong pixel, misses a limit
of the specification or loses a transfer, and minor when it only costs margin.
Rows 14 to 16 hold for the plan as it now stands. Any later change to the
architecture is reviewed in the same way and adds its rows here. Rows 18 to
25 come from the review of the 1.2 GHz grade (plan, 1.2 GHz grade), which
takes ``m_axis_tready`` off the enable of the flatten's output clock gate.
Rows 26 to 31 come from the review of the six-level derivative, rows 32 to
41 from a second review of it, rows 42 to 45 from the review of its
freeze, rows 46 to 56 from the review of the clock tree and port timing
of both builds and rows 57 to 61 from the review of STATUS.error_stopped,
each in its own section below. Rows 62 to 66 are faults that the tests of
the RTL found after that review, in the last section.

Tests are named by the testbench run (``+test=NAME``), and runs by their
record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two one-pixel spans at the same x, back to back. The second beat is
       accepted and then held until the first one's write lands, so it is
       written 37 cycles after acceptance instead of 20. Beats that an input
       skid buffer takes meanwhile are late as well.
     - serious
     - No wait after acceptance and no input skid buffer. ``s_axis_tready``
       is a register set a cycle ahead from the span address counter and the
       in-flight table, and is low for one cycle after every span header
       (plan, Hazards).
     - An RTL assertion that every accepted pixel is written exactly 20
       cycles later, evaluated in every bench run in the four-state
       simulator (``make bench-fourstate``), among them the hazards run
       (repeated one- and two-pixel spans at one address) and the workload
       run.
   * - 2
     - A Hue beat whose odd pixel follows the even one by a cycle through a
       nine-stage shared unit. The odd pixel is written at E21, and the
       latency differs from the separable modes.
     - serious
     - The shared unit has eight stages, E6 to E13 for the even pixel and E7
       to E14 for the odd one. The even result waits a cycle, and both lanes
       write at E20 (plan, Pipeline).
     - The same assertion in the bench's modes run in the four-state
       simulator, on every nonseparable mode and on spans that start on an
       odd pixel.
   * - 3
     - A yellow page, a non-isolated knockout group K painted cyan, and a
       nested group G popped into K. PDF composites G over K's initial
       backdrop (yellow), but the plan read only G and K and gave magenta
       over cyan. A non-isolated G would also have copied cyan at its push.
     - serious
     - Each level keeps its isolated and knockout flags. A group whose parent
       is a knockout group takes the parent's initial backdrop at push and at
       pop, so a pop reads up to three levels of a lane (plan, Level
       operations).
     - The bench's groups run, against the model, on isolated and
       non-isolated groups nested in knockout groups.
   * - 4
     - An empty non-isolated group over a page of alpha 128. The push copied
       shape and group alpha, so the pop removed the backdrop and added it
       again, and alpha rose to about 192.
     - serious
     - A non-isolated push copies C', M', Y', K' and alpha, and writes shape
       and group alpha as 0 (plan, Stack word).
     - The bench's groups run, against the model, on an empty non-isolated
       group over alpha 128.
   * - 5
     - A group popped in Luminosity passes 256 pixels through a unit of one
       pixel a clock, so the pop takes 256 cycles instead of 128.
     - serious
     - None for nonseparable pops. The requirements give the nonseparable
       modes one shared unit at one pixel a clock, which bounds such a pop at
       256 cycles. ``level_op_cycles`` is measured on pushes and separable
       pops, and the bench reports nonseparable pops on their own (plan,
       Level operation timing).
     - The bench's workload run, which prints the pop cycles for separable
       and for nonseparable pops.
   * - 6
     - The mode and control registers are gated by their write strobes, which
       are 0 in reset, so a synchronous reset never reaches them. A depth of
       2 survives a core reset, and the SRAM write enable stays unknown after
       power-up.
     - serious
     - Every clock gate of registers that have a reset value includes its
       domain's reset in its enable (plan, Clocks, resets and modes).
     - The four-state reset simulation, and the bench's core_reset run (a
       push and a ring write, a core reset in mid-traffic, then the reset
       values checked).
   * - 7
     - After power-up or a scan shift, level 0 holds random data, and a span
       and a flatten composite over it. A core reset in mid-segment leaves a
       partial page.
     - serious
     - After a core reset, level 0 of both lanes is cleared (128 cycles)
       before ``s_axis_tready`` rises.
     - The four-state reset simulation against the model, and the bench's
       core_reset run (a core reset in mid-segment followed by a full
       segment).
   * - 8
     - A scan chain crosses from ``clk`` to ``ring_clk`` flops through a
       lockup latch while the constraints call the clocks asynchronous in
       shift mode. If the ring clock rises 7 ns after the core clock one bit
       is lost, and timing never sees the hop.
     - serious
     - In shift mode both clocks come from one tester source in phase, and
       the constraints time them together.
     - Sign-off's shift-mode timing on the lockup hops, and the scan shift
       simulation through every chain.
   * - 9
     - While a flatten runs, the next segment's span at x = 200 reads level 0
       on the same read port and gets the old page's pixel, which the
       flatten then sends and clears.
     - serious
     - The input stays closed from the flatten header until the last clear
       write has landed (plan, Flatten).
     - The bench's hazards run, which sends a flatten followed at once by a
       span at x = 254, once freely and once with ``m_axis_tready`` held low
       for 300 cycles, against the model.
   * - 10
     - The product stage at SS in LVT adds up to about 894 of 909 ps before
       wires (scan flop, isolation AND, partial products, adder tree, final
       adder, division by 255, setup, derate and uncertainty). Closing it
       would need SLVT beyond the 35% limit.
     - serious
     - Operands are isolated by holding their registers, with no gate in the
       stage, and the division by 255 is merged into the final adder (about
       660 ps). A placed trial settles the stage table first.
     - The arithmetic unit test (``grebe_mul255`` against the model on every
       operand pair) and ``runs/mul255_trial`` at SS with derates, scan flops
       and the Vt limit.
   * - 11
     - An SRAM clock 40 ps early at SS is only about 24 ps early at FF. The
       inputs need 50 ps of hold plus 8 ps of uncertainty, and a scan flop
       gives 30 to 44 ps at FF, so up to 640 SRAM input pins miss hold by a
       few ps.
     - serious
     - The SRAM clock leads its flops by about 45 ps or more at FF, and the pin
       channels keep room for hold buffers (plan, Clocks, resets and modes).
     - The FF hold report on the SRAM input pins after the clock tree, with
       the count of hold buffers, in ``runs/grebe_cts_1``, and ``make
       clock-report`` on the routed block of run signoff_7 (no hold buffer on
       any SRAM input, least lead at FF 47.1 ps, least hold slack at an SRAM
       input 45.2 ps).
   * - 12
     - The ring side writes core registers while only the core is in reset,
       so a port accepts a transfer while the logic behind it is in reset.
     - serious
     - The ring side sees the core reset through a synchroniser and refuses
       register accesses during it with op 3.
     - The bench's core_reset run, with ring accesses during a core reset and
       in the first ring cycle after it ends.
   * - 13
     - A core of 165 x 103 um was sized from the netlist before scan.
       Swapping about 8,300 flops for scan flops adds about 600 um², and the
       floorplan starts near 57% instead of 54%.
     - minor
     - The core is sized from the scan netlist's area, about 170 x 106 um
       (plan, Size and floorplan).
     - The floorplan check in CI on the placed design.
   * - 14
     - A core reset in mid-span, after which the interpreter goes on sending
       the span's pixel beats. The block leaves reset expecting a header and
       decodes the leftover pixel beats as headers.
     - serious
     - Bit 63 is a header marker, 1 in every header and 0 in the even pixel of
       every pixel beat. After a core reset, beats are dropped up to the first
       one with the marker set (plan, Clocks, resets and modes).
     - The bench's core_reset run, with a core reset in mid-span.
   * - 15
     - A two-pixel span at x = 0 followed at once by a non-isolated push. The
       plan exempted reads below the current level from the hazard check, but
       the span's accepted write to the parent lands up to 19 cycles after
       the push header, so the push copied the stale parent pixels.
     - serious
     - Every read of any level is checked against the in-flight table,
       including a push's copy and a pop's reads of child and parent (plan,
       Hazards).
     - The bench's groups run, with a two-pixel span at x = 0 followed at
       once by a non-isolated push, a pop and a flatten, and again with a
       span inside the group, whose blend shows a stale copy, against the
       model.
   * - 16
     - One lane instead of two. The odd pixel of a beat passes the lane a
       cycle after the even one and is written at E21, and every pop takes
       256 cycles against 128.
     - serious
     - LANES is fixed at 2. The requirements permit one lane but do not
       demand it, and two lanes fit under the sign-off cell ceiling (plan,
       Lane count).
     - ``runs/cell_count``.
   * - 17
     - CONTROL.stop_on_error. A span without ``s_axis_tlast`` on its last
       beat, with stop_on_error at 1. The CONTROL group's clock gate opens
       only on a ring write, so the error never clocks pause and the block
       goes on. With the gate opened on the error but the written value
       loaded last, a ring write to CONTROL in the error's cycle loses the
       stop.
     - serious
     - The gate enable is ``control_write | error_stop | rst``, and the
       error's set of pause comes after the write, so it wins over a write in
       the same cycle (plan, Stop on error).
     - The bench's stop_on_error run, on the RTL with the assertion
       ``a_error_stop`` (``s_axis_tready`` low two edges after the error)
       and on each netlist, and the unit test of the register unit
       (``make unit-check``), which is seen to fail on a planted fault that
       lets the write win.
   * - 18
     - 1.2 GHz grade, output clock gate opened on every stalled cycle. The
       halftoner holds ``m_axis_tready`` low from beat 124 of a flatten, and
       the next command reads level 0 while beats still wait. If a read data
       register behind the gate loaded the SRAM's output on every open edge,
       beat 127 would carry the next segment's word.
     - serious
     - None needed. No register behind the gate takes the SRAM's output
       except in the cycle after the flatten's own read, and a read is issued
       only when the output register and the two skid entries have room for
       it. The held beat is the output register's own value, and the
       register reloads only when ``m_axis_tready`` is high or it is empty.
     - The flatten's unit test (``tests/unit/tb_flatten.sv``, in
       ``make unit-check``), which puts random read data on every cycle
       without a flatten read, stalls the halftoner from the first beat, on
       the last beat and every other cycle, and checks all 128 beats of back
       to back flattens.
   * - 19
     - 1.2 GHz grade, SLVT share. If the paths that miss at 833 ps were
       already LVT, SLVT would have to replace most cells of about 1,130
       paths, over 10,000 cells, and the 35% cap would be at risk.
     - serious
     - The flow repairs in LVT and RVT first and gives SLVT only to the paths
       that still fail, and stops above 35%. At 909 ps the threshold swap had
       left RVT on most of those paths, so LVT closed them: the grade's first
       layout took 165 SLVT cells, 46 after the swap (0.1%).
     - Run grade_1, the own Vt mix check.
   * - 20
     - 1.2 GHz grade, budget. The section said that only two stages had time
       to give, but E1, E3, E9 to E15 and E18 of the lanes and S8 of the
       nonseparable unit meet 833 ps on release 1.2's layout.
     - minor
     - The section lists the stages that meet and says why none of them
       takes work from a neighbour: the threshold voltages close the rest
       with the stage assignment unchanged.
     - runs/budget_833.rst, run grade_1.
   * - 21
     - 1.2 GHz grade, SRAM clock lead. The SRAM input paths miss by 49.4 ps
       at 833 ps, and about 28 ps less lead would close them while keeping
       some 15 ps of input hold at FF.
     - minor
     - The lead stays at 50 ps at FF, because LVT on the in-flight compare and
       address logic closes the inputs with the hold that the lead gives.
     - Run grade_1: the worst SRAM input path meets setup by +43.2 ps.
   * - 22
     - 1.2 GHz grade, hard paths. The paths from the E0 register through the
       error decode into the CONTROL and ERRORS clock-gate enables
       (-59.3 ps) were missing from the section, and they have the early gate
       clock of ``m_axis_tready``'s path.
     - minor
     - Added to the section's table. The gate enables sit on paths from a
       register, which get the whole period less the gate's early clock, and
       LVT closes them.
     - Run grade_1: +23.6 ps into ``u_regs.u_control_gate``.
   * - 23
     - 1.2 GHz grade. The clock gate table still gave the flatten group's
       enable as a beat taken, which names the port.
     - minor
     - The table gives the grade's enables for the output register, the read
       sequence and the skid buffer.
     - The flatten's unit test, the clock gating own check.
   * - 24
     - 1.2 GHz grade. The clock derate on the two branches below their common
       point was given as about 16 ps, where 5% of 320 ps on each branch is
       about 32 ps.
     - minor
     - Corrected in the section. The cost was already inside the budget.
     - runs/budget_833.rst.
   * - 25
     - 1.2 GHz grade. The plan still stated release 1.1's 909 ps figures
       (period, slacks, clock latencies, the lead trial) as the block's.
     - minor
     - The plan gives the grade's period and the figures of its sign-off run,
       and marks the lead trial as release 1.1's.
     - The grade's sign-off run.

Six-level derivative
--------------------

The six-level derivative (plan, Six-level derivative) was reviewed as a change
of the architecture, for its function at six levels, its build and lock, its
limits and its budgets. Rows 26 to 31 are its findings. The plan was changed
where a fix is given, and the four-level block's rows above hold for the
derivative as well.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - The drop at the north SRAM row of the derivative. The plan put the drop
       down to the number of macros, but sign-off sets the drop at an SRAM by
       the distance from the macro's centre to the nearest feed row. In the
       taller outline the feed row at y = 77.16 um falls below the north row,
       whose centres stand about 20.5 um from it instead of 14.2 um, and the
       drop rises from 1.58% to about 2.0 to 2.3% against the 2.5% limit. The
       feed list of the four-level settings also ends at x = 173.66 um, short
       of the wider core, and an included settings file cannot be overridden.
     - serious
     - The derivative's feed rows are set for its own outline, one crossing
       each macro row, before the outline is pinned, which brings each macro
       to about 0.6% (plan, Six-level derivative, Drop). Its sign-off settings
       carry its own feed points. Row 35 replaces the two rows with three.
     - The grid study on the derivative's trial floorplan, and sign-off's drop
       on the derivative.
   * - 27
     - The SRAM paths of the derivative. The plan named the SRAM outputs into
       E3 as the risk of the read side, a path with about 400 ps to spare at
       833 ps. The tight SRAM inputs are level 0's read address, which runs
       from the in-flight table through the flatten's select (+28.8 ps on the
       1.3 layout, after the clock lead), and the paths into the flatten. With
       the rows centred, level 0's pin edge moves 19.6 um east, nearly twice
       the core's growth of 10.4 um.
     - serious
     - The plan derives level 0's inputs and the crossing into the flatten
       (+55.0 ps, where the budget map's +24.1 ps for that group is the east
       input ``m_axis_tready``) at the row's real position, from the 1.3
       layout's wire delays (0.5 to 0.9 ps/um). The rows grow westward with
       level 0 at its distance from the east edge, which costs those paths 5
       to 9 ps and the east ports nothing (plan, Six-level derivative,
       Floorplan).
     - Sign-off's SRAM input and flatten paths on the derivative, judged from
       the clock tree on (``make budget-map``).
   * - 28
     - The derivative's outline left to a later release. Its release run would
       then accept any die area, while the requirements lock the outline at
       RTL freeze.
     - serious
     - The derivative reaches RTL freeze with its outline pinned from its own
       scan netlist. The outline is then locked as a die-area goal, and
       closure and release follow.
     - The lock check and the die-area goal in the derivative's sign-off.
   * - 29
     - A depth of six in the registers. The testbench and the four-state
       reset simulation compare the ID register with 0x47524542, and the
       four-level block's cases read several addresses for exact values, so a
       new ID or a depth field in an existing register breaks one build or the
       other.
     - minor
     - Both builds keep the ID. The depth is the read-only register
       STACK_LEVELS at 0x0B, which no case of the four-level block reads and
       which reads 0 there, as every unlisted address does.
     - The derivative's ring run (``+test=stack6/ring``), and the four-level
       block's ring and errors runs.
   * - 30
     - More bench runs for the derivative. Sign-off takes at most 12 runs a
       bench, and the make target of the four-state bench puts the ``/`` of
       ``stack6/NAME`` into its log names, so added runs or such a log name
       fail.
     - minor
     - The six-level behaviour goes into the derivative's groups, errors and
       ring cases, which keep the four-level block's run names, and the log
       names replace the ``/``.
     - The four-state bench in CI and sign-off's design check on the
       derivative.
   * - 31
     - A limits file that is not in the lock. A project copy of it gives only
       a note that the configuration's limits are its own, so the derivative
       could pass against limits that were never locked.
     - minor
     - The derivative's limits file is in the lock before the work starts,
       and its lock result must not carry that note.
     - The lock check's items on the locked limits file
       ``signoff/grebe_stack6.limits.toml``, which the derivative's
       configuration ``signoff/grebe_stack6.toml`` includes (row 41).

Second review of the six-level derivative
-----------------------------------------

One reviewer who had no part in the derivative read the requirements, the plan
with its new section and the interface, and tried to break it. The findings
were checked against the RTL, the flow, the sign-off settings, the cases and
the run records. Rows 32 to 41 are its findings. A note changes neither the
function nor a margin. The plan, the integration notes and the README were
changed where a fix is given. Several rows are judged on the derivative's
first whole sign-off, which is recorded as run stack6_signoff_1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 32
     - Level 0's SRAM clock lead at SS. The estimate of +19 to +24 ps for
       lane 1's read address of level 0 charged only the added wire and kept
       release 1.3's lead on that path (162 ps at SS) as fixed, while the
       clock hook holds only a floor at FF. On the 1.3 layout the SS leads of
       the eight macros spread over 31.3 ps (117.9 to 149.2 ps), and lane 1's
       level 0 had the least. A rebuilt tree of twelve macros that gives it a
       lead from the top of that range takes the path to about -7 to -12 ps.
     - serious
     - The plan gives level 0's lead at SS as a row of its estimate table.
       The first pass measures every SRAM's lead and input slack. A ceiling
       on the lead in the tree hook follows only if that pass shows the
       inputs failing (plan, Six-level derivative, SRAM inputs of level 0
       and the crossing into the flatten).
     - ``make clock-report`` and sign-off's SRAM input paths on the
       derivative, in run stack6_signoff_1.
   * - 33
     - The in-flight level field into the clock-gate enables. In the stack
       controller, ``op_hazard`` selects each of the 18 stages' read levels
       by that stage's ``table_level``, a 4:1 select on a 2-bit index that
       becomes a select of six levels on a 3-bit index. ``op_issue`` drives
       ``item_valid`` and from it the enables of ``u_e1_gate`` and both
       lanes' ``u_decode_gate``, as well as the sequencer's address. The gate
       enables are the block's tightest class (+20.8 ps in run signoff_9),
       and the plan gave this path no figure.
     - minor
     - The plan names the path. It has no estimate of its own and is judged
       on the first pass.
     - Sign-off's clock-gate enable paths on the derivative, in run
       stack6_signoff_1.
   * - 34
     - The hold bound of the SRAM inputs. The plan's 50 + 30 - 50 - 8 =
       +22 ps left out the SRAM's 10% derate, which makes its 50 ps hold
       55 ps, and the 5% clock derate on both branches below their common
       point, about 10 to 13 ps at FF. With both the bound is about +5 ps
       before any wire, so the claim that no macro needs a hold buffer rests
       on the paths, not on the floor.
     - minor
     - The plan states the bound with both derates and says that release
       1.3's least SRAM input hold slack (57.2 ps at FF) comes from the wire
       and logic of the paths.
     - Sign-off's FF hold on the SRAM inputs of the derivative.
   * - 35
     - The feed rows of row 26, at y = 18.96 and 97.68 um, stand 78.72 um
       apart, where the integration notes tell the top level that feed points
       farther apart than 50 um raise the block's drop above its share. The
       standard cells midway stand 39.4 um from a feed row instead of 25 um.
       The drop of a uniformly loaded strap grows with the square of the
       span, so their drop of about 5 mV becomes about 8 to 12 mV, and the
       cells, not the SRAMs, would set the block's figure. The plan also said
       that the integration notes gave the new rows, which they did not.
     - serious
     - Three feed rows 50 um apart, at y = 8.32, 58.32 and 108.32 um. The
       outer two cross the macro rows, each 10.64 um from its macros'
       centres, and no cell stands more than 25 um from a feed row. The rows
       are in the derivative's sign-off settings
       (``signoff/grebe_stack6.toml``) and its part of the integration notes.
     - The grid study on the derivative's trial floorplan, and sign-off's
       drop on the derivative.
   * - 36
     - The integration notes held nothing on the derivative (outline, pins,
       twelve SRAMs and their clock leads, feed points, scan chains, spare
       cells), so the top level would get the four-level block's figures
       with the derivative's views. Worked by hand, the plan's spare rule
       gives about 27 clusters in the derivative's core, not the 31 that the
       plan and the notes stated.
     - minor
     - The integration notes have a part for the derivative with its
       outline, pins, twelve SRAMs, feed points, scan and spares. Its spare
       clusters take six rows of the grid, and their count comes from its
       own placement (plan, Six-level derivative, Floorplan).
     - The floorplan check on the derivative's placement.
   * - 37
     - SRAM power. The plan counted each SRAM at the 6.59 to 6.65 mW of its
       Liberty view plus 4 mW, while the integration notes and the README
       gave 10.06 mW (6.06 + 4 mW), a figure from the 909 ps period, beside
       the drop of run signoff_9.
     - minor
     - One figure in the plan, the integration notes and the README. Run
       signoff_9 counts each SRAM at about 10.6 mW, the 6.6 mW that the
       kit's Liberty view gives it at the grade's activity plus the locked
       4 mW, 84.8 mW for eight.
     - Sign-off's power and drop on the derivative.
   * - 38
     - The derivative's cases are not in the lock. The lock holds the
       testbench and the four-level cases but not ``tests/cases/stack6``, so
       the derivative's bench judges against expected outputs that the
       project can regenerate at will. The four-level cases cannot stand in
       for them. On the six-level build ``+test=errors`` reads ERRORS 12
       against 13 and LEVEL_OPS 10 against 8, because a push at depth four is
       legal there, and a bench of at most 12 runs has no room for both sets.
     - serious
     - The lock now holds the twenty files of ``tests/cases/stack6``, and
       sign-off's lock check compares them with the rest of its 46 locked
       files in both configurations. ``make model-check``, which CI runs,
       still regenerates both case sets from the model and fails on any
       changed, missing or extra file. The plan lists the derivative's
       runs and says why the four-level cases are not run on it.
     - ``make model-check`` in CI, seen failing on an extra file in
       ``tests/cases/stack6``. Sign-off's lock check, which compares the
       stack6 files (runs stack6_signoff_3 and release_5).
   * - 39
     - CI and the project's own checks for two builds of one RTL. CI had
       judged only the four-level block, its equivalence check proves the
       netlist equal to the current RTL only, and ``make equiv-release`` ran
       outside CI. An edit to a shared unit made for the derivative could
       then land with CI green while it changed the four-level block. The
       plan did not say how the own harnesses get ``GREBE_LEVELS=6``.
     - minor
     - CI runs the model test and the unit tests once, the stack and
       register unit tests at four and six levels, and then for each build
       the four-state bench, sign-off's lock, design, bench and coverage
       checks and the flow through placement. The mutant draw runs on the
       four-level block. The own checks simulate the derivative's netlist,
       which synthesis builds with ``LEVELS=6``, and the activity run takes
       the derivative's workload case from its design description. The RTL
       half of the four-state reset simulation reads the design description
       in check and builds the RTL with its define.
     - A CI log with both builds passing. The derivative's whole sign-off
       with the own checks.
   * - 40
     - Both builds keep the module ``grebe`` and the ID, so their LEF macro,
       Liberty cell and GDS top cell carry one name with two outlines. A
       library that took both would hold two macros under one name, and only
       STACK_LEVELS tells them apart on silicon.
     - note
     - Each build ships under its own name: the four-level block as
       ``grebe`` and the derivative as ``grebe_stack6`` (LEF macro, Liberty
       cells, GDS top cell, netlist module, SPEF design and each mode's SDC),
       as copies of the layout with every other cell name kept. The RTL
       module and the ID stay (integration notes, Hand-off views).
     - ``make views-check``, which fails on a view whose top does not carry
       the build's name (runs/handoff_4.rst, runs/release_5.rst).
   * - 41
     - Row 31's covering item named ``signoff/grebe_stack6.toml``, which is
       not the locked file.
     - note
     - Row 31 names the locked limits file
       ``signoff/grebe_stack6.limits.toml`` and the configuration
       ``signoff/grebe_stack6.toml`` that includes it.
     - Sign-off's lock check on the derivative.

Review of the derivative's freeze
---------------------------------

The layouts of the freeze commit were reviewed ahead of the derivative's
sign-off, and the layout runs of release 1.4 added one finding. Rows 42 to 45
are the result, each judged on the release's layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 42
     - The port register bands, 10 um wide, held the port registers alone at
       6 to 7% of their area, because the placer keeps other cells out of a
       region. The two bands took 11.6% of the four-level core, and the rest
       of the core ran at 58.0% against 54.0% at the floorplan.
     - minor
     - The bands are 3 um wide, which the registers fill to about a fifth.
       The rest of the core runs at 52.7% (four-level block) and 49.9%
       (derivative).
     - ``make band-density`` and the floorplan check's 40 um limit
       (runs/port_registers_2.rst).
   * - 43
     - In shift mode the first ring flop of a chain, clocked after the core
       clock's mean arrival to which ``scan_in`` is timed, missed hold by up
       to 11 ps, and the ECO's match of the ring tree on mean arrivals left
       the handshake's crossings into the ring up to 28 ps apart, so the
       derivative's shift pass padded 37 endpoints.
     - minor
     - The ring flops stand late in their chain behind a lockup latch on
       ``clk``, and the ECO sets the ring root's delay from the crossings.
       The shift pass pads 5 and 4 endpoints.
     - ``make crossing-hold`` and the ECO's log (runs/clock_tree_4.rst).
   * - 44
     - With the ring flops last in their chain, a ring flop drove
       ``scan_out``, which the functional constraints time on ``clk``.
     - serious
     - A ``clk`` flop ends the chain.
     - Sign-off's crossing check (runs signoff_13 and stack6_signoff_3).
   * - 45
     - The flow's sessions with both corners loaded count the port budgets
       from the register nearest the mean arrival at both corners at once,
       16.7 ps earlier than the slow corner's mean on the four-level block.
       The ECO's threshold swap then slowed the east input path from
       ``m_axis_tready`` to the flatten's read pointer, which sign-off read
       at -5.3 ps.
     - serious
     - The ECO's setup pass, with the threshold swap, runs on the slow
       corner alone. The repairs of placement and of the tree still read
       port paths with both corners loaded, which the README lists as open.
     - Sign-off's slack check (run signoff_13).

Review of the clock tree and port timing
----------------------------------------

The plan for the clock tree and the west port registers' clocks of both
builds (plan, Clock tree and port registers) was reviewed against the
layouts of release 1.4 before the flow changed. Rows 46 to 56 are the result,
each judged on the layouts of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 46
     - The repairs of the tree step, of global route and of both ECO hold
       passes run with both corners loaded, and the constraints gave each
       port one reference register for its setup and hold budgets, the one
       nearest both corners' means (16.7 ps before the SS mean on
       signoff_13). Such a session read ``m_axis_tready`` into the flatten's
       read pointer about 17 ps better than sign-off did, so a hold buffer
       that it admitted there could fail setup in sign-off, and the ECO's
       setup pass ran ahead of its hold passes.
     - serious
     - The constraints let a session with both corners name a register at
       the slow corner's mean for the setup side and one at the fast
       corner's mean for the hold side. The flow picks them after the
       tree, again after each setup pass and, in the ECO, after
       extraction. Each repair step ends with a read and repair of the port
       paths' setup, and the ECO with a setup pass on the slow corner
       alone.
     - The flow's and sign-off's slack on the worst port path of each
       edge, side by side (runs/clock_tree_5.rst), and sign-off's slack
       check.
   * - 47
     - An input delay counted from a reference pin gets no credit for a
       common clock path, so the 5% derates fall on both whole insertions:
       15.1 ps at FF on the four-level block and 17.1 ps on the derivative.
       A lead derived past a common point comes out about 6 ps short, and
       about one buffer returns on each read input. An own early branch
       also ends the clock path that E0 shares with its loads.
     - serious
     - The lead is derived with both whole insertions and aimed at the
       latest register behind each gate. The hold moved onto the paths out
       of E0 is counted with the shared depth that the branch removes.
     - The west inputs' hold at FF in sign-off and the ledger's classes
       before and after (runs/clock_tree_5.rst).
   * - 48
     - The east output registers share one gate and enable with the
       flatten's read pointer, so all 68 capture ``m_axis_tready``, whose
       minimum input delay is 0 ps. A later east group takes hold from that
       port, and a hold buffer there sits on the worst setup path of both
       builds, where one LVT buffer costs 24.8 ps at SS.
     - serious
     - The east output registers stay at the mean.
     - Sign-off's setup on ``m_axis_tready`` and the ledger's
       ``m_axis_tready`` class (runs signoff_14 and stack6_signoff_4).
   * - 49
     - Sign-off's rule for registers on port paths is the larger of 5% of
       the period and 30 ps, 41.65 ps at 833 ps, at every corner, and binds
       at SS, where a lead built from cells and wires is 1.5 to 2.0 times
       its FF value.
     - minor
     - The usable lead at FF is derived from the bar at SS with the group's
       spread and a margin. Hold needs more, so the group is listed under
       ``[[timing.offset]]`` with the derivation as its reason, and the
       integration notes give its insertion delay.
     - Sign-off's port skew items at SS and FF, which count the other port
       registers (runs signoff_14 and stack6_signoff_4).
   * - 50
     - An earlier E0 gate gains hold at its enable and loses setup, the
       reverse of the plan's first wording.
     - minor
     - The plan checks setup at the E0 enables, 319.9 ps at 833 ps before
       the lead.
     - Sign-off's gating setup at the E0 gates (runs/clock_tree_5.rst).
   * - 51
     - The scan hop out of the early group is a direct QN-to-SI hop of 33
       to 38 ps at FF and takes the whole lead, in shift and in the flow's
       functional passes.
     - minor
     - The scan order follows the clock leaves, so the group's registers
       stand together in their chains and only the hops out of it pay.
     - The ledger's scan classes and the shift pass's buffers
       (runs/clock_tree_5.rst).
   * - 52
     - ``s_axis_tvalid`` also feeds ``stall_offered`` behind the front end's
       stall gate, which keeps its hold buffers if only E0 moves.
     - minor
     - The group is every register that a west input reaches directly,
       found by query in both builds: 102 registers behind four gates.
     - The ledger's west-input class (runs/clock_tree_5.rst).
   * - 53
     - 29 west data inputs are unread, so the 101 read inputs carried 3.9
       and 2.9 buffers each, not three.
     - minor
     - The plan gives the right count.
     - None needed.
   * - 54
     - The ``clk`` spread of all registers includes the early group's lead,
       so it is at least that lead plus the group's own spread and cannot
       meet a limit derived for the rest.
     - minor
     - The spread target counts the registers outside the port groups.
     - The clock report's spread by group (runs/clock_tree_5.rst).
   * - 55
     - No reference register exists before the tree, because
       ``at_mean_arrival`` gives only the clock there, so the repair after
       placement cannot use sign-off's.
     - minor
     - The port reference rule holds from the tree step on.
     - None needed.
   * - 56
     - signoff_13's 93 west-input buffers in the ECO's functional pass were
       read against a reference register that the ECO picked before it
       loaded its extraction, 12.8 ps before the FF mean on the extracted
       wires. Placement estimates, which overstate hold by up to 34 and
       40.5 ps, did not cause them: the tree step read those paths within
       1.5 ps of the extraction.
     - minor
     - The ECO reads its constraints again after extraction, and the
       west inputs' hold is judged on an extraction.
     - runs/clock_trace_1.rst, the ECO's log and the hold-margin record on
       the new layouts (runs/hold_margin_6.rst).

Review of STATUS.error_stopped
------------------------------

The plan for STATUS.error_stopped as release 1.6's fix on metal alone to
both builds' layouts of release 1.5 (plan, STATUS.error_stopped) was
reviewed in the same way. Rows 57 to 61 are the result. Rows 59 and 60 hold
for release 1.6's ECO layouts alone, whose record is runs/eco_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 57
     - No planned test told an error stop from a pause that firmware set.
       The stop_on_error case never sets pause by a ring write alone, the
       errors case reads only CONTROL while paused, and every planned row
       of the unit test had an error in it. A patch that drives bit 5 from
       pause passed them all, although telling the two apart is what the
       bit is for.
     - serious
     - The register unit test reads STATUS under a pause set by a ring
       write alone (bit 5 at 0) and raises an error under it at a fixed
       cycle (1). The new case reads bit 5 at 0 under a written pause and
       again while a bad header waits under it. It cannot raise an error
       under that pause, because the input takes no beats while pause is
       set, so that event is covered by the unit test alone.
     - The register unit test, which fails with bit 5 planted as a copy of
       pause (``make unit-check``), and the bench run ``error_stopped`` of
       each build.
   * - 58
     - The derivative's stop_on_error case is locked, input and expected
       output alike, so new STATUS reads in that case of either build
       rewrite a locked file and fail the copy's byte-for-byte
       regeneration.
     - serious
     - The locked cases stay as they are. The new reads go into a new case
       of each build, ``error_stopped``, the 11th bench run and within
       sign-off's 12.
     - The bench run ``error_stopped`` of each build, the locked
       stop_on_error cases unchanged, and ``make model-check``, which
       regenerates every case file from the model.
   * - 59
     - The fix makes new endpoints from RVT spares on the register unit's
       hardest paths. The set term needs the error decode from E0, which
       missed 833 ps by 59.3 ps in RVT and held by about 16 ps with LVT,
       and the read term sits in series before bit 5 of each ring read
       register. The tapped nets' slack shows only their old endpoints,
       the spare buffers and hold cells were ruled out, and the core reset
       and ``scan_en`` were missing from the taps.
     - serious
     - Each new endpoint and tapped net is estimated at SS and FF on
       placement parasitics before and after the edits, and the spares
       are chosen from those figures, buffers and hold cells allowed. The
       patch files listed the reset and ``scan_en`` taps. The read term's
       last gate takes bit 5 of the read mux ahead of its output inverter,
       which left the read registers at +9.8 and +41.5 ps of setup on the
       estimates against +2.1 and +17.8 ps with an OR2 or AO21 after it.
       On the estimates no new endpoint needs a buffer or hold cell.
     - The estimate tables in ``runs/eco_2/``, and sign-off's timing on the
       ECO layouts (runs/eco_2.rst).
   * - 60
     - The flow routes clock nets on M4 and above, and M4 runs east to
       west, so a branch from the CONTROL leaf to a flop in another row
       turns on M5 and changes V4 and M5, which the held layers forbid.
       Release 1.2's new clock leaves changed M5 to M7 the same way. The
       frozen check counts rerouted nets but cannot show that a touched
       net kept its own wires away from the new pins.
     - serious
     - Release 1.6's held-wire route kept every net that the fix did not
       need as special wiring in a scratch layout and routed only the new
       connections, on M1 to M4. The clock branch ran on M2 to M4 from the
       nearest sink's via stack, as an exception stated in the record, and
       each touched net's shapes were compared layer by layer with the
       base.
     - The held-wire route, sign-off's frozen check with the layers M5 to
       M9 and V4 to V8, and the net-by-net comparison (runs/eco_2.rst).
   * - 61
     - The bench cannot place a CONTROL write in the error's cycle. The
       write reaches the core a few cycles after its last ring byte
       through the synchroniser, the error is decoded under random pacing,
       and the model applies the write in program order, so such a read
       could only be checked as either value, which also passes the fault
       where the write wins.
     - minor
     - That event is checked in the register unit test at a fixed cycle,
       and the bench checks only events whose order it fixes.
     - The register unit test, which fails with the write planted to win
       over the error (``make unit-check``).

Faults found in the RTL
-----------------------

The RTL from which both builds of release 1.7 are laid out carries five
mends of faults that its tests found (plan, RTL freeze). Rows 62 to 66 give
each fault with the check that found it. Each covering test fails on the
model or the RTL before its mend.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 62
     - SoftLight's dark branch. For b <= 63 the lane's table and the model
       took D as 16 v - 12 u + 4 b from the rounded products u = mul(b, b)
       and v = mul(u, b), which scales their rounding by 12 and 16. D fell
       as b rose at 13 values of b, and the mode lay up to 12.4 codes from
       PDF 2.0 (b = 30, s = 253) and more than 2 codes off at 3,031 pairs.
       The model's self-test held SoftLight to 13 codes, so it passed.
       Found by the model's comparison with PDF 2.0 over all (b, s) pairs.
     - serious
     - D for b <= 63 is the nearest integer to 255 f(b / 255), f the PDF
       2.0 cubic, in one integer division, in the model and the lane's
       table. It rises with b to 127 at b = 63, and every separable mode
       lies within 1 code of its PDF formula (plan, Separable blend).
     - ``make model-check``, whose self-test holds every separable mode to
       1 code and fails on the old table (``model/test_model.py --bad
       soft_cubic``), and the locked cases modes, ring and workload and the
       derivative's modes and workload, which run SoftLight.
   * - 63
     - A ring read that a short core reset meets. The core side's held read
       data was cleared in a core reset. When the core had served a read
       and a reset of a few core cycles followed before the ring side took
       the data, the ring side still saw the acknowledge and answered the
       read as done with the cleared value, an ID of 0 or a depth of 0 in
       STATUS. Found by a ring-level trial of reset timing.
     - serious
     - The held read data loads only when the core serves a read and has
       no reset. The ring side takes it only behind the acknowledge, which
       only a serve raises, so such a read comes back refused (op 3) or
       done with the register's value.
     - ``tests/unit/run_unit.sh ring`` (``tests/unit/tb_ring.sv``, in
       ``make unit-check``): 505 ID reads with the core reset falling 0.1 to
       100.1 ns after byte 0 for 4 to 12 core cycles.
   * - 64
     - The frame after a cut frame. The node took a frame at its op byte,
       so a frame cut short after that byte still passed the turn to the
       other access record, a cut read even started a core read, and its
       bytes kept the record busy. A complete frame that followed within ten ring cycles
       of the one before the cut frame found both records busy and was
       passed on without being acted on, so a CONTROL write was lost.
       Found by a ring trial of cut frames.
     - serious
     - The turn passes when a frame claims its record, a read with its
       first data byte, where its core read starts, and a write with its
       last byte. Only the bytes of a complete frame hold a record, so a
       frame cut before its claim leaves the node as it was. A lone read
       is then done from 150 MHz of ``clk`` up (integration notes,
       Configuration ring).
     - ``tests/unit/run_unit.sh ring``: 600 trials of a complete frame, a
       frame cut after 1 to 5 bytes and a third frame, as ID reads and as
       CONTROL writes, and 100 streams of random frames with cut frames at
       1.2 GHz and at 400 MHz.
   * - 65
     - A ring reset at a slow core clock. A ring reset loaded the ring
       side's op, address and write data registers of both records at
       every ring clock edge, while the core could still serve a request
       raised just before the reset. With ``clk`` slower than ``ring_clk``
       the core served it after the registers had taken the idle ring
       byte: a write of 2 to CONTROL followed by 0x81 on the idle ring
       wrote 0x81818181, and an idle byte with a counter's address cleared
       that counter. Found by a reset sweep at slow core clocks.
     - serious
     - A ring reset no longer loads those registers. They have no reset
       value and change only when their record takes a frame, which it
       cannot do while its request is up, so a write that a ring reset
       cuts is performed once or not at all (plan, Clocks, resets and
       modes).
     - ``tests/unit/run_unit.sh ring``: a CONTROL write with the ring reset
       falling from 4.99 ns before to 10.01 ns after the edge that follows
       byte 5, at 50, 40 and 83 MHz of ``clk`` in four phases, with the
       idle byte 0x81 or a counter's address.
   * - 66
     - Assertions in shift mode. Every RTL assertion with a disable
       condition was disabled by the core reset alone. In shift mode every
       clock gate is open and each flop takes its scan input, so the state
       is random by design, and ``a_skid_behind_beat`` in the flatten
       fired in the first shift cycles. Found by a shift-mode RTL run.
     - minor
     - ``scan_en`` joins the disable condition of each of those assertions
       (``a_error_stop``, ``a_no_overflow``, ``a_skid_behind_beat``,
       ``a_write_latency``, ``a_lane_latency``, ``a_current_level``,
       ``a_op_handover``). Nothing else in the RTL changes.
     - ``tests/unit/run_unit.sh shift`` (``tests/unit/tb_shift.sv``, in
       ``make unit-check``): 600 shift cycles with random inputs at four and
       six levels, both resets, then ID, STACK_LEVELS and a flatten, failing
       on any assertion message.
