Grebe-BTC plan
==============

Grebe-BTC is the band transparency compositor of the printer raster controller.
It composites the objects of one 256-pixel band segment, in paint order, into a
stack of four group levels, following the PDF 2.0 transparency model on CMYK,
and streams the finished page level to the halftoner. It is one flat ASAP7 macro
of about 50,000 cells and eight 128x64 SRAMs, closed at 833 ps at the slow
corner (SS, 0.63 V, 100 C), the 1.2 GHz grade. Releases 1.0 to 1.2 closed it
at 909 ps. A six-level derivative is built from the same RTL (Six-level
derivative). The ports, formats and registers are in the
interface document. This page gives the units, the arithmetic, the pipeline,
the clocking and the floorplan.

Units
-----

=================== ========================================= =====================================================
Unit                Module                                    Function
=================== ========================================= =====================================================
top                 ``grebe``                                 ports and unit instances
span front end      ``grebe_front``                           input register, ``s_axis_tready``, command decode,
                                                              span address counter, lane split
group-stack control ``grebe_stack``                           depth and level flags, push and pop sequencing,
                                                              in-flight table, read and write issue, page clear
pixel lane (x2)     ``grebe_lane``                            un-premultiply, separable blend, compositing
nonseparable unit   ``grebe_nonsep``                          Hue, Saturation, Color, Luminosity, one pixel a cycle
flatten             ``grebe_flatten``                         reads and clears level 0, east skid buffer
configuration ring  ``grebe_ring``, ``grebe_regs``            ring node (ring clock), registers (core clock)
wrappers            ``grebe_sram``, ``grebe_clock_gate``,     SRAM macro, integrated clock gate, synchroniser
                    ``grebe_sync``
arithmetic          ``grebe_mul255``, ``grebe_recip_table``,  product divided by 255, the two tables
                    ``grebe_sqrt_table``
=================== ========================================= =====================================================

The Python model in model/ defines every formula and both tables bit for bit.
The RTL computes the tables from the same integer definitions in constant
functions.

Arithmetic
----------

All values are 8-bit integers standing for fractions of 255.

Products and tables
~~~~~~~~~~~~~~~~~~~

The product of two channels is divided by 255 and rounded half up::

    mul(a, b) = (a * b + 127) // 255

The exact half never occurs, because 2ab is even and 255 is odd.

The reciprocal table has 256 entries of 16 bits::

    R[0] = 0
    R[d] = (65280 + d // 2) // d          for d = 1 to 255

``div(n, d) = min(255, (n * R[d] + 128) >> 8)`` stands for n x 255 / d.

The square-root table has 256 entries of 8 bits, the nearest integer to
sqrt(255 i)::

    S[i] = (isqrt(1020 * i) + 1) >> 1

Un-premultiply
~~~~~~~~~~~~~~

A stored channel X' with alpha a gives the colour ``c = div(X', a)``. With
a = 0 the result is 0.

Source
~~~~~~

For a source pixel of a span, with constant opacity q_k from the header::

    c_s = pixel C, M, Y, K
    f_s = pixel shape
    q_s = mul(pixel opacity, q_k)
    a_s = mul(f_s, q_s)

