/* Intra prediction of one ISP piece */
#include <assert.h>
#include <stddef.h>

#include "ispr_model.h"

enum { SAMPLE_MAX = 1023, SAMPLE_MID = 512 };

static int clip_sample(int value)
{
  if (value < 0)
    return 0;
  if (value > SAMPLE_MAX)
    return SAMPLE_MAX;
  return value;
}

static int log2_size(int size)
{
  int log2 = 0;
  while ((1 << log2) < size)
    log2++;
  return log2;
}

static int floor_log2(int value)
{
  int log2 = 0;
  while ((value >> (log2 + 1)) > 0)
    log2++;
  return log2;
}

int ispr_piece_width(int split)
{
  assert(split == ISPR_SPLIT_HOR || split == ISPR_SPLIT_VER);
  return split == ISPR_SPLIT_HOR ? 16 : 4;
}

int ispr_piece_height(int split)
{
  assert(split == ISPR_SPLIT_HOR || split == ISPR_SPLIT_VER);
  return split == ISPR_SPLIT_HOR ? 4 : 16;
}

int ispr_inv_angle(int mode)
{
  int angle = ispr_intra_angle(mode);
  int magnitude = angle < 0 ? -angle : angle;
  int inverse;

  assert(angle != 0);
  inverse = (512 * 32 + magnitude / 2) / magnitude;
  return angle < 0 ? -inverse : inverse;
}

int ispr_pdpc_scale(int mode, int width, int height)
{
  int side;
  int scale;

  if (mode == 0 || mode == 1 || mode == 18 || mode == 50)
    return (log2_size(width) + log2_size(height) - 2) >> 2;

  assert(ispr_intra_angle(mode) > 0);
  side = mode >= 34 ? height : width;
  scale = log2_size(side) - floor_log2(3 * ispr_inv_angle(mode) - 2) + 8;
  return scale < 2 ? scale : 2;
}

int ispr_pdpc_applies(int mode, int width, int height)
{
  if (width < 4 || height < 4)
    return 0;
  if (mode == 0 || mode == 1 || mode == 18 || mode == 50)
    return 1;
  if (ispr_intra_angle(mode) < 0)
    return 0;
  return ispr_pdpc_scale(mode, width, height) >= 0;
}

/* One neighbour in CU coordinates, from the CU line or the boundary */
static int fetch_neighbour(const uint16_t *line, unsigned avail, const uint16_t *boundary,
                           int split, int piece, int x, int y, int *value)
{
  if (x == -1 && y == -1) {
    *value = line[0];
    return (avail & ISPR_AV_CORNER) != 0;
  }

  if (y == -1) {
    assert(x >= 0 && x < 32);
    *value = line[1 + x];
    return (avail & (x < 16 ? ISPR_AV_ABOVE : ISPR_AV_ABOVE_RIGHT)) != 0;
  }

  if (x == -1) {
    assert(y >= 0 && y < 32);
    *value = line[33 + y];
    return (avail & (y < 16 ? ISPR_AV_LEFT : ISPR_AV_BELOW_LEFT)) != 0;
  }

  /* right of the CU or below it: not yet coded */
  *value = 0;
  if (x >= ISPR_CU || y >= ISPR_CU)
    return 0;

  assert(piece > 0 && boundary != NULL);
  if (split == ISPR_SPLIT_HOR) {
    assert(y == 4 * piece - 1);
    *value = boundary[x];
  } else {
    assert(x == 4 * piece - 1);
    *value = boundary[y];
  }
  return 1;
}

