Grebe-BTC interface
===================

Grebe-BTC sits between the display-list interpreter and the halftoner. It takes
commands and source pixels on its west edge, composites them into a group stack
of four levels, and sends the finished page level of each 256-pixel band segment
out of its east edge. A configuration ring on the north edge reads and writes
its registers. This page gives what you see at the ports and registers, with
enough detail to verify the block from it. The arithmetic that produces each
stored and flattened value is given in the plan (section "Arithmetic").

The six-level derivative is a build of the same RTL with a stack of six levels.
You select it with the top parameter ``LEVELS``, which takes its default from
the define ``GREBE_LEVELS`` (4 when the define is not given). Everything on this
page holds for both builds, except where the table below or the text says
otherwise.

================================== ================== ====================
Item                               Four-level block   Six-level derivative
================================== ================== ====================
``LEVELS``                         4                  6
depth (open levels)                1 to 4             1 to 6
stack SRAMs (128 x 64, two lanes)  8                  12
push that is a protocol error      at depth 4         at depth 6
STACK_LEVELS (0x0B)                unlisted, reads 0  6
ID (0x00)                          0x47524542         0x47524542
================================== ================== ====================

Ports, segment size, lanes and every cycle count on this page are the same in
both builds, and a level operation takes as long at depth 6 as at depth 2.

Ports
-----

Every output is driven by a register, and every input goes to a register with
no logic in front of it. The reset inputs go to two-flop synchronisers (see
"Resets").

================== ===== ====== ======= ==================================================
Port               Width Dir    Clock   Function
================== ===== ====== ======= ==================================================
``clk``            1     in     --      core clock, 1.2 GHz (833 ps)
``rst_n``          1     in     async   core reset, active low
``s_axis_tdata``   128   in     clk     command header or pair of source pixels
``s_axis_tvalid``  1     in     clk     beat valid
``s_axis_tlast``   1     in     clk     last beat of a command
``s_axis_tready``  1     out    clk     beat accepted when high with ``s_axis_tvalid``
``m_axis_tdata``   64    out    clk     two flattened pixels
``m_axis_tvalid``  1     out    clk     output beat valid
``m_axis_tlast``   1     out    clk     last beat of a flattened segment
``m_axis_tready``  1     in     clk     halftoner takes the beat
``ring_clk``       1     in     --      configuration ring clock, 100 MHz
``ring_rst_n``     1     in     async   ring reset, active low
``ring_in_data``   8     in     ring    ring byte from the previous node
``ring_in_valid``  1     in     ring    ring byte valid
``ring_out_data``  8     out    ring    ring byte to the next node
``ring_out_valid`` 1     out    ring    ring byte valid
``scan_en``        1     in     --      scan shift enable, 0 in functional operation
``scan_in``        20    in     --      scan chain inputs
``scan_out``       20    out    --      scan chain outputs, tied low in the RTL
================== ===== ====== ======= ==================================================

Both streams follow AXI4-Stream: a beat moves on a rising edge of ``clk`` at
which ``tvalid`` and ``tready`` are both high. ``s_axis_tready`` is a register,
so it never depends on ``s_axis_tvalid`` in the same cycle.

Input beats
-----------

A command is one header beat followed by the pixel beats that it calls for.
``s_axis_tlast`` is high on the last beat of every command, which is the header
itself for a push, a pop and a flatten.

Header beat
~~~~~~~~~~~

========= =============== ==========================================================
Bits      Field           Meaning
========= =============== ==========================================================
1:0       opcode          0 span, 1 push, 2 pop, 3 flatten
15:8      x               first pixel of a span, 0 to 255
24:16     length          pixels in a span, 1 to 256
35:32     blend mode      span and pop, see the table below
47:40     opacity         constant opacity of a span, or of the group at a pop
48        isolated        push: the new group is isolated
49        knockout        push: the new group is a knockout group
63        header marker   1 in every header beat
========= =============== ==========================================================

All other bits are reserved. Send them as 0; the block ignores them.

===== ============ ===== ============
Code  Blend mode   Code  Blend mode
===== ============ ===== ============
0     Normal       8     HardLight
1     Multiply     9     SoftLight
2     Screen       10    Difference
3     Overlay      11    Exclusion
4     Darken       12    Hue
5     Lighten      13    Saturation
6     ColorDodge   14    Color
7     ColorBurn    15    Luminosity
===== ============ ===== ============

Codes 0 to 11 are the separable modes and 12 to 15 the nonseparable ones.