For a pop, the child level's word is the source. Let G be the child word and
X0' the channel of its initial backdrop (0 for an isolated group). The initial
backdrop is removed while un-premultiplying by the group alpha a_g = G.group_alpha::

    t   = (G.X' - X0') * R[a_g]                 signed
    c_s = clamp(X0' + ((t + 128) >> 8), 0, 255) arithmetic shift
    f_s = G.shape
    a_s = mul(a_g, q_k)

This equals (G.X' - (1 - a_g) X0') / a_g, the PDF group result with its
backdrop removed.

Separable blend
~~~~~~~~~~~~~~~

CMYK is subtractive, so each channel is complemented before the blend function
and the result complemented after it: ``Bl(c_b, c_s) = 255 - B(255 - c_b, 255 - c_s)``,
for C, M, Y and K. With b and s the complemented backdrop and source:

=========== =================================================================
Mode        B(b, s)
=========== =================================================================
Normal      s
Multiply    mul(b, s)
Screen      b + s - mul(b, s)
Overlay     HardLight(s, b)
Darken      min(b, s)
Lighten     max(b, s)
ColorDodge  0 if b = 0; 255 if b + s >= 255; else div(b, 255 - s)
ColorBurn   255 if b = 255; 0 if 255 - b >= s; else 255 - div(255 - b, s)
HardLight   mul(b, 2s) if s <= 127; else t = 2s - 255, b + t - mul(b, t)
SoftLight   see below
Difference  abs(b - s)
Exclusion   max(0, b + s - 2 mul(b, s))
=========== =================================================================

SoftLight::

    s <= 127:  B = max(0, b - mul(mul(255 - 2s, b), 255 - b))
    s >= 128:  D = S[b]                                               if b >= 64
               D = (16 b^3 - 3060 b^2 + 260100 b + 32512) // 65025    if b <= 63
               B = min(255, b + mul(2s - 255, max(0, D - b)))

For b <= 63, D is the nearest integer to 255 f(b / 255), where
f(x) = ((16 x - 12) x + 4) x is the cubic of SoftLight in PDF 2.0, just as
S[b] is the nearest integer to 255 sqrt(b / 255). The lane holds these 64
entries as a constant table. D rises with b to 127 at b = 63, beside
S[64] = 128. Every separable mode, SoftLight included, lies within 1 code of
its real-valued PDF formula for every pair (b, s).

Nonseparable blend
~~~~~~~~~~~~~~~~~~

C, M and Y are complemented to R, G and B (r = 255 - C and so on), the function
is applied, and the result is complemented back. K of the result is the
backdrop's K for Hue, Saturation and Color, and the source's K for Luminosity.
Channels are signed where noted::

    Lum(r, g, b) = (77 r + 151 g + 28 b + 128) >> 8          arithmetic shift
    Sat(C)       = max(C) - min(C)

    SetSat(C, s): if max(C) = min(C): all channels 0
                  else a channel equal to max(C) becomes s,
                       else one equal to min(C) becomes 0,
                       else it becomes mul(div(C_i - min, max - min), s)

    SetLum(C, l): d = l - Lum(C);  C_i = C_i + d  (signed);  L = l
                  n = min(C), x = max(C)
                  if n < 0:   k = min(255, (L * R[L - n] + 128) >> 8)
                  if x > 255: k = min(255, ((255 - L) * R[x - L] + 128) >> 8)
                  C_i = L + smul(C_i - L, k)     only when n < 0 or x > 255
                  C_i = clamp(C_i, 0, 255)

    smul(a, k) = sign(a) * mul(abs(a), k)

========== ============================================
Mode       Result
========== ============================================
Hue        SetLum(SetSat(s, Sat(b)), Lum(b))
Saturation SetLum(SetSat(b, Sat(s)), Lum(b))
Color      SetLum(s, Lum(b))
Luminosity SetLum(b, Lum(s))
========== ============================================

L - n and x - L never exceed 255, since Lum lies between the minimum and the
maximum of the channels, and the two cases never meet.

Compositing
~~~~~~~~~~~

An element (a source pixel of a span, or a popped group) is composited onto a
level word P (the previous result) against a backdrop word K. For a
non-knockout level the backdrop is P itself. For a knockout level it is the
group's initial backdrop, read from the level that holds it (transparent for an
isolated knockout group). With c_b the un-premultiplied backdrop and Bl the blend
result, for each channel X of C, M, Y and K::

    m     = mul(255 - K.alpha, c_s) + mul(K.alpha, Bl)
    X'    = min(255, mul(255 - f_s, P.X') + mul(f_s -. a_s, K.X') + mul(a_s, m))
    alpha = min(255, mul(255 - f_s, P.alpha) + mul(f_s -. a_s, K.alpha) + a_s)
    shape = P.shape + f_s - mul(P.shape, f_s)
    galpha = min(255, mul(255 - f_s, P.galpha) + mul(f_s -. a_s, kg) + a_s)

where ``-.`` is subtraction limited at 0, and kg is 0 for a knockout level and
K.galpha otherwise. This is the PDF 2.0 general compositing formula with shape,
which for a non-knockout level reduces to the basic formula and for a knockout
level interpolates by shape between the previous result and the result against
the initial backdrop.

Stack word
~~~~~~~~~~

====== ===============================
Bits   Field
====== ===============================
7:0    C', premultiplied
15:8   M'
23:16  Y'
31:24  K'
39:32  shape (group shape)
47:40  alpha (result alpha)
55:48  group alpha
63:56  spare, written 0
====== ===============================

A push writes an isolated group's level as all zeros, and a non-isolated
group's level as the initial backdrop's C', M', Y', K' and alpha with shape and
group alpha 0. A transparent word is all zeros.

Level operations
~~~~~~~~~~~~~~~~

Each open level v keeps its isolated and knockout flags and the level that
holds its initial backdrop, bsrc(v): none for an isolated group, bsrc(v - 1) if
the parent is a knockout group, else v - 1. The page has no flags.

========== ======================== ================== ================= =========
Operation  Source                   Previous P         Backdrop K        Writes
========== ======================== ================== ================= =========
span       pixel                    level v            bsrc(v) if knock- level v
                                                       out, else level v
push       --                       --                 bsrc(v + 1)       level v + 1
pop        level v                  level v - 1        bsrc(v - 1) if    level v - 1
                                                       parent knockout,
                                                       else level v - 1
flatten    --                       --                 --                level 0 (clear)
========== ======================== ================== ================= =========

For a pop, the child's initial backdrop X0' is the backdrop K's channel when
the child is non-isolated: the parent is that backdrop unless the parent is a
knockout group, in which case both are the parent's initial backdrop. A pop
therefore reads at most three levels of a lane (child, parent and the parent's
initial backdrop), each in its own macro, and none of them is written while the
child is open.

Pipeline
--------

Every pixel takes the same path and the same number of cycles in every blend
mode. A beat is accepted at edge E0, and each of its pixels is written to the
stack at edge E20 in its own lane. Nothing waits after acceptance, so the
pipeline has no stall and no input skid buffer. A stage named by an edge holds
the registers loaded at that edge.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edges
     - Stage
     - Registers loaded
   * - E0
     - input register
     - the beat, ``s_axis_tlast`` and the pair's word address from the span
       address counter
   * - E1
     - decode
     - for each lane: the word address, the levels to read and to write, the
       blend mode, the constant opacity, the lane enable and the source pixel
   * - E2
     - read issue
     - the SRAMs take up to three read addresses of the lane. The source
       opacity product q_s is registered
   * - E3
     - read data
     - the stack words, which the SRAM gives 218 ps after E2, and the source
       alpha a_s
   * - E4 to E5
     - un-premultiply
     - the reciprocal of each read word's alpha (a table lookup), then one
       product a channel
   * - E6 to E14
     - blend
     - nine stages. Each separable mode uses the stages that it needs and waits
       out the rest in a delay line
   * - E15 to E18
     - composite
     - the source and backdrop terms, the result alpha, the knockout shape mix
       and the group alpha. The lane hands its word to the stack controller at
       E18
   * - E19
     - write register
     - write address, level and data of each lane
   * - E20
     - write
     - the SRAM write edge

Within a lane, work may move between E4 and E18 as timing requires, provided
that the lane hands its word over at E18 and meets the nonseparable unit at E6
and E7. A stage holds at most one product, one table lookup or one stack read.
The product stage is the tightest. With its operands isolated by holding their
registers and the division by 255 merged into its final adder, it is estimated
at about 660 ps at SS in LVT before wires. The placed trial of
``grebe_mul255`` (``runs/mul255_trial``) settles this figure before the rest of
the lane is built. The SRAM timing views are typical only and are derated by
10%, so every path into or out of a macro is an estimate until a slow view
exists.

The nonseparable unit has eight stages. In a nonseparable mode the front end
accepts a beat every other cycle, and lane 1 presents its pixel one cycle after
lane 0. The even pixel passes the unit from E6 to E13 and the odd pixel from E7
to E14. The even result waits one cycle, so both lanes enter the composite at
E15 and write at E20 as in the separable modes.

The stage count is fixed. The requirements bound the write at 20 cycles after
acceptance, in every mode, and E20 is that bound. If you add a stage, every
write moves to E21. A path that misses timing must be mended by moving work to
a neighbouring stage or by precomputing it, never by adding a register stage.

Hazards
-------

A beat reads the stack at E2 and writes it at E20. A later read of a word must
come at least one edge after the last pending write to that word, because the
macro gives X for a read and a write of one address at one edge. For a beat
accepted at edge t this means that no beat accepted from t - 18 to t - 1 may
write a word that it reads. Two beats that touch one word are therefore
accepted at least 19 cycles apart.

The rule holds for every read of every level. This covers the backdrop read of
a knockout span, the copy of a push from its initial backdrop, and the reads of
child, parent and the parent's initial backdrop by a pop. A level below the
current one is not written by new spans, but the writes of spans accepted just
before a push or a pop land up to 19 cycles after its header, and the copy or
the pop must not read those words before they do. Each address pair that a
level operation issues is checked and entered in the same way as an accepted
beat.

The stack controller keeps the in-flight table, one entry per lane for each of
the last 18 accepting or issuing edges:

============ ===== ===================================================
Field        Bits  Meaning
============ ===== ===================================================
valid        1     the lane writes a word (0 for an unused half)
level        2     the level written
address      7     the word address (x divided by 2)
============ ===== ===================================================

``s_axis_tready`` is a register, set one cycle ahead. Its value for edge t is
computed from the span address counter's next pair, the levels that pair
reads, and the entries that will still be pending at t + 2. Every input to
that compare is a register. The beat that may be accepted at t - 1 is either a
header, which reads nothing, or the previous pair of the same span, which never
shares a word with the next one. After every span header ``s_axis_tready`` is
low for one cycle, so the first pair is checked from the registered header.
The same registered hold reaches the E0 register and its clock-gate enables in
both lanes. Its logic is placed beside the front end and duplicated per lane
where the fan-out needs it.

There is no forwarding. A result exists only in the write register at E19, so
forwarding it into the read data register would shorten the 19-cycle spacing
by two cycles at most. For that gain it would add a compare and a 64-bit
multiplexer to each of the three read paths of a lane. The spacing sets the
sustained rate on small overlapping objects, and HAZARD_HOLDS counts the
cycles that it costs.

Level operation timing
----------------------

A push or a pop runs through the same pipeline and the same in-flight table as
a span. The controller issues one address pair a cycle. The pair k of an
operation whose header is accepted at edge h issues at edge h + 1 + k, so a
push or a separable pop takes 128 cycles. A pop in a nonseparable mode issues a
pair every other cycle, because the one shared unit blends one pixel a cycle,
and takes 256 cycles. The requirements allow this, since they give the
nonseparable modes one shared unit at one pixel a clock.

The next header is decoded while the last pair issues, and can be accepted at
edge h + 128 (h + 256 for a nonseparable pop). Back-to-back level operations
therefore cost 128 cycles each. The figure ``level_op_cycles`` is the mean over
a run of back-to-back pushes and separable pops, with the specification's limit
of 128. The workload run also prints ``nonseparable_pop_cycles``, whose bound
is 256.

An operation starts later when its first pairs meet writes still in flight, as
the hazard rule requires. A push at depth 4 or a pop at depth 1 is counted in
ERRORS and dropped after its header cycle.

Flatten
-------

A flatten starts when its header is accepted and no write to level 0 is in
flight. It reads level 0 of both lanes, one word address a cycle, and sends
each pair of pixels as one beat. Output is the stored C', M', Y' and K'
unchanged, since compositing over white paper adds no ink. With the pipeline
idle, the flatten uses these edges:

====== =====================================================
Edge   Step
====== =====================================================
E0     flatten header accepted
E1     decode, depth checked
E2     read of word 0 in both lanes
E3     read data into the output register, ``m_axis_tvalid``
       high, clear write of word 0
E4     first beat can be taken by the halftoner
====== =====================================================

The first beat is therefore valid 3 cycles after the header, within the limit
of 4 for ``flatten_latency_cycles``. Each word is written back transparent one
edge after its read, unless CONTROL.keep_page is set. The output register
and the two-entry skid buffer hold beats while ``m_axis_tready`` is low, and a
read is issued only when they have room for it, counted from registers. Hence
no beat is lost, and with ``m_axis_tready`` high a beat leaves every cycle.
The output register's clock gate opens while a beat is held or a read is on
its way, and ``m_axis_tready`` only selects whether the held beat stays, so
the port reaches the data inputs of registers and no clock-gate enable
(1.2 GHz grade, Hard paths).

``s_axis_tready`` stays low from the flatten header until the flatten's reads
are done, with or without CONTROL.keep_page. With the pipeline idle and
``m_axis_tready`` high, the last read issues at edge h + 129 for a header
accepted at edge h, its clear write lands at h + 130, and the next header can
be accepted at h + 132. The next segment's first read then never meets the
flatten on a read port or on a word.

Clocks, resets and modes
------------------------

================ ====== ========= ======================= =========================================
Clock            Mode   Period    Uncertainty setup/hold  Clocks
================ ====== ========= ======================= =========================================
``clk``          func   0.833 ns  27 ps / 8 ps            the core registers and the SRAMs
``clk``          shift  10 ns     300 ps / 8 ps           as in func
``ring_clk``     both   10 ns     300 ps / 8 ps           ``grebe_ring``
================ ====== ========= ======================= =========================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. The tree
builder balances the flops and clock gates of each clock with a skew limit of
30 ps, LVT buffers and a 55 ps slew at the register clock pins, and the west
input registers are then clocked ahead of the rest (Clock tree and port
registers). The other port registers stay within sign-off's port skew rule. The built tree is widened by repair and routing. On the routed
and extracted block, the clock report (``make clock-report``, run signoff_9)
gives these register clock arrivals:

============ ====== ================ ================
Clock        Corner Mean latency     Skew
============ ====== ================ ================
``clk``      SS     263.1 ps         19.7 ps
``clk``      FF     153.3 ps         17.9 ps
``ring_clk`` SS     290.6 ps         5.6 ps
``ring_clk`` FF     170.8 ps         3.4 ps
============ ====== ================ ================

Sign-off times the routed block with its real arrivals and passes with
+11.4 ps of setup slack at SS, +6.2 ps of hold slack at FF and 7.7 ps of port
skew (run signoff_9). The ``ring_clk`` tree is far shorter than the ``clk``
tree, so buffers at its root bring its latency to that of ``clk``. This
matters in shift mode, where both clocks come from one source and are timed
together, and the handshake's crossings between the register unit and the
ring node are timed as synchronous paths. The tree hook matches the mean
latencies at SS on placement estimates, which read the routed ``clk`` tree
about 20 ps slow. The hold ECO's shift pass then sets the root's delay on its
own extraction of the routed block, from the crossings themselves: it reads
the hold slack of every endpoint between the two clocks in each direction,
and takes ring delay buffers off the root, or adds them there, a whole buffer
at a time, to leave the fewest crossing endpoints under the hold margin.
Matched on the mean latencies instead, the register unit's early leaves and
the ring's gated leaves still stood up to 28 ps apart, and on the
derivative's first pass the shift pass padded 35 crossings. With the match
on the crossings it pads 5 endpoints on the four-level block and 4 on the
derivative (runs/clock_tree_4.rst, runs signoff_13 and stack6_signoff_3).

The SRAM clock pins are taken from an earlier point of the ``clk`` tree than
the flops that drive them. The macro needs 50 ps of hold on its inputs at
every corner, and this lead supplies most of it, so few hold buffers are
needed. The clock hook hangs each SRAM on a tree point that leads its driving
flops by at least 50 ps at FF on the placed tree. The address and write paths
start at a register next to the pins and can afford the setup they lose. The
read path gains the same time.

Only the floor of the lead is held. In the grade's signed-off block (run
signoff_9) the leads are 118 to 149 ps at SS and 60.3 to 94.7 ps at FF, with
no hold buffer on an SRAM input. The rest of this paragraph is release 1.1's
study at 909 ps. In its signed-off block (run signoff_7),
the clock report gives leads of 97 to 118 ps at SS and 47.1 to 62.8 ps at FF,
so repair and routing took the least lead 2.9 ps below the hook's floor. The
report measures each lead from the macro's clock pin to the earliest flop that
drives the SRAM, at the mean of the early and late arrivals, because that flop
sets hold. A setup path sees more. On the worst path into an SRAM, from
``u_stack.g_stage[7].valid[0]`` behind its stage's clock gate to a read
address of lane 1, level 0, the macro's clock is 149 ps ahead of the launch
flop at SS, where the report gives 106.9 ps. Most of the difference is the 5%
derate on the two clock branches (36 ps, of which reconvergence gives 8.6 ps
back), and the rest is the launch flop's clock, 6.5 ps later than the
earliest. The SRAM's Liberty is one typical view, read at both corners, while
the lead at SS is about 1.9 times the lead at FF. The lead therefore gives the
inputs hold at FF and takes input setup and read-path hold at SS. The worst of
these are 43.4 ps of input hold at FF, 45.2 ps of input setup at SS and
39.0 ps of read-path hold at SS, all at the level 0 SRAMs, and no SRAM path
has a hold buffer. The read paths' setup (468 ps) is never close. If you raise
the floor by 20 ps, that read address falls to 9.8 ps and the read-path hold
at SS to 3.5 ps, under the block's worst slacks and the ECO's margins. If you
lower it by 20 ps, no slack that binds the block moves, no hold buffer is
saved and no LVT cell is freed for the threshold swap (run sram_lead_1). Every
lead and SRAM slack rests on the macro's typical view and is an estimate.

================ ============== ===============================================
Mode             ``scan_en``    Clocks
================ ============== ===============================================
func             0              asynchronous to each other
shift            1              from one tester source, in phase, timed together
================ ============== ===============================================

Each reset input is synchronised in its own domain by ``grebe_sync`` and then
used synchronously, so every flop can be a scan flop. Every clock gate of
registers that have a reset value includes its domain's reset in its enable,
so the reset reaches them too. Datapath
registers (pixel data, read data, products) have no reset, because a valid bit
qualifies each of them. The reset values are:

============================================== ======== ==========================================
Registers                                      Reset    Value
============================================== ======== ==========================================
pipeline valid bits, in-flight table           core     empty
span decoder                                   core     dropping beats up to a header marker
stack depth and level flags                    core     depth 1, no flags
level operation and flatten sequencers         core     idle
east skid buffer                               core     empty, ``m_axis_tvalid`` low
CONTROL and the counters                       core     0
page clear counter                             core     word 0, clear pending
core side of the ring handshake                core and idle, acknowledge low, not ready
                                               ring
ring node delay line and frame counter         ring     empty, ``ring_out_valid`` low
ring side of the handshake                     ring     idle, request low
ring side's copy of the core's ready bit       ring     not ready, because the core clears the bit
                                                        in a ring reset
============================================== ======== ==========================================

The core side tells the ring side through ``grebe_sync`` that it can serve,
with a ready bit that it clears in a core reset and in its own copy of the
ring reset and sets again only once it sees the request low. The ring side
refuses accesses while the bit is low, so no access reaches the core before
the ring side has seen its state. The handshake is a four-phase request and
acknowledge through ``grebe_sync`` in each direction, with two access records
used in turn. A record's address is loaded at the frame's op byte and its
write data with the data bytes, and both stay until the record takes its next
frame, through a ring reset too. The core side serves a request at its third
``clk`` edge after the request rises, or at its fourth when both records
request at once, because record 0 goes first.

