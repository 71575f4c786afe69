Texture addressing and decode
=============================

Each pipe turns one sample (u, v and the descriptor of its slot) into one ARGB8888 value. It takes the 2x2 texel
quad around the sample point, finds the 2x2 neighbourhood of PVRTC1 blocks from which all four texels decode,
reads those four blocks in one cycle, decodes the four texels and filters them. All arithmetic is exact integer
arithmetic. The reference model (``model/tmu_ref.py``) computes the same values bit for bit, and every expected
result of the testbench comes from it.

Texture layout
--------------

A texture is W = 2^lw texels wide and H = 2^lh texels high, with lw and lh from 3 to 11 (8 to 2048 texels), square
or not. PVRTC1 4bpp stores 4x4 texels in one 64-bit block, so block (bx, by) holds texels 4bx to 4bx + 3 and 4by
to 4by + 3, and the texture has BW = W/4 by BH = H/4 blocks.

Blocks are stored in 32-byte groups of 2x2 blocks. Group (gx, gy) = (bx >> 1, by >> 1) holds block (bx, by) at
byte offset 8k, where k = 2 (bx mod 2) + (by mod 2). The same k is the parity bank that holds the block in a
pipe's cache and the block's position in a fill beat. A texture has GW = W/8 by GH = H/8 groups, and its base is
the byte address of its first group divided by 32.

The group address sent to the L1 is::

    address = (base + twiddle(gx, gy)) mod 2^58

Twiddled group order
~~~~~~~~~~~~~~~~~~~~

Groups are in Morton order over the largest square of groups that fits the texture, and those squares follow
each other along the longer axis. With m = min(lw, lh) - 3:

- bit 2i of the twiddle is gy[i] and bit 2i + 1 is gx[i], for i < m;
- the remaining bits of the longer axis (gx >> m for a wide texture, gy >> m for a tall one) are placed from bit 2m
  upward. For a square texture they are zero.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Texture (W x H)
     - (gx, gy)
     - twiddle
   * - 32 x 32
     - (3, 1)
     - 11 (0b1011)
   * - 2048 x 16
     - (5, 1)
     - 11 (0b1011)
   * - 8 x 2048
     - (0, 200)
     - 200
   * - 64 x 256
     - (7, 31)
     - 255
   * - 16 x 16, base 2^58 - 1
     - (1, 1)
     - 3, so the address wraps to 2

Texel quad
----------

u and v are unsigned 11.7 fixed-point texel coordinates, and texel t is centred at t + 0.5. Each axis is handled
alone. The u axis is shown here, and the v axis is the same with H, ty and fv.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Value
     - Definition
     - Range
   * - x
     - u - 64, in 1/128 texel
     - -64 to 262079 (19 bits, signed)
   * - tx0
     - x >> 7, arithmetic, which is floor(x / 128)
     - -1 to 2047 (12 bits, signed)
   * - fu
     - x[6:0]
     - 0 to 127
   * - tx1
     - tx0 + 1
     - 0 to 2048

Both texels are then wrapped or clamped as the descriptor says for that axis. fu is not changed.

- Wrap: tx = tx mod W, which keeps the low lw bits.
- Clamp: tx = min(max(tx, 0), W - 1).

On a wrapped axis every u in [0, 2048) is valid, and a coordinate at or above W is taken modulo W. On a clamped
axis the shader core must keep u in [0, W - 1/128], and the result of a clamped u at or above W is not
specified.

Clamped edges
~~~~~~~~~~~~~

On a clamped axis every u below 0.5 gives tx0 = tx1 = 0, and every u from W - 0.5 upward gives tx0 = tx1 = W - 1.
Both texels of that axis are then the edge texel, and the filter returns the edge texel's value along that axis
whatever fu is (design review, R1). The largest valid coordinate, W - 1/128 (0x3FFFF for W = 2048), lies in this
band. No clamped coordinate is lost, although 2048.0 itself cannot be sent (design review, R5).

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - u on a 64-texel axis
     - x
     - tx0, tx1 wrapped
     - tx0, tx1 clamped
     - fu
   * - 0.25 (32)
     - -32
     - 63, 0
     - 0, 0
     - 96
   * - 0.5 (64)
     - 0
     - 0, 1
     - 0, 1
     - 0
   * - 63.75 (8160)
     - 8096
     - 63, 0
     - 63, 63
     - 32
   * - 64 - 1/128 (8191)
     - 8127
     - 63, 0
     - 63, 63
     - 63

Low-resolution pair and weights
-------------------------------

