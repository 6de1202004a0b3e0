/* Writes the testbench case files tests/cases/SET.hex and SET.count */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ispr_model.h"

enum {
  RECORD_WORDS = 1024,
  WORD_SOURCE = 8,
  WORD_LINE = 264,
  WORD_LEVEL = 329,
  WORD_RECON = 585,
  WORD_SSD = 841,
  PICTURE = 48,
  CU_ORIGIN = 16
};

enum {
  CONTENT_SMOOTH,
  CONTENT_TEXTURE,
  CONTENT_EDGE,
  CONTENT_EXTREME,
  CONTENT_NOISE,
  CONTENT_FLAT,
  CONTENT_KINDS
};

typedef struct {
  const char *name;
  uint32_t seed;
} case_set_t;

static uint32_t random_state;

static uint32_t next_random(void)
{
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
}

static int random_range(int low, int high)
{
  return low + (int)(next_random() % (uint32_t)(high - low + 1));
}

static int clip_sample(int value)
{
  return value < 0 ? 0 : value > 1023 ? 1023 : value;
}

static int triangle(int position, int period, int amplitude)
{
  int phase = ((position % period) + period) % period;
  int half = period / 2;
  int ramp = phase < half ? phase : period - phase;
  return (2 * ramp - half) * amplitude / half;
}

/* A 48x48 picture area with the CU at (16,16) */
static void make_picture(int kind, int picture[PICTURE][PICTURE])
{
  int base = random_range(80, 940);
  int slope_x = random_range(-12, 12);
  int slope_y = random_range(-12, 12);
  int period_x = random_range(6, 24);
  int period_y = random_range(6, 24);
  int texture = random_range(10, 90);
  int noise = random_range(1, 12);
  int edge_dx = random_range(-3, 3);
  int edge_dy = random_range(-3, 3);
  int edge_offset = random_range(-8, 8);
  int low = random_range(0, 200);
  int high = random_range(820, 1023);

  if (edge_dx == 0 && edge_dy == 0)
    edge_dx = 1;

  for (int y = 0; y < PICTURE; y++) {
    for (int x = 0; x < PICTURE; x++) {
      int cx = x - CU_ORIGIN - 8;
      int cy = y - CU_ORIGIN - 8;
      int side = edge_dx * cx + edge_dy * cy + edge_offset;
      int value = 0;

      switch (kind) {
      case CONTENT_SMOOTH:
        value = base + (slope_x * cx + slope_y * cy) / 2 + random_range(-noise, noise);
        break;
      case CONTENT_TEXTURE:
        value = base + slope_x * cx / 4 + triangle(x + y / 2, period_x, texture) +
                triangle(y - x / 3, period_y, texture / 2) + random_range(-noise, noise);
        break;
      case CONTENT_EDGE:
        value = (side >= 0 ? high : low) + triangle(x, period_x, texture / 4) + random_range(-noise, noise);
        break;
      case CONTENT_EXTREME:
        if (side >= 0)
          value = ((x / 4 + y / 4) & 1) ? 1023 : 0;
        else
          value = (x + y) & 1 ? 1023 : 0;
        break;
      case CONTENT_NOISE:
        value = random_range(0, 1023);
        break;
      default:
        value = base + random_range(-1, 1);
        break;
      }
      picture[y][x] = clip_sample(value);
    }
  }
}

/*
 * The line is taken from the picture around the CU with a little
 * reconstruction noise. Unavailable segments get random values, so the
 * testbench shows that the engine never reads them.
 */
static void make_cu(int kind, unsigned avail, ispr_candidate_t *candidate)
{
  int picture[PICTURE][PICTURE];
  int error = kind == CONTENT_EXTREME ? 0 : 3;

  make_picture(kind, picture);
  for (int y = 0; y < ISPR_CU; y++) {
    for (int x = 0; x < ISPR_CU; x++)
      candidate->source[y * ISPR_CU + x] = (uint16_t)picture[CU_ORIGIN + y][CU_ORIGIN + x];
  }

  candidate->line[0] = (uint16_t)clip_sample(picture[CU_ORIGIN - 1][CU_ORIGIN - 1] + random_range(-error, error));
  for (int i = 0; i < 32; i++) {
    candidate->line[1 + i] = (uint16_t)clip_sample(picture[CU_ORIGIN - 1][CU_ORIGIN + i] + random_range(-error, error));
    candidate->line[33 + i] = (uint16_t)clip_sample(picture[CU_ORIGIN + i][CU_ORIGIN - 1] + random_range(-error, error));
  }

  if (!(avail & ISPR_AV_CORNER))
    candidate->line[0] = (uint16_t)random_range(0, 1023);
  for (int i = 0; i < 32; i++) {
    unsigned above = i < 16 ? ISPR_AV_ABOVE : ISPR_AV_ABOVE_RIGHT;
    unsigned left = i < 16 ? ISPR_AV_LEFT : ISPR_AV_BELOW_LEFT;
    if (!(avail & above))
      candidate->line[1 + i] = (uint16_t)random_range(0, 1023);
    if (!(avail & left))
      candidate->line[33 + i] = (uint16_t)random_range(0, 1023);
  }
  candidate->avail = avail;
}