The ring side raises a read's request one ring cycle after the frame's first
data byte and rewrites the op byte three ring cycles later, so the
acknowledge must rise within two ring cycles (20 ns) of the request to pass
``grebe_sync`` in time. The core acknowledges up to three ``clk`` periods
after the request, so reads need ``clk`` at 150 MHz or faster. At 100 MHz or
below two periods already take 20 ns, and no read is done. Frames back to
back need the same 150 MHz (runs/ring_clock_1.rst). A write's request rises
one ring cycle after byte 5, and its op 0 leaves before the core has served
it, so writes are answered at any ``clk``. When a record is still finishing its
previous handshake, its start waits, and its request can then meet the other
record's in one ``clk`` cycle. Record 0 goes first, so two writes can be
performed in the other order than sent. The clock sweep found this at 41 MHz
and below, and never with frames spaced 150 ns plus six ``clk`` cycles apart,
which leaves each handshake time to finish.

A ring reset withdraws the ring side's request two or three ring cycles after
``ring_rst_n`` falls, while the core side serves until its third ``clk`` edge
after the fall. At a slow ``clk`` the core can therefore serve a request that
the reset has withdrawn, with the address and data that its record still
holds, and a write that the reset cuts is performed once or not at all. No
record takes a new frame before ``ring_rst_n`` has risen, so with
``ring_rst_n`` held for four ``clk`` cycles the core has stopped serving
before a later frame can change the record. When one side resets in the
middle of a transfer, the other side sees the request fall, or the ready bit
low for four ring cycles, and returns to idle.

A core reset returns the stack controller to its reset state whether or not a
push or pop is under way, with every field of the level operation sequencer
(address, phase, levels, selects, mode, opacity and flags) cleared to 0.
After a core reset ends, the stack controller writes transparent words to level
0 of both lanes, one address a cycle for 128 cycles, with STATUS bit 4 set.
``s_axis_tready`` rises only after that. This page clear also undoes the
random writes of a scan shift and the unknown contents after power-up. Levels 1
to 3 are not cleared, because every push writes its level in full.

A core reset can cut a span in the middle, and the interpreter may go on
sending its pixel beats. The span decoder therefore leaves reset dropping
beats. Every accepted beat with bit 63 at 0 is dropped without counting an
error, and the first beat with bit 63 at 1 is decoded as a header. Bit 63 is 1
in every header and 0 in the even pixel of every pixel beat, so the decoder
finds the next command boundary whatever the reset cut.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times: after the tree and at global route on estimated
wires, and in the ECO on the routed and extracted block, first in functional
mode with the scan paths timed, then in shift mode, which alone times the two
clocks together. The ECO reads hold only after it has matched the ring clock
to the core clock (Clocks, resets and modes). The specification's 8 ps of
uncertainty and the 5% early derate are in the constraints. The flow's own
margins cover only the difference between its reading of hold slack and
sign-off's. On one routed block, the flow's extraction overstated sign-off's
hold slack by at most 5.2 ps over the 8,236 endpoints under 30 ps, and the
estimates before routing by at most 13.8 ps (global route) and 19.8 ps
(placement), with 99th percentiles of 4.7 and 4.9 ps (runs/hold_margin_1.rst).
The ECO's margin is therefore 6 ps, which bounds sign-off's slack from below.
The margin before routing is 5 ps, the 99th percentile, so that most endpoints
need nothing after routing and the ECO mends the rest. Each repair pads only
the endpoints that miss its margin, with no reserve above it.

The measurement was repeated on a second layout, the base of release 1.2 with
its spare cells (runs/hold_margin_3.rst). There the flow's extraction
overstated sign-off's hold slack by at most 4.3 ps over 9,066 endpoints, so
the 6 ps margin still holds, and sign-off read +4.2 ps (run signoff_8). The
estimates before routing missed by more, with 99th percentiles of 7.7 and
6.8 ps, which the ECO mends. The ECO's own reading, with both corners loaded,
takes the west inputs' budgets against another reference register and reads
them about 2 ps above a session with FF alone, so the margin left at those
inputs is nearer 4 ps than 6 ps.

Test and power
--------------

The flow swaps every flop for a scan flop after the floorplan and stitches 20
chains by location after the global placement with pins, so that the placed
block can be checked. The chains are stitched after that placement, not on the
first placement without pins, so that they steer no cell. Stitched on the
first placement, they had joined west input registers to east output registers
that stood side by side there, and the placement with pins then drew the
registers of ``m_axis_tdata[36]`` to ``[63]`` to x = 49 to 62 um, far from
their pins on the east edge (runs/port_registers_1.rst). After the clock tree,
the chains are taken apart and wired again by clock leaf: the flops are
grouped by the net at their clock pins, the leaves are ordered along a snake
over ten columns of about equal flop count, and the flops of a leaf follow the
column's direction. A chain then leaves each leaf once, and the shift paths
between flops of one leaf see no skew, so they need no hold buffer. Of the
7,509 links from one scan flop to the next, 606 cross between leaves, against
5,540 when the chains were stitched by location alone (runs/scan_order_1.rst).
The longest chain is at most 5% longer than the shortest. ASAP7's scan flops
have only QN, so each stage of a chain inverts. The ring-domain flops stand near
the end of one chain: its ``clk`` flops, a lockup latch on the ``clk`` leaf of
the last of them, the ring flops, and one ``clk`` flop that ends the chain.
The latch opens on the low phase of ``clk``, so the hop into the later ring
clock holds by half a shift cycle. The ring flops stood at the head of the
chain before, where ``scan_in``, timed from the mean ``clk`` latency, missed
hold at the first ring flop by up to 11 ps at FF. The ``clk`` flop at the end
keeps ``scan_out``, which the functional constraints time on ``clk``, from
being driven by a ring flop, which sign-off's crossing check fails. The hops
are timed in shift mode, where both clocks come from one source. The clock gates take ``scan_en`` as their test
enable.

Clock gates stand at register-group grain, so that at least 90% of flops sit
behind one:

================================================ =======================================
Group                                            Enable
================================================ =======================================
each pipeline stage of each lane                 the stage's valid bit
each channel group of the blend delay lines      valid, and the mode uses the channels
nonseparable unit stages                         valid in a nonseparable mode
stack controller registers                       a level operation, flatten or page clear
flatten output register                          a beat held or a read landing
flatten skid buffer entries                      a read landing into that entry
CONTROL                                          its write strobe, or an error while
                                                 stop_on_error is set
each counter                                     its increment or clear
ring node                                        a valid byte in the node
================================================ =======================================

Multiplier operands are isolated in idle lanes and in unselected mode paths by
holding their operand registers, with the clock gate off or with the D input
zeroed one stage earlier. No isolation gate sits between an operand register
and its multiplier, so the product stage keeps its full cycle.

The workload run has three activity windows, and each figure comes from its own
window:

============ ============================================== ==========================
Window       Activity                                       Limit, standard cells
============ ============================================== ==========================
full load    the sustained mixed workload                   reference
partial load Normal mode only, no groups, one beat in four  at most 45% of full load
idle         clock running, no commands                     at most 15% of full load
============ ============================================== ==========================

Sign-off's power check uses the full-load window. The project's own power
script measures all three windows.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis uses LVT and RVT cells. Repair picks LVT for speed wherever a path
is short of slack, and SLVT only where LVT cannot close it, with the share
held below 35% as the flow runs (1.2 GHz grade, Threshold voltages). LVT leaks
about five times as much as RVT. On the routed block, the functional ECO
therefore swaps SLVT data cells to LVT, and then LVT data cells to their RVT
twins, where the worst setup slack at SS, on the flow's own extraction, stays
at 10 ps or more. The twins have the same footprint and
pins, so the wires stay as routed. The cells are taken in batches from the
most slack down. Where a batch takes the worst slack under 10 ps, its cells on
the failing paths, and those that load their nets, keep LVT, and they are
tried again in batches of 250 and then 30. Clock tree cells, clock gates,
flops and latches keep their threshold, because a clock pin of another
threshold would load the tree differently and move its arrivals. The swap
comes before the hold repair, because slower data cells only add hold slack.
The 10 ps are the flow's own extraction's. Sign-off's extraction reads the
setup slack higher (runs/vt_swap_1.rst).

Verification
~~~~~~~~~~~~

The testbench sees the block at its ports and, through the SRAM model, at the
pins of the eight macros. Once the power-up reset has acted, the model checks
every write, and the run fails if a stack word is written with a spare bit
(63:56) set. The spare bits never reach a port, so this is the only check that
covers them.

Sign-off's mutant check can draw one change that no run of the testbench can
catch, because no port or macro pin depends on it. The change drops the core
reset from the enable of the level operation sequencer's clock gate
(``u_stack.u_sequencer_gate``). The gate still opens during a reset while
``op_start`` or ``op_active`` is high, so a busy sequencer is reset as before.
A reset that finds the sequencer idle leaves its operation fields (address,
phase, levels, selects, mode, opacity and flags) as the last push or pop set
them, where the RTL clears them. You can follow every use of those fields:

* ``op_issue``, ``stack_closed``, ``busy`` and the sequencer's entry in the
  in-flight table are all qualified by ``op_active``, which is 0 in both cases.
* The E1 decode register loads the fields during the reset and passes them on
  only into in-flight entries whose valid bits the reset clears. The read
  selects of each lane are reset directly.
* The next push or pop header loads every field before any of them is used.

Outputs and macro pins are therefore equal in every cycle, from any start
state, and only the sequencer's registers differ after such a reset. Sign-off's
mutant check runs only the testbench, which may not look inside the design
because sign-off also runs it on flattened netlists, and the mutant survives
that check. The unit test of the stack controller
(``tests/unit/tb_stack_reset.sv``, run by ``make unit-check``) catches it,
because it checks every sequencer register against its reset value in the first
cycle after a reset that finds the sequencer idle.

Size and floorplan
------------------

The core was sized at the RTL freeze of the 1.1 GHz grade from the area of
the scan netlist at 54% utilisation (cells, taps and macros over the core) and
an aspect ratio of 1.6 to 1, long side east to west. The 1.2 GHz grade keeps
that outline, pinned in the floorplan hook, and the floorplan check holds its
scan netlist's starting utilisation to 54% within one point:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{taps} + A_\mathrm{macros}}{0.54},
   \qquad W = \sqrt{1.6\,A_\mathrm{core}}, \qquad H = W / 1.6

Each macro is 8.36 x 33.6 um, so A_macros = 8 x 280.9 = 2,247.2 um². The
floorplan step takes A_cells from the synthesized netlist with each of its
7,530 flops counted as its scan twin, which gives 7,453.9 um² for the frozen
RTL at ``LANES = 2``. It estimates the taps as one every 25 um along each row
and four more a row, 4,312 taps of 0.029 um², so A_taps = 125.7 um². Then

.. math::

   A_\mathrm{core} = \frac{7453.9 + 125.7 + 2247.2}{0.54} = 18{,}197.8\ \mathrm{um}^2,
   \qquad W = 170.6\ \mathrm{um}, \qquad H = 106.6\ \mathrm{um}

The height is rounded to a whole number of groups of eight rows of 0.27 um,
so that it is a whole number of M4 tracks and the macros' pins stay on track.
That gives 392 rows, a height of 105.84 um and, at the same area, a width of
3,184 sites of 0.054 um, 171.936 um. The core stands 2.16 um inside the die
on every side, with its lower left corner at (2.16, 2.16), so the die is
176.256 x 110.16 um (19,416.4 um²) and the core's aspect ratio is 1.62. This
outline is frozen with the RTL.

The placed taps take 80.5 um², less than the estimate, so the floorplan
starts at 53.9%. The clock trees, timing repair and hold buffers bring the
routed block to 56.2% (run signoff_7). The grade's netlist starts at 54.0%,
and its routed block is at 58.1% (run signoff_9).

Floorplan
~~~~~~~~~

The data enters on the west edge and leaves on the east edge, so the lanes run
west to east, lane 0 in the north half and lane 1 in the south half. The front
end, the in-flight table and the read issue sit in the west third. The
nonseparable unit takes operands from both lanes. No region holds it, and
the placer puts it against the east edge, south of the middle (the README's
layout picture), where its paths to both lanes meet timing. The composite, the write issue and the flatten sit in the
east third.

