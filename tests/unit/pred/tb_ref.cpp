// Unit test of ispr_ref: random feeder writes, write-backs, fetches and stalls
#include <cstdint>
#include <cstdio>
#include <random>
#include <set>

#include "Vref_harness.h"
#include "verilated.h"

namespace {

constexpr int WORDS = 192;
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

// words a fetch reads: the line words the piece needs, and the boundary after piece 0
std::set<int> fetch_words(const Fetch &f)
{
  std::set<int> words;
  int line = 18 * (2 * f.bank + f.slot);
  for (int j = 0; j <= 16; j++) {
    if (f.piece == 0 || (f.split ? j <= 8 : j >= 9))
      words.insert(line + j);
  }
  if (f.piece != 0) {
    for (int j = 0; j < 4; j++)
      words.insert(72 + 6 * f.ctx + j);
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
  uint64_t memory[WORDS];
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

  // preload every word through the feeder port
  for (int w = 0; w < WORDS; w++) {
    memory[w] = rng();
    dut.clk = 0;
    dut.fw_valid = 1;
    dut.fw_word = w;
    dut.fw_data = memory[w];
    dut.eval();
    if (!dut.fw_ready) {
      printf("ERROR preload word %d not accepted\n", w);
      return 1;
    }
    dut.clk = 1;
    dut.eval();
  }
  dut.fw_valid = 0;

  long errors = 0;
  long fetches = 0;
  long feeder_writes = 0;
  long writebacks = 0;
  long feeder_won = 0;
  long both_written = 0;
  long run_cycle = 0;
  long next_issue = 0;
  long stall_cycles = 0;
  int stall_left = 0;
  bool fetching = false;
  bool issue_pending = false;
  Fetch fetch{};
  bool fw_pending = false;
  bool wb_pending = false;
  int fw_word = 0;
  int wb_word = 0;
  uint64_t fw_data = 0;
  uint64_t wb_data = 0;

  auto pick_word = [&](bool boundary) {
    for (;;) {
      int w = boundary ? 72 + rng() % 48 : rng() % WORDS;
      if (!fetching || !fetch.words.count(w))
        return w;
    }
  };

  for (long cycle = 0; cycle < cycles; cycle++) {
    // Long stalls come now and then, so the feeder is seen to win the port.
    if (stall_left == 0 && rng() % 40 == 0)
      stall_left = 1 + rng() % ((rng() % 8 == 0) ? 200 : 8);
    bool stall = stall_left > 0;
    if (stall_left > 0)
      stall_left--;

    if (!fetching && !issue_pending && run_cycle >= next_issue && rng() % 4 == 0) {
      fetch.bank = rng() % 2;
      fetch.slot = rng() % 2;
      fetch.ctx = rng() % 8;
      fetch.piece = rng() % 4;
      fetch.split = rng() % 2;
      fetch.avail = rng() % 32;
      fetch.seq = rng() % 8;
      fetch.words = fetch_words(fetch);
      // a request already waiting may not hit a word of the fetch
      if (!(fw_pending && fetch.words.count(fw_word)) && !(wb_pending && fetch.words.count(wb_word))) {
        issue_pending = true;
        fetching = true;
      }
    }
    if (!fw_pending && rng() % 2 == 0) {
      fw_pending = true;
      fw_word = pick_word(false);
      fw_data = rng();
    }
    if (!wb_pending && rng() % 3 == 0) {
      wb_pending = true;
      wb_word = pick_word(true);
      wb_data = rng();
    }

    dut.clk = 0;
    dut.stall = stall;
    dut.issue_valid = issue_pending && !stall;
    dut.issue_ctl = pack_ctl(fetch);
    dut.issue_avail = fetch.avail;
    dut.fw_valid = fw_pending;
    dut.fw_word = fw_word;
    dut.fw_data = fw_data;
    dut.wb_valid = wb_pending;
    dut.wb_word = wb_word;
    dut.wb_data = wb_data;
    dut.eval();

    // write port rule
    bool same_ram = fw_pending && wb_pending && fw_word % 3 == wb_word % 3;
    bool want_wb = wb_pending && !stall;
    bool want_fw = fw_pending && !(want_wb && same_ram);
    if (dut.wb_ready != want_wb || dut.fw_ready != want_fw) {
      printf("ERROR cycle %ld: stall %d fw %d/%d wb %d/%d same SRAM %d\n", cycle, stall,
             fw_pending, dut.fw_ready, wb_pending, dut.wb_ready, same_ram);
      errors++;
    }
    if (stall && same_ram && dut.fw_ready)
      feeder_won++;
    if (dut.fw_ready && dut.wb_ready)
      both_written++;

    // fetch result, seen in a cycle that is not stalled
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
              int want = word_sample(memory[line + j], n);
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
              int want = word_sample(memory[72 + 6 * fetch.ctx + i / 4], i % 4);
              int got = bundle_sample(dut.ref_boundary, i);
              if (got != want) {
                if (errors < 40)
                  printf("ERROR fetch %ld: boundary sample %d is %d, expected %d\n", fetches, i,
                         got, want);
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
    }

    if (dut.fw_ready) {
      memory[fw_word] = fw_data;
      fw_pending = false;
      feeder_writes++;
    }
    if (dut.wb_ready) {
      memory[wb_word] = wb_data;
      wb_pending = false;
      writebacks++;
    }

    dut.clk = 1;
    dut.eval();
  }

  printf("ispr_ref LANES=%d: %ld fetches, %ld feeder writes, %ld write-backs, %ld feeder wins "
         "in stall, %ld cycles with both writes, %ld stall cycles, %ld errors\n",
         LANES, fetches, feeder_writes, writebacks, feeder_won, both_written, stall_cycles,
         errors);
  if (fetches < 1000 || feeder_won < 100 || both_written < 100) {
    printf("ERROR too little traffic to be a test\n");
    errors++;
  }
  dut.final();
  return errors ? 1 : 0;
}