Pixel beat
~~~~~~~~~~

A pixel beat holds the even pixel of a pair in bits 63:0 and the odd pixel in
bits 127:64. Beats are aligned to pixel pairs: a span from x to x + length - 1
takes the beats of pairs x/2 to (x + length - 1)/2, rounded down, so a span that
starts on an odd pixel or ends on an even pixel has one half of its first or last
beat unused. An unused half is ignored.

===== ======== =====================================================
Bits  Field    Meaning
===== ======== =====================================================
7:0   C        cyan, not premultiplied
15:8  M        magenta
23:16 Y        yellow
31:24 K        black
39:32 shape    pixel shape (coverage)
47:40 opacity  pixel opacity (soft mask and object opacity combined)
62:48 --       ignored
63    marker   must be 0 in the even pixel of a pixel beat
===== ======== =====================================================

The marker bit lets the block find the next header after a core reset (see
"Resets"). Bit 127 is ignored.

Commands
--------

The block keeps a stack of up to ``LEVELS`` levels. Level 0 is the page and is
always open. The depth is the number of open levels (1 to ``LEVELS``), and the
current level is depth - 1. Every kind of group (isolated or not, knockout or
not) can be pushed at every depth, and a group can be nested in a group of any
kind.

Span
  Paints ``length`` source pixels at x to x + length - 1 onto the current level
  in paint order, with the header's blend mode and constant opacity. A span in
  a knockout group composites each pixel against the group's initial backdrop.
  The span's header is followed by its pixel beats.

Push
  Opens a new level (depth + 1) with the header's isolated and knockout flags.
  An isolated group starts transparent. A non-isolated group starts as a copy of
  its initial backdrop, with shape and group alpha 0. The initial backdrop of a
  group is the level below it, except that a group whose parent is a knockout
  group takes the parent's initial backdrop, and an isolated group has none.
  Through a run of nested knockout groups the initial backdrop can therefore
  come from any level below the new one. A push at depth ``LEVELS`` (4, or 6
  on the derivative) is a protocol error.

Pop
  Closes the current level and composites it into its parent as one element,
  with the header's blend mode and opacity. A non-isolated group's initial
  backdrop is removed first. A pop at depth 1 is a protocol error.

Flatten
  Sends level 0 out of the east edge as 128 beats and, unless CONTROL.keep_page
  is set, writes level 0 back transparent for the next segment. A flatten with
  a group open (depth above 1) is a protocol error.

A push and a separable-mode pop each take 128 cycles, one address pair a cycle.
A pop in a nonseparable mode takes 256 cycles, because one shared unit blends one
pixel a cycle. After a push or a separable pop whose header is accepted at
edge h, the next header can be accepted at edge h + 128, the edge at which the
last address pair issues. After a nonseparable pop it can be accepted at edge
h + 256. Back-to-back level operations therefore take 128 cycles each, and
back-to-back nonseparable pops 256.

Protocol errors
~~~~~~~~~~~~~~~

Each error adds 1 to the ERRORS register. The block does not stall on an error
unless CONTROL.stop_on_error is set (see "Stopping on an error").

============================================== ==========================================================
Case                                           Outcome
============================================== ==========================================================
header beat with marker 0                      dropped; beats are then dropped up to the next beat with marker 1, which is taken as a header
span with length 0, or x + length above 256    header and its beats dropped up to ``s_axis_tlast``
``s_axis_tlast`` before a span's last beat     the span ends there; its remaining pixels are not painted
no ``s_axis_tlast`` on a span's last beat      the span is painted; beats are dropped up to ``s_axis_tlast``
no ``s_axis_tlast`` on a one-beat command      the command runs; beats are dropped up to ``s_axis_tlast``
push at depth ``LEVELS``, pop at depth 1       dropped
flatten at depth above 1                       dropped
============================================== ==========================================================

A command counts at most one error. A span header that carries ``s_axis_tlast``
with a valid length counts as a span cut short: it adds 1 to SPANS and to
ERRORS and paints nothing. The marker bit is checked only where a header is
expected, never on the beats of a span or on beats that are being dropped up to
``s_axis_tlast``. Beats dropped after a core reset while the block looks for a
marker are not errors, and neither are the marker-0 beats that follow a
marker-0 header error.

Stopping on an error
~~~~~~~~~~~~~~~~~~~~

