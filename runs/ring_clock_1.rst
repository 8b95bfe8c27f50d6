Slowest core clock for the ring node
====================================

Since the ring node claims an access record with a frame's first data byte,
a read starts its core access one ring cycle later than it did, while its
reply still leaves with the op byte. The documents asked for ``clk`` at
100 MHz for reads and 400 MHz for frames back to back, figures from before
that change. This run measures, with ``ring_clk`` at 100 MHz, how slow
``clk`` may be for reads, for writes and for frames back to back, and what
the node does below that. It ran on the RTL of commit 514ae73, and on the
RTL of 1f110b3 (before the ring mends) for comparison.

How it was run
--------------

``tb_ring`` with ``+sweep`` joins the ring node and the register unit as the
ring unit test does. For every ``clk`` from 500 down to 5 MHz in 5 MHz steps,
at 32 phases against ``ring_clk``, and with each of the two records taking
the first frame, it sends:

* a lone read of ID,
* four CONTROL writes, then four ID reads, back to back (six ring cycles from
  start to start),
* eight frames, each an ID read or a CONTROL write at random, back to back,
* the same, spaced from start to start by 150 ns plus six ``clk`` cycles,
  rounded up to whole ring cycles,
* a lone CONTROL write.

Each trial clears CONTROL at 1.2 GHz, switches ``clk``, sends its frames and
sorts what left the node for each: op 0 (done), op 3 (refused), passed on with
hop - 1 and its op unchanged, or wrong. It then reads CONTROL at 1.2 GHz,
which must hold the last write answered op 0, or every write of the trial
counts as wrong. A second table sends a CONTROL write of 6 from the second
ring edge after a ring reset that cut a CONTROL write of 1, the reset falling
0.3 to 26.2 ns after that write's request rose. It must be done with CONTROL
at 6, or refused with CONTROL at 0 or 1. The commands were::

    make ring-sweep
    make ring-sweep RING_SWEEP_ARGS="+sweep_low=140 +sweep_high=160 +sweep_step=1 +sweep_phases=128"
    make ring-sweep RING_SWEEP_ARGS="+sweep_low=30 +sweep_high=100 +sweep_step=1 +sweep_phases=256"
    make ring-sweep RING_SWEEP_ARGS="+sweep_low=36 +sweep_high=60 +sweep_step=1 +sweep_phases=512"
    make ring-sweep UNIT_RTL=<1f110b3>/rtl

The whole sweep takes about 25 s. Its summary lines on 514ae73::

    tb_ring: sweep: lone read: all served from 150 MHz up; at 145 MHz |   58    6    0    0
    tb_ring: sweep: four writes then four reads back to back: all served from 150 MHz up; at 145 MHz |  256    0    0    0 |  214   42    0    0
    tb_ring: sweep: eight random frames back to back: all served from 150 MHz up; at 145 MHz |  475   37    0    0
    tb_ring: sweep: eight random frames spaced: all served from 150 MHz up; at 145 MHz |  490   22    0    0
    tb_ring: sweep: lone write: all served at every clk down to 5 MHz
    tb_ring: sweep: eight random frames back to back: none wrong from 40 MHz up; at 35 MHz |  184  187  136    5
    tb_ring: sweep: write after a ring reset of 4 ring cycles: none wrong from 35 MHz up; at 30 MHz |    2   24    0    6
    tb_ring: sweep: write after a ring reset of 4 ring and 4 clk cycles: none wrong down to 5 MHz

Results
-------

================================= =============== ======================= ======================================
Frames                            Every frame     At the step below       Lower
                                  done from       (done / refused)
================================= =============== ======================= ======================================
lone ID read                      150 MHz         145 MHz: 58 / 6         none done at 100 MHz and below
four writes, four reads           150 MHz         145 MHz: writes 256 /   reads passed on at 85 MHz and from
back to back                                      0, reads 214 / 42       70 MHz down, writes from 55 MHz down
random frames back to back        150 MHz         145 MHz: 475 / 37       passed on at 85 MHz and from 70 MHz
                                                                          down, writes out of order from 40 MHz
                                                                          down
random frames spaced              150 MHz         145 MHz: 490 / 22       reads refused, never passed on or
                                                                          out of order
lone CONTROL write                every clk       --                      --
                                  down to 5 MHz
================================= =============== ======================= ======================================

The 1 MHz steps from 140 to 160 MHz, at 128 phases, put every threshold of
the reads at exactly 150 MHz: all frames done at 150 MHz, and at 149 MHz 6 of
256 lone reads refused. Below 150 MHz the node refuses reads and never
rewrites a read with a wrong value. Writes are answered op 0 at every
``clk``, and a write is refused only while the core is in reset.

On the RTL of 1f110b3 the lone read is done from 100 MHz up (at 95 MHz 54
done and 10 refused of 64) and the spaced frames also from 100 MHz, while
frames back to back already needed 150 MHz. Every other column matches.

The figure follows from the handshake. A read's request rises one ring cycle
after its first data byte, and its op byte leaves three ring cycles later.
The core acknowledges at its third ``clk`` edge after the request rises, and
the acknowledge must pass the ring side's two-flop synchroniser before the op
byte is rewritten, so it must rise within two ring cycles (20 ns) of the
request. Three ``clk`` periods within 20 ns is 150 MHz, and at 100 MHz two
periods already take 20 ns. Before the mend the request rose at the op byte,
one ring cycle earlier, and 30 ns gave 100 MHz. Frames back to back reached
the same 150 MHz.

