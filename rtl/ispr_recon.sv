// Reconstruction adds the inverse residual to the delayed prediction, clips it to
// 10 bits and sends result beats with the levels and the candidate SSD. The
// prediction and source words are read from the delay SRAMs as the inverse residual
// arrives, while the levels, which leave the quantizer LEVEL_LEAD cycles earlier,
// wait in a delay line. The last row or column of each piece is written back as the
// context's boundary word by word, as soon as each word is complete.
module ispr_recon
  import ispr_pkg::*;
#(
  // cycles from a level beat on lvl_* to the inverse residual beat of the same index,
  // by default the dequantizer's 4 plus the inverse transform's latency
  parameter int LEVEL_LEAD = 4 + 16 / LANES + PIECE_BEATS + 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            stall,
  input  logic                            scan_en,
  input  logic                            irs_valid,
  input  piece_t                          irs_ctl,
  input  logic [BEAT_BITS-1:0]            irs_beat,
  input  logic [LANES-1:0][COEF_BITS-1:0] irs_data,
  input  logic                            lvl_valid,
  input  piece_t                          lvl_ctl,
  input  logic [BEAT_BITS-1:0]            lvl_beat,
  input  logic [LANES-1:0][COEF_BITS-1:0] lvl_data,
  output logic                            dly_rd_en,
  output logic [6:0]                      dly_rd_addr,
  input  logic [63:0]                     dly_pred_q,
  input  logic [63:0]                     dly_src_q,
  output logic                            out_valid,
  output logic [RES_BITS-1:0]             out_data,
  output logic                            wb_valid,
  output logic [7:0]                      wb_word,
  output logic [63:0]                     wb_data,
  input  logic                            wb_ready,
  output logic                            wb_done,
  output logic [2:0]                      wb_ctx
);

  // irs beat 0 to result beat 0; at two lanes a result beat waits for its second half
  localparam int LATENCY = (LANES == 4) ? 5 : 6;

  localparam int STAGES = 5;
  localparam int WORD_SHIFT = (LANES == 4) ? 0 : 1;
  localparam int HALF_BEATS = 4 / LANES;

  logic gated_clk;

  ispr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // delay SRAM read, once per word
  assign dly_rd_en = irs_valid & ~stall & ((LANES == 4) | ~irs_beat[0]);
  assign dly_rd_addr = {irs_ctl.seq, 4'(irs_beat >> WORD_SHIFT)};

  // beat control
  logic   [STAGES:1]                valid_pipe;
  piece_t [STAGES:1]                ctl_pipe;
  logic   [STAGES:1][BEAT_BITS-1:0] beat_pipe;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], irs_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    ctl_pipe <= {ctl_pipe[STAGES-1:1], irs_ctl};
    beat_pipe <= {beat_pipe[STAGES-1:1], irs_beat};
  end

  // stage 1: reconstruction from the delay words
  logic [LANES-1:0][SAMPLE_BITS-1:0] rec_2;
  logic [LANES-1:0][SAMPLE_BITS-1:0] rec_5;
  logic [LANES-1:0][19:0]            square_4;
  logic                              upper_half_1;

  assign upper_half_1 = (LANES == 2) & beat_pipe[1][0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIELD_LOW = 16 * lane;
    localparam int FIELD_HIGH = 16 * (lane + 2);

    logic signed [COEF_BITS-1:0]   resid;
    logic signed [RESID_BITS-1:0]  resid_1;
    logic        [SAMPLE_BITS-1:0] pred;
    logic        [SAMPLE_BITS-1:0] source_1;
    logic signed [11:0]            sum;
    logic        [SAMPLE_BITS-1:0] rec_lane_2;
    logic        [SAMPLE_BITS-1:0] source_2;
    logic        [SAMPLE_BITS-1:0] difference_3;
    logic        [SAMPLE_BITS-1:0] rec_3;
    logic        [SAMPLE_BITS-1:0] rec_4;
    logic        [SAMPLE_BITS-1:0] rec;
    logic        [19:0]            square;
    logic        [19:0]            square_lane_4;
    logic        [SAMPLE_BITS-1:0] rec_lane_5;

    // Clamping the inverse residual to 11 bits leaves every reconstructed sample as it
    // is and shortens the add behind the delay SRAM read.
    assign resid = irs_data[lane];

    always_ff @(posedge gated_clk) begin
      if (resid > 16'sd1023) begin
        resid_1 <= 11'sd1023;
      end else if (resid < -16'sd1024) begin
        resid_1 <= -11'sd1024;
      end else begin
        resid_1 <= resid[RESID_BITS-1:0];
      end
    end

    if (LANES == 4) begin : g_full
      assign pred = dly_pred_q[FIELD_LOW +: SAMPLE_BITS];
      assign source_1 = dly_src_q[FIELD_LOW +: SAMPLE_BITS];
    end else begin : g_half
      assign pred = upper_half_1 ? dly_pred_q[FIELD_HIGH +: SAMPLE_BITS] : dly_pred_q[FIELD_LOW +: SAMPLE_BITS];
      assign source_1 = upper_half_1 ? dly_src_q[FIELD_HIGH +: SAMPLE_BITS] : dly_src_q[FIELD_LOW +: SAMPLE_BITS];
    end

    assign sum = 12'(resid_1) + 12'(signed'({1'b0, pred}));

    always_comb begin
      if (sum < 0) begin
        rec = '0;
      end else if (sum > 12'sd1023) begin
        rec = '1;
      end else begin
        rec = sum[SAMPLE_BITS-1:0];
      end
    end

    // stage 2: registered sample and source
    always_ff @(posedge gated_clk) begin
      rec_lane_2 <= rec;
      source_2 <= source_1;
    end

    assign rec_2[lane] = rec_lane_2;

    // stage 3: absolute error
    always_ff @(posedge gated_clk) begin
      difference_3 <= (source_2 >= rec_lane_2) ? source_2 - rec_lane_2 : rec_lane_2 - source_2;
      rec_3 <= rec_lane_2;
    end

    // stage 4: squared error
    assign square = difference_3 * difference_3;

    always_ff @(posedge gated_clk) begin
      square_lane_4 <= square;
      rec_4 <= rec_3;
    end

    assign square_4[lane] = square_lane_4;

    // stage 5: result sample
    always_ff @(posedge gated_clk) begin
      rec_lane_5 <= rec_4;
    end

    assign rec_5[lane] = rec_lane_5;
  end

  // running SSD, one accumulator per context
  // Piece 0 starts from zero, so the accumulators need no reset.
  logic [SSD_BITS-1:0] ssd_context [CONTEXTS];
  logic [SSD_BITS-1:0] base_4;
  logic [SSD_BITS-1:0] run_5;
  logic [SSD_BITS-1:0] run_next;
  logic [21:0]         beat_sum;
  logic                first_4;
  logic                last_4;

  always_ff @(posedge gated_clk) begin
    base_4 <= (ctl_pipe[3].piece == 2'd0) ? '0 : ssd_context[ctl_pipe[3].ctx];
  end

  always_comb begin
    beat_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_sum = beat_sum + 22'(square_4[lane]);
    end
  end

  assign first_4 = (beat_pipe[4] == '0);
  assign last_4 = (beat_pipe[4] == BEAT_BITS'(PIECE_BEATS - 1));
  assign run_next = (first_4 ? base_4 : run_5) + SSD_BITS'(beat_sum);

  always_ff @(posedge gated_clk) begin
    run_5 <= run_next;
  end

  always_ff @(posedge gated_clk) begin
    if (valid_pipe[4] && last_4) begin
      ssd_context[ctl_pipe[4].ctx] <= run_next;
    end
  end

  // level delay line
  // Levels and inverse residuals both run at fixed latency and freeze together, so a
  // shift register tapped at the lead replaces a FIFO and its wide read multiplexer.
  // The tap holds the level beat of the result beat in stage 5, and at two lanes the
  // stage behind it holds the first half.
  localparam int LEVEL_TAP = LEVEL_LEAD + STAGES;
  localparam int LEVEL_STAGES = LEVEL_TAP + HALF_BEATS - 1;

  logic [LEVEL_STAGES:1]                            level_valid;
  logic [LEVEL_STAGES:1][LANES-1:0][COEF_BITS-1:0]  level_delay;
  logic [63:0]                                      level_5;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      level_valid <= '0;
    end else begin
      level_valid <= {level_valid[LEVEL_STAGES-1:1], lvl_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    level_delay <= {level_delay[LEVEL_STAGES-1:1], lvl_data};
  end

  if (LANES == 4) begin : g_level_full
    assign level_5 = level_delay[LEVEL_TAP];
  end else begin : g_level_half
    assign level_5 = {level_delay[LEVEL_TAP], level_delay[LEVEL_TAP + 1]};
  end

  // Every sample beat meets exactly one level beat.
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (valid_pipe[STAGES] == level_valid[LEVEL_TAP])
        else $error("level beat and sample beat out of step");
    end
  end

  // result beat
  logic [3:0][SAMPLE_BITS-1:0] out_samples;
  logic [3:0]                  out_beat;
  logic                        out_last_piece;
  piece_t                      ctl_5;

  if (LANES == 4) begin : g_out_full
    assign out_samples = rec_5;
  end else begin : g_out_half
    logic [1:0][SAMPLE_BITS-1:0] rec_low;

    always_ff @(posedge gated_clk) begin
      if (beat_pipe[4][0]) begin
        rec_low <= rec_5;
      end
    end

    assign out_samples = {rec_5, rec_low};
  end

  assign ctl_5 = ctl_pipe[5];
  assign out_beat = 4'(beat_pipe[5] >> WORD_SHIFT);
  assign out_last_piece = (out_beat == 4'd15);
  assign out_valid = valid_pipe[5] & ~stall & ((LANES == 4) | beat_pipe[5][0]);

  always_comb begin
    out_data = '0;
    out_data[R_LEVEL_LO +: 64] = level_5;
    out_data[R_SAMPLE_LO +: 4 * SAMPLE_BITS] = out_samples;
    out_data[R_SSD_LO +: SSD_BITS] = out_last_piece ? run_5 : '0;
    out_data[R_TAG_LO +: 8] = ctl_5.tag;
    out_data[R_CTX_LO +: 3] = ctl_5.ctx;
    out_data[R_PIECE_LO +: 2] = ctl_5.piece;
    out_data[R_BEAT_LO +: 4] = out_beat;
    out_data[R_LAST_PIECE] = out_last_piece;
    out_data[R_LAST_CAND] = out_last_piece & (ctl_5.piece == 2'd3);
    out_data[R_SPLIT] = ctl_5.split;
    out_data[R_MODE_LO +: 7] = ctl_5.mode;
    out_data[R_BANK] = ctl_5.bank;
  end

  // boundary capture
  // The boundary is raster positions 48 to 63 of a horizontal piece and 4s + 3 of a
  // vertical one.
  logic [SAMPLE_BITS-1:0] boundary [16];
  logic [2:0] words_ready;
  logic [1:0] words_sent;
  logic [2:0] boundary_ctx;
  logic [7:0] boundary_word;
  logic       handshake;
  logic       finish;
  logic       done;
  logic [2:0] done_ctx;

  for (genvar sample = 0; sample < 16; sample++) begin : g_boundary
    localparam int ROW_POSITION = 48 + sample;
    localparam int COLUMN_POSITION = 4 * sample + 3;
    localparam logic [1:0] WORD = 2'(sample / 4);

    logic capture;

    assign capture = valid_pipe[2] & (ctl_pipe[2].split ? (beat_pipe[2] == BEAT_BITS'(COLUMN_POSITION / LANES))
                                                        : (beat_pipe[2] == BEAT_BITS'(ROW_POSITION / LANES)));

    always_ff @(posedge gated_clk) begin
      if (capture) begin
        boundary[sample] <= ctl_pipe[2].split ? rec_2[COLUMN_POSITION % LANES] : rec_2[ROW_POSITION % LANES];
      end
    end

    // A sample of the last piece must be written back before the next piece replaces it.
    always_ff @(posedge gated_clk) begin
      if (rst_n) begin
        assert (!(capture && words_ready == 3'd4 && (WORD > words_sent || (WORD == words_sent && !handshake))))
          else $error("boundary sample %0d replaced before its write-back", sample);
      end
    end
  end

  // A word of four boundary samples is complete at the beat that holds its last
  // sample, which is always in the last lane of that beat.
  logic [5:0] last_position_2;
  logic       word_complete;

  assign last_position_2 = 6'(beat_pipe[2] * LANES + LANES - 1);
  assign word_complete = valid_pipe[2] & (last_position_2[1:0] == 2'd3)
                       & (ctl_pipe[2].split ? (last_position_2[3:2] == 2'd3) : (last_position_2[5:4] == 2'd3));

  // boundary write-back
  assign wb_valid = (words_ready > {1'b0, words_sent}) & ~stall;
  assign handshake = wb_valid & wb_ready;
  assign finish = handshake & (words_sent == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      words_ready <= '0;
      words_sent <= '0;
      done <= 1'b0;
    end else begin
      words_ready <= words_ready + {2'd0, word_complete} - (finish ? 3'd4 : 3'd0);
      words_sent <= words_sent + {1'b0, handshake};
      done <= finish;
    end
  end

  // The word address is kept in a register because the reference store decodes its
  // bank (word mod 3) from it in the same cycle.
  always_ff @(posedge gated_clk) begin
    if (word_complete && (words_ready == 3'd0 || finish)) begin
      boundary_word <= 8'(REF_BOUNDARY_BASE + REF_BOUNDARY_WORDS * ctl_pipe[2].ctx);
    end else if (handshake) begin
      boundary_word <= boundary_word + 1'b1;
    end
    if (word_complete) begin
      boundary_ctx <= ctl_pipe[2].ctx;
    end
    if (finish) begin
      done_ctx <= boundary_ctx;
    end
  end

  assign wb_word = boundary_word;

  always_comb begin
    wb_data = '0;
    for (int field = 0; field < 4; field++) begin
      wb_data[16 * field +: SAMPLE_BITS] = boundary[4 * words_sent + field];
    end
  end

  assign wb_done = done & ~stall;
  assign wb_ctx = done_ctx;

  // The next piece may complete a word only once the last write-back has finished,
  // because the completed word takes over the context of the request.
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(word_complete && words_ready == 3'd4 && !finish))
        else $error("boundary word completed before the last write-back finished");
    end
  end

endmodule