PVRTC1 decodes a texel from two low-resolution images, A and B, each with one pixel per block, upscaled four
times. Low-resolution pixel b is centred on texel 4b + 2. We take one pair of low-resolution columns for the whole
quad, from tx0 after wrap or clamp:

- b = floor((tx0 - 2) / 4), an arithmetic shift by 2, from -1 to 511;
- bx = b mod BW and bx' = (b + 1) mod BW;
- w0 = (tx0 - 2 - 4b) mod W and w1 = (tx1 - 2 - 4b) mod W.

w is the weight of column bx' in quarters, and 4 - w that of bx. Each texel takes its own weight from its own
position after wrap or clamp. w0 is 0 to 3 and w1 is 1 to 4, except on a clamped edge, where tx1 = tx0 gives
w1 = w0. The reduction modulo W matters only when tx1 has wrapped to 0, which gives w1 = 2.

A texel lies in block bx' when its weight is 2 or more, and in bx otherwise. Its column within that block is
tx & 3.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 30 30

   * - tx0 mod 4
     - w0
     - w1
     - Block of tx0
     - Block of tx1
   * - 2
     - 0
     - 1
     - bx
     - bx
   * - 3
     - 1
     - 2
     - bx
     - bx'
   * - 0
     - 2
     - 3
     - bx'
     - bx'
   * - 1
     - 3
     - 4
     - bx'
     - bx'
   * - clamped at 0
     - 2
     - 2
     - bx' = 0
     - bx' = 0
   * - clamped at W - 1
     - 1
     - 1
     - bx = BW - 1
     - bx = BW - 1

The low-resolution images always wrap, also on a clamped axis, because PVRTC1 defines the edge texels that way.
Texel W - 1 is decoded from columns BW - 1 and 0 with w = 1, and texel 0 from the same columns with w = 2. Clamping
only decides which texels are filtered.

