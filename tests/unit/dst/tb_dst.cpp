// Verilator harness for ispr_fdst and ispr_idst against the C model
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vtb_dst_top.h"
#include "verilated.h"

extern "C" {
#include "ispr_model.h"
}

#ifndef FORWARD
#error "build with -DFORWARD=1 or -DFORWARD=0"
#endif
#ifndef LANES
#error "build with -DLANES=4 or -DLANES=2"
#endif

static const int PIECE_BEATS = 64 / LANES;
static const int IN_BITS = FORWARD ? 11 : 16;

// own copy of the VVC DST-VII matrices, row = basis function k
static const int DST4[4][4] = {
  {29, 55, 74, 84},
  {74, 74, 0, -74},
  {84, -29, -74, 55},
  {55, -84, 74, -29}
};

static const int DST16[16][16] = {
  {  8,  17,  25,  33,  40,  48,  55,  62,  68,  73,  77,  81,  85,  87,  88,  88},
  { 25,  48,  68,  81,  88,  88,  81,  68,  48,  25,   0, -25, -48, -68, -81, -88},
  { 40,  73,  88,  85,  62,  25, -17, -55, -81, -88, -77, -48,  -8,  33,  68,  87},
  { 55,  87,  81,  40, -17, -68, -88, -73, -25,  33,  77,  88,  62,   8, -48, -85},
  { 68,  88,  48, -25, -81, -81, -25,  48,  88,  68,   0, -68, -88, -48,  25,  81},
  { 77,  77,   0, -77, -77,   0,  77,  77,   0, -77, -77,   0,  77,  77,   0, -77},
  { 85,  55, -48, -87,  -8,  81,  62, -40, -88, -17,  77,  68, -33, -88, -25,  73},
  { 88,  25, -81, -48,  68,  68, -48, -81,  25,  88,   0, -88, -25,  81,  48, -68},
  { 88,  -8, -88,  17,  87, -25, -85,  33,  81, -40, -77,  48,  73, -55, -68,  62},
  { 87, -40, -68,  73,  33, -88,   8,  85, -48, -62,  77,  25, -88,  17,  81, -55},
  { 81, -68, -25,  88, -48, -48,  88, -25, -68,  81,   0, -81,  68,  25, -88,  48},
  { 73, -85,  25,  55, -88,  48,  33, -87,  68,   8, -77,  81, -17, -62,  88, -40},
  { 62, -88,  68,  -8, -55,  88, -73,  17,  48, -87,  77, -25, -40,  85, -81,  33},
  { 48, -81,  88, -68,  25,  25, -68,  88, -81,  48,   0, -48,  81, -88,  68, -25},
  { 33, -62,  81, -88,  85, -68,  40,  -8, -25,  55, -77,  88, -87,  73, -48,  17},
  { 17, -33,  48, -62,  73, -81,  87, -88,  88, -85,  77, -68,  55, -40,  25,  -8}
};

static int entry(int size, int row, int column)
{
  return size == 4 ? DST4[row][column] : DST16[row][column];
}

static int64_t shift_round(int64_t value, int shift)
{
  int64_t biased = value + ((int64_t)1 << (shift - 1));
  return biased >= 0 ? biased >> shift : -((-biased - 1) >> shift) - 1;
}

static int64_t clip16(int64_t value)
{
  return value < -32768 ? -32768 : value > 32767 ? 32767 : value;
}

// straight from the formulas, raster in, column-major out
static void reference_forward(int split, const int16_t *in, int16_t *out)
{
  int width = split ? 4 : 16;
  int height = split ? 16 : 4;
  int64_t rows[16][16];
  for (int y = 0; y < height; y++)
    for (int k = 0; k < width; k++) {
      int64_t sum = 0;
      for (int n = 0; n < width; n++)
        sum += entry(width, k, n) * in[y * width + n];
      rows[k][y] = shift_round(sum, width == 16 ? 5 : 3);
    }
  for (int k = 0; k < width; k++)
    for (int l = 0; l < height; l++) {
      int64_t sum = 0;
      for (int m = 0; m < height; m++)
        sum += entry(height, l, m) * rows[k][m];
      out[k * height + l] = (int16_t)shift_round(sum, height == 16 ? 10 : 8);
    }
}

