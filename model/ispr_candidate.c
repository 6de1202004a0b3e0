/* Pieces of a candidate, run in coding order */
#include <assert.h>
#include <stddef.h>

#include "ispr_model.h"

void ispr_piece_source(const uint16_t cu_source[ISPR_CU * ISPR_CU], int split,
                       int piece, uint16_t source[ISPR_PIECE_SAMPLES])
{
  int width = ispr_piece_width(split);
  int height = ispr_piece_height(split);
  int x0 = split == ISPR_SPLIT_VER ? 4 * piece : 0;
  int y0 = split == ISPR_SPLIT_HOR ? 4 * piece : 0;

  assert(piece >= 0 && piece < ISPR_PIECES);
  for (int y = 0; y < height; y++) {
    for (int x = 0; x < width; x++)
      source[y * width + x] = cu_source[(y0 + y) * ISPR_CU + x0 + x];
  }
}

void ispr_piece_boundary(int split, const uint16_t recon[ISPR_PIECE_SAMPLES],
                         uint16_t boundary[ISPR_BOUNDARY_SAMPLES])
{
  for (int i = 0; i < ISPR_BOUNDARY_SAMPLES; i++) {
    if (split == ISPR_SPLIT_HOR)
      boundary[i] = recon[3 * 16 + i];
    else
      boundary[i] = recon[i * 4 + 3];
  }
}

uint32_t ispr_ssd(const uint16_t source[ISPR_PIECE_SAMPLES],
                  const uint16_t recon[ISPR_PIECE_SAMPLES])
{
  uint32_t sum = 0;

  for (int i = 0; i < ISPR_PIECE_SAMPLES; i++) {
    int difference = source[i] - recon[i];
    sum += (uint32_t)(difference * difference);
  }
  return sum;
}

void ispr_run_piece(const ispr_candidate_t *candidate, int piece,
                    const uint16_t boundary[ISPR_BOUNDARY_SAMPLES],
                    ispr_piece_t *out)
{
  int split = candidate->split;

  ispr_piece_reference(candidate->line, candidate->avail, boundary, split, piece, &out->ref);
  ispr_predict(&out->ref, candidate->mode, out->pred);

  ispr_piece_source(candidate->source, split, piece, out->source);
  ispr_residual(out->source, out->pred, out->resid);

  ispr_forward(split, out->resid, out->coef, out->forward_mid);
  ispr_quant(candidate->qp, out->coef, out->level);
  ispr_dequant(candidate->qp, out->level, out->dequant);
  ispr_inverse(split, out->dequant, out->inverse, out->inverse_mid);

  ispr_reconstruct(out->pred, out->inverse, out->recon);
  ispr_piece_boundary(split, out->recon, out->boundary);
  out->ssd = ispr_ssd(out->source, out->recon);
}

void ispr_run_candidate(const ispr_candidate_t *candidate, ispr_result_t *result)
{
  uint32_t running = 0;

  assert(candidate->mode >= 0 && candidate->mode < ISPR_MODES);
  assert(candidate->qp >= 0 && candidate->qp <= ISPR_QP_MAX);
  for (int piece = 0; piece < ISPR_PIECES; piece++) {
    const uint16_t *boundary = piece > 0 ? result->piece[piece - 1].boundary : NULL;
    ispr_run_piece(candidate, piece, boundary, &result->piece[piece]);
    running += result->piece[piece].ssd;
    result->ssd[piece] = running;
  }
}