typedef struct {
  FILE *file;
  int records;
  int recon_clips;
  int pred_extremes;
  int max_level;
  int max_coef;
} writer_t;

static void write_record(writer_t *writer, int cu_id, const ispr_candidate_t *candidate)
{
  uint32_t words[RECORD_WORDS];
  ispr_result_t result;

  ispr_run_candidate(candidate, &result);
  memset(words, 0, sizeof words);
  words[0] = (uint32_t)cu_id;
  words[1] = (uint32_t)candidate->mode;
  words[2] = (uint32_t)candidate->split;
  words[3] = (uint32_t)candidate->qp;
  words[4] = candidate->avail;
  for (int i = 0; i < ISPR_CU * ISPR_CU; i++)
    words[WORD_SOURCE + i] = candidate->source[i];
  for (int i = 0; i < ISPR_LINE_SAMPLES; i++)
    words[WORD_LINE + i] = candidate->line[i];

  for (int piece = 0; piece < ISPR_PIECES; piece++) {
    const ispr_piece_t *out = &result.piece[piece];
    for (int i = 0; i < ISPR_PIECE_SAMPLES; i++) {
      int sum = out->pred[i] + out->inverse[i];
      words[WORD_LEVEL + piece * 64 + i] = (uint16_t)out->level[i];
      words[WORD_RECON + piece * 64 + i] = out->recon[i];
      writer->recon_clips += sum < 0 || sum > 1023;
      writer->pred_extremes += out->pred[i] == 0 || out->pred[i] == 1023;
      if (abs(out->level[i]) > writer->max_level)
        writer->max_level = abs(out->level[i]);
      if (abs(out->coef[i]) > writer->max_coef)
        writer->max_coef = abs(out->coef[i]);
    }
    words[WORD_SSD + piece] = result.ssd[piece];
  }

  for (int i = 0; i < RECORD_WORDS; i++)
    fprintf(writer->file, "%08x\n", (unsigned)words[i]);
  writer->records++;
}

static void set_candidate(ispr_candidate_t *candidate, int mode, int split, int qp_y)
{
  candidate->mode = mode;
  candidate->split = split;
  candidate->qp = qp_y + 12;
}

static int random_qp(void)
{
  return random_range(-12, 63);
}

static void build_workload(writer_t *writer)
{
  static const int pool[] = {0, 1, 2, 3, 5, 10, 14, 18, 22, 27, 34, 40, 46, 50, 54, 58, 62, 65, 66};
  ispr_candidate_t candidate;
  int pool_size = (int)(sizeof pool / sizeof pool[0]);

  for (int cu = 0; cu < 16; cu++) {
    make_cu(cu % CONTENT_KINDS, ISPR_AV_ALL, &candidate);
    for (int i = 0; i < 8; i++) {
      int mode = i == 0 ? 0 : i == 1 ? 1 : pool[random_range(2, pool_size - 1)];
      set_candidate(&candidate, mode, (cu + i) & 1, random_qp());
      write_record(writer, cu, &candidate);
    }
  }
}

static void build_edges(writer_t *writer)
{
  /* nothing, left picture edge, top picture edge, above row missing with the
     corner present, left only missing, below-left missing, above-right
     missing, both of those missing (usual inside a picture), everything,
     then rarer slice and tile shapes */
  static const unsigned patterns[] = {
    0x00, 0x06, 0x18, 0x19, 0x17, 0x0f, 0x1b, 0x0b, 0x1f,
    0x02, 0x08, 0x1e, 0x1d, 0x04, 0x10, 0x0a
  };
  static const int horizontal_modes[] = {18, 10, 5, 14, 22, 3};
  static const int vertical_modes[] = {50, 58, 45, 62, 42, 64};
  static const int qps[] = {-12, 4, 22, 32, 45, 63};
  ispr_candidate_t candidate;
  int cu_id = 0;
  int count = (int)(sizeof patterns / sizeof patterns[0]);

  for (int p = 0; p < count; p++) {
    make_cu(p % CONTENT_KINDS, patterns[p], &candidate);
    for (int split = 0; split < 2; split++) {
      int modes[5] = {0, 1, horizontal_modes[p % 6], vertical_modes[(p + split) % 6], (p + split) & 1 ? 66 : 2};
      for (int m = 0; m < 5; m++) {
        set_candidate(&candidate, modes[m], split, qps[(p + m + split) % 6]);
        write_record(writer, cu_id, &candidate);
      }
      cu_id++;
    }
  }
}

