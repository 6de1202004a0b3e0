// Unit test of ispr_ref: random feeder writes, write-backs, fetches and stalls
#include <cstdint>
#include <cstdio>
#include <random>
#include <set>

#include "Vref_harness.h"
#include "ref_memory.h"
#include "verilated.h"

namespace {

constexpr int LATENCY = 8;
constexpr int PIECE_BEATS = 64 / LANES;

struct Fetch {
  int bank, slot, ctx, piece, split, avail, seq;
  long issued_at;
  std::set<int> words;
};

uint64_t pack_ctl(const Fetch &f)
{
  uint64_t ctl = 0;
  ctl = (ctl << 3) | f.ctx;
  ctl = (ctl << 2) | f.piece;
  ctl = (ctl << 1) | f.split;
  ctl = (ctl << 7) | 66;
  ctl = (ctl << 7) | 12;
  ctl = (ctl << 8) | 0xa5;
  ctl = (ctl << 1) | f.bank;
  ctl = (ctl << 1) | f.slot;
  ctl = (ctl << 3) | f.seq;
  return ctl;
}

// line words a fetch reads
std::set<int> fetch_words(const Fetch &f)
{
  std::set<int> words;
  int line = 18 * (2 * f.bank + f.slot);
  for (int j = 0; j <= 16; j++) {
    if (f.piece == 0 || (f.split ? j <= 8 : j >= 9))
      words.insert(line + j);
  }
  return words;
}

int bundle_sample(const VlWide<21> &bus, int index)
{
  int value = 0;
  for (int b = 0; b < 10; b++) {
    int bit = index * 10 + b;
    value |= ((bus[bit / 32] >> (bit % 32)) & 1) << b;
  }
  return value;
}

int bundle_sample(const VlWide<5> &bus, int index)
{
  int value = 0;
  for (int b = 0; b < 10; b++) {
    int bit = index * 10 + b;
    value |= ((bus[bit / 32] >> (bit % 32)) & 1) << b;
  }
  return value;
}

int word_sample(uint64_t word, int n)
{
  return (word >> (16 * n)) & 1023;
}

}  // namespace