The SRAMs stand with the long side north to south in the middle third of the
width, between the read issue and the write issue. Lane 0's four macros form a
row against the north edge of the core (y = 74.40 to 108.00 um) and lane 1's
four a row against the south edge (y = 2.16 to 35.76 um), which leaves
38.64 um between the rows for the datapath. Each macro has all its pins on
one long edge (M4). In each row the macros stand as two back-to-back pairs
with a channel of 12 um between the pairs:

============ ===== =========== ============ ======================================
West to east Level Orientation x (um)       Pins face
============ ===== =========== ============ ======================================
first        3     R0          65.34        west, to the read issue
second       2     MY          73.78        east, into the channel
channel      --    --          82.14        12 um wide
third        1     R0          94.14        west, into the channel
fourth       0     MY          102.58       east, to the composite and flatten
============ ===== =========== ============ ======================================

Level 0 is nearest the east edge because the flatten reads it within its
4-cycle latency. The channel takes the data, address, enable and clock pins of
two macros (292 pins) and has room for hold buffers. The write mask pins are
tied high. Every macro has a halo of 2 um, and soft blockages cover the
channel and 4 um past each of its mouths, so that only buffers are placed
there. The row runs from x = 65.34 to 110.94 um, 45.6 um wide and centred in
the core.

The detailed router could not reach the pins of some AO and OA cells where
they abutted (runs/grebe_route_1.rst). The masters of the five functions
under its faults (AO32, AO221, AO331, AO332 and OA332, 14% of the cells) keep
one free site on either side in every legalisation, and no other cell is
padded (runs/padding_1.rst).

The two macros of a pair must stand at least 0.072 um apart, the least that
M4's wide-metal spacing allows between their obstructions. Each pin edge is
then moved onto the M5 track grid (0.048 um pitch), so that the router's wires
reach the pins clear of the ends of the macro's M4 rails, and the pairs stand
0.080 um apart in the routed block.

Pins are placed by edge and by lane:

======= ===================================== =======================================
Edge    Pins                                  Placement
======= ===================================== =======================================
west    ``s_axis_*``                          ``s_axis_tdata[63:0]`` (lane 0) in the
                                              north half, ``[127:64]`` in the south
                                              half, control pins within 6 um of the
                                              middle
east    ``m_axis_*``                          ``m_axis_tdata[31:0]`` (lane 0) in the
                                              north half, ``[63:32]`` in the south
                                              half, control pins within 6 um of the
                                              middle
north   ``clk``, ``rst_n``, ``ring_*``        at least 4 um west of the macro row
south   ``scan_*``                            at least 4 um west of the macro row
======= ===================================== =======================================

The west edge carries 131 pins over 110 um, so pin pitch sets no limit. The
first trial placement set the orientation, the channel width and the pin order
by congestion and by the slack of the SRAM paths.

Every port register stands at the boundary, next to its pin. Left free, the
east output registers stand by the level 0 SRAMs, which their read data reach
first, and the front end can pull its input registers into the middle. A
placement hook (``flow/port_registers.tcl``) therefore finds the registers
that each ``s_axis`` and ``m_axis`` port reaches through logic alone, adds the
flatten's skid buffer to the east group, and holds each group in a band 3 um
wide along its edge of the core. The placer keeps every other cell out of the
band, so its width is held to what the registers need: at 10 um the bands
held the registers alone at 5.8% and 7.1% of their area and left the rest of
the four-level core at 58.0%, and at 3 um they hold 21.5% and 23.9% and the
rest 52.7% (runs/port_registers_2.rst). The hook runs before the first
placement, so that the pins are placed facing the registers.

The floorplan check holds every register on an ``s_axis`` or ``m_axis`` port
path within 40 um of its nearest pin. The limit lies above the 34.9 um of
``s_axis_tvalid``'s register, whose pin is held near the middle of the edge
while its loads lie further north, and below the 46.9 um that the west input
registers reached on release 1.3. The check fails on release 1.3's placement,
with 92 registers over 40 um and the farthest 170.2 um off. With the 10 um
bands the east output registers stood a median 12.1 um from their pins
against 82.4 um, and the west input registers 12.5 um against 26.7 um
(runs/port_registers_1.rst). With the 3 um bands the port registers stand a
median 5.0 um and at most 23.1 um from their pins (run signoff_13).

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a late fix can be made on metal
alone. Release 1.2 introduced them, and the 1.2 GHz grade keeps them by the
same rule. A late fix most likely lands in control logic (the
registers, the front end, the flatten, the stack sequencers, the ring), so the
spares are small gates and flops in clusters spread over the standard-cell
area. Each cluster holds:

======================== ======= ========================================================
Cells                    Count   Use
======================== ======= ========================================================
INVx1                    4       polarity, a select's inverted input
BUFx2                    1       a long or heavily loaded new net
HB1xp67, HB3xp67         1, 1    hold delay on a new path
NAND2x1, NOR2x1          4, 4    general logic
AND2x2, OR2x2            2, 2    general logic
AOI22x1, OAI22x1         1, 1    two-level terms
AO21x1, OA21x2, AO22x1   1, 1, 1 two-level terms; AO22 with an inverter is a 2:1 select
XOR2x1, XNOR2x1          1, 1    compares and parity
SDFHx1                   3       new register bits, on a chain
TIELOx1                  6       ties, one for each 12 inputs
======================== ======= ========================================================

The counts come from the first mapping of a CONTROL change onto spares. It
took 24 gates, mostly NAND2 and NOR2, and three flops near the register unit.
With two of each in a cluster it spilled into three clusters and cost 67 ps
on the register read path, so each cluster holds four of the common gates and
three flops.

A cluster stands at the centre of each cell of a 7 x 5 grid over the core
(24.6 x 21.2 um), so that every flop has a spare flop within 20 um. A centre
that falls in an SRAM's halo or a pin channel moves sideways out of it, and
the four in the channels between the macro pairs are dropped, which leaves 31
clusters and 1,085 cells, 1.9% of the placed cells. They are added after
global placement (``flow/spares.tcl``) and legalised with the rest.

Every input of a spare is tied low through the cluster's tie cells, outputs
stay open, and the gates, ties and tie nets are dont_touch, so that no repair
sizes, buffers or removes them. The flops are left free, because the tree
builder stops on a dont_touch flop. Their clock pin is tied low like their
other inputs, so no tree reaches them and they hold no timing path. They are
on no scan chain: the chain stitcher passes over them, and a fix stitches a
spare flop that it uses into a chain on metal. Spare cells are named
``spare_c<cluster>_<kind>_<index>``, and the floorplan check and the own
checks count them apart from the functional cells.

In the base layout of release 1.2 (run signoff_8) the spares take 116.6 um²
of cells, 1.5% of the standard-cell area, and leak 1.3 uW at SS and 0.11 uW
at TT, 0.65% of the standard-cell leakage (``make leakage``).

The tree holds release 1.2's scripts for a late fix of the grade.
``scripts/eco_patch.py`` maps the change onto spares,
``flow/function_eco.tcl`` connects it on the routed database, and
``scripts/eco_layers.py`` lists the layers whose masks it changes. Release
1.2's fix kept its new wires on M2 to M4 and still changed the masks of M5 to
M7, because the incremental global route re-planned seven touched nets whole,
three of them clock leaf nets (run eco_1). Release 1.6's fix instead held
every wire that it did not need as special wiring in a scratch layout,
routed only its new connections on M2 to M4 and spliced them into the base,
so it changed the masks of M1 to M4 and V1 to V3 alone
(runs/held_route_1.rst, runs/eco_2.rst).

Grid
~~~~

Signals are routed on M2 to M7, M1 serves only inside the cells, and no signal
uses M8 or M9. The supply pins are M9 straps 2 um wide, a VSS and a VDD strap
side by side every 6 um, 1 um apart, 29 of each. The first VSS strap is
centred 0.5 um inside the core's west edge. The 1 um gap is the least that
straps of the core's length may have, which makes 2 um the widest strap at
that pitch, and the pitch stays below the SRAM width so that both nets cross
every macro. Via stacks under each strap join it to the M1 and M2 rails.

Over each SRAM a mesh joins every M4 rail of both nets near the macro's centre
and carries its current to the M9 straps above through many cuts in parallel:

===== ============ ========= ===================================================
Layer Width (um)   Pitch     Note
===== ============ ========= ===================================================
M5    0.312        3.2 um    vertical, nearest strap 0.8 um from the pin edge
M6    0.288        3.2 um
M7    0.544        2.7 um
M8    0.8          3.6 um    1 um apart, for the deck's M8 spacing rule
===== ============ ========= ===================================================

The mesh's straps on M5 to M7 lie only over the SRAMs and their halos, where
signals may still pass between them, and M8 carries only the mesh and the
stacks' landings. From the feed points of the integration notes, the static
drop is 1.50% on VDD and 1.28% on VSS (run signoff_7). The grids that were
compared are recorded in ``runs/grebe_grid_2``.

Lane count
----------

LANES is fixed at 2. With one lane, the two pixels of a beat would pass the
lane one cycle apart, so the odd pixel would be written at E21, past the
20-cycle bound. Every pop would also take 256 cycles, against the 128 that the
requirements ask for and the specification's limit on ``level_op_cycles``. The
requirements permit one lane but do not demand it. The size of about 50,000
cells is approximate, and the sign-off ceiling is 100,000 cells. A first
synthesis above 50,000 cells is therefore no reason to drop a lane while it
stays under that ceiling. The cell count is recorded in ``runs/cell_count``.

RTL freeze
----------

The RTL of the 1.1 GHz grade was frozen at commit 2798cdb, with a die of
176.256 x 110.16 um and a core of 171.936 x 105.84 um with its lower left
corner at (2.16, 2.16). The 1.2 GHz grade keeps that outline. An RTL change
after the freeze needs a reason from a report, a review or a failing test.
The RTL differs from the freeze by these changes:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Change
     - Reason
   * - CONTROL.stop_on_error
     - a new function (Stop on error)
   * - the flatten's output clock gate without ``m_axis_tready``
     - the path from the port missed 833 ps (1.2 GHz grade, Hard paths)
   * - the stack depth as the top parameter ``LEVELS``
     - the six-level derivative (Six-level derivative)
   * - STATUS.error_stopped
     - a new function (STATUS.error_stopped)
   * - SoftLight's dark-branch table for b <= 63 as the nearest integer to
       255 f(b / 255)
     - the model's comparison with PDF 2.0 over all (b, s) pairs found the
       mode up to 12.4 codes off (Separable blend)
   * - no reset of the core side's held read data (``read_held``)
     - a ring read that a short core reset met came back done with data 0
       (``tests/unit/tb_ring.sv``)
   * - a ring frame cut short leaves the node free
     - the complete frame after a cut frame was passed on without being
       acted on (``tests/unit/tb_ring.sv``)
   * - no load of the ring side's op, address and write data registers in a
       ring reset
     - a ring reset at a slow core clock let a CONTROL write take the idle
       ring byte (``tests/unit/tb_ring.sv``)
   * - the RTL's assertions disabled while ``scan_en`` is 1
     - ``a_skid_behind_beat`` fired in a scan shift
       (``tests/unit/tb_shift.sv``)

A change to the layout scripts, such as the SRAM grid, rebuilds the layout
from the stage that it changes. A change that is asked for as an ECO on a
signed-off layout leaves the RTL and the layout scripts as they are, so that
make rebuilds that layout, and is a script on its database. It keeps its RTL
change as a patch, with a sign-off configuration of its own. The tree holds
no such ECO.

Stop on error
-------------

CONTROL bit 2, stop_on_error, lets a protocol error set pause, so that the
block stops at the error (interface, Stopping on an error). Release 1.2 added
it to its layout on metal alone, and the 1.2 GHz grade carries it in its RTL.

The three CONTROL flops of ``grebe_regs`` stand behind one clock gate, whose
enable takes the error as well as the write:

