Five RTL mends of release 1.7, each against its test
=====================================================

Release 1.7 mends five faults of release 1.6's RTL in both builds, each at
its cause, and lays both builds out anew. This record gives each fault's
test on the RTL before the mends (commit 1f110b3, release 1.6's RTL with
STATUS.error_stopped applied) and after them (commit 514ae73). Every test
is in the project's own checks and runs in CI.

What was run
------------

* ``python3 model/test_model.py`` and ``python3 tests/gen_cases.py --check``
  with the model before and after the SoftLight table.
* The bench's ``modes`` run in the four-state simulator on the RTL before
  the table, with the regenerated locked cases.
* ``tests/unit/run_unit.sh ring`` (tb_ring, the ring node and register unit
  on two independent clocks, at 4 and 6 levels) with ``UNIT_RTL`` on each
  RTL. The step itself extracts commit 1f110b3's RTL with ``git archive`` and
  requires tb_ring to fail there with each of the three ring faults.
* ``tests/unit/run_unit.sh shift`` (tb_shift, the whole block at 4 and 6
  levels: a ring read, a short paint and flatten, 600 shift cycles at
  100 MHz with every input random, both resets, the same checks again). It
  also requires the run on commit 1f110b3 to fail with an assertion.
* ``make unit-check`` and ``make bench-fourstate`` for both builds on the
  mended RTL.

Results
-------

================================== ============================= ==================
Fault and test                     Before (1f110b3)              After (514ae73)
================================== ============================= ==================
SoftLight, worst error against     12.44 codes at (b, s) =       0.97 codes
PDF 2.0 over all 65,536 (b, s)     (30, 253); 3,031 pairs more
                                   than 2 codes off; D falls at
                                   13 values of b
model self-test, SoftLight held    fails: SoftLight(4, 218) = 13 passes, 24 checks
to 1 code                          against 11.99
bench ``modes`` on the locked      BENCH FAIL, 7 beats           BENCH PASS
cases                              (also stack6 ``modes`` 7,
                                   ``ring`` 3, ``workload`` over
                                   10)
lane unit test, 20,000 cases       22 mismatches, all SoftLight  0 of 338,528
tb_ring, read of ID met by a short 101 of 505 came back          0
core reset                         ``ff 00 00 00 00 00``
tb_ring, frame after a cut frame   24 mismatches in 16 of 600    0
                                   trials
tb_ring, random streams with cut   6 and 5 of 1,000              0 and 0
frames at 1.2 GHz and 400 MHz
tb_ring, CONTROL write then a ring 124, 122 and 118 of 124       0
reset at 50, 40 and 83 MHz         trials wrote a stray value
tb_shift, 600 shift cycles         ``a_skid_behind_beat`` fired  passes at 4 and 6
                                   38 to 48 times (seeds 1 to 5) levels
================================== ============================= ==================

With any two of the three ring mends in place, tb_ring fails only the
remaining fault's step. Back-to-back frames at 1.2 GHz and 400 MHz pass on
both RTLs. The ring unit synthesizes to 731 cells against 725 before, and
the register unit to 1,188 against 1,211, with the same registers and
clock gates.

Causes and mends
----------------

* SoftLight took D(b) for b below 64 as 16 v - 12 u + 4 b from the rounded
  products u and v, which multiplies their rounding by 12 and 16. The model
  and the lane's table now hold the nearest integer to 255 D(b / 255), which
  ends at 127 beside the square-root table's 128 at b = 64.
* The core side's held read data was cleared in reset, so a reset that
  followed the acknowledge before the ring side loaded the data gave op 0
  with the data 0. It now has no reset.
* A frame took an access record at its op byte. A cut frame kept that record
  busy while its bytes passed the delay line, so the next frame found both
  records busy. The turn now passes when a frame claims its record, a read
  with its first data byte and a write with its last, and only the bytes of
  a complete frame hold a record.
* The ring side's op, address and write-data registers loaded at every edge
  of a ring reset, while the core could still serve the request raised
  before it. They now load only when a frame is taken.
* The RTL's assertions were disabled by the core reset alone, and in shift
  mode every flop takes its functional input. They are now disabled while
  ``scan_en`` is 1 as well.

Weaknesses
----------

* A read now claims its record one ring cycle later, so the lowest core
  clock that serves a lone read rose (runs/ring_clock_1.rst gives the
  thresholds). The rule of 400 MHz and faster holds.
* The sweep of runs/ring_clock_1.rst found two faults below the 400 MHz
  of the requirements, which no mend here touches. When both records'
  requests meet in one core cycle the register unit serves record 0 first,
  so two writes close together were performed in reverse order at up to
  41 MHz. After a ring reset of four ring cycles with ``clk`` at 33 MHz or
  below, the core can serve the withdrawn request with the next frame's
  address and data. The interface asks for ``ring_rst_n`` held four
  ``clk`` cycles as well, and gives the spacing that avoids the first.
* ``a_no_collision`` in the SRAM wrapper has no disable term, because the
  wrapper has no ``scan_en`` port. It did not fire in 24 runs of 600 shift
  cycles or 6 runs of about 20,000.
* Both ``ring`` and ``shift`` steps need commit 1f110b3 in the clone, so a
  shallow clone fails them.
* The locked bench sends no cut frame, so sign-off's mutants in the ring
  node's claim logic are caught by tb_ring alone, which sign-off's mutant
  check does not run.
