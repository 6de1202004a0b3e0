/* Bit-exact C model of the Elbeuf-ISPR processing algorithm */
#ifndef ISPR_MODEL_H
#define ISPR_MODEL_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/*
 * Every function is pure and reentrant. A candidate is processed piece by
 * piece in the order below, and each step can be called on its own:
 *
 *   ispr_piece_reference   CU line + boundary -> substituted piece reference
 *   ispr_predict           piece reference -> prediction (raster)
 *   ispr_residual          source - prediction (raster)
 *   ispr_forward           residual (raster) -> coefficients (column-major)
 *   ispr_quant             coefficients -> levels (column-major)
 *   ispr_dequant           levels -> scaled coefficients (column-major)
 *   ispr_inverse           scaled coefficients (column-major) -> residual (raster)
 *   ispr_reconstruct       prediction + residual, 10-bit clip (raster)
 *   ispr_piece_boundary    reconstruction -> boundary for the next piece
 *
 * ispr_predict_piece runs the first two steps, ispr_run_piece one whole
 * piece and ispr_run_candidate all four pieces with the running SSD. The
 * mid argument of ispr_forward and ispr_inverse receives the first pass
 * (as forward_mid below) and may be NULL.
 *
 * Orders within a piece of width W and height H (16x4 for a horizontal
 * split, 4x16 for a vertical split):
 *   raster        index q holds row q / W, column q % W
 *   column-major  index p holds column p / H, row p % H
 *
 * CU reference line (65 samples, as sent on the feeder, before substitution):
 *   [0] corner (-1,-1), [1 + x] above (x,-1) for x = 0..31,
 *   [33 + y] left (-1,y) for y = 0..31
 *
 * qp is Qp'Y = QpY + 12, 0..75. Availability bits are ISPR_AV_*. The
 * boundary is the last row (horizontal split) or last column (vertical
 * split) of the previous piece's reconstruction, and is not read for
 * piece 0 (it may be NULL there).
 * Arguments out of range trip an assert.
 */

enum {
  ISPR_CU = 16,
  ISPR_PIECES = 4,
  ISPR_PIECE_SAMPLES = 64,
  ISPR_LINE_SAMPLES = 65,
  ISPR_BOUNDARY_SAMPLES = 16,
  ISPR_REF_MAX = 32,
  ISPR_QP_MAX = 75,
  ISPR_MODES = 67
};

enum {
  ISPR_SPLIT_HOR = 0,
  ISPR_SPLIT_VER = 1
};

enum {
  ISPR_AV_CORNER = 1 << 0,
  ISPR_AV_ABOVE = 1 << 1,
  ISPR_AV_ABOVE_RIGHT = 1 << 2,
  ISPR_AV_LEFT = 1 << 3,
  ISPR_AV_BELOW_LEFT = 1 << 4,
  ISPR_AV_ALL = 0x1f
};

/* Substituted reference of one piece, in piece coordinates:
 * top[1 + x] = p[x][-1] for x = -1..ref_width-1,
 * left[1 + y] = p[-1][y] for y = -1..ref_height-1 (top[0] == left[0]). */
typedef struct {
  int width;
  int height;
  int ref_width;
  int ref_height;
  uint16_t top[ISPR_REF_MAX + 1];
  uint16_t left[ISPR_REF_MAX + 1];
} ispr_ref_t;

/* Every intermediate of one piece. forward_mid and inverse_mid hold the
 * first pass of each transform, index y * W + k for row y and horizontal
 * frequency k. */
typedef struct {
  ispr_ref_t ref;
  uint16_t source[ISPR_PIECE_SAMPLES];
  uint16_t pred[ISPR_PIECE_SAMPLES];
  int16_t resid[ISPR_PIECE_SAMPLES];
  int16_t forward_mid[ISPR_PIECE_SAMPLES];
  int16_t coef[ISPR_PIECE_SAMPLES];
  int16_t level[ISPR_PIECE_SAMPLES];
  int16_t dequant[ISPR_PIECE_SAMPLES];
  int16_t inverse_mid[ISPR_PIECE_SAMPLES];
  int16_t inverse[ISPR_PIECE_SAMPLES];
  uint16_t recon[ISPR_PIECE_SAMPLES];
  uint16_t boundary[ISPR_BOUNDARY_SAMPLES];
  uint32_t ssd;
} ispr_piece_t;