.. code-block:: systemverilog

   assign control_write = write & address == ADDRESS_CONTROL;
   assign error_stop = stop_on_error & count_error;

   grebe_clock_gate u_control_gate (
     .clk         (clk),
     .enable      (control_write | error_stop | rst),
     .test_enable (scan_en),
     .gated_clk   (control_clock)
   );

At each edge of the gated clock the three flops load:

============== ==============================================================
Flop           Next state
============== ==============================================================
pause          0 in reset, else 1 on ``error_stop``, else ``write_value[0]``
               on ``control_write``
keep_page      0 in reset, else ``write_value[1]`` on ``control_write``,
               else held
stop_on_error  0 in reset, else ``write_value[2]`` on ``control_write``,
               else held
============== ==============================================================

The gate opens on an error alone too. pause then loads 1, and keep_page and
stop_on_error hold, because they load only on a write. The error term is
placed after the write in the register's procedure, so an error sets pause
even when a ring write to CONTROL falls in the same cycle. It takes
``stop_on_error`` from the flop, which is the value before that write.

``count_error`` is decoded from the front end's E0 register without a
register stage, so it reaches the gate enable in the cycle after the erring
beat is accepted, and pause is set at the next edge. The front end's ready
decision sees pause in the following cycle, which gives the bound in the
interface document. The path from the E0 register through the error decode
and ``error_stop`` to ``u_control_gate`` is like the one that reaches the gate
of the ERRORS counter.

These check the function:

* the assertion ``a_error_stop`` in ``grebe``, that ``s_axis_tready`` is low
  two edges after an error that sees stop_on_error at 1, evaluated in every
  bench run on the RTL in the four-state simulator (``make bench-fourstate``);
* the bench run ``stop_on_error``, on the RTL and on each netlist, which stops
  on a bad span header and on a span without ``s_axis_tlast`` on its last
  beat, holds the beats while paused, clears pause and reads CONTROL and
  ERRORS, and then runs with the bit at 0 past two errors;
* the unit test of the register unit (``tests/unit/tb_regs.sv``, in
  ``make unit-check``), which places a ring write to CONTROL, a clear of
  ERRORS and a core reset against an error. It is also run with a planted
  fault that lets the write win over the error in the same cycle, and must
  fail on it.

STATUS.error_stopped
--------------------

With stop_on_error at 1 a protocol error sets pause, and firmware that also
pauses the block itself then reads pause at 1 in both cases. STATUS bit 5,
error_stopped, tells the two apart (interface, Stopping on an error).
Release 1.6 added it on metal alone to release 1.5's layouts of both builds
(runs/eco_2.rst), and release 1.7 carries it in its RTL.

In ``grebe_regs`` the bit is one more flop behind the CONTROL gate, which
already opens on a write, on an error stop and in reset, so the gate needs
no new term:

============== ==============================================================
Flop           Next state
============== ==============================================================
error_stopped  0 in reset, else 1 on ``error_stop``, else 0 on
               ``control_write`` with ``write_value[0]`` at 0, else held
============== ==============================================================

As with pause, the error term comes after the write, so an error wins over a
ring write to CONTROL in the same cycle, and it takes ``stop_on_error`` from
the flop. A write with bit 0 at 1 and a clear of ERRORS leave the bit as it
is. The register read returns it as bit 5 of STATUS.

The stop_on_error cases read STATUS only after pause is cleared, so the
reads of bit 5 are in a case of their own, ``error_stopped`` (seed 10),
which the bench runs as the 11th run of each build, within sign-off's 12.
While pause is set the input takes no beats, so this case cannot raise an
error under a pause that a ring write set alone. It reads bit 5 at these
points instead:

================================================================= =====
Step                                                              Bit 5
================================================================= =====
pause set by a ring write alone                                   0
a bad span header waiting at the input under that pause           0
the header taken after a write clears pause, stop_on_error at 1   1
a write with bit 0 at 1, then a clear of ERRORS                   1
pause cleared                                                     0
an error with stop_on_error at 0                                  0
a stop on a push at the full depth                                1
a core reset                                                      0
================================================================= =====

A ring write reaches the core a few cycles after its last byte, through the
synchroniser, so the bench checks only events whose order it fixes. The
register unit test (``tests/unit/tb_regs.sv``, in ``make unit-check`` at
four and six levels) drives the unit at fixed cycles and covers every row
of the interface's table of events that meet an error, an error under a
written pause and a CONTROL write in the error's cycle among them. It is
run three more times with a planted fault, with bit 5 driven as a copy of
pause, with the write winning over the error and with a write that clears
bit 5 in the error's cycle, and must fail on each.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block, with the function of release 1.2, closed
at 833 ps at SS in the same outline. Every other limit stays: 27 ps of setup
and 8 ps of hold uncertainty, the 5% derates and the SRAMs' 10%, the port
budgets in ns, hold at SS and FF in both modes, at most 35% SLVT cells, the
drop, the power ratios, clock gating, scan and the write at exactly E20.

Budget
~~~~~~

Release 1.2's routed layout, timed again at 833 ps with no other change,
misses setup at 1,130 endpoints by up to 62.0 ps, with a total of -44.4 ns
(runs/budget_833.rst). The flow had closed every stage to within a few ps of
the 909 ps period, so every stage that was then near the period is now about
60 ps short (7% of the period), whatever it holds:

================================ ========== ===========================
Stages                           Worst      Endpoints
================================ ========== ===========================
lanes, E2, E4 to E8, E16, E17    -62.0 ps   804
register unit                    -61.6 ps   108
nonseparable unit, S1 to S7      -60.9 ps   104
stack control, SRAM inputs       -49.4 ps   107
front end, hazard compare        -42.8 ps   4
flatten                          -35.2 ps   3
================================ ========== ===========================

The other stages meet 833 ps: E0, E1, E9 to E15 and E18 of the lanes, S8 of
the nonseparable unit, and the read stage, which has 411 ps to spare from the
SRAM's output to the E3 register. None of them can take work from a
failing neighbour at no cost. A table lookup cannot start before the read
word that it indexes is registered at E3, since a stage holds at most one
stack read or one lookup. Moving blend work from E6 to E8 into the later
blend stages would change the stage plan of every separable mode and of the
hand-over to the nonseparable unit at E6 and E7, for a gain that faster cells
give with the function unchanged. The stage assignment therefore stays as it
is, and the speed comes from the cells.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At 909 ps the routed block was 77% RVT after the threshold swap. At SS, an
LVT NAND2x1 is 19% faster than its RVT twin, and an SLVT one 31% faster. A
stage of about 700 ps of logic that is 60 ps short needs 9%, which LVT gives
on the paths that use RVT today. SLVT is therefore planned only for the paths
that LVT cannot close, an estimate of a few hundred cells, far below the
35% cap (about 20,000 of 57,000 cells).

The flow holds the share as it runs. Synthesis, the floorplan and the
placement keep SLVT barred. Each timing repair from placement on runs first
in LVT and RVT and then once more for setup with SLVT allowed, changing only
the cells of the paths that still fail. After each repair the flow counts the
cells by threshold, the spares apart, and stops if SLVT passes 35%. On the
routed block the threshold swap first turns SLVT cells back into LVT and then
LVT cells into RVT wherever the setup slack stays at 10 ps or more.

Synthesis maps at the 1.1 GHz grade's 909 ps. At 833 ps it added 197 um2 of
cells, which the pinned outline cannot take (Size and floorplan), and most of
that buys speed that LVT gives after the floorplan at no area.

Hard paths
~~~~~~~~~~

================================================ ======== ==========================================
Path, at 833 ps on release 1.2's layout          Slack    How the grade meets it
================================================ ======== ==========================================
hazard compare into the held ``s_axis_tready``   -42.8 ps LVT and SLVT on the compare
hazard stall into the E0 clock-gate enables      +319.9   nothing needed, the stall is a register
products (into E5, E7, E9, E11, E16)             -61.2 ps LVT and SLVT
table lookups (into E4)                          -60.1 ps LVT and SLVT
stack reads (SRAM output into E3)                +411.3   nothing needed
west to east past the macros (into the flatten)  -18.3 ps LVT and buffering of the long wires
into an SRAM (address, enables, data)            -49.4 ps LVT on the in-flight compare and address
into the register unit (error decode, counters)  -61.6 ps LVT
into other clock-gate enables (lane write gate,  -44.9 ps LVT, since each starts at a register
CONTROL and ERRORS gates from the error decode)
``m_axis_tready`` into the output clock gate     -35.2 ps the RTL takes the port off the gate
================================================ ======== ==========================================

Before the tree the clocks are ideal, so placement reads the SRAM inputs
and the clock-gate enables too well. Those paths are judged from the tree on,
where the SRAMs hang on their early tap and the gates have their own
arrivals, and every other path from placement on.

The SRAM input paths pay the clock lead. The macro's clock leaves the tree
ahead of its driving flops, by at least 50 ps at FF, which supplies most of
the macro's 50 ps input hold. At SS the same lead is 167 ps on the worst
path, with the derate on both clock branches, and the 50 ps setup is derated
to 55 ps. The access time (218 ps in the Liberty, 240 ps with the derate)
leaves the read path 411 ps. The lead stays at 50 ps at FF, because a shorter
one would move input hold onto buffers in front of the address, which these
same paths would then have to carry. The address logic meets the lead with
LVT instead.

The east input ``m_axis_tready`` has 455 ps of its 833 ps after the mean
register arrival, and in release 1.2 it reached the enable of the flatten's
output clock gate through one OR2. That gate is clocked 167 ps before the mean
arrival and has 88 ps of setup, so no stage could absorb the path, and the
Flatten section's statement that the port reaches only registers was not true
of the gate. The grade's RTL opens that gate while a beat is held or a read is
on its way, and the port only selects whether the held beat stays, so it now
reaches data inputs alone. The skid buffer fills only behind a held beat, so
its occupancy needs no term in the enable. The assertion
``a_skid_behind_beat`` checks that in every bench run.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

This section gives the tree of releases 1.3 and 1.4. Release 1.5 builds it
at a 55 ps slew and clocks the west input registers ahead of the rest
(Clock tree and port registers).

At 833 ps the tree's latency and skew cost more. The 5% derate applies to the
launch and capture branches below their common point, so with about 320 ps of
insertion at SS it costs up to about 32 ps on a path between distant leaves,
as it already did in the budget above. The grade keeps the insertion under the 320 ps of release 1.2 at SS
and the skew limit at 30 ps, and sets the tree's structure in the flow
settings instead of leaving it to the builder's defaults:

============================== ===============================================
Setting                        Value
============================== ===============================================
sink groups                    each clock gate's register group, and the
                               ungated registers, as the netlist gives them
buffer masters                 ``BUFx4f`` to ``BUFx24``, LVT
leaf size and fanout           bounded by a 45 ps slew at the register clock
                               pins, about 16 registers a leaf
clock slew aim at the gates    65 ps at SS at the clock inputs of the clock
                               gates (``CTS_GATE_SLEW_PS``)
levels                         5 to 7 from the port to the deepest register
skew limit                     30 ps
SRAM clock and ring delay      LVT ``BUFx16f`` and ``BUFx4``
buffers
============================== ===============================================

Left to its defaults with only the 30 ps limit, the builder's first tree
missed the limit in its own accounting, which adds an allowance for routing,
and its rework gave one or two buffer levels behind the clock gates depending
on sub-micron differences of placement: 525 buffers on release 1.1's
placement, 842 on release 1.2's base and 1,295 on the grade's first layout.
With the 45 ps slew and LVT buffers its first tree meets the limit, so it is
never reworked. Across two placements of the grade the count stayed within
5% and the clock power within 2% (runs/clock_tree_2.rst). The 45 ps is the largest register clock slew that
release 1.1's signed-off tree ran after the tree step.