The quad's four blocks are n00 = (bx, by), n10 = (bx', by), n01 = (bx, by') and n11 = (bx', by'). Every sample
needs all four, since in each axis both columns of the pair carry a nonzero weight for at least one texel. The
four blocks differ in x and y parity, which puts each in its own parity bank, and all four are read in one cycle.
They lie in one, two or four groups, which always fall in different cache sets.

Block format
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Modulation: texel (x, y) of the block in bits [2(4y + x) + 1 : 2(4y + x)]
   * - 32
     - Mode: 0 standard, 1 punch-through
   * - 47:33
     - Colour A, opaque when bit 47 is 1
   * - 63:48
     - Colour B, opaque when bit 63 is 1

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Colour
     - Alpha
     - Red
     - Green
     - Blue
   * - A opaque (RGB554)
     - 15
     - 46:42
     - 41:37
     - 36:33 (4 bits)
   * - A translucent (ARGB3443)
     - 46:44 (3 bits)
     - 43:40 (4 bits)
     - 39:36 (4 bits)
     - 35:33 (3 bits)
   * - B opaque (RGB555)
     - 15
     - 62:58
     - 57:53
     - 52:48
   * - B translucent (ARGB3444)
     - 62:60 (3 bits)
     - 59:56 (4 bits)
     - 55:52 (4 bits)
     - 51:48 (4 bits)

Every colour is unpacked to 5-bit red, green and blue and a 4-bit alpha.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Unpacked value
   * - 5-bit colour c
     - c
   * - 4-bit colour c
     - (c << 1) | (c >> 3)
   * - 3-bit colour c
     - (c << 2) | (c >> 1)
   * - Alpha of an opaque colour
     - 15
   * - 3-bit alpha a
     - a << 1 (0 to 14)

Upscale
-------

Texel (i, j) of the quad is column i and row j, with weights (wx, wy) = (w_i of x, w_j of y). For colour A and for
colour B, and for every channel::

    P = c00 (4 - wx)(4 - wy) + c10 wx (4 - wy) + c01 (4 - wx) wy + c11 wx wy

where c00 to c11 are that channel of blocks n00 to n11, unpacked. The four factors add up to 16, so P is 0 to
496 for red, green and blue and 0 to 240 for alpha. A pipe computes the four texels in four lanes
(``TEXEL_LANES``).

Modulation and blend
--------------------

A texel is modulated by its own block, the one of n00 to n11 that holds it (see the weights above), which gives
the texel's 2-bit value m at position (tx & 3, ty & 3) and the mode bit.

.. list-table::
   :header-rows: 1
   :widths: 10 25 30 35

   * - m
     - Standard w
     - Punch-through w
     - Punch-through alpha
   * - 0
     - 0
     - 0
     - from the blend
   * - 1
     - 3
     - 4
     - from the blend
   * - 2
     - 5
     - 4
     - 0
   * - 3
     - 8
     - 8
     - from the blend

Each channel is blended as C = PA (8 - w) + PB w, and converted to 8 bits:

- red, green and blue: C is 0 to 3968, and the value is (C >> 4) + (C >> 9);
- alpha: C is 0 to 1920, and the value is (C >> 3) + (C >> 7).

This order is the TMU's definition. The Khronos Data Format Specification (PVRTC1 4bpp color modulation)
converts Image A and B to 8 bits before the blend, and a texel channel can differ from that order by up to 2.

Both conversions take the largest C to 255 (248 + 7 and 240 + 15). A punch-through texel with m = 2 has alpha 0
and keeps the red, green and blue of the blend with w = 4.

Filter
------

The four 8-bit texels are t00 = (tx0, ty0), t10 = (tx1, ty0), t01 = (tx0, ty1) and t11 = (tx1, ty1). Each
channel is filtered alone::

    h0 = t00 (128 - fu) + t10 fu
    h1 = t01 (128 - fu) + t11 fu
    r = h0 (128 - fv) + h1 fv
    result = (r + 8192) >> 14

The result rounds half up and is 0 to 255. With fu = fv = 0 it is t00 exactly. The four channels are packed as
ARGB8888 in the result lane, alpha in bits 31:24 and blue in bits 7:0.

Ranges
------

Each intermediate value fits the width below. The widths are the least that hold the range, and the RTL may carry
more.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Value
     - Range
     - Bits
   * - x
     - -64 to 262079
     - 19, signed
   * - tx0 before wrap or clamp
     - -1 to 2047
     - 12, signed
   * - tx0, tx1 after wrap or clamp
     - 0 to 2047
     - 11
   * - fu, fv
     - 0 to 127
     - 7
   * - bx, bx', by, by'
     - 0 to 511
     - 9
   * - w0, w1
     - 0 to 4
     - 3
   * - Unpacked channel
     - RGB 0 to 31, alpha 0 to 15
     - 5, 4
   * - Upscaled P
     - RGB 0 to 496, alpha 0 to 240
     - 9, 8
   * - Blend C
     - RGB 0 to 3968, alpha 0 to 1920
     - 12, 11
   * - Texel channel
     - 0 to 255
     - 8
   * - h0, h1
     - 0 to 32640
     - 15
   * - r
     - 0 to 4177920
     - 22
   * - Result channel
     - 0 to 255
     - 8

Worked example
--------------

Block 0xFC10594A00040000 has a translucent colour A (alpha 5, red 9, green 4, blue 5 in ARGB3443) and an opaque
colour B (red 31, green 0, blue 16). Texel (1, 2) of the block has m = 1 and the block is in standard mode. On a
texture made of this block alone every upscale is 16 times the unpacked colour.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Step
     - A
     - R
     - G
     - B
     - w
   * - Colour A unpacked
     - 10
     - 19
     - 8
     - 22
     -
   * - Colour B unpacked
     - 15
     - 31
     - 0
     - 16
     -
   * - PA
     - 160
     - 304
     - 128
     - 352
     -
   * - PB
     - 240
     - 496
     - 0
     - 256
     -
   * - C
     - 1520
     - 3008
     - 640
     - 2528
     - 3
   * - Texel
     - 201
     - 193
     - 41
     - 162
     -

A sample at u = 5.5, v = 6.5 on a 32 x 32 texture of this block lands on texel (5, 6) exactly (fu = fv = 0), and
returns 0xC9C129A2.

Reference model and test content
--------------------------------

The model is Python 3 with the standard library only. We run it as follows:

- ``python3 model/tmu_ref.py --selftest`` checks hand-worked values, among them the table rows above, the clamped
  and wrapped edges of a 64-texel axis and the top of a 2048-texel axis;
- ``python3 model/gen_cases.py`` writes the testbench vectors in ``tests/cases/`` from fixed seeds, and
  ``--check`` fails when a file differs from what it would write;
- ``python3 model/tmu_ref.py --check tests/cases/*.hex`` replays every vector file through the model, and
  ``--trace FILE`` prints the texels, weights, blocks and texel colours of every sample.

The testbench's L1 model, and the model, fill block k of group address a with the splitmix64 finaliser of
(4a + k) mod 2^64. The value first has 0x9E3779B97F4A7C15 added, then z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9,
z = (z ^ (z >> 27)) * 0x94D049BB133111EB and z ^ (z >> 31), all modulo 2^64. Block 0 of group address 0 is
therefore 0xE220A8397B1DCDAF. This is not a rule of the hardware. It makes every block a pseudo-random word, so
both colour modes, both block modes and every modulation value occur about equally often.
