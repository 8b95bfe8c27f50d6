Grebe-BTC plan
==============

Grebe-BTC is the band transparency compositor of the printer raster controller.
It composites the objects of one 256-pixel band segment, in paint order, into a
stack of four group levels, following the PDF 2.0 transparency model on CMYK,
and streams the finished page level to the halftoner. It is one flat ASAP7 macro
of about 50,000 cells and eight 128x64 SRAMs, closed at 909 ps at the slow
corner (SS, 0.63 V, 100 C). The ports, formats and registers are in the
interface document. This page gives the units, the arithmetic, the pipeline,
the clocking and the floorplan.

Units
-----

=================== =================================== ====================================================
Unit                Module                              Function
=================== =================================== ====================================================
top                 ``grebe``                           ports and unit instances
span front end      ``grebe_front``                     input register, ``s_axis_tready``, command decode,
                                                        span address counter, lane split
group-stack control ``grebe_stack``                     depth and level flags, push and pop sequencing,
                                                        in-flight table, read and write issue, page clear
pixel lane (x2)     ``grebe_lane``                      un-premultiply, separable blend, compositing
nonseparable unit   ``grebe_nonsep``                    Hue, Saturation, Color, Luminosity, one pixel a cycle
flatten             ``grebe_flatten``                   reads and clears level 0, east skid buffer
configuration ring  ``grebe_ring``, ``grebe_regs``      ring node (ring clock), registers (core clock)
wrappers            ``grebe_sram``, ``grebe_clock_gate``,  SRAM macro, integrated clock gate, synchroniser
                    ``grebe_sync``
arithmetic          ``grebe_mul255``, ``grebe_recip_table``, product divided by 255, the two tables
                    ``grebe_sqrt_table``
=================== =================================== ====================================================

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
    s >= 128:  D = S[b]                                   if b >= 64
               D = clamp(16 v - 12 u + 4 b, 0, 255)       if b <= 63,
                   with u = mul(b, b), v = mul(u, b)
               B = min(255, b + mul(2s - 255, max(0, D - b)))

Nonseparable blend
~~~~~~~~~~~~~~~~~~

C, M and Y are complemented to R, G and B (r = 255 - C and so on), the function
is applied, and the result is complemented back. K of the result is the
backdrop's K for Hue, Saturation and Color, and the source's K for Luminosity.
Channels are signed where noted::

    Lum(r, g, b) = (77 r + 151 g + 28 b + 128) >> 8          arithmetic shift
    Sat(C)       = max(C) - min(C)

    SetSat(C, s): if max(C) = min(C): all channels 0
                  else k = min(255, (s * R[max - min] + 128) >> 8)
                       a channel equal to max(C) becomes s,
                       else one equal to min(C) becomes 0,
                       else it becomes mul(C_i - min, k)

    SetLum(C, l): d = l - Lum(C);  C_i = C_i + d  (signed);  L = l
                  n = min(C), x = max(C)
                  if n < 0:   k = min(255, (L * R[L - n] + 128) >> 8)
                  if x > 255: k = min(255, ((255 - L) * R[x - L] + 128) >> 8)
                  C_i = L + smul(C_i - L, k)     only when n < 0 or x > 255
                  C_i = clamp(C_i, 0, 255)

    smul(a, k) = sign(a) * mul(abs(a), k)

======== ============================================
Mode     Result
======== ============================================
Hue      SetLum(SetSat(s, Sat(b)), Lum(b))
Saturation SetLum(SetSat(b, Sat(s)), Lum(b))
Color    SetLum(s, Lum(b))
Luminosity SetLum(b, Lum(s))
======== ============================================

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
