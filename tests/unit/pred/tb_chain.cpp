// ispr_ref feeding ispr_pred: fetch, held bundle and prediction against the C model
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <set>

#include "Vchain_harness.h"
#include "ref_memory.h"
#include "verilated.h"

extern "C" {
#include "ispr_model.h"
}

namespace {

constexpr int PIECE_BEATS = 64 / LANES;
constexpr int LATENCY = 8 + 9;

struct Issue {
  int bank, slot, ctx, piece, split, mode, avail, seq;
  long issued_at;
  uint16_t expected[ISPR_PIECE_SAMPLES];
};

uint64_t pack_ctl(const Issue &f)
{
  uint64_t ctl = 0;
  ctl = (ctl << 3) | f.ctx;
  ctl = (ctl << 2) | f.piece;
  ctl = (ctl << 1) | f.split;
  ctl = (ctl << 7) | f.mode;
  ctl = (ctl << 7) | 40;
  ctl = (ctl << 8) | 0x3c;
  ctl = (ctl << 1) | f.bank;
  ctl = (ctl << 1) | f.slot;
  ctl = (ctl << 3) | f.seq;
  return ctl;
}

int field(uint64_t word, int n)
{
  return (word >> (16 * n)) & 1023;
}

}  // namespace

int main(int argc, char **argv)
{
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  long pieces_wanted = 20000;
  for (int i = 1; i < argc; i++) {
    if (sscanf(argv[i], "+seed=%u", &seed) == 1)
      continue;
    sscanf(argv[i], "+pieces=%ld", &pieces_wanted);
  }
  std::mt19937_64 rng(seed);

  Vchain_harness dut;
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

  // every line word through the feeder, every boundary written back alongside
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

  std::deque<Issue> in_flight;
  std::set<int> fetch_words;
  int fetch_ctx = -1;
  long fetch_end = -1;
  bool wb_valid = false;
  uint64_t wb_data = 0;
  long errors = 0;
  long checked = 0;
  long issued = 0;
  long run_cycle = 0;
  long next_issue = 0;
  int stall_left = 0;
  int beat = 0;
  bool in_piece = false;

  for (; checked < pieces_wanted; cycle++) {
    if (stall_left == 0 && rng() % 60 == 0)
      stall_left = 1 + rng() % 10;
    bool stall = stall_left > 0;
    if (stall_left > 0)
      stall_left--;

    // Writes keep away from the words of a fetch in flight, and a boundary
    // write-back is four words of one context in order.
    bool fetching = run_cycle <= fetch_end;
    bool fw = rng() % 2 == 0;
    int fw_word = 18 * (rng() % 4) + rng() % 17;
    if (fetching && fetch_words.count(fw_word))
      fw = false;
    uint64_t fw_data = rng();
    if (!memory.group_active && rng() % 6 == 0) {
      int ctx = rng() % 8;
      if (!(fetching && ctx == fetch_ctx))
        memory.start_group(ctx);
    }
    if (memory.group_active && !wb_valid && rng() % 4 != 0) {
      wb_valid = true;
      wb_data = rng();
    }

    bool issue = !stall && issued < pieces_wanted && run_cycle >= next_issue;
    Issue next{};
    if (issue) {
      next.bank = rng() % 2;
      next.slot = rng() % 2;
      next.ctx = rng() % 8;
      next.piece = rng() % 4;
      next.split = rng() % 2;
      next.mode = rng() % ISPR_MODES;
      next.avail = rng() % 32;
      next.seq = rng() % 8;
      int line_base = 18 * (2 * next.bank + next.slot);
      if ((fw && fw_word / 18 == 2 * next.bank + next.slot) ||
          (memory.group_active && memory.group_ctx == next.ctx)) {
        issue = false;
      } else {
        uint16_t line[ISPR_LINE_SAMPLES];
        uint16_t boundary[ISPR_BOUNDARY_SAMPLES];
        line[0] = field(memory.line[line_base], 0);
        for (int j = 1; j <= 16; j++)
          for (int n = 0; n < 4; n++)
            line[4 * j - 3 + n] = field(memory.line[line_base + j], n);
        for (int i = 0; i < 16; i++)
          boundary[i] = field(memory.boundary[next.ctx][i / 4], i % 4);
        ispr_predict_piece(line, next.avail, next.piece ? boundary : nullptr, next.split,
                           next.piece, next.mode, next.expected);
        fetch_words.clear();
        for (int j = 0; j < 18; j++)
          fetch_words.insert(line_base + j);
        fetch_ctx = next.ctx;
      }
    }

    dut.clk = 0;
    dut.stall = stall;
    dut.issue_valid = issue;
    dut.issue_ctl = pack_ctl(next);
    dut.issue_avail = next.avail;
    dut.fw_valid = fw;
    dut.fw_word = fw_word;
    dut.fw_data = fw_data;
    dut.wb_valid = wb_valid;
    dut.wb_word = memory.wb_word();
    dut.wb_data = wb_data;
    dut.eval();

    if (!stall) {
      if (dut.pred_valid) {
        if (!in_piece) {
          if (in_flight.empty()) {
            printf("ERROR unexpected beat\n");
            return 1;
          }
          if (run_cycle - in_flight.front().issued_at != LATENCY) {
            printf("ERROR first beat %ld cycles after issue\n",
                   run_cycle - in_flight.front().issued_at);
            errors++;
          }
          if (dut.pred_ctl != pack_ctl(in_flight.front())) {
            printf("ERROR control of piece %ld\n", checked);
            errors++;
          }
          in_piece = true;
          beat = 0;
        }
        const Issue &p = in_flight.front();
        for (int l = 0; l < LANES; l++) {
          int got = (dut.pred_sample >> (l * 10)) & 1023;
          int want = p.expected[LANES * beat + l];
          if (got != want || (int)dut.pred_beat != beat) {
            if (errors < 20)
              printf("ERROR piece %ld mode %d split %d piece %d avail %02x: sample %d is %d, "
                     "expected %d\n",
                     checked, p.mode, p.split, p.piece, p.avail, LANES * beat + l, got, want);
            errors++;
          }
        }
        if (++beat == PIECE_BEATS) {
          in_piece = false;
          in_flight.pop_front();
          checked++;
        }
      } else if (in_piece) {
        printf("ERROR gap in piece %ld\n", checked);
        return 1;
      }
      if (issue) {
        next.issued_at = run_cycle;
        in_flight.push_back(next);
        issued++;
        fetch_end = run_cycle + 8;
        next_issue = run_cycle + PIECE_BEATS + ((rng() & 1) ? 0 : rng() % PIECE_BEATS);
      }
      run_cycle++;
    }

    memory.cycle(cycle, stall, fw, fw_word, fw_data, wb_valid, wb_data, dut.wb_ready,
                 ref_memory::writes_of(dut));
    if (wb_valid && !stall)
      wb_valid = false;

    dut.clk = 1;
    dut.eval();
  }

  errors += memory.errors;
  printf("ispr_ref + ispr_pred LANES=%d: %ld pieces, %ld feeder writes, %ld write-backs, %ld "
         "write-backs moved off their first SRAM, %ld errors\n",
         LANES, checked, memory.feeder_writes, memory.writebacks,
         memory.moved_by_feeder + memory.moved_by_limit, errors);
  dut.final();
  return errors ? 1 : 0;
}