int main(int argc, char **argv)
{
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  long cycles = 400000;
  for (int i = 1; i < argc; i++) {
    if (sscanf(argv[i], "+seed=%u", &seed) == 1)
      continue;
    sscanf(argv[i], "+cycles=%ld", &cycles);
  }
  std::mt19937_64 rng(seed);

  Vref_harness dut;
  ref_memory::Memory memory;
  dut.clk = 0;
  dut.rst_n = 0;
  dut.stall = 0;
  dut.issue_valid = 0;
  dut.fw_valid = 0;
  dut.wb_valid = 0;
  for (int i = 0; i < 4; i++) {
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
  }
  dut.rst_n = 1;

  // Preload: every line word through the feeder port, while the boundaries
  // of all eight contexts are written back alongside.
  long cycle = 0;
  int preload_ctx = 0;
  for (int i = 0; i < 68 || memory.group_active || preload_ctx < 8; i++, cycle++) {
    if (!memory.group_active && preload_ctx < 8)
      memory.start_group(preload_ctx++);
    bool fw_valid = i < 68;
    int fw_word = 18 * (i / 17) + i % 17;
    uint64_t fw_data = rng();
    uint64_t wb_data = rng();
    dut.clk = 0;
    dut.fw_valid = fw_valid;
    dut.fw_word = fw_word;
    dut.fw_data = fw_data;
    dut.wb_valid = memory.group_active;
    dut.wb_word = memory.wb_word();
    dut.wb_data = wb_data;
    dut.eval();
    memory.cycle(cycle, false, fw_valid, fw_word, fw_data, memory.group_active, wb_data, dut.wb_ready,
                 ref_memory::writes_of(dut));
    dut.clk = 1;
    dut.eval();
  }
  dut.fw_valid = 0;
  dut.wb_valid = 0;

  long errors = 0;
  long fetches = 0;
  long feeder_in_stall = 0;
  long run_cycle = 0;
  long next_issue = 0;
  long stall_cycles = 0;
  int stall_left = 0;
  bool fetching = false;
  bool issue_pending = false;
  Fetch fetch{};
  bool wb_valid = false;
  uint64_t wb_data = 0;

  for (long end = cycle + cycles; cycle < end; cycle++) {
    // long stalls now and then, with the feeder writing throughout
    if (stall_left == 0 && rng() % 40 == 0)
      stall_left = 1 + rng() % ((rng() % 8 == 0) ? 200 : 8);
    bool stall = stall_left > 0;
    if (stall_left > 0)
      stall_left--;

    // A fetch never meets a write-back of its own context, because the
    // scheduler issues a piece only after its predecessor's boundary is in.
    if (!fetching && !issue_pending && run_cycle >= next_issue && rng() % 4 == 0) {
      fetch.bank = rng() % 2;
      fetch.slot = rng() % 2;
      fetch.ctx = rng() % 8;
      fetch.piece = rng() % 4;
      fetch.split = rng() % 2;
      fetch.avail = rng() % 32;
      fetch.seq = rng() % 8;
      fetch.words = fetch_words(fetch);
      if (!(memory.group_active && memory.group_ctx == fetch.ctx)) {
        issue_pending = true;
        fetching = true;
      }
    }

    // feeder words keep away from the line being fetched
    bool fw_valid = rng() % 2 == 0;
    int fw_word;
    do {
      fw_word = 18 * (rng() % 4) + rng() % 17;
    } while (fetching && fetch.words.count(fw_word));
    uint64_t fw_data = rng();

    if (!memory.group_active && rng() % 6 == 0) {
      int ctx = rng() % 8;
      if (!(fetching && ctx == fetch.ctx))
        memory.start_group(ctx);
    }
    if (memory.group_active && !wb_valid && rng() % 4 != 0) {
      wb_valid = true;
      wb_data = rng();
    }

    dut.clk = 0;
    dut.stall = stall;
    dut.issue_valid = issue_pending && !stall;
    dut.issue_ctl = pack_ctl(fetch);
    dut.issue_avail = fetch.avail;
    dut.fw_valid = fw_valid;
    dut.fw_word = fw_word;
    dut.fw_data = fw_data;
    dut.wb_valid = wb_valid;
    dut.wb_word = memory.wb_word();
    dut.wb_data = wb_data;
    dut.eval();

    // fetch result, seen in a cycle that is not stalled, before this cycle's writes
    if (!stall) {
      if (dut.ref_valid) {
        if (!fetching || issue_pending) {
          printf("ERROR cycle %ld: ref_valid without a fetch\n", cycle);
          errors++;
        } else {
          if (run_cycle - fetch.issued_at != LATENCY) {
            printf("ERROR fetch %ld: ref_valid after %ld cycles\n", fetches,
                   run_cycle - fetch.issued_at);
            errors++;
          }
          if (dut.ref_ctl != pack_ctl(fetch) || dut.ref_avail != (unsigned)fetch.avail) {
            printf("ERROR fetch %ld: control or availability\n", fetches);
            errors++;
          }
          int line = 18 * (2 * fetch.bank + fetch.slot);
          for (int j = 0; j <= 16; j++) {
            if (!fetch.words.count(line + j))
              continue;
            for (int n = 0; n < (j == 0 ? 1 : 4); n++) {
              int index = j == 0 ? 0 : 4 * j - 3 + n;
              int want = word_sample(memory.line[line + j], n);
              int got = bundle_sample(dut.ref_line, index);
              if (got != want) {
                if (errors < 40)
                  printf("ERROR fetch %ld: line sample %d is %d, expected %d\n", fetches, index,
                         got, want);
                errors++;
              }
            }
          }
          if (fetch.piece != 0) {
            for (int i = 0; i < 16; i++) {
              int want = word_sample(memory.boundary[fetch.ctx][i / 4], i % 4);
              int got = bundle_sample(dut.ref_boundary, i);
              if (got != want) {
                if (errors < 40)
                  printf("ERROR fetch %ld: context %d boundary sample %d is %d, expected %d\n",
                         fetches, fetch.ctx, i, got, want);
                errors++;
              }
            }
          }
          fetches++;
          fetching = false;
          next_issue = run_cycle + PIECE_BEATS - LATENCY + rng() % PIECE_BEATS;
        }
      }
      if (issue_pending) {
        issue_pending = false;
        fetch.issued_at = run_cycle;
      }
      run_cycle++;
    } else {
      stall_cycles++;
      if (fw_valid)
        feeder_in_stall++;
    }

    memory.cycle(cycle, stall, fw_valid, fw_word, fw_data, wb_valid, wb_data, dut.wb_ready,
                 ref_memory::writes_of(dut));
    if (wb_valid && !stall)
      wb_valid = false;

    dut.clk = 1;
    dut.eval();
  }

  errors += memory.errors;
  printf("ispr_ref LANES=%d: %ld fetches, %ld feeder writes (%ld in stall), %ld write-backs "
         "(%ld cycles held by a stall), %ld cycles with both writes, %ld write-backs moved off "
         "their first SRAM by the feeder and %ld by the two-word limit, %ld stall cycles, %ld errors\n",
         LANES, fetches, memory.feeder_writes, feeder_in_stall, memory.writebacks,
         memory.held_by_stall, memory.both_written, memory.moved_by_feeder, memory.moved_by_limit,
         stall_cycles, errors);
  if (fetches < 1000 || feeder_in_stall < 100 || memory.held_by_stall < 100 ||
      memory.both_written < 100 || memory.moved_by_feeder < 100 || memory.moved_by_limit < 100) {
    printf("ERROR too little traffic to be a test\n");
    errors++;
  }
  dut.final();
  return errors ? 1 : 0;
}
