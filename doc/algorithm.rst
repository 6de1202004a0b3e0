Elbeuf-ISPR processing algorithm
================================

A candidate is a 16x16 luma CU of 10-bit samples, its reference line, one
intra mode (0 to 66), one split and one Qp'Y (QpY + 12, 0 to 75). We code it
as VVC codes an intra CU with ISP on: four pieces, each predicted from the
reconstruction of the pieces before it, transformed with DST-VII in both
directions, quantized, dequantized, inverse transformed and reconstructed.
The engine returns the levels, the reconstruction and the running SSD. Every
step below is bit for bit what the C model in ``model/`` computes, and the
model is the reference for every unit test and for the top-level testbench.

The normative steps follow ITU-T H.266 (08/2020), *Versatile video coding*,
for luma at bit depth 10 with ISP on and LFNST, explicit MTS, dependent
quantization, transform skip, BDPCM, MIP and extra reference lines (MRL
index above 0) all off. The forward transform and the quantizer are encoder
choices, and we follow the reference encoder there.

Pieces
------

.. list-table::
   :header-rows: 1

   * - split
     - piece k covers (CU coordinates)
     - W x H
     - refW x refH
     - boundary handed to piece k + 1
   * - 0, horizontal
     - rows 4k to 4k + 3
     - 16 x 4
     - 32 x 20
     - last row of piece k (16 samples, x = 0 to 15)
   * - 1, vertical
     - columns 4k to 4k + 3
     - 4 x 16
     - 20 x 32
     - last column of piece k (16 samples, y = 0 to 15)

Samples, prediction, residuals and the inverse output of a piece are kept in
raster order (index q is row q / W, column q % W). Forward coefficients,
levels and dequantized coefficients are kept in column-major order (index p
is column p / H, row p % H, so p counts down the columns of the coefficient
block, where the column is the horizontal frequency). These are the orders of
the loop stream and the result bus.

Reference of a piece
--------------------

ISP luma uses refW = nCbW + nTbW and refH = nCbH + nTbH (clause 8.4.5.2.6),
so a piece reads a row p[x][-1] for x = -1 to refW - 1 and a column
p[-1][y] for y = 0 to refH - 1, in piece coordinates. We map each sample to
CU coordinates (piece origin at (0, 4k) or (4k, 0)) and take it from the CU
line, from the boundary of the previous piece, or from nowhere:

.. list-table::
   :header-rows: 1

   * - CU position
     - value
     - available when
   * - (-1, -1)
     - corner of the CU line
     - corner bit
   * - (x, -1), x = 0 to 15
     - above
     - above bit
   * - (x, -1), x = 16 to 31
     - above-right
     - above-right bit
   * - (-1, y), y = 0 to 15
     - left
     - left bit
   * - (-1, y), y = 16 to 31
     - below-left
     - below-left bit
   * - row 4k - 1, x = 0 to 15 (horizontal split, k >= 1)
     - boundary of piece k - 1
     - always
   * - column 4k - 1, y = 0 to 15 (vertical split, k >= 1)
     - boundary of piece k - 1
     - always
   * - x >= 16 or y >= 16 inside the rows or columns of the CU
     - none (right of the CU or below it, not yet coded)
     - never

Take piece 2 of a vertical split as an example. Its corner p[-1][-1] is the
CU line's above sample x = 7, its top row x = 0 to 19 is above samples x = 8
to 27, its left column y = 0 to 15 is the boundary (column 7 of the CU as
reconstructed by piece 1), and y = 16 to 31 lies below the CU and is
unavailable. Piece 1 of a horizontal split has the mirror layout, with its
corner taken from the left segment (CU row 3).

The reference sample substitution process (clause 8.4.5.2.9) then runs on
the piece's own reference. When nothing is available, every sample is 512.
Otherwise we scan from p[-1][refH - 1] up the column to p[-1][-1] and then
along the row to p[refW - 1][-1]. The first sample of the scan takes the
value of the first available sample, and every later unavailable sample
copies the one before it. A CU at the left picture edge therefore pads the
left column of piece 1 (horizontal split) from the reconstructed sample at
(0, 3), exactly as a VVC decoder does.

There is no [1 2 1] smoothing: the reference sample filtering process
(clause 8.4.5.2.10) is off whenever IntraSubPartitionsSplitType is not
ISP_NO_SPLIT.

Prediction
----------