static void build_modes(writer_t *writer)
{
  static const int qps[] = {-12, 0, 37, 63, 22, 27, 32};
  ispr_candidate_t candidate;
  int index = 0;

  for (int mode = 0; mode < ISPR_MODES; mode++) {
    for (int split = 0; split < 2; split++) {
      if (index % 8 == 0)
        make_cu((index / 8) % CONTENT_KINDS, ISPR_AV_ALL, &candidate);
      set_candidate(&candidate, mode, split, qps[index % 7]);
      write_record(writer, index / 8, &candidate);
      index++;
    }
  }
}

static void build_qp(writer_t *writer)
{
  static const int qps[] = {-12, 0, 10, 22, 30, 37, 51, 63};
  ispr_candidate_t candidate;

  make_cu(CONTENT_TEXTURE, ISPR_AV_ALL, &candidate);
  for (int i = 0; i < 8; i++) {
    set_candidate(&candidate, 23, ISPR_SPLIT_VER, qps[i]);
    write_record(writer, 0, &candidate);
  }
}

static void build_small(writer_t *writer)
{
  static const int first_modes[] = {0, 1, 50, 18};
  static const int second_modes[] = {66, 2, 34, 0};
  ispr_candidate_t candidate;

  make_cu(CONTENT_SMOOTH, ISPR_AV_ALL, &candidate);
  for (int i = 0; i < 4; i++) {
    set_candidate(&candidate, first_modes[i], i & 1, i < 2 ? 22 : 32);
    write_record(writer, 0, &candidate);
  }

  make_cu(CONTENT_EDGE, ISPR_AV_ABOVE | ISPR_AV_ABOVE_RIGHT, &candidate);
  for (int i = 0; i < 4; i++) {
    set_candidate(&candidate, second_modes[i], (i + 1) & 1, i < 2 ? -12 : 37);
    write_record(writer, 1, &candidate);
  }
}

int main(int argc, char **argv)
{
  static const case_set_t sets[] = {
    {"workload", 0x1a2b3c4du},
    {"edges", 0x5eed0002u},
    {"modes", 0x5eed0003u},
    {"qp", 0x5eed0004u},
    {"small", 0x5eed0005u}
  };
  const case_set_t *set = NULL;
  writer_t writer;
  char path[512];
  FILE *count;

  if (argc != 3) {
    fprintf(stderr, "usage: gen_cases SET DIRECTORY\n");
    return 2;
  }
  for (size_t i = 0; i < sizeof sets / sizeof sets[0]; i++) {
    if (strcmp(argv[1], sets[i].name) == 0)
      set = &sets[i];
  }
  if (set == NULL) {
    fprintf(stderr, "gen_cases: unknown set %s\n", argv[1]);
    return 2;
  }

  snprintf(path, sizeof path, "%s/%s.hex", argv[2], set->name);
  memset(&writer, 0, sizeof writer);
  writer.file = fopen(path, "w");
  if (writer.file == NULL) {
    perror(path);
    return 1;
  }
  fprintf(writer.file, "// Generated by make -C model cases (gen_cases %s), do not edit\n", set->name);

  random_state = set->seed;
  if (strcmp(set->name, "workload") == 0)
    build_workload(&writer);
  else if (strcmp(set->name, "edges") == 0)
    build_edges(&writer);
  else if (strcmp(set->name, "modes") == 0)
    build_modes(&writer);
  else if (strcmp(set->name, "qp") == 0)
    build_qp(&writer);
  else
    build_small(&writer);
  fclose(writer.file);

  snprintf(path, sizeof path, "%s/%s.count", argv[2], set->name);
  count = fopen(path, "w");
  if (count == NULL) {
    perror(path);
    return 1;
  }
  fprintf(count, "// Generated by make -C model cases (gen_cases %s), do not edit\n", set->name);
  fprintf(count, "%08x\n", (unsigned)writer.records);
  fclose(count);

  printf("%s: %d records, %d reconstruction clips, %d predictions at 0 or 1023, largest |level| %d, largest |coefficient| %d\n",
         set->name, writer.records, writer.recon_clips, writer.pred_extremes, writer.max_level, writer.max_coef);
  return 0;
}