CONTROL bit 2, stop_on_error, makes the block stop at a protocol error. While
it is 1, every protocol error sets CONTROL.pause, so the block stops accepting
beats until you clear pause with a ring write to CONTROL. The error is counted
in ERRORS as usual. With stop_on_error at 0, errors leave pause alone and never
stop the block. A read of CONTROL returns the bit, and a core reset clears it
with the rest of CONTROL.

STATUS bit 5, error_stopped, tells you whether pause was set by an error or by
your own write. It is set in the cycle in which an error meets stop_on_error
at 1, whether or not pause is already set. A ring write to CONTROL with bit 0
at 0 clears it, and so does a core reset. A write with bit 0 at 1 leaves it as
it is, and so does a clear of ERRORS, so the bit still shows the stop after
firmware has cleared the counter. With stop_on_error at 0 it stays at 0.

Both builds have error_stopped from release 1.6 on. On release 1.5 and
earlier, STATUS bit 5 is unused and reads 0.

An error is found when its beat is decoded, in the cycle after the edge that
accepts the beat, and ``s_axis_tready`` is decided a cycle ahead. When the
erring beat is accepted at edge t, ``s_axis_tready`` is therefore low from
edge t + 2 at the latest, and stays low until pause is cleared. Beats can still
be accepted at edges t + 1 and t + 2, so at most two beats follow the erring
one. They are decoded as usual, so those that a drop takes are dropped and the
others are carried out as commands. An error among them adds 1 to ERRORS and
leaves pause set.

Beats that are being dropped are not checked, so a drop raises no error of its
own. The error that starts a drop stops the block, and the drop goes on once
pause is cleared. Whether the beats just after the erring one are accepted
before the stop or after pause is cleared depends on timing, and an error in
one of them stops the block a second time only in the latter case. To stop
exactly once for each erring command, let its drop take the two beats after
it.

The register unit sees an error in the core cycle in which its beat is
decoded. Where the error meets another register event or state, the outcome
is:

=============================================== ==========================================================
Case                                            Outcome
=============================================== ==========================================================
ring write to CONTROL in the error's cycle      pause and error_stopped are set, because the error
                                                wins, also when the write has bit 0 at 0. keep_page
                                                and stop_on_error take the written values. The error
                                                uses stop_on_error as it was before the write.
clear of ERRORS in the error's cycle            ERRORS reads 0, because the clear wins. pause and
                                                error_stopped are still set, because the error sets
                                                them and the counter does not.
error while pause is already set                pause stays set, and ERRORS counts the error. With
                                                stop_on_error at 1, error_stopped is set, also when
                                                pause was set by a ring write.
core reset in the error's cycle                 the reset wins, and stop_on_error, pause, keep_page
                                                and error_stopped are cleared
=============================================== ==========================================================

Back-pressure on the west edge
------------------------------

``s_axis_tready`` is low:

* while the core is in reset, and for the 128 cycles of the page clear after it;
* in the cycle after any cycle in which a header could have been taken, so
  that while a header is expected ``s_axis_tready`` is high at most every other
  cycle, and every span header is followed by one closed cycle;
* during a span in a nonseparable mode, in the cycle after each cycle in which
  ``s_axis_tready`` is high, so that one pixel a cycle reaches the shared
  unit. Each accepted pixel beat is therefore followed by a closed cycle, and
  a beat that a hazard holds is accepted as soon as the hazard clears;
* while the next pixel beat would read a stack word whose write is still in
  flight, so that a beat that reads a word is accepted at least 19 cycles
  after the beat that writes it;
* from a push or pop header until its last address pair issues;
* from a flatten header until its reads are done, with or without
  CONTROL.keep_page. With the pipeline idle and ``m_axis_tready`` high, the
  next header after a flatten accepted at edge h can be accepted at edge
  h + 132;
* while CONTROL.pause is set, by a ring write or, with CONTROL.stop_on_error,
  by an error.

A beat that is accepted is never held afterwards: each of its pixels is written
to the stack exactly 20 cycles after the edge that accepts it, in every blend
mode. A span of 256 pixels in a separable mode takes 130 cycles with its header,
and in a nonseparable mode 258.

East output
-----------