**Planar** (clause 8.4.5.2.11)::

  predV = ((H - 1 - y) * p[x][-1] + (y + 1) * p[-1][H]) << log2(W)
  predH = ((W - 1 - x) * p[-1][y] + (x + 1) * p[W][-1]) << log2(H)
  pred  = (predV + predH + W * H) >> (log2(W) + log2(H) + 1)

**DC** (clause 8.4.5.2.12). A piece is never square, so only the longer
side is averaged: (sum of the 16 top samples + 8) >> 4 for a 16x4 piece, and
the same over the 16 left samples for a 4x16 piece.

**Angular**, modes 2 to 66 (clause 8.4.5.2.13). Three points differ from the
non-ISP case and are easy to get wrong:

* The wide-angle mapping (clause 8.4.5.2.7) uses the CU size, not the piece
  size, when ISP is on. The CU is 16x16, so no mode is remapped, and a 16x4
  piece with mode 2 predicts at 45 degrees from the left column.
* filterFlag is 0 for every ISP block, so every fractional position uses the
  4-tap fC filter. The fG filter is never selected.
* The interpolation uses the unfiltered reference as substituted above.

Modes 34 to 66 predict from the top row (the main reference) and modes 2 to
33 from the left column, which we describe for the top row only. The main
array is ref[x] = p[x - 1][-1] for x = 0 to refW, with
ref[refW + 1] = p[refW - 1][-1]. For a negative intraPredAngle it is extended
below x = 0 with ref[x] = p[-1][-1 + Min((x * invAngle + 256) >> 9, H)] for
x = -H to -1, where invAngle = Round(16384 / intraPredAngle) (for example
-565 for mode 35). Then::

  iIdx  = ((y + 1) * intraPredAngle) >> 5
  iFact = ((y + 1) * intraPredAngle) & 31
  pred  = Clip1((sum over i = 0..3 of fC[iFact][i] * ref[x + iIdx + i] + 32) >> 6)

For the left column, swap x and y, W and H, and the top row and left column.
intraPredAngle runs 32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1,
0 for modes 2 to 18, falls to -32 at mode 34, and mirrors back up to 32 at
mode 66. The fC table (32 phases of 4 taps) is typed into
``model/ispr_tables.c`` from the same clause.

Mode 66 on a 4x16 piece and mode 2 on a 16x4 piece reach one sample past
the end of the main array (ref[refW + 2] or its left-column twin), at phase 0
where that tap is 0. We pad the array so that the product is defined.

**PDPC** (clause 8.4.5.2.15). Both piece shapes are at least 4 wide and
4 high, so PDPC runs for planar, DC, mode 18 and mode 50 with
nScale = (log2(W) + log2(H) - 2) >> 2 = 1. For the positive-angle modes (2 to
17 and 51 to 66) it runs when::

  nScale = Min(2, log2(S) - Floor(log2(3 * invAngle - 2)) + 8) >= 0

where S is W for modes below 34 and H otherwise. Negative-angle modes (19 to
49) never use it. For our two shapes this gives:

.. list-table::
   :header-rows: 1

   * - piece
     - modes 2 to 17 with PDPC
     - modes 51 to 66 with PDPC
   * - 16 x 4
     - 2 to 13 (nScale 2 for 2 to 4, 1 for 5 to 10, 0 for 11 to 13)
     - 64 to 66 (nScale 0)
   * - 4 x 16
     - 2 to 4 (nScale 0)
     - 55 to 66 (nScale 0 for 55 to 57, 1 for 58 to 63, 2 for 64 to 66)

Each predicted sample becomes::

  pred = Clip1((refL * wL + refT * wT + (64 - wL - wT) * pred + 32) >> 6)

with wT = 32 >> ((y << 1) >> nScale), wL = 32 >> ((x << 1) >> nScale), and:

.. list-table::
   :header-rows: 1

   * - mode
     - refL, wL
     - refT, wT
   * - planar, DC
     - p[-1][y], wL
     - p[x][-1], wT
   * - 18
     - unused, 0
     - p[x][-1] - p[-1][-1] + pred, wT
   * - 50
     - p[-1][y] - p[-1][-1] + pred, wL
     - unused, 0
   * - 2 to 17
     - unused, 0
     - p[x + ((y + 1) * invAngle + 256) >> 9][-1] for y < 3 << nScale, else 0; wT
   * - 51 to 66
     - p[-1][y + ((x + 1) * invAngle + 256) >> 9] for x < 3 << nScale, else 0; wL
     - unused, 0

The projected positions stay inside the reference for both shapes (the
farthest are x = 31 for mode 13 on a 16x4 piece and y = 31 for mode 55 on a
4x16 piece), and the model asserts it.

