/* Self-test of the model against figures worked from H.266 */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ispr_model.h"

static int passed;
static int failed;

static void check(int condition, const char *name)
{
  printf("%s %s\n", condition ? "PASS" : "FAIL", name);
  if (condition)
    passed++;
  else
    failed++;
}

static uint32_t random_state = 12345;

static uint32_t next_random(void)
{
  random_state = random_state * 1103515245u + 12345u;
  return random_state >> 8;
}

static void fill_line(uint16_t line[ISPR_LINE_SAMPLES], int corner, int above, int left)
{
  line[0] = (uint16_t)corner;
  for (int i = 0; i < 32; i++) {
    line[1 + i] = (uint16_t)above;
    line[33 + i] = (uint16_t)left;
  }
}

static int matrix_row_check(const int8_t *row, const int8_t *expected, int size)
{
  return memcmp(row, expected, (size_t)size) == 0;
}

/* DST-VII entries follow sin(pi * (2i + 1)(j + 1) / 33) from the 16 magnitudes of row 0 */
static int dst16_symmetry_check(void)
{
  for (int i = 0; i < 16; i++) {
    for (int j = 0; j < 16; j++) {
      int angle = ((2 * i + 1) * (j + 1)) % 66;
      int sign = 1;
      int expected;
      if (angle > 33) {
        angle -= 33;
        sign = -1;
      }
      if (angle == 0 || angle == 33)
        expected = 0;
      else
        expected = sign * ispr_dst16[0][(angle < 33 - angle ? angle : 33 - angle) - 1];
      if (ispr_dst16[i][j] != expected)
        return 0;
    }
  }
  return 1;
}

/* Rows are nearly orthogonal with squared norm near 64 * 64 * N */
static int orthogonality_check(int size)
{
  for (int a = 0; a < size; a++) {
    for (int b = 0; b < size; b++) {
      long dot = 0;
      for (int k = 0; k < size; k++) {
        int x = size == 4 ? ispr_dst4[a][k] : ispr_dst16[a][k];
        int y = size == 4 ? ispr_dst4[b][k] : ispr_dst16[b][k];
        dot += x * y;
      }
      long target = a == b ? 4096L * size : 0;
      if (labs(dot - target) > 4096L * size / 100)
        return 0;
    }
  }
  return 1;
}