void ispr_piece_reference(const uint16_t line[ISPR_LINE_SAMPLES], unsigned avail,
                          const uint16_t boundary[ISPR_BOUNDARY_SAMPLES],
                          int split, int piece, ispr_ref_t *ref)
{
  int x0 = split == ISPR_SPLIT_VER ? 4 * piece : 0;
  int y0 = split == ISPR_SPLIT_HOR ? 4 * piece : 0;
  int sequence[2 * ISPR_REF_MAX + 1];
  int present[2 * ISPR_REF_MAX + 1];
  int count;
  int found = -1;
  int i;

  assert(piece >= 0 && piece < ISPR_PIECES);
  assert(avail <= ISPR_AV_ALL);
  ref->width = ispr_piece_width(split);
  ref->height = ispr_piece_height(split);
  ref->ref_width = ISPR_CU + ref->width;
  ref->ref_height = ISPR_CU + ref->height;
  count = ref->ref_height + 1 + ref->ref_width;

  /* substitution order: p[-1][refH-1] up to p[-1][-1], then p[0][-1] to p[refW-1][-1] */
  for (i = 0; i <= ref->ref_height; i++) {
    int y = ref->ref_height - 1 - i;
    present[i] = fetch_neighbour(line, avail, boundary, split, piece, x0 - 1, y0 + y, &sequence[i]);
  }
  for (i = 0; i < ref->ref_width; i++) {
    int index = ref->ref_height + 1 + i;
    present[index] = fetch_neighbour(line, avail, boundary, split, piece, x0 + i, y0 - 1, &sequence[index]);
  }

  for (i = 0; i < count && found < 0; i++) {
    if (present[i])
      found = i;
  }

  if (found < 0) {
    for (i = 0; i < count; i++)
      sequence[i] = SAMPLE_MID;
  } else {
    sequence[0] = sequence[found];
    for (i = 1; i < count; i++) {
      if (!present[i])
        sequence[i] = sequence[i - 1];
    }
  }

  for (i = 0; i <= ref->ref_height; i++)
    ref->left[i] = (uint16_t)sequence[ref->ref_height - i];
  ref->top[0] = ref->left[0];
  for (i = 0; i < ref->ref_width; i++)
    ref->top[1 + i] = (uint16_t)sequence[ref->ref_height + 1 + i];
}

static int top_at(const ispr_ref_t *ref, int x)
{
  assert(x >= -1 && x < ref->ref_width);
  return ref->top[x + 1];
}

static int left_at(const ispr_ref_t *ref, int y)
{
  assert(y >= -1 && y < ref->ref_height);
  return ref->left[y + 1];
}

static void predict_planar(const ispr_ref_t *ref, int *pred)
{
  int width = ref->width;
  int height = ref->height;
  int log2_width = log2_size(width);
  int log2_height = log2_size(height);

  for (int y = 0; y < height; y++) {
    for (int x = 0; x < width; x++) {
      int vertical = ((height - 1 - y) * top_at(ref, x) + (y + 1) * left_at(ref, height)) << log2_width;
      int horizontal = ((width - 1 - x) * left_at(ref, y) + (x + 1) * top_at(ref, width)) << log2_height;
      pred[y * width + x] = (vertical + horizontal + width * height) >> (log2_width + log2_height + 1);
    }
  }
}

/* Pieces are never square, so only the longer side is averaged */
static void predict_dc(const ispr_ref_t *ref, int *pred)
{
  int width = ref->width;
  int height = ref->height;
  int sum = 0;
  int dc;

  assert(width != height);
  if (width > height) {
    for (int x = 0; x < width; x++)
      sum += top_at(ref, x);
    dc = (sum + (width >> 1)) >> log2_size(width);
  } else {
    for (int y = 0; y < height; y++)
      sum += left_at(ref, y);
    dc = (sum + (height >> 1)) >> log2_size(height);
  }

  for (int i = 0; i < width * height; i++)
    pred[i] = dc;
}

/*
 * Angular modes 2..66. The CU is square, so the wide-angle mapping leaves
 * the mode unchanged, and an ISP piece always interpolates with fC.
 */