// column-major in, raster out
static int reference_inverse(int split, const int16_t *in, int16_t *out)
{
  int clipped = 0;
  int width = split ? 4 : 16;
  int height = split ? 16 : 4;
  int64_t columns[16][16];
  for (int k = 0; k < width; k++)
    for (int m = 0; m < height; m++) {
      int64_t sum = 0;
      for (int l = 0; l < height; l++)
        sum += entry(height, l, m) * in[k * height + l];
      columns[k][m] = clip16(shift_round(sum, 7));
      if (columns[k][m] != shift_round(sum, 7))
        clipped++;
    }
  for (int m = 0; m < height; m++)
    for (int n = 0; n < width; n++) {
      int64_t sum = 0;
      for (int k = 0; k < width; k++)
        sum += entry(width, k, n) * columns[k][m];
      out[m * width + n] = (int16_t)shift_round(sum, 10);
    }
  return clipped;
}

static int check_tables()
{
  int errors = 0;
  for (int i = 0; i < 16; i++)
    for (int j = 0; j < 16; j++) {
      int64_t dot = 0;
      for (int n = 0; n < 16; n++)
        dot += DST16[i][n] * DST16[j][n];
      int64_t expected = i == j ? 65536 : 0;
      if (llabs(dot - expected) > 600) {
        printf("matrix check: row %d . row %d = %lld\n", i, j, (long long)dot);
        errors++;
      }
      if (DST16[i][j] != ispr_dst16[i][j]) {
        printf("matrix check: DST16[%d][%d] differs from the model\n", i, j);
        errors++;
      }
    }
  for (int i = 0; i < 4; i++)
    for (int j = 0; j < 4; j++)
      if (DST4[i][j] != ispr_dst4[i][j]) {
        printf("matrix check: DST4[%d][%d] differs from the model\n", i, j);
        errors++;
      }
  return errors;
}

struct Piece {
  int split;
  uint64_t ctl;
  int16_t in[64];
  int16_t expected[64];
  long start;
};

static std::mt19937_64 rng;

static int uniform(int low, int high)
{
  return std::uniform_int_distribution<int>(low, high)(rng);
}

static int sign_of(int value)
{
  return value < 0 ? -1 : 1;
}

enum Fill { UNIFORM, MODERATE, SMALL, BASIS_SIGNS, ALTERNATING, RANDOM_SIGNS, ALL_TOP, ALL_BOTTOM };

// The basis-sign pattern follows one 2-D basis function of the piece, which
// drives the sums (and the inverse column clip) to their limits.
static void fill(Piece &piece, Fill kind)
{
  int width = piece.split ? 4 : 16;
  int height = piece.split ? 16 : 4;
  int top = FORWARD ? 1023 : 32767;
  int bottom = FORWARD ? -1024 : -32768;
  int k = uniform(0, width - 1);
  int l = uniform(0, height - 1);
  for (int p = 0; p < 64; p++) {
    int column = FORWARD ? p % width : p / height;
    int row = FORWARD ? p / width : p % height;
    int value;
    switch (kind) {
    case UNIFORM:
      value = uniform(bottom, top);
      break;
    case MODERATE:
      value = uniform(bottom / 16, top / 16);
      break;
    case SMALL:
      value = uniform(-40, 40);
      break;
    case BASIS_SIGNS:
      if (FORWARD)
        value = sign_of(entry(width, k, column) * entry(height, l, row)) > 0 ? top : bottom;
      else
        value = sign_of(entry(height, row, l)) > 0 ? top : bottom;
      break;
    case ALTERNATING:
      value = (p & 1) ? top : bottom;
      break;
    case RANDOM_SIGNS:
      value = uniform(0, 1) ? top : bottom;
      break;
    case ALL_TOP:
      value = top;
      break;
    default:
      value = bottom;
      break;
    }
    piece.in[p] = (int16_t)value;
  }
}