The builder aims only at the register clock pins. The clock gates hang on its
upper levels, whose nets are long, and their clock inputs need less. In the
gates' SS Liberty, the output edge that the registers behind a gate see moves
by under 2 ps as the gate's input slew goes from 40 to 80 ps, and the enable's
setup grows by 2 to 3 ps between 45 and 65 ps. The gates therefore have an aim
of their own, 65 ps at SS. The tree hook reports both, and the builder is
given 45 ps as its target for the register pins. On the layout with the port
register bands the register pins reached 45.4 ps after the tree step and
45.5 ps routed, and the gate inputs 61.2 and 56.8 ps (runs/clock_tree_3.rst).
The builder does not hold its target exactly: after the channel flops were
moved, the register pins reached 48.1 ps in the four-level block and 47.0 ps
in the derivative after the tree step (runs/signoff_12.rst,
runs/stack6_signoff_2.rst). The aim that the register pins need is therefore
set at 50 ps. The scan flop's clock-to-output rises about 0.15 ps for each ps
of clock slew at SS (61.9 ps at 40 ps and 67.9 ps at 80 ps for SDFHx1 in
LVT), so 5 ps more slew costs under 1 ps of setup, and the skew limit of
30 ps bounds the rest.

Faster data cells shorten the short paths too, so hold needs more work. The
flow's margins stay as they are (5 ps before routing and 6 ps in the ECO), and
the difference between the flow's hold slack and sign-off's is measured again
on the grade's layout (Hold margins).

Power, drop and leakage
~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so release 1.2's 25.965 mW of full-load
standard-cell power becomes about 28.3 mW at 1.2 GHz. The idle and partial
ratios do not move with the clock. The drop follows the total power, of which
the eight SRAMs' 32 mW are fixed, so 1.50% becomes about 1.56%. LVT leaks about
five times as much as RVT, so with more LVT the leakage rises from 196.8 uW at
SS towards 300 uW. Run signoff_9 measured 26.849 mW at full load, less than
this estimate because the set clock tree (Clock tree and hold) takes 1.55 mW
off release 1.2's clock power, and 244.7 uW of leakage at SS.

Six-level derivative
--------------------

A second product of the controller nests transparency groups two levels
deeper before the interpreter flattens them upstream. The six-level
derivative is the same RTL built with a stack of six levels, closed at the
1.2 GHz grade (833 ps at SS) under every other limit of the four-level block.
The depth is the top parameter ``LEVELS`` of ``grebe``, 4 by default. It
defaults from the define ``GREBE_LEVELS``, which the derivative's design
description (``designs/grebe_stack6.json``) sets to 6, because the testbench
and the own harnesses instantiate the top with its defaults. Synthesis passes
``LEVELS=6`` as a top parameter. The derivative's sign-off configuration is
``signoff/grebe_stack6.toml``, and it builds in ``build/grebe_stack6``. The
four-level block keeps building and signing off as release 1.3 did.

The pipeline, its stage count and its stage assignment stay. What grows is
the stack controller's level bookkeeping, the read selects and the SRAM
fan-out. The figures in this section are estimates, derived before the
layout from the release 1.3 layout of run signoff_9 (its sign-off
extraction at SS, its drop solution and its clock report). Measured figures
come from the derivative's own runs.

Function
~~~~~~~~

======================= ============================ ==============================
Item                    Four-level block             Six-level derivative
======================= ============================ ==============================
macros                  8, level v = 0 to 3          12, level v = 0 to 5
depth (STATUS bits 2:0) 1 to 4                       1 to 6
protocol error          push at depth 4, pop at      push at depth 6, pop at
                        depth 1                      depth 1
STACK_LEVELS (0x0B)     unlisted, reads 0            reads 6
ID (0x00)               0x47524542                   0x47524542
in-flight level field   2 bits                       3 bits
======================= ============================ ==============================

Every other rule of the plan holds at every depth. Isolated, non-isolated and
knockout groups nest in any order up to depth six, and a group whose parent is
a knockout group takes the parent's initial backdrop (Level operations). A pop
still reads at most three macros of its lane (child, parent and the parent's
initial backdrop), now out of six. A push or pop takes 128 cycles, a
nonseparable pop 256, a pixel is written at E20 and the first flattened beat
leaves within 4 cycles, as in the four-level block. The erring push is counted
in ERRORS and dropped. Only level 0 is cleared after a core reset, because
every push writes its level in full. The ID stays the same in both builds, so
the ring master tells them apart by STACK_LEVELS, which no test case of the
four-level block reads.

The RTL sizes the level flags, backdrop levels, read and write enables and
the in-flight table's level field by ``LEVELS``, so the field has 2 bits at
four levels and 3 at six. Each lane's read selects are registered at E2 as
binary level indices, with a flag that gives a transparent backdrop, and not
as one-hot selects, because a one-hot select could not be proved equal to
release 1.3's RTL. A 3-bit index can name levels 6 and 7, which do not exist,
so the flags, the read levels and the read data are read through copies
padded to eight entries, and such an index reads 0. STATUS bits 2:0 give the
depth.

Size and outline
~~~~~~~~~~~~~~~~

The four-level block has 50,594 logic cells (run signoff_9) and 7,461.9 um² of
scan netlist when synthesis maps at 909 ps (run grade_1). The two added levels
grow only the stack controller:

============================================== ========== ==========
Change at LEVELS = 6                           Cells      Area (um²)
============================================== ========== ==========
read selects of prev, back and child, 4:1 to   about 350  about 46
6:1 on 56 bits, two lanes
level flags, backdrop levels, select and       about 57   about 21
enable registers, in-flight level bits
(scan flops)
flag selects, level decodes, in-flight level   about 150  about 18
compares
total                                          about 560  about 85
============================================== ========== ==========

The estimate is therefore about 51,000 logic cells (50,594 + about 560), far
below the derivative's ceiling of 102,000.

Synthesis of the merged RTL (``make synth`` and ``make floorplan`` for each
build, at commit 7d7c246) confirms the estimate in total and finds the
increment smaller:

=============================== ================ ================ ==========
Figure                          Four levels      Six levels       Added
=============================== ================ ================ ==========
logic cells                     50,770           51,169           399 (0.8%)
registers                       7,533            7,592            59
logic area                      6,912.8 um²      6,983.4 um²      70.6 um²
=============================== ================ ================ ==========

The 59 added registers are close to the estimate's 57. The added logic is
about 160 cells below the estimate, and the scan netlist's area, as the
floorplan step counts it with every flop as its scan twin, grows from 7,461.9
to 7,536.9 um², 75.0 um² against the estimate's 85 um². The same synthesis
gives the four-level build 176 cells more than the 50,594 of run signoff_9, so
the six-level total of 51,169 lands on the estimate of about 51,000 while the
increment does not. The outline below keeps the estimate's area, which errs on
the large side, and the layout sizes the outline from the derivative's own
scan netlist.

The outline follows from the scan
netlist by the rule of Size and floorplan, with 7,461.9 + 85 um² of cells, twelve
macros of 280.9 um² and the taps scaled with the core (141 um²):

.. math::

   A_\mathrm{core} = \frac{7547 + 141 + 12 \times 280.9}{0.54} = 20{,}479\ \mathrm{um}^2,
   \qquad W = 181.0\ \mathrm{um}, \qquad H = 113.1\ \mathrm{um}

Rounded to groups of eight rows, the core is 112.32 um high (416 rows) and
182.304 um wide, and the die is 186.62 x 116.64 um (21,768 um²). With the
1.3 netlist's area and only the four added macros, the same rule gives a die
of 185.22 x 116.64 um. The derivative is therefore planned at about
185 x 117 um, 1.6 to 1, and the outline is pinned from its own scan netlist at
its RTL freeze and then locked as a die-area goal. The figures below use the
182.3 um core.

Floorplan
~~~~~~~~~

Lane 0's six macros stand in a row against the north edge (y = 80.88 to
114.48 um) and lane 1's against the south edge (y = 2.16 to 35.76 um), which
leaves 45.12 um between the rows for the datapath. Each row is three
back-to-back pairs with a 12 um pin channel between neighbouring pairs, 74.4 um
wide in all. Level 0 stays nearest the east edge for the flatten, and the
deeper levels run westward towards the read issue. Each macro keeps its 2 um halo,
and soft blockages cover each channel and its mouths. The floorplan hook
finds the SRAMs by master and name and steps each lane's row westward from
level 0 in back-to-back pairs, for any number of levels. The macro rows cover
the middle columns of four of the spare grid's five rows and the band between
them is taller, so the spare clusters take six rows of the grid. Their count
comes from the derivative's own placement.

Level 0 keeps its distance from the east edge of the core, 63.16 um as in the
four-level block, and the row grows westward from it:

============ ===== =========== ============ ======================================
West to east Level Orientation x (um)       Pins face
============ ===== =========== ============ ======================================
first        5     R0          46.86        west, to the read issue
second       4     MY          55.30        east, into the first channel
channel      --    --          63.66        12 um wide
third        3     R0          75.66        west, into the first channel
fourth       2     MY          84.10        east, into the second channel
channel      --    --          92.46        12 um wide
fifth        1     R0          104.46       west, into the second channel
sixth        0     MY          112.90       east, to the composite and flatten
============ ===== =========== ============ ======================================

These are the positions on the pinned core of 182.25 um. Level 0's pin edge
then stands at x = 121.26 um. The strip west of the rows narrows from 63.2 um
to 44.7 um, and the trial placement must show that the
front end and the read issue fit there.

The choice weighs three placements of the row by the paths at either end of
it. The in-flight table sits beside the front end near the west edge, and the
flatten's output registers beside level 0's pins, so a move of level 0
relative to the west edge lengthens the west-to-east paths, and a move
relative to the east edge lengthens the east port paths:

=========================== ============== ============== ========================
Row                         Level 0 from   Level 0 from   Paths that grow
                            the west edge  the east edge
=========================== ============== ============== ========================
centred in the core         +19.6 um       -9.2 um        read address of level 0,
                                                          crossing into the flatten
grown westward, level 0 at  +10.4 um       0              the same, by half as
its distance from the east                                much
grown westward, level 0 at  0              +10.4 um       ``m_axis_tready`` into
its present x                                             the output register,
                                                          east outputs
=========================== ============== ============== ========================

The cost of a micron comes from the 1.3 layout's wire delays. Timed once with
sign-off's extraction and once without wires, the read address of level 0 in
lane 1 spends 133.9 ps in its wires over 151.9 um between pins, 0.88 ps/um.
Its long hops, driven by INVx4 over 42 to 49 um, cost 0.43 to 0.49 ps/um, and
its last hop, an AO32x1 driving 19.7 um to the macro, costs 1.87 ps/um. An
added length is taken on a driven hop after repair, so it costs about
0.5 ps/um, and at most the path's 0.9 ps/um. The port path from
``m_axis_tready`` costs 0.25 to 0.35 ps/um on its buffered hops and
0.66 ps/um as a whole.

Growing the row westward with level 0 at its distance from the east edge
costs the west-to-east paths 5 to 9 ps and the ports nothing. Centring it
costs those paths twice as much. Keeping level 0 at its present x costs
``m_axis_tready`` (+24.1 ps) 3 to 7 ps and the east outputs (+53.7 ps) about
10 to 14 ps, and the port budgets are the specification's, so no change of
logic can give that time back. The west-to-east paths can be mended inside
the block, by sizing and buffering and, for the SRAM inputs, by the clock
lead. The derivative therefore keeps level 0 at its distance from the east
edge. Its layout settings hold level 0's pin edge 63.156 um inside the core's
east edge, and the floorplan check holds it there.

SRAM inputs of level 0 and the crossing into the flatten
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tightest SRAM inputs are level 0's read address and read enable, because
the flatten's address select sits in front of them. On the 1.3 layout the
read address of lane 1, level 0 starts at an in-flight valid bit
(``u_stack.g_stage[6].valid[0]``, x = 13 um), runs through the hazard terms
beside the front end, crosses 49 um to the flatten's select at x = 71 um and
reaches the macro's pin edge at x = 110.9 um. It meets 833 ps by +28.8 ps,
after a clock lead of 162 ps at SS between the late launch and the macro's
early clock. Lane 0's read address of level 0 has +39.8 ps. The levels
behind them have at least +257 ps on their read addresses, because those
start at the read issue's own registers. The flow's extraction reads level
0's inputs lower, at +14.0 and +19.8 ps (``make clock-report``), and the
repairs work from that figure.