A flattened beat k (0 to 127) holds pixel 2k in bits 31:0 and pixel 2k + 1 in
bits 63:32, each as premultiplied C, M, Y and K (bits 7:0, 15:8, 23:16, 31:24),
which is the page composited over white paper. ``m_axis_tlast`` is high on beat
127. While ``m_axis_tvalid`` is low, ``m_axis_tdata`` keeps the last beat sent
(it is undefined before the first beat after power-up), and ``m_axis_tlast``
keeps its value until a core reset clears it. With the pipeline idle and
``m_axis_tready`` high, the first beat is valid
at most 4 cycles after the edge that accepts the flatten header. The output
holds a two-entry skid buffer, so ``m_axis_tready`` goes only to registers, and
the flatten reads no faster than the halftoner takes beats.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``. Each node sends every byte
and its valid bit on, exactly 8 ring cycles after it arrives.
``ring_out_data`` is undefined while ``ring_out_valid`` is low. A frame is six
consecutive valid bytes. The first valid byte after a cycle with
``ring_in_valid`` low starts a frame, and so does the byte after the sixth byte
of a frame. A frame cut short by ``ring_in_valid`` going low is passed on
unchanged and changes no register. A read at hop 0 that is cut after its first
data byte (three bytes or more) has already started its access in the core.
That access is not answered and changes nothing, but the node is busy with it
until its handshake ends.

===== ========= ================================================================
Byte  Field     Meaning
===== ========= ================================================================
0     hop       the node acts on a frame whose hop is 0. Every complete frame
                leaves with hop - 1, modulo 256, so a frame that the node acts on
                leaves with hop 0xFF
1     op, addr  bits 7:6 op (0 none, 1 read, 2 write, 3 refused), bits 5:0 register
2..5  data      32-bit register value, least significant byte first
===== ========= ================================================================

A node acts only on a read or a write, so a frame at hop 0 whose op is 0 or 3
is passed on with hop - 1 and not acted on. A node that acts on a frame
rewrites its byte 1 on the way out, with op 0 when the access is done or op 3
when it is refused. A read that is done carries the register value in bytes 2
to 5. A write is answered op 0 before it is performed. The core performs it at
the third or fourth ``clk`` edge after the node raises its request, which is
one ring cycle after byte 5 has arrived, or later while the node is still
finishing an earlier access. A frame that comes back to the ring master with
op 1 or 2 was taken by no node.

A node acts on every frame addressed to it, back to back included (six ring
cycles from start to start), as long as ``clk`` runs at 400 MHz or faster.
The RTL does so down to 150 MHz, where the read handshake has no margin left,
so plan on 400 MHz. It refuses an access while the core is in reset (see "Resets"). Below 150 MHz it
also refuses a read when the core has not answered in time, and at 100 MHz or
below it refuses every read. Writes are done at any ``clk``. Below 150 MHz a
frame that arrives while the node is still busy with earlier accesses can
also be passed on with hop - 1 and its op unchanged, as if no node had taken
it. Send a refused or passed-on frame again. Frames that start at least
150 ns plus six ``clk`` cycles apart are never passed on. Below 50 MHz, two
writes that are closer than that can reach the registers in the other order
(see "Where requests meet").

Registers
~~~~~~~~~

All registers are 32 bits and reset with the core. Reading an address that is
not listed returns 0, and writing it does nothing. Bits that the table does
not name read 0, and writes to them are ignored (CONTROL bits 31:3, STATUS
bits 31:6).

====== ============= ==== =====================================================
Addr   Name          Type Function
====== ============= ==== =====================================================
0x00   ID            ro   0x47524542
0x01   CONTROL       rw   bit 0 pause: hold ``s_axis_tready`` low;
                          bit 1 keep_page: a flatten leaves level 0 as it is.
                          A flatten takes the bit as it stands at the edge
                          after its header is accepted, and a later write
                          acts on the next flatten;
                          bit 2 stop_on_error: an error sets pause (see
                          "Stopping on an error")
