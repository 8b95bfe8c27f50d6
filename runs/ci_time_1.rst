Continuous integration time, release 1.4 against release 1.5
============================================================

Continuous integration (``.ci/run``, which runs ``make ci``) took 20.3 and
21.1 minutes on clean clones of release 1.5 (commits e3e9c62 and f38a022)
against 18.4 minutes for release 1.4, over its 20 minute aim. The two releases
run the same steps on the same work, and the growth came from the machine.
What left no margin was the floorplan check, which spent about four minutes of
each build in one loop. With that loop mended, CI takes 16.0 minutes on four
threads on a busy machine.

How it was traced
-----------------

Every step of ``make ci`` was timed in three clean clones, one after the
other: release 1.4 (02355ed, tag ``v1.4``), release 1.5 with its records
(f4c41b8, the head of the main line), and the mended branch (cebba4f). Each
ran as CI does, from an emptied environment::

    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= MAKEFLAGS=THREADS=4 sh .ci/run

``THREADS=4`` leaves room for other jobs on the machine, where
CI itself runs on the eight threads of ``tools/tools.mk``. A shell kept outside
the repository, given to make as ``SHELL`` through ``MAKEFLAGS``, logged the
start and end of every recipe line, sub-makes and the flow's stages included.
The load of the rest of the machine was sampled every 10 to 15 s.

Step times
----------

Seconds on four threads. The floorplan and placement rows are the flow's
stages with their exports, and each build's rows run in this order.

=================================== ============ ============ ============
Step                                 02355ed      f4c41b8      cebba4f
                                     (1.4)        (1.5)        (mended)
=================================== ============ ============ ============
model and case check                 5.5          3.9          4.7
unit tests                           35.3         29.9         32.1
RTL proved equal to release 1.3      69.1         58.1         61.7
four-level: bench, four-state        5.1          3.0          4.3
four-level: sign-off function        223.8        186.7        189.4
four-level: synthesis                33.7         28.7         31.5
four-level: floorplan                16.6         14.8         14.8
four-level: placement                63.6         51.7         62.3
four-level: flow check               1.9          1.7          1.8
four-level: equivalence              27.7         24.7         31.0
four-level: sign-off early           138.5        140.5        147.7
four-level: floorplan check          **263.7**    **226.3**    13.2
derivative: bench, four-state        4.3          5.2          6.0
derivative: sign-off function        42.8         43.1         40.1
derivative: synthesis                29.8         32.8         41.2
derivative: floorplan                14.7         15.9         22.1
derivative: placement                56.2         53.9         76.0
derivative: flow check               1.3          1.6          1.9
derivative: equivalence              28.2         25.2         28.5
derivative: sign-off early           152.4        117.9        134.6
derivative: floorplan check          **253.0**    **260.1**    12.4
make's own set-up                    0.4          0.4          3.0
whole run                            24.5 min     22.1 min     16.0 min
mean load average (1 minute)         4.8          3.1          15.7
=================================== ============ ============ ============

During the release 1.4 clone's run other jobs ran sign-off checks of the
derivative and an ECO script. The release 1.5 clone ran on a quiet machine
(other work 0.7 cores on average over its last nine minutes). During the
mended run other jobs' sign-off runs kept 10.6 of the 15 cores busy on
average, which slowed the derivative's synthesis, floorplan and placement by
26 to 41%.

Cause
-----