The crossing into the flatten starts at the same in-flight bit and ends at the
flatten's address register (``u_flatten.address[6]``, x = 78 um) with
+55.0 ps. The budget map's group "west to east past the macros (into the
flatten)" takes every path into a flatten register, and on the 1.3 layout
its worst path, +24.1 ps, is the east input ``m_axis_tready`` into the output
register, which the group of that input reports as well. That path grows
only with the distance from the east edge, which the floorplan keeps.

With level 0 10.4 um farther from the west edge, the estimates at 833 ps are:

=============================================== ================ =======================
Item                                            1.3              Derivative, estimate
=============================================== ================ =======================
read address of level 0, lane 1                 +28.8 ps         +19 to +24 ps
read address of level 0, lane 0                 +39.8 ps         +30 to +35 ps
crossing into the flatten's address             +55.0 ps         +42 to +50 ps
``m_axis_tready`` into the output register      +24.1 ps         +24.1 ps
SRAM clock lead at SS, level 0 of lanes 0 and 1 135.2, 117.9 ps  measured on the first
                                                                 pass
=============================================== ================ =======================

The slack estimates keep release 1.3's clock lead on each path, 162 ps at SS
on lane 1's read address of level 0. The clock hook holds only the floor of
the lead at FF, so the rebuilt tree of twelve macros may lead level 0 by
more. On the 1.3 layout the SS leads of the eight macros spread over 31.3 ps
(117.9 to 149.2 ps, by ``make clock-report``), and lane 1's level 0 had the
least. A lead from the top of that range would take lane 1's read address of
level 0 to about -7 to -12 ps. The derivative's first pass therefore measures
every SRAM's lead and input slack, by ``make clock-report`` and by sign-off's
SRAM input paths, and its record is runs/stack6_signoff_1.rst. The tree hook
gets a ceiling on the lead only if that pass shows the inputs failing.

The in-flight table's level field gains a bit. It has no timed path into
``s_axis_tready`` on the 1.3 layout, so the hazard compare (+23.6 ps) keeps
its address compare as the longest path. The field does reach the clock-gate
enables. For a level operation, ``u_stack.op_hazard`` tests in each of the 18
stages whether the operation reads the level that the stage writes, a select
of the operation's read levels by the stage's ``table_level``. That is a 4:1
select on a 2-bit index at four levels and a select of six levels on a 3-bit
index at six. ``op_issue`` then drives ``item_valid``, and from it the enables
of ``u_e1_gate`` and both lanes' ``u_decode_gate``, as well as the
sequencer's address. The gate enables are the block's tightest class
(+20.8 ps in run signoff_9). This path has no estimate of its own and is
judged on the first pass, by sign-off's gate enable paths on the derivative.
The SRAM inputs and the clock-gate enables are judged from the clock tree on,
as in the 1.2 GHz grade.

SRAM outputs into E3
~~~~~~~~~~~~~~~~~~~~

Each lane reads one of six macros on each of its three read ports, so the
read data select in front of E3 becomes 6:1. Its control is registered at
E2 with the read addresses, as the four-level block's is, so it is stable
long before the data leaves a macro 240 ps (derated) after its clock. On the
1.3 layout the SRAM outputs meet 833 ps by +404.8 ps into the flatten's
output register and by +414.6 to +463.2 ps into the lanes' E3 registers,
through a select of three gates. The wider select adds a gate, about 40 to
60 ps, and the longer row adds about 29 um to the farthest macro, about 45 ps
at the 1.5 ps/um of these short, weakly driven hops. About 300 ps remain, so
the read side is not a risk.

Write fan-out
~~~~~~~~~~~~~

The E19 write register of each lane drives the write address, data and
enables of six macros instead of four. Each address and data bit then reaches
six pins along 74.4 um of row instead of four along 45.6 um. On the 1.3
layout these inputs meet 833 ps by at least +239.4 ps (data), +303.6 ps
(address) and +316.0 ps (enables). The final hop of the worst data bit costs
0.88 ps/um, so the 28.8 um of added row costs about 25 ps and the two added
pins a few ps more. The write inputs keep about 200 ps, and repair may add up
to about one buffer per address and data bit, about 140 cells. The enables
are one register bit per macro, so their load does not grow.

SRAM clock lead and input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock hook hangs each macro on a point of the ``clk`` tree that leads its
driving flops by at least 50 ps at FF, so the derivative has twelve SRAM clock
buffers where the four-level block has eight. The rule is per macro and does
not depend on their number. On the 1.3 layout the leads are 117.9 to
149.2 ps at SS and 60.3 to 94.7 ps at FF, the SRAM inputs hold by at least
57.2 ps at FF and no SRAM input has a hold buffer (run signoff_9,
``make clock-report``).

The floor alone does not give that hold. At a lead of 50 ps, a scan flop's
clock-to-output delay of at least 30 ps at FF meets the macro's 50 ps hold,
which the 10% derate on its typical view makes 55 ps, and the 8 ps of
uncertainty. The 5% clock derate on both branches below their common point
takes about 10 to 13 ps more at FF, at a mean latency of 153 ps:

.. math::

   50 + 30 - 55 - 8 - (10\ \mathrm{to}\ 13) = +4\ \mathrm{to}\ +7\ \mathrm{ps}

That bound is left before any wire. The 57.2 ps of release 1.3 come from the
wire and logic of the paths and from leads above the floor, not from the
floor. Levels 4 and 5 take their read addresses from the same read issue
registers as levels 1 to 3 and stand nearer them, which shortens those paths
by a few ps at FF. Sign-off's FF hold on the derivative's SRAM inputs shows
whether any of the twelve macros needs a hold buffer. The floor stays at
50 ps, for the reasons of run sram_lead_1.

Drop
~~~~

Sign-off's drop at an SRAM is set by the macro's current carried from its
centre to the nearest feed row, and each macro has its own mesh, so the number
of macros matters little. Sign-off counts each SRAM at about 10.6 mW in run
signoff_9, the 6.6 mW that the kit's Liberty view gives it at the grade's
activity plus the specification's 4 mW, which the locked limits add. On the
1.3 layout the north row's centres stand 14.2 um from the feed row at
y = 77.16 um and drop 8.9 to 11.0 mV on VDD (1.27 to 1.58%), and the south
row's stand 8.1 um from the row at y = 27.16 um and drop 6.6 to 8.2 mV
(0.94 to 1.16%). Macro by macro, the drop rises by 0.38 to 0.47 mV a micron
from 3.6 to 4.4 mV at the feed row itself.

In the derivative's outline the macro centres stand at y = 18.96 um (lane 1)
and 97.68 um (lane 0). With the four-level block's feed rows, 25 um above the
core's south edge and every 50 um, every macro of the north row would be
20.5 um from its nearest feed row. The derivative's feed rows are therefore
three rows 50 um apart, at y = 8.32, 58.32 and 108.32 um. The outer two cross
the macro rows, each 10.64 um from the centres of its row's macros, and the
pitch stays at the 50 um that the integration notes ask of the top level, so
no standard cell stands more than 25 um from a feed row. On the 1.3 layout,
whose cells stand up to about 31 um from a feed row, the cells away from the
SRAMs drop at most about 5 mV on VDD. Two rows, one through the centres of each macro
row, would stand 78.72 um apart and leave the cells midway 39 um from a feed
row. A uniformly loaded strap drops with the square of the span, so those
cells would drop about 8 to 12 mV and set the block's figure.

.. list-table::
   :header-rows: 1
   :widths: 34 26 26 14

   * - Feed rows
     - North row, each macro
     - South row, each macro
     - Limit
   * - at y = 27.16 and 77.16 um (four-level block)
     - 11 to 14 mV (1.6 to 2.0%), or 16 mV (2.3%) if the drop scales with
       the distance alone
     - 6.6 to 8.2 mV (0.9 to 1.2%)
     - 17.5 mV
   * - at y = 8.32, 58.32 and 108.32 um
     - 7.6 to 9.4 mV (1.1 to 1.3%)
     - 7.6 to 9.4 mV (1.1 to 1.3%)
     - 17.5 mV

The derivative's sign-off settings (``signoff/grebe_stack6.toml``) carry
these feed points, because an included settings file cannot be overridden,
and the integration notes give them in the derivative's part. The grid study
on the trial floorplan and sign-off's drop on the derivative give the
measured figures. The mesh over each macro is repeated over the added ones.

Power
~~~~~

The added cells are about 1.2% of the logic by the estimate and 0.8% by
synthesis, and the four added SRAM clock
buffers and the longer SRAM input nets add a little to the clock and the
write data. Scaled from the 1.3 figures of run signoff_9:

=============================== ============== ==================== ============
Figure                          1.3            Derivative, estimate Limit
=============================== ============== ==================== ============
full-load standard cells, TT    26.849 mW      about 27.3 mW        reference
partial load                    39.1%          about 39%            45%
idle                            6.3%           about 6.4%           15%
SRAMs at 4 mW each              32 mW          48 mW
=============================== ============== ==================== ============

Both ratios stay far within their limits, because the added logic works only
where the four-level block's read selects and stack controller already work.
The SRAMs' Liberty share depends on each macro's own activity in the
derivative's workload run, so sign-off's count of the macros is measured, not
scaled.

Verification and views
~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench runs eleven cases of its own, which the model
generates at six levels into ``tests/cases/stack6``. The testbench runs them
as ``+test=stack6/NAME``, and sign-off names them without the prefix:

============== ====== ============== ======
Case           Seed   Case           Seed
============== ====== ============== ======
workload       --     ring           6
modes          1      random_1       7
groups         2      random_2       8
hazards        3      stop_on_error  9
errors         4      error_stopped  10
core_reset     5
============== ====== ============== ======

The six-level behaviour goes mostly into the groups case, which nests groups
of every kind to depth six, the errors case, which takes the push at depth six
as the protocol error, and the ring case, which reads STACK_LEVELS and the
depth in STATUS. The seeds are those of the four-level block's runs. The
four-level cases are not run on the derivative. A push at depth four is legal
at six levels, so the four-level errors case fails there by design (ERRORS
reads 12 against 13 and LEVEL_OPS 10 against 8), and sign-off takes at most 12
runs a bench, which leaves no room for both sets. The lock, which the
specification's owner keeps, holds cases of both sets, and sign-off's lock
check compares them. ``make model-check`` regenerates both sets from the
model and fails on any file that differs, is missing or is extra, so an
expected output can change only with the model.