Transforms and quantization
---------------------------

Implicit MTS applies to ISP blocks (sps_mts_enabled_flag is 1), and a side
of 4 to 16 samples selects DST-VII, so both directions of both shapes use
DST-VII (trType 1). The 4-point matrix is::

  29  55  74  84
  74  74   0 -74
  84 -29 -74  55
  55 -84  74 -29

Row k is basis function k, so the forward transform computes
X[k] = sum over n of M[k][n] * x[n] and the inverse x[n] = sum over k of
M[k][n] * X[k]. The 16-point matrix is the DST-VII transMatrix for nTbS = 16
of clause 8.7.4 and is typed into ``model/ispr_tables.c``. Its row 0 is 8, 17,
25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88, and every other entry
is the row 0 magnitude given by the sine symmetry of DST-VII, which the
self-test checks.

Every shift below rounds half up: add 1 << (s - 1), then shift right
arithmetically (floor for negative values).

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - 16 x 4
     - 4 x 16
   * - forward pass 1
     - rows, W-point, shift log2(W) + 1, no clip
     - 16-point, >> 5
     - 4-point, >> 3
   * - forward pass 2
     - columns, H-point, shift log2(H) + 6, no clip
     - 4-point, >> 8
     - 16-point, >> 10
   * - inverse pass 1
     - columns, H-point, >> 7, clip to -32768..32767
     - 4-point
     - 16-point
   * - inverse pass 2
     - rows, W-point, >> 10 (20 - bitDepth)
     - 16-point
     - 4-point

The quantizer is the reference encoder's scalar quantizer with the intra
rounding offset of 171/512 and no RDOQ. With per = Qp'Y / 6 and
rem = Qp'Y % 6, the transform shift is 15 - 10 - (log2(W) + log2(H)) / 2 = 2
for both shapes, and::

  qbits = 14 + per + 2
  level = sign(c) * ((|c| * quantScale[rem] + (171 << (qbits - 9))) >> qbits)
  level = Clip3(-32768, 32767, level)

The dequantizer is the scaling process of clause 8.7.3 with the flat scaling
list (m = 16). log2(W) + log2(H) = 6 is even, so rectNonTsFlag is 0 and
bdShift = 10 + 0 + 6 / 2 - 5 = 8::

  coef = Clip3(-32768, 32767, (level * 16 * (levelScale[rem] << per) + 128) >> 8)

.. list-table::
   :header-rows: 1

   * - rem
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - quantScale
     - 26214
     - 23302
     - 20560
     - 18396
     - 16384
     - 14564
   * - levelScale
     - 40
     - 45
     - 51
     - 57
     - 64
     - 72