Both releases do the same work in CI. Release 1.5 changed the flow from the
clock tree on, which CI does not run. The clones wrote byte-identical
netlists and placed DEFs (md5 ``d68cf0ce...`` for the
four-level block and ``52d64db9...`` for the derivative, the same as in
release 1.5's own CI run), and the floorplan check printed the same report.

The releases' own CI logs show that same work running slower in release 1.5's
two runs. The flow's own timers of floorplan and placement add up to 86.3 s
in release 1.4's run and to 114.1 and 109.7 s in release 1.5's. The detailed
placement step with its repair hook, four-level block and derivative::

    release 1.4, first run:   Elapsed time: 0:17.92   Elapsed time: 0:17.32
    release 1.5, first run:   Elapsed time: 0:24.23   Elapsed time: 0:23.43
    release 1.5, second run:  Elapsed time: 0:26.30   Elapsed time: 0:22.83

Sign-off's mutant draw took 110 s against 122 and 119 s, and its early timing
130 and 116 s against 136 and 135 s and 163 and 137 s. The machine ran the
same steps about 30% slower, for a reason that its logs do not show. In this
trace the order reversed: release 1.5's clone ran faster than release 1.4's
on a quieter machine, and no step grew beyond the spread of the load.

What made CI sensitive to that is the floorplan check. It took 226 to 264 s
of each build, 35% of CI, on one thread. To check that no spare cell lies in
an SRAM's keep-out, ``scripts/check_floorplan.tcl`` looked for the SRAMs
among all the block's instances again for every spare cell, about 63 million
visits on the four-level block (1,085 spares, 58,258 instances) and 70
million on the derivative (1,190 spares, 60,131 instances).

The other likely causes were measured and ruled out:

=============================== ================================================= ==================
Suspect                         Measured                                          Action
=============================== ================================================= ==================
steps that run twice            Each build's floorplan and placement ran once.    none
                                The RTL is synthesized again only for the proof
                                against release 1.3 (7 s), and the bench runs in
                                two simulators as two different checks (5 and
                                20 s).
thread counts                   The four-level function checks took 187 to 224 s  none
                                on four threads, against 110 to 122 s on eight
                                in CI's logs. The early run takes no
                                thread count, and its timing used two cores
                                for about 100 s whatever was free.
order of steps                  Make runs the steps one after the other, so       none
                                their order moves no time.
work the two builds repeat      Each build's checks judge that build's own        none
                                netlist, layout and cases (43 s of function
                                checks on the derivative).
stages built again              None was seen. The four flow checks read the      none
                                placed design of their build, made once.
=============================== ================================================= ==================

Fix
---

The floorplan check collects the SRAM keep-outs once, before it walks the
spare cells (commit ad7fff2). It now takes 13.2 and 12.4 s, and its report is
the same line for line on both builds. It still fails on a spare cell moved
into a halo::

    check_floorplan: FAIL spare_c00_and2_0 stands in the halo of lane 0 level 0
    check_floorplan: FAIL spare_c00_and2_0 stands in the halo of lane 0 level 1
    check_floorplan: FAIL spare_c00_and2_0 lies in the keep-out of u_stack.g_lane\[0\].g_level\[0\].u_sram.u_macro
    check_floorplan: FAIL spare_c00_and2_0 lies in the keep-out of u_stack.g_lane\[0\].g_level\[1\].u_sram.u_macro
    check_floorplan: 4 failures

``make ci`` now runs each step in a make of its own and prints its time
(``ci: grebe place took 63 s``), and ``.ci/run`` ends with the whole time
(``ci: passed in 16.0 minutes``), so that you can trace a slow run from its
log. Every check that CI ran before still runs, in the same order.

Result
------

The mended branch passed CI in 16.0 minutes on four threads while other
jobs kept most of the machine busy (cebba4f, traced above). From a fresh
clone of its head (e5501ee) in the emptied environment, on a machine that was
quiet after its first minutes (other work 3.7 cores on average), it passed in
9.6 minutes, with every check passed, the lock among them. Its own
step lines::

    ci: model-check took 5 s
    ci: unit-check took 24 s
    ci: equiv-release took 50 s
    ci: grebe function-signoff took 145 s
    ci: grebe ci-flow took 102 s
    ci: grebe_stack6 ci-flow took 98 s
    ci: passed in 9.6 minutes

That leaves four minutes or more under the aim for the one to two minutes of
the checks that release 1.6 adds (the copy's model test, case check, register
unit test and one bench case a build), even on a loaded machine. On CI's own
eight threads the function checks alone take about 70 s less.

Not checked
-----------

CI was not run on eight threads, so the figures above are on four, and no run
had the machine to itself. Release 1.4's clone was not run again on a quiet
machine. What loaded the machine during release 1.5's own CI runs is not
known.

With release 1.6's checks
-------------------------

Release 1.6 adds one step to CI, ``change-check``: the patched copy of the
tree with every locked case regenerated byte for byte, the copy's model
test and case check, the register unit test with its planted faults and the
new case of each build. A fresh clone of commit d0e040a, with ``build/`` a
link to an empty folder, ran ``.ci/run`` in the emptied environment
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= sh .ci/run``) on CI's own
eight threads, with two or three timing jobs of two threads each running
beside it, and passed in 12.4 minutes::

    ci: model-check took 3 s
    ci: unit-check took 22 s
    ci: equiv-release took 38 s
    ci: change-check took 6 s
    ci: grebe bench-fourstate took 4 s
    ci: grebe function-signoff took 119 s
    ci: grebe synth took 32 s
    ci: grebe floorplan took 14 s
    ci: grebe place took 48 s
    ci: grebe ci-flow took 191 s
    ci: grebe_stack6 bench-fourstate took 4 s
    ci: grebe_stack6 function-signoff took 27 s
    ci: grebe_stack6 synth took 26 s
    ci: grebe_stack6 floorplan took 12 s
    ci: grebe_stack6 place took 38 s
    ci: grebe_stack6 ci-flow took 161 s
    ci: passed in 12.4 minutes

With release 1.7's checks
-------------------------

Release 1.7 drops ``equiv-release`` and ``change-check`` from CI and adds the
ring node's and the shift-mode unit tests to ``unit-check``, each also run on
release 1.6's RTL, where it must fail. A fresh clone of commit 163cea0, with
no build link, ran ``.ci/run`` in an emptied environment (``env -i`` with
``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``) on CI's own
eight threads, beside both builds' own checks and a timing report, and
passed in 15.7 minutes::

    ci: model-check took 7 s
    ci: unit-check took 45 s
    ci: grebe bench-fourstate took 5 s
    ci: grebe function-signoff took 164 s
    ci: grebe synth took 35 s
    ci: grebe floorplan took 15 s
    ci: grebe place took 51 s
    ci: grebe ci-flow took 192 s
    ci: grebe_stack6 bench-fourstate took 6 s
    ci: grebe_stack6 function-signoff took 38 s
    ci: grebe_stack6 synth took 39 s
    ci: grebe_stack6 floorplan took 18 s
    ci: grebe_stack6 place took 64 s
    ci: grebe_stack6 ci-flow took 263 s
    ci: passed in 15.7 minutes