Continuous integration (``make ci``) runs the model test and the unit tests
once, with the stack controller's, the register unit's, the ring node's and
the shift tests at four and six levels. It then runs for each build the
four-state bench, sign-off's lock, design, bench and coverage checks, and the
flow through placement (flow check, equivalence of the placed netlist,
sign-off's early checks and the floorplan check). The mutant draw runs on the
four-level block. An edit to a shared unit made for one build is therefore
checked on the other build's cases as well.

The four-state bench and sign-off's bench take ``GREBE_LEVELS=6`` from the
derivative's design description. The project's own checks simulate the
derivative's netlist, which synthesis builds with ``LEVELS=6``, and the
activity run takes the derivative's workload case from its design
description. The four-state reset simulation also simulates the RTL beside
the netlist, and that half reads the derivative's design description and
builds the RTL with its define.

Both builds keep the RTL module ``grebe`` and the ID, and only STACK_LEVELS
tells them apart on silicon. Their views therefore ship under the build's own
name, so that the LEF macro, Liberty cell and GDS top cell of the two
outlines never share one name: ``grebe`` for the four-level block and
``grebe_stack6`` for the derivative, in its own build folder. The derivative's
views are copies of its layout with only the top renamed, and
``make views-check`` fails on a view whose top carries another name than its
build's.

First pass
~~~~~~~~~~

The first full pass took the RTL of the freeze through the whole flow in the
pinned outline, a die of 186.57 x 116.64 um (21,761.5 um²) with a core of
182.25 x 112.32 um at 54.0% starting utilisation. Its first run
(runs/stack6_signoff_1.rst) left lane 0's ``mix_e16[1][3]`` in a pin channel,
20.5 um from the nearest spare flop, because the channels' soft blockages do
not bar global placement, and the floorplan check failed on it. The flow now
moves a flop in a channel to the channel's mouth after global placement, in
both builds, and the pass was run again (runs/stack6_signoff_2.rst). The
legalisations after the repairs of placement and of the tree can push an
upsized flop back in (lane 0's ``mix_e16[2][2]``, 26.1 um from a spare flop
on a four-level trial), so the move is repeated after each of them. Every
check of sign-off passed in both modes except the record check, which has no
recorded row for the derivative until its sign-off.

================================= ================= =====================
Figure                            Estimate          First pass
================================= ================= =====================
logic cells synthesized           about 51,000      51,169
die                               about 185 x 117   186.57 x 116.64 um
worst setup slack, SS             --                +13.6 ps (nonseparable
                                                    unit, S2 to S3)
into an SRAM                      +19 to +24 ps     +36.3 ps (lane 0,
                                                    level 0)
into the flatten                  +24.1 ps          +35.0 ps
into the clock-gate enables       +20.8 ps (1.3)    +16.4 ps (flatten's
                                                    read pointer into
                                                    lane 1's write gate)
SRAM outputs into E3              about 300 ps      +258.9 ps
worst hold slack, FF              --                +4.9 ps
static drop                       1.1 to 1.3%       1.70%
full load, partial, idle          about 27.3 mW,    25.666 mW, 41.5%,
                                  39%, 6.4%         7.2%
================================= ================= =====================

On the first run level 0's SRAM of lane 1 was clocked 167 ps at SS ahead of
the register that launches its read address, 5 ps more than the 162 ps of the
1.3 layout, and its read address met by +17.0 ps, 2 ps under the estimate's
lower end. The tree hook therefore keeps the floor of the lead alone. The
in-flight level's select into the gate enables met by +38.0 ps there, and the
gate enables' worst path on the second run comes from the flatten's read
pointer instead. The drop exceeds the grid study's estimate because the study
left the cells' current out. The pass needed no change of the RTL, so the RTL
of commit bdc69b7 is the derivative's freeze.

Sign-off
~~~~~~~~

The derivative was signed off in its pinned outline, which its locked limits
now hold as a die-area goal of 21,761.6 um², on the flow of release 1.4:
3 um port bands, the ring flops late in their chain, the ring root set from
the crossings, the channel flops moved after every legalisation and the
ECO's setup pass on the slow corner alone (run stack6_signoff_3). Sign-off's
clock skew fell from 45.7 to 32.6 ps with the lockup latch on ``clk``, and
the ECO's shift pass padded 4 endpoints instead of 37 (runs/clock_tree_4.rst).

================================= ================= =====================
Figure                            First pass        Sign-off
================================= ================= =====================
worst setup slack, SS             +13.6 ps          +13.3 ps
worst hold slack, FF              +4.9 ps           +4.1 ps
clock skew at SS                  45.7 ps           32.6 ps
hold buffers                      512               473
static drop                       1.70%             1.68%
full load, partial, idle          25.666 mW, 41.5%, 25.640 mW, 41.9%,
                                  7.2%              7.7%
================================= ================= =====================

Clock tree and port registers
-----------------------------

From release 1.5 both builds clock the west input registers ahead of the
rest of the block, and the tree that the builder makes for the other
registers has a set structure and a derived skew limit. The RTL, the outlines,
the limits and every target stay as they were.

The west input group
~~~~~~~~~~~~~~~~~~~~

The group is every register that a west input reaches through logic alone.
The tree hook finds it by query in both builds (``west_group`` in
``flow/clock_groups.tcl``):

================================= ========== ===================================
Gate                              Registers  Registers behind it
================================= ========== ===================================
``u_front.g_e0[0].u_gate``        51         even half of E0
``u_front.g_e0[1].u_gate``        48         odd half of E0
``u_front.u_e0_control_gate``     2          ``e0_tvalid``, ``e0_last``
``u_front.u_stall_gate``          1          ``stall_offered``
================================= ========== ===================================

None of the four gates clocks a register outside the group, so the group can
be clocked apart without a change of the RTL. The hook stops the flow if a
gate ever does. Of the 130 west inputs, 29 data bits are unread, so 101
inputs reach the group.

The lead at FF
~~~~~~~~~~~~~~

Each west input has a minimum delay of 0 ps, counted from the register that
sits at the mean clock arrival. An input delay counted from a reference pin
gets no credit for a common clock path, so the 5% derates fall on both
whole insertion delays. With a lead λ of a group register against the mean
at FF, its hold slack is

   slack = 0.95 L + d - 1.05 (L - λ) - t_hold - u = 1.05 λ - 0.1 L + d - t_hold - u

where L is the mean insertion delay at FF, d the path from the pin, t_hold the
flop's hold time and u the 8 ps uncertainty. On the release 1.4 layouts
(clock_trace_1 and the sign-off runs):

=============================== ================= =================
Term at FF                      Four-level block  Derivative
=============================== ================= =================
mean insertion L                150.6 ps          170.9 ps
derates, 0.1 L                  15.1 ps           17.1 ps
uncertainty u                   8 ps              8 ps
hold time of ``SDFHx1`` (RVT)   6.3 to 9.1 ps     6.3 to 9.1 ps
driver, port buffer and wire d  13.3 ps           13.3 ps
lead for slack 0 (t_hold 8.3)   17.2 ps           19.1 ps
lead for the ECO's 6 ps margin  23.0 ps           24.9 ps
=============================== ================= =================

The lead applies to the latest register behind each gate, since a gate's
registers spread over 11 to 16 ps. The hook hangs each gate on an earlier net
of the built tree through a buffer halfway to it, or, for the root buffer's
net, by a straight wire, which delays every register alike. It sizes that
buffer, and adds sized delay buffers beside the gate where a tap leads by
more than 6 ps over the aim, until the latest register leads the mean at FF
by the aim on placement estimates. The setup repair after the tree resizes
over 20,000 cells, flops among them, and moved the mean arrival at FF by up
to 7 ps, so the four-level block aims at 30 ps.

Sign-off's rule for registers on port paths allows the larger of 5% of the
period and 30 ps, 41.65 ps at 833 ps, at every corner. A lead built from
cells and wires is larger at SS: 1.5 times on the four-level block and 2.0
times on the derivative (release 1.5's clock reports), and the group spreads
over 15 to 16 ps at SS. With 3 ps of margin the bar allows a mean lead of
about 30 ps at SS, which is 15 to 20 ps at FF, under the 23 to 25 ps that
hold needs. The group is therefore listed under ``[[timing.offset]]`` in the
sign-off settings of both builds, with this derivation as its reason, and
the integration notes give its insertion delay. The port rule still holds
for every other port register.

What the lead moves
~~~~~~~~~~~~~~~~~~~

The lead moves hold onto the paths that start in the group. The E0 halves
reach the stack's decode registers through one mux (``AO32``) and the front
end's state through a few gates, and an own branch of the tree also ends the
clock path that E0 shared with them, so these paths lose the lead and the
derate on the depth that is no longer shared. On the release 1.4 layouts,
where the lead was 0, 45 such endpoints held by under 25 ps at FF and 85 by
under 40 ps in the four-level block, and 50 and 117 in the derivative. In the
derivative the decode registers of the stack also sit about 25 ps after the
mean at FF, on a deep branch of its tree, and a lead over about 20 ps there
cost more on these paths than it saved on the inputs. Its layouts with leads
of 18, 21, 24 and 30 ps at FF carried 353, 484, 444 and 539 hold buffers, so
the derivative aims at 18 ps and keeps hold buffers on its west inputs
(runs/clock_tree_5.rst).

The scan chains are ordered by clock leaf, so the group's registers stand
together in their chains, and only the hops out of the group take the lead.
The E0 gates' enables are registered copies of the ready decision, and an
earlier gate takes its lead at SS from their setup slack: sign-off reads
117.5 ps on the four-level block and 325.3 ps on the derivative, against
226.3 and 359.1 ps in release 1.4 (runs/clock_tree_5.rst).

The east output registers stay at the mean. They share one gate and one
enable with the flatten's read pointer, so all 68 of them capture
``m_axis_tready``, and a hold buffer on a later east group would sit on what
was the worst setup path of both builds in release 1.4.

The tree for the other registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shortest register-to-register paths outside the port groups are the
lanes' delay lines, whose hop from one stage to the next is a clock-to-output
and an inverter, 42.0 ps at FF. Against the 8.0 ps hold time, the 8 ps
uncertainty and about 8.3 ps of derates on two branches that part at the
root buffer, such a hop holds without a delay cell at up to 17.7 ps of skew
at FF and with one ``BUFx2`` (12.1 ps) at up to 29.8 ps. The trees of both
builds spread as much at SS as at FF, or a little less (23.2 and 26.0 ps,
19.8 and 21.2 ps), because their wires and gate branches dominate. The limit
for the registers outside the port groups is therefore 30 ps at SS, at
which no delay-line hop takes more than one hold buffer. Setup is repaired
to its margin after every step, and the SRAM clock leads are set from each
macro's earliest driving flop, so neither binds the limit. The builder is
given the same 30 ps. Its own accounting keeps a reserve for routing, and
under 30 ps that reserve took up the limit and it built over 700 cells.

The leaves aim at a slew of 55 ps at the register clock pins, in LVT buffers
from ``BUFx4f`` to ``BUFx24``. At 45 ps the builder put a second level of
buffers behind more gates on signoff_13's placement than on signoff_12's and
built 567 cells against 464 (runs/clock_trace_1.rst). At 55 ps it built 443
and 472 on the same two placements. The clock subtree report (``make
clock-subtrees``) gives the buffers and the levels behind each class of gate
on the routed layouts of release 1.5 (runs signoff_14 and stack6_signoff_4):

==================== ===== =============== ================= =================
Gates                Count Registers       Four-level block  Derivative
                           (four-level,    buffers, gates    buffers, gates
                           derivative)     at 0/1/2 levels   at 0/1/2 levels
==================== ===== =============== ================= =================
west input gates     4     102, 102        3, 3/1/0          3, 3/1/0
lane blend gates     26    2,104, 2,104    126, 1/15/10      91, 2/21/3
lane stage gates     34    2,829, 2,829    174, 2/16/16      176, 2/11/21
lane pixel gates     2     80, 80          0, 2/0/0          0, 2/0/0
stack gates          29    594, 653        18, 25/3/1        15, 25/4/0
other gates          39    1,543, 1,543    51, 24/15/0       50, 23/16/0
ungated registers          59, 59          66                85
==================== ===== =============== ================= =================

Port paths in the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step, global route and both hold passes of the ECO repair with both
corners loaded. The constraints let such a session name the register that
each side of the port budgets counts from: the register nearest the slow
corner's mean for setup, and the one nearest the fast corner's mean for
hold, as sign-off picks them with one corner loaded. The flow picks them when
the tree is built, again after each setup pass (whose resizing moves the
arrivals) and, in the ECO, after its extraction is read. Read before the
extraction, the ECO of release 1.4 counted the west inputs from a register
12.8 ps early on the extracted wires and padded 93 of them
(runs/clock_trace_1.rst). Before the tree no reference register exists, so
placement's repair counts from the clock.

A hold pass can still slow a port path that setup needs. Every repair step
therefore ends with a read of the port paths' setup and a repair where one
misses, and the ECO ends with a setup pass on the slow corner alone after
both hold passes. Placement estimates overstated sign-off's hold slack by up
to 40.5 ps at single endpoints of release 1.4's layouts
(runs/hold_margin_5.rst), so the west inputs' hold is judged on an
extraction, in the ECO and in sign-off.