For example, at QpY 22 (Qp'Y 34, per 5, rem 4) a coefficient of 1000 gives
level (1000 * 16384 + (171 << 12)) >> 21 = 8, and level 8 dequantizes to
(8 * 16 * 2048 + 128) >> 8 = 1024.

Reconstruction is Clip3(0, 1023, pred + resid). The SSD of a candidate is
the sum of (source - reconstruction) squared over its pieces so far,
reported after each piece.

Value ranges
------------

The bounds below hold for every 10-bit source and reference. The forward
bounds come from the largest absolute row sums of the matrices (242 for
4 points, 935 for 16 points) and are reached by a residual of +-1023 that
follows the signs of one basis product. The quantizer and dequantizer
bounds follow from the forward bound over every Qp'Y.

.. list-table::
   :header-rows: 1

   * - value
     - order
     - largest magnitude
     - bits
   * - prediction, reconstruction
     - raster
     - 0 to 1023
     - 10 unsigned
   * - residual
     - raster
     - 1023
     - 11 signed
   * - forward pass 1 output
     - transposed between passes
     - 29891 (16x4), 30946 (4x16)
     - 16 signed
   * - forward pass 1 and 2 sums before the shift
     -
     - 956505 and 28934510
     - 21 and 26 signed
   * - forward coefficient
     - column-major
     - 28256
     - 16 signed
   * - quantizer product plus offset
     -
     - 830356032
     - 30 unsigned
   * - level
     - column-major
     - 11302 (at Qp'Y 0)
     - 16 signed on the bus, 15 used
   * - dequantizer product level * 16 * ls
     -
     - 7864320
     - 24 signed
   * - dequantized coefficient
     - column-major
     - 30720 (at Qp'Y 72)
     - 16 signed
   * - inverse pass sums before the shift
     -
     - 32768 * 935 = 30638080
     - 26 signed
   * - inverse pass 1 output
     - transposed between passes
     - clipped to 32767
     - 16 signed
   * - inverse residual
     - raster
     - 29920
     - 16 signed
   * - SSD of a candidate
     -
     - 256 * 1023 * 1023 = 267911424
     - 28 unsigned

Note that the level clip and the dequantizer clip never act for this
engine, because the forward output never exceeds 28256. Both clips are still
part of the arithmetic, and a unit test has to drive them directly. The
inverse pass 1 clip cannot be ruled out by the bound, but it did not act in
200,000 random full-scale pieces at every Qp'Y (largest value 28008). The
reconstruction clip and the prediction clips act often on the committed case
files.

The integer DST-VII matrices are orthogonal only to about 0.5%, so a
full-scale noise residual comes back from forward and inverse transforms
with errors of up to about 28 even at the finest QP. This is the standard's
behaviour and the model reproduces it.

What the model leaves out
-------------------------

* Availability is given for five CU segments (corner, above, above-right,
  left, below-left), not for each minimum block. A neighbour CU that is
  only partly available inside a segment cannot be expressed.
* The encoder decisions around the loop are not modelled: no RDOQ, no
  coded block flags or last-position coding (a piece whose levels are all
  zero is reconstructed from its prediction alone, which is what a decoder
  does with a zero residual), and no rate estimate. VVC cannot code an ISP
  CU whose four pieces all have zero levels, because the last coded block
  flag is then inferred to be 1. The engine still reports such a
  candidate, and mode decision has to drop it.
* Constrained intra prediction, LMCS, the chroma components and the
  deblocking, SAO and ALF filters are outside the engine.
* Qp'Y is taken from the candidate. Delta QP and chroma QP mapping do not
  apply.

Model interface
---------------

``model/ispr_model.h`` documents the C API. Each step is a function of its
own (``ispr_piece_reference``, ``ispr_predict``, ``ispr_forward``,
``ispr_quant``, ``ispr_dequant``, ``ispr_inverse``, ``ispr_reconstruct``),
and ``ispr_run_candidate`` runs all four pieces and keeps every
intermediate. ``make -C model test`` runs the self-test, and
``make -C model cases`` regenerates the testbench case files identically
from fixed seeds.

Case files
----------

``tests/cases/NAME.hex`` holds candidate records of exactly 1024 32-bit words,
one word of 8 hex digits per line, after one ``//`` comment line.
``tests/cases/NAME.count`` holds the number of records in one word after the
same kind of comment line. Both load with ``$readmemh`` in Verilator and
Icarus.

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0
     - CU id (records of one CU are consecutive and share source and reference)
   * - 1, 2, 3, 4
     - mode, split, Qp'Y, availability (bit 0 corner, 1 above, 2 above-right,
       3 left, 4 below-left)
   * - 5 to 7
     - zero
   * - 8 to 263
     - source, index y * 16 + x
   * - 264 to 328
     - reference line as sent: corner, above x = 0 to 31, left y = 0 to 31
   * - 329 to 584
     - levels of pieces 0 to 3, 64 each, column-major, 16-bit two's
       complement in bits 15:0
   * - 585 to 840
     - reconstruction of pieces 0 to 3, 64 each, raster
   * - 841 to 844
     - running SSD after pieces 0 to 3
   * - 845 to 1023
     - zero

Samples of unavailable segments hold random values, so a bench run shows
that the engine never reads them. No CU has more than eight records.

.. list-table::
   :header-rows: 1

   * - set
     - records
     - content
   * - ``workload``
     - 128
     - 16 CUs of 8 candidates, all segments available, planar, DC and
       angular modes including the diagonals 2 and 66, both splits, QpY
       spread from -12 to 63
   * - ``edges``
     - 160
     - 16 availability patterns (nothing, picture left, top and corner
       edges, below-left or above-right missing, and slice and tile shapes),
       each as two CUs (one per split) with planar, DC, a horizontal-class
       mode, a vertical-class mode and mode 2 or 66
   * - ``modes``
     - 134
     - every mode with both splits, QpY cycling through -12, 0, 37, 63, 22,
       27 and 32
   * - ``qp``
     - 8
     - one CU, mode 23, vertical split, QpY -12, 0, 10, 22, 30, 37, 51, 63
   * - ``small``
     - 8
     - two CUs of four candidates, the second at the left picture edge

The content mixes smooth gradients, textures, strong edges, regions at 0
and 1023, full-range noise and flat areas, with reference lines taken from
the same synthetic picture plus a little reconstruction noise.
