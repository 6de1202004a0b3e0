// Unit testbench of ispr_recon against the C model: result beats, SSD, write-back, stalls
module tb_recon;
  import ispr_pkg::*;

  import "DPI-C" function void ispr_reconstruct(input shortint pred[64], input shortint resid[64],
                                                output shortint recon[64]);
  import "DPI-C" function void ispr_piece_boundary(input int split, input shortint recon[64],
                                                   output shortint boundary[16]);
  import "DPI-C" function int ispr_ssd(input shortint source[64], input shortint recon[64]);

  localparam int PIECES = 6000;
  localparam int HALF_BEATS = 4 / LANES;
  localparam int RESULT_OFFSET = 5 + HALF_BEATS - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic scan_en = 1'b0;

  logic                            irs_valid = 1'b0;
  piece_t                          irs_ctl = '0;
  logic [BEAT_BITS-1:0]            irs_beat = '0;
  logic [LANES-1:0][COEF_BITS-1:0] irs_data = '0;
  logic                            lvl_valid = 1'b0;
  piece_t                          lvl_ctl = '0;
  logic [BEAT_BITS-1:0]            lvl_beat = '0;
  logic [LANES-1:0][COEF_BITS-1:0] lvl_data = '0;
  logic                            dly_rd_en;
  logic [6:0]                      dly_rd_addr;
  logic [63:0]                     dly_pred_q;
  logic [63:0]                     dly_src_q;
  logic                            out_valid;
  logic [RES_BITS-1:0]             out_data;
  logic                            wb_valid;
  logic [7:0]                      wb_word;
  logic [63:0]                     wb_data;
  logic                            wb_ready = 1'b0;
  logic                            wb_done;
  logic [2:0]                      wb_ctx;

  ispr_recon dut (.*);

  always #0.5 clk = ~clk;

  // delay SRAMs, filled by the bench as the residual stage would
  logic [63:0] dly_pred_memory [128];
  logic [63:0] dly_src_memory [128];

  always @(posedge clk) begin
    if (dly_rd_en) begin
      dly_pred_q <= dly_pred_memory[dly_rd_addr];
      dly_src_q <= dly_src_memory[dly_rd_addr];
    end
  end

  // pieces and contexts
  typedef struct {
    int      start;
    piece_t  ctl;
    shortint level[64];
    shortint resid[64];
    shortint pred[64];
    shortint source[64];
    shortint recon[64];
    shortint boundary[16];
    int      ssd;
  } piece_record_t;

  typedef struct {
    int                  cycle;
    logic [RES_BITS-1:0] data;
  } result_t;

  typedef struct {
    logic [7:0]  word;
    logic [63:0] data;
  } writeback_t;

  piece_record_t made[$];
  result_t       results[$];
  writeback_t    writebacks[$];
  int            dones[$];
  int            done_cycles[$];

  int     context_piece[CONTEXTS];
  piece_t context_ctl[CONTEXTS];
  int     context_ssd[CONTEXTS];
  int     next_context = 0;
  logic [2:0] next_seq = '0;

  int lead = dut.LEVEL_LEAD;
  int stall_percent = 15;
  int ready_percent = 80;
  int logical_cycle = 0;
  int next_start = 1;
  int level_piece = 0;
  int resid_piece = 0;
  int mismatches = 0;
  int results_checked = 0;
  int words_checked = 0;
  int dones_checked = 0;
  int writeback_min = 1 << 30;
  int writeback_max = 0;
  bit sending_done = 0;
  bit stall_next = 0;
  int waits_left = 0;

  function automatic shortint resid_value();
    int choice = $urandom_range(0, 99);
    if (choice < 5) begin
      return ($urandom_range(0, 1) != 0) ? shortint'(32767) : shortint'(-32768);
    end
    if (choice < 60) begin
      return shortint'($signed($urandom_range(0, 2400)) - 1200);
    end
    return shortint'($signed($urandom_range(0, 60)) - 30);
  endfunction

  task automatic make_piece(input int start);
    piece_record_t record;
    int ctx = next_context;
    next_context = (next_context + 1) % CONTEXTS;
    if (context_piece[ctx] == 0) begin
      context_ctl[ctx] = piece_t'(($bits(piece_t))'({$urandom(), $urandom()}));
      context_ctl[ctx].ctx = 3'(ctx);
      context_ssd[ctx] = 0;
    end
    record.start = start;
    record.ctl = context_ctl[ctx];
    record.ctl.piece = 2'(context_piece[ctx]);
    record.ctl.seq = next_seq;
    record.ctl.qp = 7'($urandom_range(0, 75));
    next_seq++;
    context_piece[ctx] = (context_piece[ctx] + 1) % 4;
    for (int q = 0; q < 64; q++) begin
      record.level[q] = shortint'($urandom());
      record.resid[q] = resid_value();
      record.pred[q] = shortint'($urandom_range(0, 1023));
      record.source[q] = shortint'($urandom_range(0, 1023));
    end
    ispr_reconstruct(record.pred, record.resid, record.recon);
    ispr_piece_boundary(int'(record.ctl.split), record.recon, record.boundary);
    context_ssd[ctx] += ispr_ssd(record.source, record.recon);
    record.ssd = context_ssd[ctx];

    // delay words as the residual stage leaves them, junk-free upper field bits
    for (int word = 0; word < 16; word++) begin
      logic [63:0] pred_word;
      logic [63:0] source_word;
      pred_word = '0;
      source_word = '0;
      for (int n = 0; n < 4; n++) begin
        pred_word[16 * n +: SAMPLE_BITS] = SAMPLE_BITS'(record.pred[4 * word + n]);
        source_word[16 * n +: SAMPLE_BITS] = SAMPLE_BITS'(record.source[4 * word + n]);
      end
      dly_pred_memory[{record.ctl.seq, 4'(word)}] = pred_word;
      dly_src_memory[{record.ctl.seq, 4'(word)}] = source_word;
    end

    // result beats
    for (int beat = 0; beat < 16; beat++) begin
      result_t result;
      result.cycle = start + lead + HALF_BEATS * beat + RESULT_OFFSET;
      result.data = '0;
      for (int n = 0; n < 4; n++) begin
        result.data[R_LEVEL_LO + 16 * n +: 16] = 16'(record.level[4 * beat + n]);
        result.data[R_SAMPLE_LO + 10 * n +: 10] = 10'(record.recon[4 * beat + n]);
      end
      result.data[R_SSD_LO +: SSD_BITS] = (beat == 15) ? SSD_BITS'(record.ssd) : '0;
      result.data[R_TAG_LO +: 8] = record.ctl.tag;
      result.data[R_CTX_LO +: 3] = record.ctl.ctx;
      result.data[R_PIECE_LO +: 2] = record.ctl.piece;
      result.data[R_BEAT_LO +: 4] = 4'(beat);
      result.data[R_LAST_PIECE] = (beat == 15);
      result.data[R_LAST_CAND] = (beat == 15) && (record.ctl.piece == 2'd3);
      result.data[R_SPLIT] = record.ctl.split;
      result.data[R_MODE_LO +: 7] = record.ctl.mode;
      result.data[R_BANK] = record.ctl.bank;
      results.push_back(result);
    end

    // boundary words
    for (int word = 0; word < 4; word++) begin
      writeback_t writeback;
      writeback.word = 8'(72 + 6 * ctx + word);
      writeback.data = '0;
      for (int n = 0; n < 4; n++) begin
        writeback.data[16 * n +: SAMPLE_BITS] = SAMPLE_BITS'(record.boundary[4 * word + n]);
      end
      writebacks.push_back(writeback);
    end
    dones.push_back(ctx);
    done_cycles.push_back(start + lead + PIECE_BEATS - 1);
    made.push_back(record);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($urandom(seed));
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      context_piece[ctx] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (stall && (out_valid || wb_valid || wb_done || dly_rd_en)) begin
        $display("ERROR output, write-back or SRAM read during stall at cycle %0d", logical_cycle);
        mismatches++;
      end

      // write-back port
      if (wb_valid && wb_ready) begin
        if (writebacks.size() == 0) begin
          $display("ERROR unexpected write-back at cycle %0d", logical_cycle);
          mismatches++;
        end else begin
          writeback_t want;
          want = writebacks.pop_front();
          if (wb_word != want.word || wb_data != want.data) begin
            if (mismatches < 10) begin
              $display("ERROR write-back word %0d data %h, want word %0d data %h", wb_word, wb_data, want.word, want.data);
            end
            mismatches++;
          end
          words_checked++;
        end
      end

      if (!stall) begin
        if (wb_done) begin
          if (dones.size() == 0) begin
            $display("ERROR unexpected wb_done at cycle %0d", logical_cycle);
            mismatches++;
          end else begin
            int ctx;
            int last_beat;
            ctx = dones.pop_front();
            last_beat = done_cycles.pop_front();
            if (int'(wb_ctx) != ctx) begin
              $display("ERROR wb_ctx %0d, want %0d", wb_ctx, ctx);
              mismatches++;
            end
            if (writebacks.size() > 4 * dones.size()) begin
              $display("ERROR wb_done before its fourth word");
              mismatches++;
            end
            writeback_min = (logical_cycle - last_beat < writeback_min) ? logical_cycle - last_beat : writeback_min;
            writeback_max = (logical_cycle - last_beat > writeback_max) ? logical_cycle - last_beat : writeback_max;
            dones_checked++;
          end
        end

        if (out_valid) begin
          if (results.size() == 0) begin
            $display("ERROR unexpected result beat at cycle %0d", logical_cycle);
            mismatches++;
          end else begin
            result_t want;
            want = results.pop_front();
            if (out_data != want.data || logical_cycle != want.cycle) begin
              if (mismatches < 10) begin
                $display("ERROR result beat at cycle %0d (want %0d)\n  got  %h\n  want %h", logical_cycle, want.cycle,
                         out_data, want.data);
              end
              mismatches++;
            end
            results_checked++;
          end
        end
        logical_cycle++;
      end

      // next cycle's stimulus, held while stalled
      stall_next = ($urandom_range(0, 99) < stall_percent);
      stall <= stall_next;

      // The reference store refuses a write-back only during a stall, so outside one
      // the bench allows one wait in every piece time.
      if (!stall && logical_cycle % PIECE_BEATS == 0) begin
        waits_left = 1;
      end
      if ($urandom_range(0, 99) < ready_percent) begin
        wb_ready <= 1'b1;
      end else if (stall_next) begin
        wb_ready <= 1'b0;
      end else if (waits_left > 0) begin
        wb_ready <= 1'b0;
        waits_left--;
      end else begin
        wb_ready <= 1'b1;
      end
      if (!stall) begin
        if (!sending_done && logical_cycle == next_start) begin
          make_piece(next_start);
          next_start += PIECE_BEATS + (($urandom_range(0, 2) == 0) ? $urandom_range(1, 2 * PIECE_BEATS) : 0);
          sending_done = (made.size() >= PIECES);
        end

        lvl_valid <= 1'b0;
        if (level_piece < made.size() && logical_cycle >= made[level_piece].start) begin
          int beat;
          logic [LANES-1:0][COEF_BITS-1:0] data;
          beat = logical_cycle - made[level_piece].start;
          for (int lane = 0; lane < LANES; lane++) begin
            data[lane] = 16'(made[level_piece].level[beat * LANES + lane]);
          end
          lvl_valid <= 1'b1;
          lvl_ctl <= made[level_piece].ctl;
          lvl_beat <= BEAT_BITS'(beat);
          lvl_data <= data;
          if (beat == PIECE_BEATS - 1) begin
            level_piece++;
          end
        end

        irs_valid <= 1'b0;
        if (resid_piece < made.size() && logical_cycle >= made[resid_piece].start + lead) begin
          int beat;
          logic [LANES-1:0][COEF_BITS-1:0] data;
          beat = logical_cycle - made[resid_piece].start - lead;
          for (int lane = 0; lane < LANES; lane++) begin
            data[lane] = 16'(made[resid_piece].resid[beat * LANES + lane]);
          end
          irs_valid <= 1'b1;
          irs_ctl <= made[resid_piece].ctl;
          irs_beat <= BEAT_BITS'(beat);
          irs_data <= data;
          if (beat == PIECE_BEATS - 1) begin
            resid_piece++;
          end
        end
      end
    end
  end

  initial begin
    wait (sending_done && resid_piece == PIECES);
    repeat (200) @(posedge clk);
    if (results.size() != 0 || writebacks.size() != 0 || dones.size() != 0) begin
      $display("ERROR missing %0d result beats, %0d write-back words, %0d wb_done pulses", results.size(),
               writebacks.size(), dones.size());
      mismatches++;
    end
    $display("recon LANES=%0d: %0d pieces, %0d result beats, %0d write-back words, %0d wb_done, %0d mismatches",
             LANES, PIECES, results_checked, words_checked, dones_checked, mismatches);
    $display("recon LANES=%0d: lead %0d, level delay %0d stages, last irs beat to wb_done %0d to %0d cycles",
             LANES, lead, dut.LEVEL_STAGES, writeback_min, writeback_max);
    if (mismatches == 0 && results_checked == 16 * PIECES) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