Selected rows of the sweep on 514ae73, each cell done / refused / passed on /
wrong (64 lone frames, 256 burst writes and reads, 512 random frames at each
``clk``):

===== ============ ============== ============== ============== ============== ============
clk   lone read    burst writes   burst reads    random         spaced         lone write
(MHz)
===== ============ ============== ============== ============== ============== ============
155   64/0/0/0     256/0/0/0      256/0/0/0      512/0/0/0      512/0/0/0      64/0/0/0
150   64/0/0/0     256/0/0/0      256/0/0/0      512/0/0/0      512/0/0/0      64/0/0/0
145   58/6/0/0     256/0/0/0      214/42/0/0     475/37/0/0     490/22/0/0     64/0/0/0
125   32/32/0/0    256/0/0/0      96/160/0/0     348/164/0/0    380/132/0/0    64/0/0/0
105   6/58/0/0     256/0/0/0      6/250/0/0      266/246/0/0    270/242/0/0    64/0/0/0
100   0/64/0/0     256/0/0/0      0/256/0/0      252/260/0/0    242/270/0/0    64/0/0/0
85    0/64/0/0     256/0/0/0      0/230/26/0     255/240/17/0   247/265/0/0    64/0/0/0
60    0/64/0/0     256/0/0/0      0/192/64/0     220/228/64/0   240/272/0/0    64/0/0/0
55    0/64/0/0     224/0/32/0     0/184/72/0     220/198/94/0   263/249/0/0    64/0/0/0
35    0/64/0/0     192/0/64/0     0/178/78/0     184/187/136/5  239/273/0/0    64/0/0/0
15    0/64/0/0     122/0/122/12   0/128/128/0    119/127/251/15 255/257/0/0    64/0/0/0
5     0/64/0/0     82/0/82/92     0/0/256/0      59/63/376/14   267/245/0/0    64/0/0/0
===== ============ ============== ============== ============== ============== ============

Writes out of order
-------------------

Every wrong frame of the sweep is a write that was answered op 0 and
performed, but in another order than sent, so that CONTROL ended at an
earlier write's value::

    tb_ring: sweep: clk 35 MHz, phase 19.973 ns, record 1 next, random frames 6 ring cycles apart: CONTROL got op 0 value 00000006, expected op 0 value 00000001
    tb_ring: sweep: clk 15 MHz, phase 38.271 ns, record 1 next, burst: CONTROL got op 0 value 00000005, expected op 0 value 00000006

The register unit serves record 0 first when both records' requests reach it
in the same ``clk`` cycle. A write whose record is still finishing its
previous handshake waits, and it can then raise its request in the same ring
cycle as the next frame's write in the other record, or one ring cycle
before it. In one traced case at 38 MHz, the earlier write's request (record
1) rose 10 ns before the later one's (record 0), both were seen in one
``clk`` cycle, and the later write was performed first. In the finer runs the
highest ``clk`` with a wrong frame was 41 MHz, with none from 42 to 60 MHz
(512 phases, 8,192 random frames a step) and none from 41 to 100 MHz at 256
phases. None of the spaced frames was ever out of order.

Ring reset
----------

Each cell gives done / refused / passed on / wrong of the 32 trials at that
``clk``, for the write sent after the reset:

=========== ======================== ========================
clk (MHz)   reset 4 ring cycles      4 ring and 4 clk cycles
=========== ======================== ========================
300         32/0/0/0                 32/0/0/0
200         26/6/0/0                 26/6/0/0
150         11/21/0/0                11/21/0/0
100         0/32/0/0                 0/32/0/0
40          6/26/0/0                 0/32/0/0
30          2/24/0/6                 0/32/0/0
25          16/3/0/13                0/32/0/0
10          27/0/0/5                 0/32/0/0
=========== ======================== ========================

With the reset also held for four ``clk`` cycles, a write sent right after it
is refused at 100 MHz and below, because the core sees the reset end only
after that write has arrived. With ``ring_rst_n`` low for four ring cycles
only, a ``clk`` of 30 MHz or slower gave two faults: the refused write
performed (CONTROL at 6 with op 3), and the done write lost. The core serves ring requests until its third ``clk``
edge after ``ring_rst_n`` falls, so it can serve the cut write's request after
the next frame has loaded that record, with that frame's address and data.
And a core that sees the short reset only after the next frame was answered
op 0 abandons that frame's request. With ``ring_rst_n`` also held for four
``clk`` cycles, no trial was wrong. In the 1 MHz steps the four-ring-cycle
reset was wrong from 33 MHz down.

Not checked
-----------

The sweep reads ID only, so a read's order against a write to the same
register, and reads of a changing register, are not checked. Every frame is
at hop 0 and complete, ``ring_clk`` runs at 100 MHz only, and the core reset
is not applied. The run is on the RTL, with ideal synchronisers. At exactly
150 MHz the read has no margin left for a synchroniser's setup or for
metastability, so a real block needs ``clk`` somewhat faster. That writes
keep their order from 42 MHz up is measured on random streams, not proven.
The reordering itself is a fault of the RTL, which the spacing avoids but
does not mend.