typedef struct {
  uint16_t source[ISPR_CU * ISPR_CU];
  uint16_t line[ISPR_LINE_SAMPLES];
  unsigned avail;
  int mode;
  int split;
  int qp;
} ispr_candidate_t;

typedef struct {
  ispr_piece_t piece[ISPR_PIECES];
  uint32_t ssd[ISPR_PIECES];
} ispr_result_t;

/* Typed-in tables */
extern const int8_t ispr_dst4[4][4];
extern const int8_t ispr_dst16[16][16];
extern const int8_t ispr_filter_c[32][4];
extern const int16_t ispr_quant_scale[6];
extern const int16_t ispr_level_scale[6];

/* Piece geometry */
int ispr_piece_width(int split);
int ispr_piece_height(int split);

/* Prediction */
int ispr_intra_angle(int mode);
int ispr_inv_angle(int mode);
int ispr_pdpc_scale(int mode, int width, int height);
int ispr_pdpc_applies(int mode, int width, int height);
void ispr_piece_reference(const uint16_t line[ISPR_LINE_SAMPLES], unsigned avail,
                          const uint16_t boundary[ISPR_BOUNDARY_SAMPLES],
                          int split, int piece, ispr_ref_t *ref);
void ispr_predict(const ispr_ref_t *ref, int mode, uint16_t pred[ISPR_PIECE_SAMPLES]);
void ispr_predict_piece(const uint16_t line[ISPR_LINE_SAMPLES], unsigned avail,
                        const uint16_t boundary[ISPR_BOUNDARY_SAMPLES],
                        int split, int piece, int mode,
                        uint16_t pred[ISPR_PIECE_SAMPLES]);

/* Residual, transforms, quantization */
void ispr_residual(const uint16_t source[ISPR_PIECE_SAMPLES],
                   const uint16_t pred[ISPR_PIECE_SAMPLES],
                   int16_t resid[ISPR_PIECE_SAMPLES]);
void ispr_forward(int split, const int16_t resid[ISPR_PIECE_SAMPLES],
                  int16_t coef[ISPR_PIECE_SAMPLES], int16_t *mid);
int32_t ispr_quant_value(int qp, int32_t coef);
int32_t ispr_dequant_value(int qp, int32_t level);
void ispr_quant(int qp, const int16_t coef[ISPR_PIECE_SAMPLES],
                int16_t level[ISPR_PIECE_SAMPLES]);
void ispr_dequant(int qp, const int16_t level[ISPR_PIECE_SAMPLES],
                  int16_t coef[ISPR_PIECE_SAMPLES]);
void ispr_inverse(int split, const int16_t coef[ISPR_PIECE_SAMPLES],
                  int16_t resid[ISPR_PIECE_SAMPLES], int16_t *mid);
void ispr_reconstruct(const uint16_t pred[ISPR_PIECE_SAMPLES],
                      const int16_t resid[ISPR_PIECE_SAMPLES],
                      uint16_t recon[ISPR_PIECE_SAMPLES]);

/* Pieces and candidates */
void ispr_piece_source(const uint16_t cu_source[ISPR_CU * ISPR_CU], int split,
                       int piece, uint16_t source[ISPR_PIECE_SAMPLES]);
void ispr_piece_boundary(int split, const uint16_t recon[ISPR_PIECE_SAMPLES],
                         uint16_t boundary[ISPR_BOUNDARY_SAMPLES]);
uint32_t ispr_ssd(const uint16_t source[ISPR_PIECE_SAMPLES],
                  const uint16_t recon[ISPR_PIECE_SAMPLES]);
void ispr_run_piece(const ispr_candidate_t *candidate, int piece,
                    const uint16_t boundary[ISPR_BOUNDARY_SAMPLES],
                    ispr_piece_t *out);
void ispr_run_candidate(const ispr_candidate_t *candidate, ispr_result_t *result);

#ifdef __cplusplus
}
#endif

#endif