static void predict_angular(const ispr_ref_t *ref, int mode, int *pred)
{
  enum { OFFSET = ISPR_REF_MAX, SPAN = 3 * ISPR_REF_MAX + 8 };
  int vertical = mode >= 34;
  int width = ref->width;
  int height = ref->height;
  int main_size = vertical ? width : height;
  int side_size = vertical ? height : width;
  int main_ref_size = vertical ? ref->ref_width : ref->ref_height;
  int angle = ispr_intra_angle(mode);
  int buffer[SPAN];
  int *main_ref = buffer + OFFSET;

  for (int x = 0; x <= main_ref_size; x++)
    main_ref[x] = vertical ? top_at(ref, x - 1) : left_at(ref, x - 1);

  /* Taps past refW + 1 only meet a zero coefficient of fC, so we pad them. */
  for (int x = main_ref_size + 1; x < SPAN - OFFSET; x++)
    main_ref[x] = main_ref[main_ref_size];

  if (angle < 0) {
    int inverse = ispr_inv_angle(mode);
    for (int x = -side_size; x < 0; x++) {
      int index = (x * inverse + 256) >> 9;
      if (index > side_size)
        index = side_size;
      main_ref[x] = vertical ? left_at(ref, index - 1) : top_at(ref, index - 1);
    }
  }

  for (int j = 0; j < side_size; j++) {
    int position = (j + 1) * angle;
    int integer = position >> 5;
    int fraction = position & 31;
    for (int i = 0; i < main_size; i++) {
      int sum = 0;
      for (int tap = 0; tap < 4; tap++) {
        int index = i + integer + tap;
        assert(index >= -side_size && index < SPAN - OFFSET);
        sum += ispr_filter_c[fraction][tap] * main_ref[index];
      }
      if (vertical)
        pred[j * width + i] = clip_sample((sum + 32) >> 6);
      else
        pred[i * width + j] = clip_sample((sum + 32) >> 6);
    }
  }
}

static void apply_pdpc(const ispr_ref_t *ref, int mode, int *pred)
{
  int width = ref->width;
  int height = ref->height;
  int scale = ispr_pdpc_scale(mode, width, height);
  int corner = top_at(ref, -1);
  int inverse = (mode == 0 || mode == 1 || mode == 18 || mode == 50) ? 0 : ispr_inv_angle(mode);

  for (int y = 0; y < height; y++) {
    for (int x = 0; x < width; x++) {
      int value = pred[y * width + x];
      int weight_top = 32 >> ((y << 1) >> scale);
      int weight_left = 32 >> ((x << 1) >> scale);
      int ref_top = 0;
      int ref_left = 0;

      if (mode == 0 || mode == 1) {
        ref_left = left_at(ref, y);
        ref_top = top_at(ref, x);
      } else if (mode == 18) {
        ref_top = top_at(ref, x) - corner + value;
        weight_left = 0;
      } else if (mode == 50) {
        ref_left = left_at(ref, y) - corner + value;
        weight_top = 0;
      } else if (mode < 18) {
        int dx = x + (((y + 1) * inverse + 256) >> 9);
        if (y < (3 << scale))
          ref_top = top_at(ref, dx);
        weight_left = 0;
      } else {
        int dy = y + (((x + 1) * inverse + 256) >> 9);
        if (x < (3 << scale))
          ref_left = left_at(ref, dy);
        weight_top = 0;
      }

      value = ref_left * weight_left + ref_top * weight_top + (64 - weight_left - weight_top) * value;
      pred[y * width + x] = clip_sample((value + 32) >> 6);
    }
  }
}

void ispr_predict(const ispr_ref_t *ref, int mode, uint16_t pred[ISPR_PIECE_SAMPLES])
{
  int value[ISPR_PIECE_SAMPLES];

  assert(mode >= 0 && mode < ISPR_MODES);
  if (mode == 0)
    predict_planar(ref, value);
  else if (mode == 1)
    predict_dc(ref, value);
  else
    predict_angular(ref, mode, value);

  if (ispr_pdpc_applies(mode, ref->width, ref->height))
    apply_pdpc(ref, mode, value);

  for (int i = 0; i < ISPR_PIECE_SAMPLES; i++) {
    assert(value[i] >= 0 && value[i] <= SAMPLE_MAX);
    pred[i] = (uint16_t)value[i];
  }
}

void ispr_predict_piece(const uint16_t line[ISPR_LINE_SAMPLES], unsigned avail,
                        const uint16_t boundary[ISPR_BOUNDARY_SAMPLES],
                        int split, int piece, int mode,
                        uint16_t pred[ISPR_PIECE_SAMPLES])
{
  ispr_ref_t ref;

  ispr_piece_reference(line, avail, boundary, split, piece, &ref);
  ispr_predict(&ref, mode, pred);
}