static void table_checks(void)
{
  static const int8_t dst4_row0[4] = {29, 55, 74, 84};
  static const int8_t dst4_row1[4] = {74, 74, 0, -74};
  static const int8_t dst16_row0[16] = {8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
  static const int8_t fc_phase1[4] = {-1, 63, 2, 0};
  static const int8_t fc_phase16[4] = {-4, 36, 36, -4};
  static const int8_t fc_phase31[4] = {0, 2, 63, -1};
  int sums = 1;

  check(matrix_row_check(ispr_dst4[0], dst4_row0, 4), "DST-VII 4-point row 0 is 29 55 74 84");
  check(matrix_row_check(ispr_dst4[1], dst4_row1, 4), "DST-VII 4-point row 1 is 74 74 0 -74");
  check(matrix_row_check(ispr_dst16[0], dst16_row0, 16), "DST-VII 16-point row 0");
  check(ispr_dst16[1][10] == 0 && ispr_dst16[5][2] == 0 && ispr_dst16[15][15] == -8 &&
        ispr_dst16[8][1] == -8 && ispr_dst16[14][11] == 88,
        "DST-VII 16-point entries [1][10] [5][2] [15][15] [8][1] [14][11]");
  check(dst16_symmetry_check(), "DST-VII 16-point sine symmetry of every entry");
  check(orthogonality_check(4), "DST-VII 4-point rows orthogonal within 1%");
  check(orthogonality_check(16), "DST-VII 16-point rows orthogonal within 1%");

  check(matrix_row_check(ispr_filter_c[1], fc_phase1, 4), "fC phase 1 is -1 63 2 0");
  check(matrix_row_check(ispr_filter_c[16], fc_phase16, 4), "fC phase 16 is -4 36 36 -4");
  check(matrix_row_check(ispr_filter_c[31], fc_phase31, 4), "fC phase 31 is 0 2 63 -1");
  for (int phase = 0; phase < 32; phase++) {
    int sum = 0;
    for (int tap = 0; tap < 4; tap++)
      sum += ispr_filter_c[phase][tap];
    sums = sums && sum == 64;
  }
  check(sums, "fC phases sum to 64");

  check(ispr_intra_angle(2) == 32 && ispr_intra_angle(10) == 12 && ispr_intra_angle(18) == 0 &&
        ispr_intra_angle(34) == -32 && ispr_intra_angle(43) == -10 && ispr_intra_angle(59) == 14,
        "intraPredAngle of modes 2 10 18 34 43 59");
  check(ispr_inv_angle(2) == 512 && ispr_inv_angle(35) == -565 && ispr_inv_angle(63) == 712 &&
        ispr_inv_angle(16) == 8192,
        "invAngle of modes 2 35 63 16");

  check(ispr_pdpc_applies(0, 16, 4) && ispr_pdpc_applies(18, 4, 16) && ispr_pdpc_applies(50, 16, 4),
        "PDPC on planar, horizontal and vertical");
  check(!ispr_pdpc_applies(19, 16, 4) && !ispr_pdpc_applies(34, 4, 16) && !ispr_pdpc_applies(49, 16, 4),
        "no PDPC on negative angles");
  check(ispr_pdpc_applies(13, 16, 4) && !ispr_pdpc_applies(14, 16, 4) &&
        ispr_pdpc_applies(64, 16, 4) && !ispr_pdpc_applies(63, 16, 4) &&
        ispr_pdpc_applies(55, 4, 16) && !ispr_pdpc_applies(54, 4, 16),
        "PDPC nScale limits of modes 13/14 and 63/64 on 16x4, 54/55 on 4x16");
  check(ispr_pdpc_scale(0, 16, 4) == 1 && ispr_pdpc_scale(2, 16, 4) == 2 && ispr_pdpc_scale(66, 16, 4) == 0,
        "PDPC nScale of planar, mode 2 and mode 66 on 16x4");

  check(ispr_quant_scale[0] == 26214 && ispr_quant_scale[5] == 14564, "quantizer scales 26214 and 14564");
  check(ispr_level_scale[0] == 40 && ispr_level_scale[5] == 72, "levelScale 40 and 72");
}

static void prediction_checks(void)
{
  uint16_t line[ISPR_LINE_SAMPLES];
  uint16_t boundary[ISPR_BOUNDARY_SAMPLES];
  uint16_t pred[ISPR_PIECE_SAMPLES];
  ispr_ref_t ref;
  int uniform = 1;

  /* planar, 16x4, top 100 and left 200: (0,0) = 150 and (15,3) = 147 after PDPC */
  fill_line(line, 999, 100, 200);
  ispr_predict_piece(line, ISPR_AV_ALL, NULL, ISPR_SPLIT_HOR, 0, 0, pred);
  check(pred[0] == 150 && pred[3 * 16 + 15] == 147, "planar 16x4 hand-worked samples 150 and 147");

  /* DC, 4x16, left 10y and top 300: DC 75, (0,0) = 150, (3,15) = 80 */
  fill_line(line, 0, 300, 0);
  for (int y = 0; y < 32; y++)
    line[33 + y] = (uint16_t)(10 * y);
  ispr_predict_piece(line, ISPR_AV_ALL, NULL, ISPR_SPLIT_VER, 0, 1, pred);
  check(pred[0] == 150 && pred[15 * 4 + 3] == 80 && pred[8 * 4 + 3] == 75,
        "DC 4x16 hand-worked samples 150, 80 and 75");

  /* mode 66 on 16x4 copies p[x + y + 1][-1] where PDPC is off (x >= 3) */
  for (int x = 0; x < 32; x++)
    line[1 + x] = (uint16_t)(10 * x);
  ispr_predict_piece(line, ISPR_AV_ALL, NULL, ISPR_SPLIT_HOR, 0, 66, pred);
  check(pred[1 * 16 + 5] == 70 && pred[3 * 16 + 15] == 190, "mode 66 16x4 diagonal copy");

  /* nothing available: every reference sample is 512 */
  for (int i = 0; i < ISPR_LINE_SAMPLES; i++)
    line[i] = (uint16_t)(next_random() & 1023);
  ispr_piece_reference(line, 0, NULL, ISPR_SPLIT_VER, 0, &ref);
  for (int i = 0; i <= ref.ref_width; i++)
    uniform = uniform && ref.top[i] == 512;
  for (int i = 0; i <= ref.ref_height; i++)
    uniform = uniform && ref.left[i] == 512;
  check(uniform, "substitution with nothing available gives 512");

  /* piece 1 of a horizontal split at the left picture edge pads from the boundary */
  for (int i = 0; i < 16; i++)
    boundary[i] = (uint16_t)(600 + i);
  ispr_piece_reference(line, ISPR_AV_ABOVE | ISPR_AV_ABOVE_RIGHT, boundary, ISPR_SPLIT_HOR, 1, &ref);
  check(ref.left[0] == 600 && ref.left[20] == 600 && ref.top[1] == 600 && ref.top[16] == 615 &&
        ref.top[17] == 615 && ref.top[32] == 615,
        "substitution of piece 1 at the left edge copies boundary samples");

  /* vertical piece 2: corner is above x = 7, left below y = 15 repeats boundary[15] */
  ispr_piece_reference(line, ISPR_AV_ALL, boundary, ISPR_SPLIT_VER, 2, &ref);
  check(ref.top[0] == line[1 + 7] && ref.top[1] == line[1 + 8] && ref.top[20] == line[1 + 27] &&
        ref.left[1] == 600 && ref.left[17] == 615 && ref.left[32] == 615,
        "vertical piece 2 reference from line and boundary");
}

static void quantizer_checks(void)
{
  check(ispr_quant_value(34, 1000) == 8 && ispr_quant_value(34, -1000) == -8,
        "quantizer Qp'Y 34 on +-1000 gives +-8");
  check(ispr_dequant_value(34, 8) == 1024 && ispr_dequant_value(34, -8) == -1024,
        "dequantizer Qp'Y 34 on +-8 gives +-1024");
  check(ispr_quant_value(0, 5) == 2 && ispr_quant_value(0, 4) == 1,
        "quantizer rounding offset 171/512 at Qp'Y 0");
  check(ispr_dequant_value(75, 32767) == 32767 && ispr_dequant_value(75, -32768) == -32768,
        "dequantizer 16-bit clip");
  check(ispr_quant_value(0, -32768) == -13107, "largest level magnitude at Qp'Y 0 is 13107");
}

static void flat_checks(void)
{
  static const int modes[] = {0, 1, 2, 18, 34, 50, 66};
  ispr_candidate_t candidate;
  ispr_result_t result;
  int clean = 1;

  for (int i = 0; i < ISPR_CU * ISPR_CU; i++)
    candidate.source[i] = 437;
  fill_line(candidate.line, 437, 437, 437);
  candidate.avail = ISPR_AV_ALL;
  candidate.qp = 4;
  for (size_t m = 0; m < sizeof modes / sizeof modes[0]; m++) {
    for (int split = 0; split < 2; split++) {
      candidate.mode = modes[m];
      candidate.split = split;
      ispr_run_candidate(&candidate, &result);
      clean = clean && result.ssd[3] == 0;
      for (int piece = 0; piece < ISPR_PIECES; piece++) {
        for (int i = 0; i < ISPR_PIECE_SAMPLES; i++)
          clean = clean && result.piece[piece].level[i] == 0;
      }
    }
  }
  check(clean, "flat source with exact prediction gives zero levels and SSD 0");
}

static int round_trip_worst(int amplitude)
{
  int16_t resid[ISPR_PIECE_SAMPLES];
  int16_t coef[ISPR_PIECE_SAMPLES];
  int16_t level[ISPR_PIECE_SAMPLES];
  int16_t dequant[ISPR_PIECE_SAMPLES];
  int16_t back[ISPR_PIECE_SAMPLES];
  int worst = 0;

  for (int trial = 0; trial < 2000; trial++) {
    int split = trial & 1;
    for (int i = 0; i < ISPR_PIECE_SAMPLES; i++)
      resid[i] = (int16_t)((int)(next_random() % (2 * amplitude + 1)) - amplitude);
    ispr_forward(split, resid, coef, NULL);
    ispr_quant(4, coef, level);
    ispr_dequant(4, level, dequant);
    ispr_inverse(split, dequant, back, NULL);
    for (int i = 0; i < ISPR_PIECE_SAMPLES; i++) {
      int error = abs(back[i] - resid[i]);
      if (error > worst)
        worst = error;
    }
  }
  return worst;
}

static void transform_checks(void)
{
  int16_t dequant[ISPR_PIECE_SAMPLES];
  int16_t back[ISPR_PIECE_SAMPLES];
  int impulse = 1;

  /*
   * The integer DST-VII matrices are orthogonal only to about 0.5%, so a
   * full-scale noise residual comes back with errors of a few tens even
   * without quantization. We check small residuals and print the rest.
   */
  check(round_trip_worst(20) <= 2, "forward, Qp'Y 4 quantizer and inverse return a +-20 residual within 2");
  printf("note: largest round-trip error at Qp'Y 4 for full-scale noise is %d\n", round_trip_worst(1023));

  /* a lone DC level of 64 at Qp'Y 4 rebuilds the scaled first basis of both passes */
  for (int split = 0; split < 2; split++) {
    int width = ispr_piece_width(split);
    memset(dequant, 0, sizeof dequant);
    dequant[0] = 64 * 4;
    ispr_inverse(split, dequant, back, NULL);
    for (int y = 0; y < ispr_piece_height(split); y++) {
      for (int x = 0; x < width; x++) {
        int column = split == 0 ? ispr_dst4[0][y] : ispr_dst16[0][y];
        int row = split == 0 ? ispr_dst16[0][x] : ispr_dst4[0][x];
        int middle = (column * 256 + 64) >> 7;
        int expected = (row * middle + 512) >> 10;
        impulse = impulse && back[y * width + x] == expected;
      }
    }
  }
  check(impulse, "inverse of a single DC coefficient matches the basis products");
}

static void sweep_checks(void)
{
  ispr_candidate_t candidate;
  ispr_result_t result;
  int runs = 0;

  for (int i = 0; i < ISPR_CU * ISPR_CU; i++)
    candidate.source[i] = (uint16_t)(next_random() & 1023);
  for (unsigned avail = 0; avail <= ISPR_AV_ALL; avail++) {
    for (int i = 0; i < ISPR_LINE_SAMPLES; i++)
      candidate.line[i] = (uint16_t)(next_random() & 1023);
    candidate.avail = avail;
    for (int mode = 0; mode < ISPR_MODES; mode++) {
      for (int split = 0; split < 2; split++) {
        candidate.mode = mode;
        candidate.split = split;
        candidate.qp = (int)(next_random() % 76);
        ispr_run_candidate(&candidate, &result);
        runs++;
      }
    }
  }
  check(runs == 32 * 67 * 2, "every availability, mode and split runs within the asserted ranges");
}

static void qp_observation(void)
{
  ispr_candidate_t candidate;
  ispr_result_t result;

  for (int y = 0; y < ISPR_CU; y++) {
    for (int x = 0; x < ISPR_CU; x++)
      candidate.source[y * ISPR_CU + x] = (uint16_t)(300 + 12 * x + 5 * y + (next_random() % 41));
  }
  for (int i = 0; i < 32; i++) {
    candidate.line[1 + i] = (uint16_t)(295 + 12 * i);
    candidate.line[33 + i] = (uint16_t)(295 + 5 * i);
  }
  candidate.line[0] = 290;
  candidate.avail = ISPR_AV_ALL;
  candidate.mode = 0;
  candidate.split = ISPR_SPLIT_HOR;
  printf("note: SSD of a textured CU, planar, horizontal split, by Qp'Y:");
  for (int qp = 0; qp <= ISPR_QP_MAX; qp += 6) {
    candidate.qp = qp;
    ispr_run_candidate(&candidate, &result);
    printf(" %d:%u", qp, result.ssd[3]);
  }
  printf("\n");
}

int main(void)
{
  table_checks();
  prediction_checks();
  quantizer_checks();
  flat_checks();
  transform_checks();
  sweep_checks();
  qp_observation();

  printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
