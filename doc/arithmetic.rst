Datapath arithmetic
===================

This section fixes every width, rounding and truncation of the pixel path.
The reference model and the RTL follow it bit for bit. ``>>>`` is an
arithmetic right shift (rounds toward minus infinity), ``sat32`` and
``sat24`` clamp to the signed range of that many bits, and ``sN`` is an
N-bit two's complement value.

Mesh vertices
-------------

The lens mesh has 61 grid rows of 33 vertices. Grid row ``r`` and column
``k`` map output pixel column ``32 * k`` of output line ``32 * r``. A
vertex holds two s16 coordinates ``x`` and ``y`` with 4 fraction bits.

Vertex ``n = (r / 2) * 33 + k`` of grid row ``r`` is stored in the even
mesh SRAM when ``r`` is even and in the odd one otherwise, at word
``n / 4`` and lane ``n % 4``. Lane ``l`` holds ``x`` in bits
``32 * l + 15 : 32 * l`` and ``y`` in bits ``32 * l + 31 : 32 * l + 16``.

Line interpolation
------------------

Output line ``L`` (0 to ``lines - 1``, at most 1,919) uses grid rows
``g = L >> 5`` and ``g + 1`` with weight ``f = L & 31``. For each column
``k`` from 0 to 32::

    xl = x[g][k] * (32 - f) + x[g + 1][k] * f      s21, 9 fraction bits
    yl = y[g][k] * (32 - f) + y[g + 1][k] * f

Pose
----

The pose matrix ``m[i][j]`` has nine s24 entries with 20 fraction bits.
For each column ``k``::

    SU = m[0][0] * xl + m[0][1] * yl + (m[0][2] << 9)   29 fraction bits
    EU = sat32(SU >>> 13)                               s32, 16 fraction bits

and likewise ``EV`` from row 1 and ``EQ`` from row 2.

Span stepping
-------------

Span ``s`` (0 to 31) covers columns ``32 * s`` to ``32 * s + 31`` and takes
its end points from columns ``k = s`` and ``k = s + 1``. Pixel ``i`` of the
span (0 to 31) gets::

    D  = E[s + 1] - E[s]                                s33
    Ui = (32 * E[s] + i * D) >>> 5                      s32, 16 fraction bits

and likewise ``Vi`` and ``Qi``. The value is exact, so a stepper that adds
``D`` to ``32 * E[s]`` once per pixel gives the same result.

Reciprocal
----------

A pixel whose ``Qi`` is zero or negative is outside: its source colour is
transparent black and its coordinates are not used. Otherwise, with ``p``
the position of the leading one of ``Qi`` (0 to 30)::

    mant = Qi << (31 - p)                   u32, bit 31 set
    idx  = mant[30:23]
    r0   = SEED[idx]                        u16, 16 fraction bits
    m24  = mant[31:8]                       u24, 23 fraction bits
    t    = m24 * r0                         u40
    e    = (2**40 - t) >> 16                u24, 23 fraction bits
    r1   = (r0 * e) >> 15                   u24, 24 fraction bits

The seed table has 256 entries, ``SEED[k] = floor(2**16 * 512 / (512 + 2 * k + 1))``,
the reciprocal of the middle of each mantissa interval.

Texel coordinates
-----------------

::

    u8 = sat24((Ui * r1) >>> (16 + p))      s24, 8 fraction bits
    v8 = sat24((Vi * r1) >>> (16 + p))
    x  = u8 >>> 8        fx = u8[7:0]
    y  = v8 >>> 8        fy = v8[7:0]

The product ``Ui * r1`` is s56 and the shift is 16 to 46 places, so the
result is truncated toward minus infinity as the model does.

Texel reads
-----------

The quad of an inside pixel is ``T(x, y)``, ``T(x + 1, y)``, ``T(x, y + 1)``
and ``T(x + 1, y + 1)``. A texel ``T(c, r)`` reads as transparent black
(all channels 0) when ``c < 0`` or ``c > 1023``, when ``r < first_row`` or
``r > last_row``, or when ``r`` lies outside the window ``base`` to
``base + 15`` of the line. Otherwise it reads the texel of column ``c`` in
layer row ``r``. Each such texel, and each outside pixel, sets a sticky
status bit (see the interface specification).

Window
------

At the start of a frame ``base = first_row``. When the last pixel of line
``L`` has been checked, ``lowest`` is the least ``y`` over the pixels of
that line that are inside and whose ``x`` lies in 0 to 1023. If there is
such a pixel::

    base = max(base, min(lowest - guard, 2047))

otherwise ``base`` is unchanged. The new value applies from the first
pixel of line ``L + 1``. Rows below ``base`` are retired.

Bilinear filter
---------------

For each channel (``R`` in bits 7:0, ``G`` 15:8, ``B`` 23:16, ``A``
31:24)::

    lerp(a, b, f) = a + (((b - a) * f + 128) >>> 8)
    top    = lerp(T00, T10, fx)
    bottom = lerp(T01, T11, fx)
    src    = lerp(top, bottom, fy)

Each lerp rounds to nearest with ties up, and the result lies in 0 to 255.

Blend
-----

With ``src`` the filtered own-layer pixel and ``dst`` the upstream pixel,
for each channel::

    q   = floor((dst * (255 - src.A) + 127) / 255)
    out = min(255, src + q)

An outside pixel, a disabled layer and a pixel passed through unblended
all give ``out = dst``.
