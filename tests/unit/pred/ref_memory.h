// Logical reference memory and write-port checks for the ispr_ref benches
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>

namespace ref_memory {

constexpr int LINE_WORDS = 72;
constexpr int CONTEXTS = 8;
constexpr int BOUNDARY_BASE = 72;
constexpr int BOUNDARY_ADDRESS = 24;

// SRAM writes of one cycle, as a harness brings them out
struct Writes {
  unsigned enable;
  unsigned address[3];
  uint64_t data[3];
};

template <class Harness>
Writes writes_of(const Harness &dut)
{
  Writes writes;
  writes.enable = dut.ram_wr_en;
  for (int s = 0; s < 3; s++) {
    writes.address[s] = (dut.ram_wr_addr >> (6 * s)) & 63;
    writes.data[s] = (uint64_t)dut.ram_wr_data[2 * s] | (uint64_t)dut.ram_wr_data[2 * s + 1] << 32;
  }
  return writes;
}

// Line words are kept by word index and boundary words by context and word,
// whatever SRAM holds them. A boundary write-back is the four words of one
// context in order, as the loop sends them, and the next one starts only
// after the last.
class Memory {
public:
  uint64_t line[LINE_WORDS] = {};
  uint64_t boundary[CONTEXTS][4] = {};
  int location[CONTEXTS][4];

  bool group_active = false;
  int group_ctx = 0;
  int group_index = 0;

  long errors = 0;
  long feeder_writes = 0;
  long writebacks = 0;
  long both_written = 0;
  long held_by_stall = 0;
  long moved_by_feeder = 0;
  long moved_by_limit = 0;

  Memory()
  {
    for (int c = 0; c < CONTEXTS; c++)
      for (int k = 0; k < 4; k++)
        location[c][k] = k % 3;
  }

  void start_group(int ctx)
  {
    group_active = true;
    group_ctx = ctx;
    group_index = 0;
  }

  int wb_word() const { return BOUNDARY_BASE + 6 * group_ctx + group_index; }

  // One cycle of the write port, checked against what the harness shows
  // before the edge, then applied to the model.
  void cycle(long now, bool stall, bool fw_valid, int fw_word, uint64_t fw_data, bool wb_valid,
             uint64_t wb_data, bool wb_ready, const Writes &writes)
  {
    unsigned expected_enable = 0;
    int fw_ram = fw_word % 3;

    // feeder word, written in its cycle
    if (fw_valid) {
      feeder_writes++;
      expected_enable |= 1u << fw_ram;
      if (!(writes.enable >> fw_ram & 1) || writes.address[fw_ram] != (unsigned)fw_word / 3 ||
          writes.data[fw_ram] != fw_data)
        fail(now, "feeder word %d not written to SRAM %d address %d", fw_word, fw_ram, fw_word / 3);
      line[fw_word] = fw_data;
    }

    // boundary word, taken whenever the loop is not stalled
    bool go = wb_valid && !stall;
    if (wb_ready != go)
      fail(now, "wb_ready %d with wb_valid %d and stall %d", wb_ready, wb_valid, stall);
    if (wb_valid && stall)
      held_by_stall++;
    if (go) {
      int ctx = group_ctx;
      int k = group_index;
      unsigned address = BOUNDARY_ADDRESS + 4 * ctx + k;

      // the first SRAM from k mod 3 on (word 3 from SRAM 0) that the feeder
      // leaves free and that holds fewer than two words of this boundary
      int held[3] = {0, 0, 0};
      for (int j = 0; j < k; j++)
        held[location[ctx][j]]++;
      int preferred = k == 3 ? 0 : k;
      int choice = -1;
      for (int n = 0; n < 3 && choice < 0; n++) {
        int s = (preferred + n) % 3;
        if (!(fw_valid && s == fw_ram) && held[s] < 2)
          choice = s;
      }
      if (choice != preferred) {
        if (fw_valid && fw_ram == preferred)
          moved_by_feeder++;
        else
          moved_by_limit++;
      }

      int taken = -1;
      for (int s = 0; s < 3; s++) {
        if ((writes.enable >> s & 1) && writes.address[s] == address && writes.data[s] == wb_data) {
          if (fw_valid && s == fw_ram)
            fail(now, "context %d boundary word %d written to SRAM %d, the feeder word %d's", ctx, k, s,
                 fw_word);
          else if (taken >= 0)
            fail(now, "context %d boundary word %d written to SRAMs %d and %d", ctx, k, taken, s);
          else
            taken = s;
        }
      }
      if (taken < 0) {
        fail(now, "context %d boundary word %d not written to a free SRAM at address %u", ctx, k, address);
      } else {
        if (taken != choice)
          fail(now, "context %d boundary word %d written to SRAM %d, expected SRAM %d", ctx, k, taken,
               choice);
        location[ctx][k] = taken;
        expected_enable |= 1u << taken;
      }
      boundary[ctx][k] = wb_data;
      writebacks++;
      if (fw_valid)
        both_written++;
      if (++group_index == 4) {
        group_active = false;
        check_locations(now, ctx);
      }
    }

    if (writes.enable != expected_enable)
      fail(now, "SRAM write enables %x, expected %x", writes.enable, expected_enable);
  }

  // No SRAM may hold three words of a finished boundary, or a fetch misses one.
  void check_locations(long now, int ctx)
  {
    int count[3] = {0, 0, 0};
    for (int k = 0; k < 4; k++)
      count[location[ctx][k]]++;
    for (int s = 0; s < 3; s++)
      if (count[s] > 2)
        fail(now, "context %d boundary has %d words in SRAM %d", ctx, count[s], s);
  }

  void fail(long now, const char *format, ...)
  {
    if (errors++ >= 40)
      return;
    va_list args;
    va_start(args, format);
    printf("ERROR cycle %ld: ", now);
    vprintf(format, args);
    printf("\n");
    va_end(args);
  }
};

}  // namespace ref_memory
