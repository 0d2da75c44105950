Numeric formats
===============

Every step below is integer arithmetic, and the reference model (``model/``)
computes exactly these values. The RTL must match it bit for bit, including
every rounding and every tie. Widths are signed two's complement unless a
value is called unsigned.

Covariance input
----------------

A subband's covariance is the upper triangle of a 32x32 Hermitian matrix,
sent row by row (row i, columns i to 31), 528 entries in all. Port index is
``8g + 4p + k`` for panel g, polarization p and element k, so the matrix is
made of 8x8 blocks of 4x4, and block index ``i = 2g + p``.

Each entry is 16-bit I and 16-bit Q. Entry ``e`` of a beat (``e`` = 0 to 3)
occupies ``cov_data[32e+31:32e]``, with I in the low half and Q in the high
half. Entry ``t`` of a subband (``t`` = 0 to 527) is entry ``t mod 4`` of
beat ``t div 4``, so a subband is 132 beats and a request of S subbands is
``132 S`` beats.

The Q half of a diagonal entry is ignored and taken as 0, so the matrix the
block searches is Hermitian whatever the estimator sends.

Twiddles
--------

``w = exp(j 2 pi / 16)``. The twiddle tables hold ``c[m] = round(16384 cos(2 pi m / 16))``
and ``s[m] = round(16384 sin(2 pi m / 16))``:

=====  ======  ======  =====  ======  ======
m      c[m]    s[m]    m      c[m]    s[m]
=====  ======  ======  =====  ======  ======
0      16384   0       8      -16384  0
1      15137   6270    9      -15137  -6270
2      11585   11585   10     -11585  -11585
3      6270    15137   11     -6270   -15137
4      0       16384   12     0       -16384
5      -6270   15137   13     6270    -15137
6      -11585  11585   14     11585   -11585
7      -15137  6270    15     15137   -6270
=====  ======  ======  =====  ======  ======

The rotation ``rot(x, m)`` of a complex entry ``x = xr + j xi`` is::

    yr = (xr * c[m] - xi * s[m] + 8192) >> 14
    yi = (xr * s[m] + xi * c[m] + 8192) >> 14

where ``>>`` is an arithmetic shift (floor). Its output fits 18 bits signed
(at most 46,341 in magnitude). Note that ``rot(x, m + 4)`` is not always
``j rot(x, m)``, because the rounding is not symmetric, so the Gram terms
below are defined from one rotation and exact quarter turns.

A quarter turn ``j^k x`` is exact: k = 0 gives ``(xr, xi)``, 1 gives
``(-xi, xr)``, 2 gives ``(-xr, -xi)`` and 3 gives ``(xi, -xr)``.

Beam power
----------

Over every subband of the request and every diagonal block (all panels and
polarizations), the beam pass sums

* ``T``, the I half of the diagonal entries,
* ``S_d`` for d = 1, 2, 3, the complex entries ``R[a][a+d]`` inside the
  diagonal blocks.

At 18 subbands ``T`` fits 26 bits and each half of ``S_d`` fits 25 bits. The
power of beam l (0 to 15) is computed exactly, without rounding::

    P(l) = 16384 T + 2 * sum over d of ( Re S_d * c[l d mod 16] - Im S_d * s[l d mod 16] )

which fits 44 bits signed. The kept beams are the four largest ``P(l)``
among the beams whose bit is set in BEAM_SUBSET, equal powers going to the
lower beam index. They are searched in that order (largest power first).
Fewer than four are kept when fewer are allowed.

Gram terms
----------

