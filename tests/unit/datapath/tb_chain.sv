// Loop from residual to reconstruction with the real transforms, checked against the C model
module tb_chain;
  import ispr_pkg::*;

  import "DPI-C" function void ispr_piece_source(input shortint cu_source[256], input int split,
                                                 input int piece, output shortint source[64]);
  import "DPI-C" function void ispr_residual(input shortint source[64], input shortint pred[64],
                                             output shortint resid[64]);
  import "DPI-C" function void ispr_forward(input int split, input shortint resid[64],
                                            output shortint coef[64], output shortint mid[64]);
  import "DPI-C" function void ispr_quant(input int qp, input shortint coef[64], output shortint level[64]);
  import "DPI-C" function void ispr_dequant(input int qp, input shortint level[64], output shortint coef[64]);
  import "DPI-C" function void ispr_inverse(input int split, input shortint coef[64],
                                            output shortint resid[64], output shortint mid[64]);
  import "DPI-C" function void ispr_reconstruct(input shortint pred[64], input shortint resid[64],
                                                output shortint recon[64]);
  import "DPI-C" function void ispr_piece_boundary(input int split, input shortint recon[64],
                                                   output shortint boundary[16]);
  import "DPI-C" function int ispr_ssd(input shortint source[64], input shortint recon[64]);

  localparam int PIECES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // loop units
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
  logic                              dly_rd_en;
  logic [6:0]                        dly_rd_addr;
  logic [63:0]                       dly_pred_q;
  logic [63:0]                       dly_src_q;
  logic                              src_done;
  logic                              src_bank;

  logic                             rsd_valid;
  piece_t                           rsd_ctl;
  logic [BEAT_BITS-1:0]             rsd_beat;
  logic [LANES-1:0][RESID_BITS-1:0] rsd_data;
  logic                             fwd_valid;
  piece_t                           fwd_ctl;
  logic [BEAT_BITS-1:0]             fwd_beat;
  logic [LANES-1:0][COEF_BITS-1:0]  fwd_data;
  logic                             lvl_valid;
  piece_t                           lvl_ctl;
  logic [BEAT_BITS-1:0]             lvl_beat;
  logic [LANES-1:0][COEF_BITS-1:0]  lvl_data;
  logic                             dqc_valid;
  piece_t                           dqc_ctl;
  logic [BEAT_BITS-1:0]             dqc_beat;
  logic [LANES-1:0][COEF_BITS-1:0]  dqc_data;
  logic                             irs_valid;
  piece_t                           irs_ctl;
  logic [BEAT_BITS-1:0]             irs_beat;
  logic [LANES-1:0][COEF_BITS-1:0]  irs_data;
  logic                             out_valid;
  logic [RES_BITS-1:0]              out_data;
  logic                             wb_valid;
  logic [7:0]                       wb_word;
  logic [63:0]                      wb_data;
  logic                             wb_ready;
  logic                             wb_done;
  logic [2:0]                       wb_ctx;

  ispr_resid u_resid (.*);

  ispr_fdst u_fdst (
    .clk, .rst_n, .stall, .scan_en,
    .in_valid (rsd_valid),
    .in_ctl   (rsd_ctl),
    .in_beat  (rsd_beat),
    .in_data  (rsd_data),
    .out_valid(fwd_valid),
    .out_ctl  (fwd_ctl),
    .out_beat (fwd_beat),
    .out_data (fwd_data)
  );

  ispr_quant u_quant (
    .clk, .rst_n, .stall, .scan_en,
    .in_valid (fwd_valid),
    .in_ctl   (fwd_ctl),
    .in_beat  (fwd_beat),
    .in_data  (fwd_data),
    .out_valid(lvl_valid),
    .out_ctl  (lvl_ctl),
    .out_beat (lvl_beat),
    .out_data (lvl_data)
  );

  ispr_dequant u_dequant (
    .clk, .rst_n, .stall, .scan_en,
    .in_valid (lvl_valid),
    .in_ctl   (lvl_ctl),
    .in_beat  (lvl_beat),
    .in_data  (lvl_data),
    .out_valid(dqc_valid),
    .out_ctl  (dqc_ctl),
    .out_beat (dqc_beat),
    .out_data (dqc_data)
  );

  ispr_idst u_idst (
    .clk, .rst_n, .stall, .scan_en,
    .in_valid (dqc_valid),
    .in_ctl   (dqc_ctl),
    .in_beat  (dqc_beat),
    .in_data  (dqc_data),
    .out_valid(irs_valid),
    .out_ctl  (irs_ctl),
    .out_beat (irs_beat),
    .out_data (irs_data)
  );

  ispr_recon u_recon (.*);

  // the reference store accepts a write-back whenever the loop runs
  assign wb_ready = ~stall;

  // source and delay SRAMs
  shortint     cu_source [4][256];
  logic [63:0] source_memory [2][128];
  logic [63:0] dly_pred_memory [128];
  logic [63:0] dly_src_memory [128];

  always @(posedge clk) begin
    if (src_rd_en) begin
      src_rd_data <= source_memory[src_rd_bank][src_rd_addr];
    end
    if (dly_wr_en) begin
      dly_pred_memory[dly_wr_addr] <= (dly_pred_memory[dly_wr_addr] & ~dly_wr_mask) | (dly_pred_data & dly_wr_mask);
      dly_src_memory[dly_wr_addr] <= (dly_src_memory[dly_wr_addr] & ~dly_wr_mask) | (dly_src_data & dly_wr_mask);
    end
    if (dly_rd_en) begin
      dly_pred_q <= dly_pred_memory[dly_rd_addr];
      dly_src_q <= dly_src_memory[dly_rd_addr];
    end
  end

  // expected results
  typedef struct {
    logic [RES_BITS-1:0] data;
  } result_t;

  typedef struct {
    int      start;
    piece_t  ctl;
    shortint pred[64];
  } piece_record_t;

  result_t       results[$];
  logic [71:0]   writebacks[$];
  int            dones[$];
  piece_record_t sending;

  int     context_piece[CONTEXTS];
  piece_t context_ctl[CONTEXTS];
  int     context_cu[CONTEXTS];
  int     context_ssd[CONTEXTS];
  int     next_context = 0;
  logic [2:0] next_seq = '0;

  int logical_cycle = 0;
  int mismatches = 0;
  int pieces_made = 0;
  int results_checked = 0;
  int words_checked = 0;
  int dones_checked = 0;
  int beat_index = 0;
  int gap = 0;
  int stall_percent = 15;
  int first_start = -1;
  int first_result = -1;
  int first_done = -1;
  bit have_piece = 0;
  bit sending_done = 0;

  task automatic make_piece(output piece_record_t record);
    shortint source[64];
    shortint resid[64];
    shortint coef[64];
    shortint level[64];
    shortint dequant[64];
    shortint inverse[64];
    shortint recon[64];
    shortint boundary[16];
    shortint mid[64];
    int ctx = next_context;
    next_context = (next_context + 1) % CONTEXTS;
    if (context_piece[ctx] == 0) begin
      context_ctl[ctx] = piece_t'(($bits(piece_t))'({$urandom(), $urandom()}));
      context_ctl[ctx].ctx = 3'(ctx);
      context_ctl[ctx].qp = 7'($urandom_range(0, 75));
      context_cu[ctx] = $urandom_range(0, 3);
      context_ctl[ctx].bank = 1'(context_cu[ctx] / 2);
      context_ctl[ctx].slot = 1'(context_cu[ctx] % 2);
      context_ssd[ctx] = 0;
    end
    record.ctl = context_ctl[ctx];
    record.ctl.piece = 2'(context_piece[ctx]);
    record.ctl.seq = next_seq;
    next_seq++;
    context_piece[ctx] = (context_piece[ctx] + 1) % 4;

    // Predictions near the source keep the levels in a realistic range, and some are far off.
    ispr_piece_source(cu_source[context_cu[ctx]], int'(record.ctl.split), int'(record.ctl.piece), source);
    for (int q = 0; q < 64; q++) begin
      int value;
      value = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 1023) : int'(source[q]) + $signed($urandom_range(0, 40)) - 20;
      record.pred[q] = shortint'((value < 0) ? 0 : (value > 1023) ? 1023 : value);
    end

    ispr_residual(source, record.pred, resid);
    ispr_forward(int'(record.ctl.split), resid, coef, mid);
    ispr_quant(int'(record.ctl.qp), coef, level);
    ispr_dequant(int'(record.ctl.qp), level, dequant);
    ispr_inverse(int'(record.ctl.split), dequant, inverse, mid);
    ispr_reconstruct(record.pred, inverse, recon);
    ispr_piece_boundary(int'(record.ctl.split), recon, boundary);
    context_ssd[ctx] += ispr_ssd(source, recon);

    for (int beat = 0; beat < 16; beat++) begin
      result_t result;
      result.data = '0;
      for (int n = 0; n < 4; n++) begin
        result.data[R_LEVEL_LO + 16 * n +: 16] = 16'(level[4 * beat + n]);
        result.data[R_SAMPLE_LO + 10 * n +: 10] = 10'(recon[4 * beat + n]);
      end
      result.data[R_SSD_LO +: SSD_BITS] = (beat == 15) ? SSD_BITS'(context_ssd[ctx]) : '0;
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
    for (int word = 0; word < 4; word++) begin
      logic [63:0] data;
      data = '0;
      for (int n = 0; n < 4; n++) begin
        data[16 * n +: SAMPLE_BITS] = SAMPLE_BITS'(boundary[4 * word + n]);
      end
      writebacks.push_back({8'(72 + 6 * ctx + word), data});
    end
    dones.push_back(ctx);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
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
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      context_piece[ctx] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (wb_valid && wb_ready) begin
        if (writebacks.size() == 0) begin
          $display("ERROR unexpected write-back");
          mismatches++;
        end else begin
          logic [71:0] want;
          want = writebacks.pop_front();
          if ({wb_word, wb_data} != want) begin
            if (mismatches < 10) begin
              $display("ERROR write-back %h, want %h", {wb_word, wb_data}, want);
            end
            mismatches++;
          end
          words_checked++;
        end
      end

      if (!stall) begin
        if (wb_done) begin
          int ctx;
          ctx = (dones.size() != 0) ? dones.pop_front() : -1;
          if (int'(wb_ctx) != ctx) begin
            $display("ERROR wb_ctx %0d, want %0d", wb_ctx, ctx);
            mismatches++;
          end
          if (first_done < 0) begin
            first_done = logical_cycle;
          end
          dones_checked++;
        end
        if (out_valid) begin
          if (results.size() == 0) begin
            $display("ERROR unexpected result beat");
            mismatches++;
          end else begin
            result_t want;
            want = results.pop_front();
            if (out_data != want.data) begin
              if (mismatches < 10) begin
                $display("ERROR result beat %0d\n  got  %h\n  want %h", results_checked, out_data, want.data);
              end
              mismatches++;
            end
            if (first_result < 0) begin
              first_result = logical_cycle;
            end
            results_checked++;
          end
        end
        logical_cycle++;
      end

      // next cycle's stimulus, held while stalled
      stall <= ($urandom_range(0, 99) < stall_percent);
      if (!stall) begin
        if (!have_piece && !sending_done && gap == 0) begin
          make_piece(sending);
          have_piece = 1;
          beat_index = 0;
          pieces_made++;
          if (first_start < 0) begin
            first_start = logical_cycle;
          end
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
            have_piece = 0;
            gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 2 * PIECE_BEATS) : 0;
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
    repeat (1000) @(posedge clk);
    if (results.size() != 0 || writebacks.size() != 0 || dones.size() != 0) begin
      $display("ERROR missing %0d result beats, %0d write-back words, %0d wb_done", results.size(),
               writebacks.size(), dones.size());
      mismatches++;
    end
    $display("chain LANES=%0d: %0d pieces, %0d result beats, %0d write-back words, %0d wb_done, %0d mismatches",
             LANES, pieces_made, results_checked, words_checked, dones_checked, mismatches);
    $display("chain LANES=%0d: prediction beat 0 to result beat 0 %0d cycles, to wb_done %0d cycles",
             LANES, first_result - first_start, first_done - first_start);
    if (mismatches == 0 && results_checked == 16 * PIECES && dones_checked == PIECES) begin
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
