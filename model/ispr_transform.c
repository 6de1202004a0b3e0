/* Residual, DST-VII transforms, quantization and reconstruction of one piece */
#include <assert.h>
#include <stddef.h>

#include "ispr_model.h"

enum {
  COEF_MIN = -32768,
  COEF_MAX = 32767,
  SAMPLE_MAX = 1023,
  FLAT_SCALING = 16,
  TRANSFORM_SHIFT = 2,
  DEQUANT_SHIFT = 8
};

static int64_t clip64(int64_t value, int64_t low, int64_t high)
{
  if (value < low)
    return low;
  if (value > high)
    return high;
  return value;
}

/* Round half up and shift right, floor semantics for negative values */
static int64_t round_shift(int64_t value, int shift)
{
  int64_t biased = value + ((int64_t)1 << (shift - 1));
  if (biased >= 0)
    return biased >> shift;
  return -((-biased - 1) >> shift) - 1;
}

static int matrix_entry(int size, int row, int column)
{
  if (size == 4)
    return ispr_dst4[row][column];
  assert(size == 16);
  return ispr_dst16[row][column];
}

static int log2_size(int size)
{
  return size == 4 ? 2 : 4;
}

void ispr_residual(const uint16_t source[ISPR_PIECE_SAMPLES],
                   const uint16_t pred[ISPR_PIECE_SAMPLES],
                   int16_t resid[ISPR_PIECE_SAMPLES])
{
  for (int i = 0; i < ISPR_PIECE_SAMPLES; i++) {
    assert(source[i] <= SAMPLE_MAX && pred[i] <= SAMPLE_MAX);
    resid[i] = (int16_t)(source[i] - pred[i]);
  }
}

void ispr_forward(int split, const int16_t resid[ISPR_PIECE_SAMPLES],
                  int16_t coef[ISPR_PIECE_SAMPLES], int16_t *mid)
{
  int width = ispr_piece_width(split);
  int height = ispr_piece_height(split);
  int row_shift = log2_size(width) + 1;
  int column_shift = log2_size(height) + 6;
  int rows[ISPR_PIECE_SAMPLES];

  /* rows, raster out: rows[y * width + k] */
  for (int y = 0; y < height; y++) {
    for (int k = 0; k < width; k++) {
      int64_t sum = 0;
      for (int x = 0; x < width; x++)
        sum += matrix_entry(width, k, x) * resid[y * width + x];
      rows[y * width + k] = (int)round_shift(sum, row_shift);
      assert(rows[y * width + k] >= COEF_MIN && rows[y * width + k] <= COEF_MAX);
      if (mid != NULL)
        mid[y * width + k] = (int16_t)rows[y * width + k];
    }
  }

  /* columns, column-major out */
  for (int k = 0; k < width; k++) {
    for (int m = 0; m < height; m++) {
      int64_t sum = 0;
      int64_t value;
      for (int y = 0; y < height; y++)
        sum += matrix_entry(height, m, y) * rows[y * width + k];
      value = round_shift(sum, column_shift);
      assert(value >= COEF_MIN && value <= COEF_MAX);
      coef[k * height + m] = (int16_t)value;
    }
  }
}

int32_t ispr_quant_value(int qp, int32_t coef)
{
  int per = qp / 6;
  int rem = qp % 6;
  int qbits = 14 + per + TRANSFORM_SHIFT;
  int64_t offset = (int64_t)171 << (qbits - 9);
  int64_t magnitude = coef < 0 ? -(int64_t)coef : coef;
  int64_t level;

  assert(qp >= 0 && qp <= ISPR_QP_MAX);
  level = (magnitude * ispr_quant_scale[rem] + offset) >> qbits;
  if (coef < 0)
    level = -level;
  return (int32_t)clip64(level, COEF_MIN, COEF_MAX);
}

int32_t ispr_dequant_value(int qp, int32_t level)
{
  int per = qp / 6;
  int rem = qp % 6;
  int64_t scale = (int64_t)FLAT_SCALING * (ispr_level_scale[rem] << per);

  assert(qp >= 0 && qp <= ISPR_QP_MAX);
  return (int32_t)clip64(round_shift(level * scale, DEQUANT_SHIFT), COEF_MIN, COEF_MAX);
}

void ispr_quant(int qp, const int16_t coef[ISPR_PIECE_SAMPLES],
                int16_t level[ISPR_PIECE_SAMPLES])
{
  for (int i = 0; i < ISPR_PIECE_SAMPLES; i++)
    level[i] = (int16_t)ispr_quant_value(qp, coef[i]);
}

void ispr_dequant(int qp, const int16_t level[ISPR_PIECE_SAMPLES],
                  int16_t coef[ISPR_PIECE_SAMPLES])
{
  for (int i = 0; i < ISPR_PIECE_SAMPLES; i++)
    coef[i] = (int16_t)ispr_dequant_value(qp, level[i]);
}

void ispr_inverse(int split, const int16_t coef[ISPR_PIECE_SAMPLES],
                  int16_t resid[ISPR_PIECE_SAMPLES], int16_t *mid)
{
  int width = ispr_piece_width(split);
  int height = ispr_piece_height(split);
  int columns[ISPR_PIECE_SAMPLES];

  /* columns, clipped to 16 bits, raster out: columns[y * width + k] */
  for (int k = 0; k < width; k++) {
    for (int y = 0; y < height; y++) {
      int64_t sum = 0;
      for (int m = 0; m < height; m++)
        sum += matrix_entry(height, m, y) * coef[k * height + m];
      columns[y * width + k] = (int)clip64(round_shift(sum, 7), COEF_MIN, COEF_MAX);
      if (mid != NULL)
        mid[y * width + k] = (int16_t)columns[y * width + k];
    }
  }

  /* rows, bdShift = 20 - bitDepth */
  for (int y = 0; y < height; y++) {
    for (int x = 0; x < width; x++) {
      int64_t sum = 0;
      int64_t value;
      for (int k = 0; k < width; k++)
        sum += matrix_entry(width, k, x) * columns[y * width + k];
      value = round_shift(sum, 10);
      assert(value >= COEF_MIN && value <= COEF_MAX);
      resid[y * width + x] = (int16_t)value;
    }
  }
}

void ispr_reconstruct(const uint16_t pred[ISPR_PIECE_SAMPLES],
                      const int16_t resid[ISPR_PIECE_SAMPLES],
                      uint16_t recon[ISPR_PIECE_SAMPLES])
{
  for (int i = 0; i < ISPR_PIECE_SAMPLES; i++)
    recon[i] = (uint16_t)clip64(pred[i] + resid[i], 0, SAMPLE_MAX);
}