0x02   STATUS        ro   bits 2:0 depth (1 to ``LEVELS``); bit 3 busy
                          (pipeline, level operation or flatten in progress).
                          The bit falls one cycle after a flatten's last read,
                          while up to three beats can still wait at the east
                          output;
                          bit 4 page clear in progress; bit 5 error_stopped:
                          pause was set by an error (see "Stopping on an
                          error")
0x03   SPANS         cnt  span headers with a valid length. A header with
                          length 0 or with x + length above 256 is not counted
0x04   PIXELS        cnt  source pixels painted
0x05   LEVEL_OPS     cnt  pushes and pops performed
0x06   FLATTENS      cnt  flattens performed
0x07   ERRORS        cnt  protocol errors
0x08   HAZARD_HOLDS  cnt  cycles with ``s_axis_tvalid`` high and ``s_axis_tready``
                          held low by a stack hazard. The closed cycle after a
                          span header is not counted, even when the first pair
                          meets a hazard
0x09   OUT_STALLS    cnt  cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low
0x0B   STACK_LEVELS  ro   6 on the six-level derivative; not listed on the
                          four-level block, where it reads 0
====== ============= ==== =====================================================

A counter (cnt) counts modulo 2\ :sup:`32`. Reading it leaves it unchanged, and a write of any value clears it.
When a clear and an increment fall in the same core cycle, the clear wins.

Resets
------

Each reset input is synchronised in its own domain by two flip-flops, for both
assertion and release, so a domain enters reset two of its clock cycles after
its reset input falls and leaves it two cycles after the input rises.
``ring_rst_n`` is also synchronised into the core clock domain, which serves no
ring request during it. Hold ``rst_n`` low for at least four ``clk`` cycles,
and ``ring_rst_n`` for at least four cycles of both ``ring_clk`` and ``clk``.

Core reset alone (``rst_n``)
  Clears the pipeline, the stack depth and level flags, the registers and the
  core side of the ring handshake. Beats in flight are lost. After the reset
  ends, level 0 of both lanes is cleared (128 cycles) before
  ``s_axis_tready`` rises, so every segment starts on a transparent page. The
  first beat accepted after that is taken as a header only if its marker bit is
  1; beats with marker 0 (the rest of a span that the reset cut) are accepted
  and dropped. The levels above level 0 are not cleared, because the next push
  writes every word of its level. ``m_axis_tvalid`` is low from the start of the reset until a new
  flatten.

  The ring side keeps forwarding bytes and answers every frame that it acts on
  with op 3 while it sees the core in reset. It sees the core leave reset up to
  two ring cycles late and refuses accesses until then. A core reset shorter
  than one ring cycle can pass unseen by the ring side, and a write that arrives
  during it is then answered op 0 and performed after the reset. A ring access
  that is under way when the core reset starts is abandoned once the ring side
  has seen the core not ready for four ring cycles. After a short reset the
  core stays not ready until then. Until it has abandoned that access, the
  node can go on refusing other accesses or passing them on unchanged. Such a
  write may come back as op 0 and still be lost to the reset.

Ring reset alone (``ring_rst_n``)
  Clears the ring side only. Bytes in the node's delay line are lost and
  ``ring_out_valid`` is low during the reset. Registers keep their values. The
  node takes the byte sampled at the second ``ring_clk`` edge at which
  ``ring_rst_n`` is high, and every byte after it, but refuses accesses (op 3)
  until it sees the core ready again, up to three ``clk`` cycles plus two ring
  cycles after ``ring_rst_n`` rises. The core stops serving ring requests
  within three ``clk`` cycles of ``ring_rst_n`` falling and serves none until
  it has risen, so at power-up the two resets may be released in either order.
  A write whose handshake the reset cuts is either performed once or not at
  all. With ``clk`` at 400 MHz or faster, a write whose byte 5 arrives three or
  more ring cycles before ``ring_rst_n`` falls is performed. A ring reset held
  for fewer than four ``clk`` cycles can, with ``clk`` below 35 MHz, let a write
  that arrives right after it be refused and still performed, or answered op 0
  and lost.

Where requests meet
-------------------

=============================================== ==========================================================
Case                                            Outcome
=============================================== ==========================================================
read and write of one stack word at one edge    never issued; the read waits until the write has landed
two spans over the same pixels                  the later span sees the earlier result (paint order)
push copy while spans on the parent are in      the copy of each word waits until the parent's write to it
flight                                          has landed
pop while spans on the child are in flight      each child word is read after its last write has landed
flatten against the next segment                the next header is taken only after the last clear write has
                                                landed, so the next segment sees a transparent page
ring access during a core reset                 refused (op 3) once the ring side sees the reset. A write
                                                that the reset meets is lost, or performed after the reset
                                                when the ring side did not see it, so read the registers
                                                back after a core reset. A read that the reset meets comes
                                                back refused, or done with a value that the register held.
two ring writes to one register                 performed in the order sent while ``clk`` runs at 50 MHz or
                                                faster, or when their frames start at least 150 ns plus six
                                                ``clk`` cycles apart. Otherwise the order is free, and the
                                                register can keep the earlier value although both writes
                                                were answered op 0.
counter clear against an increment              the clear wins
CONTROL.pause set during a command              the command's accepted beats complete; no further beat is
                                                accepted until pause is cleared
=============================================== ==========================================================
