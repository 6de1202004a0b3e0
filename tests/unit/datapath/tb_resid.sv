// Unit testbench of ispr_resid against the C model, with behavioral source and delay SRAMs
module tb_resid;
  import ispr_pkg::*;

  import "DPI-C" function void ispr_piece_source(input shortint cu_source[256], input int split,
                                                 input int piece, output shortint source[64]);
  import "DPI-C" function void ispr_residual(input shortint source[64], input shortint pred[64],
                                             output shortint resid[64]);

  localparam int PIECES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic scan_en = 1'b0;

  logic                              pred_valid = 1'b0;
  piece_t                            pred_ctl = '0;
  logic [BEAT_BITS-1:0]              pred_beat = '0;
  logic [LANES-1:0][SAMPLE_BITS-1:0] pred_sample = '0;
  logic                              src_rd_en;
  logic                              src_rd_bank;
  logic [6:0]                        src_rd_addr;
  logic [63:0]                       src_rd_data;
  logic                              dly_wr_en;
  logic [6:0]                        dly_wr_addr;
  logic [63:0]                       dly_wr_mask;
  logic [63:0]                       dly_pred_data;
  logic [63:0]                       dly_src_data;
  logic                              rsd_valid;
  piece_t                            rsd_ctl;
  logic [BEAT_BITS-1:0]              rsd_beat;
  logic [LANES-1:0][RESID_BITS-1:0]  rsd_data;
  logic                              src_done;
  logic                              src_bank;

  ispr_resid dut (.*);

  always #0.5 clk = ~clk;

  // source SRAMs of both banks, junk in the unused field bits
  shortint     cu_source [4][256];
  logic [63:0] source_memory [2][128];
  logic [63:0] dly_pred_memory [128];
  logic [63:0] dly_src_memory [128];

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cu = 0; cu < 4; cu++) begin
      for (int word = 0; word < 64; word++) begin
        logic [63:0] value;
        value = {$urandom(), $urandom()};
        for (int n = 0; n < 4; n++) begin
          cu_source[cu][(word / 4) * 16 + 4 * (word % 4) + n] = shortint'(value[16 * n +: SAMPLE_BITS]);
        end
        source_memory[cu / 2][(cu % 2) * 64 + word] = value;
      end
    end
  end

  always @(posedge clk) begin
    if (src_rd_en) begin
      src_rd_data <= source_memory[src_rd_bank][src_rd_addr];
    end
    if (dly_wr_en) begin
      dly_pred_memory[dly_wr_addr] <= (dly_pred_memory[dly_wr_addr] & ~dly_wr_mask) | (dly_pred_data & dly_wr_mask);
      dly_src_memory[dly_wr_addr] <= (dly_src_memory[dly_wr_addr] & ~dly_wr_mask) | (dly_src_data & dly_wr_mask);
    end
  end

  // pieces
  typedef struct {
    int      start;
    piece_t  ctl;
    shortint pred[64];
    shortint source[64];
    shortint resid[64];
  } piece_record_t;

  piece_record_t pieces[$];
  piece_record_t sending;
  piece_record_t checking;
  int            done_expected[$];
  int            done_bank[$];

  int logical_cycle = 0;
  int mismatches = 0;
  int pieces_made = 0;
  int pieces_checked = 0;
  int beats_checked = 0;
  int dones_seen = 0;
  int beat_index = 0;
  int out_index = 0;
  int gap = 0;
  int stall_percent = 15;
  bit sending_done = 0;
  bit have_piece = 0;
  bit checking_piece = 0;
  logic [2:0] next_seq = '0;
  int candidate_piece = 0;
  int candidate_cu = 0;
  logic candidate_split = 1'b0;

  function automatic piece_record_t make_piece();
    piece_record_t record;
    if (candidate_piece == 0) begin
      candidate_cu = $urandom_range(0, 3);
      candidate_split = 1'($urandom_range(0, 1));
    end
    record.ctl = piece_t'(($bits(piece_t))'({$urandom(), $urandom()}));
    record.ctl.piece = 2'(candidate_piece);
    record.ctl.split = candidate_split;
    record.ctl.bank = 1'(candidate_cu / 2);
    record.ctl.slot = 1'(candidate_cu % 2);
    record.ctl.seq = next_seq;
    next_seq++;
    candidate_piece = (candidate_piece + 1) % 4;
    for (int q = 0; q < 64; q++) begin
      record.pred[q] = shortint'($urandom_range(0, 1023));
      if ($urandom_range(0, 9) == 0) begin
        record.pred[q] = ($urandom_range(0, 1) != 0) ? shortint'(1023) : shortint'(0);
      end
    end
    ispr_piece_source(cu_source[candidate_cu], int'(record.ctl.split), int'(record.ctl.piece), record.source);
    ispr_residual(record.source, record.pred, record.resid);
    return record;
  endfunction

  initial begin
    void'($value$plusargs("stall=%d", stall_percent));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // SRAM ports must be quiet while the loop is stalled
      if (stall && (src_rd_en || dly_wr_en || src_done)) begin
        $display("ERROR SRAM access or src_done during stall at cycle %0d", logical_cycle);
        mismatches++;
      end

      if (!stall) begin
        if (src_done) begin
          if (done_expected.size() == 0) begin
            $display("ERROR unexpected src_done at cycle %0d", logical_cycle);
            mismatches++;
          end else begin
            int when;
            int bank;
            when = done_expected.pop_front();
            bank = done_bank.pop_front();
            if (when != logical_cycle || bank != int'(src_bank)) begin
              $display("ERROR src_done at %0d bank %0d, want %0d bank %0d", logical_cycle, src_bank, when, bank);
              mismatches++;
            end
            dones_seen++;
          end
        end

        if (rsd_valid) begin
          if (!checking_piece) begin
            if (pieces.size() == 0) begin
              $display("ERROR unexpected residual beat at cycle %0d", logical_cycle);
              mismatches++;
            end else begin
              checking = pieces.pop_front();
              checking_piece = 1;
              out_index = 0;
            end
          end
          if (checking_piece) begin
            if (rsd_ctl != checking.ctl || int'(rsd_beat) != out_index
                || logical_cycle != checking.start + out_index + dut.LATENCY) begin
              $display("ERROR residual beat control at cycle %0d", logical_cycle);
              mismatches++;
            end
            for (int lane = 0; lane < LANES; lane++) begin
              if ($signed(rsd_data[lane]) != int'(checking.resid[out_index * LANES + lane])) begin
                if (mismatches < 10) begin
                  $display("ERROR residual q %0d: got %0d want %0d", out_index * LANES + lane,
                           $signed(rsd_data[lane]), checking.resid[out_index * LANES + lane]);
                end
                mismatches++;
              end
            end
            beats_checked++;
            out_index++;
            if (out_index == PIECE_BEATS) begin
              // both delay words of the piece are written by now
              for (int word = 0; word < 16; word++) begin
                for (int n = 0; n < 4; n++) begin
                  logic [15:0] pred_field;
                  logic [15:0] source_field;
                  pred_field = dly_pred_memory[{checking.ctl.seq, 4'(word)}][16 * n +: 16];
                  source_field = dly_src_memory[{checking.ctl.seq, 4'(word)}][16 * n +: 16];
                  if (pred_field != 16'(checking.pred[4 * word + n]) || source_field != 16'(checking.source[4 * word + n])) begin
                    if (mismatches < 10) begin
                      $display("ERROR delay word %0d field %0d of seq %0d", word, n, checking.ctl.seq);
                    end
                    mismatches++;
                  end
                end
              end
              checking_piece = 0;
              pieces_checked++;
            end
          end
        end
        logical_cycle++;
      end

      // next cycle's stimulus, held while stalled
      stall <= ($urandom_range(0, 99) < stall_percent);
      if (!stall) begin
        if (!have_piece && !sending_done && gap == 0) begin
          sending = make_piece();
          sending.start = logical_cycle;
          pieces.push_back(sending);
          have_piece = 1;
          beat_index = 0;
          pieces_made++;
        end
        if (have_piece) begin
          logic [LANES-1:0][SAMPLE_BITS-1:0] samples;
          for (int lane = 0; lane < LANES; lane++) begin
            samples[lane] = SAMPLE_BITS'(sending.pred[beat_index * LANES + lane]);
          end
          pred_valid <= 1'b1;
          pred_ctl <= sending.ctl;
          pred_beat <= BEAT_BITS'(beat_index);
          pred_sample <= samples;
          beat_index++;
          if (beat_index == PIECE_BEATS) begin
            if (sending.ctl.piece == 2'd3) begin
              done_expected.push_back(logical_cycle + 1);
              done_bank.push_back(int'(sending.ctl.bank));
            end
            have_piece = 0;
            gap = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 3 * PIECE_BEATS) : 0;
            sending_done = (pieces_made >= PIECES);
          end
        end else begin
          pred_valid <= 1'b0;
          if (gap > 0) begin
            gap--;
          end
        end
      end
    end
  end

  initial begin
    wait (sending_done);
    repeat (100) @(posedge clk);
    if (pieces.size() != 0 || done_expected.size() != 0) begin
      $display("ERROR %0d pieces and %0d src_done pulses missing", pieces.size(), done_expected.size());
      mismatches++;
    end
    $display("resid LANES=%0d: %0d pieces, %0d beats, %0d src_done, %0d mismatches",
             LANES, pieces_checked, beats_checked, dones_seen, mismatches);
    if (mismatches == 0 && pieces_checked == PIECES) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