For a kept beam l and a layer-2 offset ``k1 = 4q`` (q = 0 to 3, ``l' = (l + 4q) mod 16``)
the projection forms the beam-domain Gram terms of one subband.

Each stored entry ``R[ia][jb]`` (row a of block i, column b of block j, with
``i < j``, or ``i = j`` and ``a < b``) is rotated once, ``z = rot(R[ia][jb], l (b - a) mod 16)``.
Every position of every block then has a value ``zh``:

* stored position: its ``z``,
* diagonal position (``i = j``, ``a = b``): ``(Re R[ia][ia], 0)``, not rotated,
* lower position: ``conj(z)`` of the stored mirror ``R[jb][ia]``.

The block Gram sums, each over the 16 positions ``(a, b)`` of block ``(i, j)``, are::

    G_ij(l, l)   = sum zh
    G_ij(l, l')  = sum j^(q b) zh
    G_ij(l', l') = sum j^(q (b - a) mod 4) zh

In a rank-1 pass (``q`` is irrelevant) only the first is used. From these,
with block ``2g + p``:

======  ==================================================  ==============
term    definition (g, g' = 0 to 3)                          values
======  ==================================================  ==============
Hd      ``G_{2g,2g}(l,l) + G_{2g+1,2g+1}(l,l)``, real part  4 real
Hu      same sum for g < g', pairs 01 02 03 12 13 23          6 complex
X       ``G_{2g,2g'+1}(l,l)``                                 16 complex
Hd2     as Hd from ``G(l',l')``                              4 real
Hu2     as Hu from ``G(l',l')``                              6 complex
X2      as X from ``G(l',l')``                               16 complex
D       ``G_{2g,2g'}(l,l') - G_{2g+1,2g'+1}(l,l')``          16 complex
C01     ``G_{2g,2g'+1}(l,l')``                               16 complex
C10     ``G_{2g+1,2g'}(l,l')``                               16 complex
======  ==================================================  ==============

That is 48 real values for rank 1 and 192 for rank 2. Each is held in 22
bits signed. No input can exceed 2 x 16 x 46,341 = 1,482,912, against a range
of 2,097,151. A full-scale channel aligned to beam l0,
``R[ia][jb] = round(32767 w^(l0 (a - b)))``, reaches 1,048,544.

Hypotheses and quadratic forms
------------------------------

A pass evaluates 64 hypotheses ``h`` (0 to 63) of panel co-phases
``p1 = h[1:0]``, ``p2 = h[3:2]``, ``p3 = h[5:4]``, with ``p0 = 0``, so panel g
is weighted by ``j^(p_g)``. For a 4x4 term M the quadratic form is::

    Q(M) = sum over g, g' of j^((p_g' - p_g) mod 4) M[g][g']

For the Hermitian term stored as Hd and Hu this is the real value::

    A = sum Hd[g] + 2 * sum over g < g' of Re( j^((p_g' - p_g) mod 4) Hu[g][g'] )

``A`` and the real and imaginary parts of ``x = Q(X)``, ``Q(D)``, ``Q(C01)``
and ``Q(C10)`` are exact and fit 26 bits signed.

Rank 1
~~~~~~

With ``v0 = Re x``, ``v1 = -Im x``, ``v2 = -Re x`` and ``v3 = Im x``, the
subband co-phase n is the lowest index of the largest ``v_n``, and
``qv = A + 2 v_n``. Both qv and ``N1 + qv`` fit 27 bits signed.

Rank 2
~~~~~~

The co-phase ``phi = j^n`` takes n = 0 and 1. With ``A``, ``x`` from
(Hd, Hu, X), ``A2``, ``x2`` from (Hd2, Hu2, X2), ``delta = Q(D)``,
``g01 = Q(C01)`` and ``g10 = Q(C10)``::

    a_n = A  + 2 Re(j^n x)
    d_n = A2 - 2 Re(j^n x2)
    b_n = delta - j^n g01 + j^(-n) g10

All are exact and fit 27 bits signed, and so do ``N2 + a_n`` and ``N2 + d_n``.
The determinant ``det_n = (N2 + a_n)(N2 + d_n) - (Re b_n)^2 - (Im b_n)^2``
fits 54 bits signed.

Noise and logarithm
-------------------

NOISE_VAR is the noise variance ``sigma2`` in the units of the covariance
entries, 16 bits unsigned. ``N1 = 32 sigma2`` and ``N2 = 64 sigma2``, which
count the precoder's power normalization over 32 ports and one or two layers.

``LOG2(x)`` for an integer ``1 <= x < 2^54`` gives log2 in units of 1/4096
(18 bits unsigned):

* ``e`` is the position of the leading one,
* ``f = floor((x - 2^e) * 1024 / 2^e)`` (10 bits), ``s = f >> 6``, ``r = f & 63``,
* ``LOG2(x) = 4096 e + T[s] + (((T[s+1] - T[s]) * r) >> 6)``.

``T[k] = round(4096 log2(1 + k / 16))``:

====  ====  ====  ====  ====  ====  ====  ====  ====
k     0     1     2     3     4     5     6     7     8
T     0     358   696   1016  1319  1607  1882  2145  2396
k     9     10    11    12    13    14    15    16
T     2637  2869  3092  3307  3514  3715  3908  4096
====  ====  ====  ====  ====  ====  ====  ====  ====

``LOG2(x) / 4096`` is below log2(x) by at most 0.0023 and above it by at most
0.00012. With ``Ls = LOG2(sigma2)``, the shifts in N1 and N2 are exact in
LOG2, so the noise terms are constants of the request::

    rank 1:  m = LOG2(max(N1 + qv, 1)) - (Ls + 20480)
    rank 2:  m = LOG2(max(det_n, 1))   - (2 Ls + 49152)

In rank 2, n = 1 is chosen only if its LOG2 value is strictly greater than
that of n = 0. The per-subband metric m fits 19 bits signed.

Accumulation and selection
--------------------------

A hypothesis's wideband metric is the sum of its per-subband metrics, 28 bits
signed, and its co-phase word holds the chosen n of subband s in bits
``2s+1:2s`` (0 or 1 in rank 2). The accumulator word is::

    [27:0]   wideband metric
    [63:28]  co-phase of subband s at [29+2s : 28+2s], zero beyond the request's count

The search order is: kept beams by decreasing power; for each beam the rank-1
pass, then rank-2 passes for q = 0, 1, 2, 3; in each pass h from 0 to 63.
Rank-1 passes run when RANK_RESTRICT bit 0 is set, rank-2 passes when bit 1
is set and beam ``l'`` is allowed by BEAM_SUBSET. A candidate replaces the
running best only if its wideband metric is strictly greater, so the first
hypothesis in search order wins a tie. The first candidate of a request is
always taken. Note that q = 0 gives ``l' = l``, so every kept beam has its
q = 0 rank-2 pass whenever rank 2 is allowed.

Float check
-----------

The model also evaluates every hypothesis of the same passes (the same kept
beams) in double precision, with the exact DFT vectors and log2, and takes
the subband co-phase by the largest float metric. On the committed vectors
the fixed-point winner's float metric lies within 0.01 bit per subband of the
float maximum, and the model's tests fail beyond that.

This is not a general bound. On random channels at a per-port SNR of -5 to
30 dB the largest gap we measured was 0.0003 bit per subband. At NOISE_VAR = 1
with a large channel (30 to 45 dB) the rank-2 determinant nearly cancels, the
rotation rounding dominates it, and gaps reached 0.025 bit per subband.