int main(int argc, char **argv)
{
  Verilated::commandArgs(argc, argv);
  long seed = 1;
  long pieces_wanted = 2000;
  int stall_percent = 15;
  int early = 0;
  int resets = 0;
  FILE *dump = NULL;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+seed=", 0) == 0)
      seed = atol(arg.c_str() + 6);
    else if (arg.rfind("+pieces=", 0) == 0)
      pieces_wanted = atol(arg.c_str() + 8);
    else if (arg.rfind("+stall=", 0) == 0)
      stall_percent = atoi(arg.c_str() + 7);
    else if (arg.rfind("+early=", 0) == 0)
      early = atoi(arg.c_str() + 7);
    else if (arg.rfind("+resets=", 0) == 0)
      resets = atoi(arg.c_str() + 8);
    else if (arg.rfind("+dump=", 0) == 0)
      dump = fopen(arg.c_str() + 6, "w");
  }
  rng.seed(seed);
  const char *unit = FORWARD ? "fdst" : "idst";

  int reference_errors = check_tables();

  // Schedule in unstalled cycles, in phases of 50 pieces: random splits and
  // gaps, alternating splits back to back, all 16x4, all 4x16 with idle pieces.
  long clipped_pieces = 0;
  std::vector<long> reset_cycles;
  std::vector<long> reset_pieces;
  std::vector<Piece> pieces(pieces_wanted);
  long cycle = 8;
  int previous_split = 0;
  for (long i = 0; i < pieces_wanted; i++) {
    Piece &piece = pieces[i];
    int phase = (int)((i / 50) % 4);
    if (phase == 0)
      piece.split = uniform(0, 1);
    else if (phase == 1)
      piece.split = previous_split ^ 1;
    else
      piece.split = phase == 2 ? 0 : 1;
    previous_split = piece.split;
    // split is bit 27 of piece_t
    piece.ctl = rng() & ((1ull << 33) - 1);
    piece.ctl = (piece.ctl & ~(1ull << 27)) | ((uint64_t)piece.split << 27);
    static const Fill kinds[12] = {UNIFORM, UNIFORM, UNIFORM, MODERATE, MODERATE, SMALL, SMALL,
                                   BASIS_SIGNS, ALTERNATING, RANDOM_SIGNS, ALL_TOP, ALL_BOTTOM};
    fill(piece, kinds[uniform(0, 11)]);
    if (FORWARD) {
      int16_t own[64];
      ispr_forward(piece.split, piece.in, piece.expected, NULL);
      reference_forward(piece.split, piece.in, own);
      if (memcmp(own, piece.expected, sizeof own) != 0) {
        printf("reference and model differ on piece %ld\n", i);
        reference_errors++;
      }
    } else {
      int16_t own[64];
      ispr_inverse(piece.split, piece.in, piece.expected, NULL);
      if (reference_inverse(piece.split, piece.in, own) > 0)
        clipped_pieces++;
      if (memcmp(own, piece.expected, sizeof own) != 0) {
        printf("reference and model differ on piece %ld\n", i);
        reference_errors++;
      }
    }
    piece.start = cycle;
    int gap = 0;
    if (phase == 0 && uniform(0, 2) == 0)
      gap = uniform(1, 3 * PIECE_BEATS);
    else if (phase == 3 && uniform(0, 3) == 0)
      gap = PIECE_BEATS * uniform(1, 2);
    cycle += PIECE_BEATS + gap;
    if (early && i == pieces_wanted / 2)
      cycle -= early;
    // a reset lands in the middle of this piece's input, the next piece waits
    if ((long)reset_cycles.size() < resets && (i + 1) % (pieces_wanted / (resets + 1)) == 0) {
      reset_cycles.push_back(piece.start + PIECE_BEATS / 2);
      reset_pieces.push_back(i);
      cycle += 3 * PIECE_BEATS;
    }
  }
  long last_cycle = cycle + 200;

  Vtb_dst_top *top = new Vtb_dst_top;
  top->clk = 0;
  top->rst_n = 0;
  top->stall = 0;
  top->scan_en = 0;
  top->in_valid = 0;
  top->in_ctl = 0;
  top->in_beat = 0;
  top->in_data = 0;

  // reset, with stall toggling to show the gate opens for it
  for (int i = 0; i < 6; i++) {
    top->stall = i & 1;
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  }
  top->rst_n = 1;
  top->stall = 0;

  long latency = -1;
  long beats_checked = 0;
  long beats_expected = 0;
  long mismatches = 0;
  long timing_errors = 0;
  long stalled = 0;
  long next_input = 0;
  std::deque<long> outputs;
  int stall_burst = 0;
  size_t next_reset = 0;
  int reset_left = 0;
  long dropped = 0;

  for (long effective = 0; effective < last_cycle;) {
    top->clk = 0;

    // stall decides whether this cycle happens
    int stall = 0;
    if (stall_burst > 0) {
      stall = 1;
      stall_burst--;
    } else if (uniform(0, 99) < stall_percent) {
      stall = 1;
      stall_burst = uniform(0, 4);
    }

    // Pieces still in flight at a reset are lost, and the rest of the current
    // piece's input is not sent.
    if (next_reset < reset_cycles.size() && effective == reset_cycles[next_reset]) {
      reset_left = 3;
      dropped += (long)outputs.size();
      outputs.clear();
      next_input = reset_pieces[next_reset] + 1;
      next_reset++;
    }
    if (reset_left > 0)
      stall = 0;
    top->rst_n = reset_left == 0;
    top->stall = stall;

    // input beat for this cycle
    top->in_valid = 0;
    top->in_beat = 0;
    top->in_data = 0;
    if (next_input < pieces_wanted) {
      Piece &piece = pieces[next_input];
      long beat = effective - piece.start;
      if (beat >= 0 && beat < PIECE_BEATS) {
        uint64_t word = 0;
        for (int lane = 0; lane < LANES; lane++) {
          uint64_t value = (uint64_t)(uint16_t)piece.in[beat * LANES + lane] & ((1u << IN_BITS) - 1);
          word |= value << (lane * IN_BITS);
        }
        top->in_valid = 1;
        top->in_ctl = piece.ctl;
        top->in_beat = (uint32_t)beat;
        top->in_data = word;
        if (!stall && beat == 0)
          outputs.push_back(next_input);
        if (!stall && beat == PIECE_BEATS - 1)
          next_input++;
      }
    }
    top->eval();

    if (latency < 0)
      latency = top->latency;

    if (!stall && reset_left > 0) {
      reset_left--;
    } else if (!stall) {
      // expected output this cycle
      bool expect = false;
      long index = -1;
      long beat = -1;
      for (long candidate : outputs) {
        long offset = effective - pieces[candidate].start - latency;
        if (offset >= 0 && offset < PIECE_BEATS) {
          expect = true;
          index = candidate;
          beat = offset;
        }
      }
      while (!outputs.empty() && effective - pieces[outputs.front()].start - latency >= PIECE_BEATS)
        outputs.pop_front();
      if (expect)
        beats_expected++;

      if (dump) {
        uint64_t want = 0;
        if (expect)
          for (int lane = 0; lane < LANES; lane++)
            want |= (uint64_t)(uint16_t)pieces[index].expected[beat * LANES + lane] << (16 * lane);
        fprintf(dump, "%d %d %llx %x %llx 1 %d %x %llx %llx\n", stall, top->in_valid,
                (unsigned long long)top->in_ctl, top->in_beat, (unsigned long long)top->in_data, expect ? 1 : 0,
                expect ? (unsigned)beat : 0, expect ? (unsigned long long)pieces[index].ctl : 0ull,
                (unsigned long long)want);
      }
      if (top->out_valid != expect) {
        if (timing_errors < 10)
          printf("cycle %ld: out_valid %d, expected %d\n", effective, top->out_valid, expect);
        timing_errors++;
      } else if (expect) {
        Piece &piece = pieces[index];
        if (top->out_beat != beat || top->out_ctl != piece.ctl) {
          if (timing_errors < 10)
            printf("cycle %ld: piece %ld beat %u ctl %llx, expected beat %ld ctl %llx\n", effective, index,
                   top->out_beat, (unsigned long long)top->out_ctl, beat, (unsigned long long)piece.ctl);
          timing_errors++;
        }
        uint64_t word = top->out_data;
        for (int lane = 0; lane < LANES; lane++) {
          int16_t got = (int16_t)(word >> (16 * lane));
          int16_t want = piece.expected[beat * LANES + lane];
          if (got != want) {
            if (mismatches < 10)
              printf("piece %ld split %d position %ld: got %d, expected %d\n", index, piece.split,
                     beat * LANES + lane, got, want);
            mismatches++;
          }
        }
        beats_checked++;
      }
    } else {
      stalled++;
      if (dump)
        fprintf(dump, "%d %d %llx %x %llx 0 0 0 0 0\n", stall, top->in_valid, (unsigned long long)top->in_ctl,
                top->in_beat, (unsigned long long)top->in_data);
    }

    top->clk = 1;
    top->eval();
    if (Verilated::gotFinish())
      break;
    if (!stall)
      effective++;
  }

  long expected_latency = 16 / LANES + PIECE_BEATS + 6;
  bool pass = reference_errors == 0 && mismatches == 0 && timing_errors == 0 &&
              beats_checked == beats_expected && beats_expected >= (pieces_wanted - dropped) * PIECE_BEATS &&
              latency == expected_latency;
  printf("%s lanes %d seed %ld: %ld pieces, %ld beats checked, %ld stalled cycles, LATENCY %ld\n", unit, LANES, seed,
         pieces_wanted, beats_checked, stalled, latency);
  if (resets > 0)
    printf("%s lanes %d seed %ld: %zu resets, %ld pieces in flight dropped\n", unit, LANES, seed, reset_cycles.size(),
           dropped);
  printf("%s lanes %d seed %ld: %ld mismatches, %ld timing errors, %d reference errors\n", unit, LANES, seed, mismatches,
         timing_errors, reference_errors);
  if (!FORWARD)
    printf("%s lanes %d seed %ld: column clip active in %ld pieces\n", unit, LANES, seed, clipped_pieces);
  printf("%s %s\n", pass ? "PASS" : "FAIL", unit);
  if (dump)
    fclose(dump);
  top->final();
  delete top;
  return pass ? 0 : 1;
}
