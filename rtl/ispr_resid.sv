// The residual stage subtracts the prediction from the source and fills both delay
// SRAMs for reconstruction. Each prediction beat reads the source word that holds its
// samples, and its residual leaves two cycles later. In the cycle after the read the
// prediction and the source word are written to the delay SRAMs at {seq, piece word}.
module ispr_resid
  import ispr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stall,
  input  logic                              scan_en,
  input  logic                              pred_valid,
  input  piece_t                            pred_ctl,
  input  logic [BEAT_BITS-1:0]              pred_beat,
  input  logic [LANES-1:0][SAMPLE_BITS-1:0] pred_sample,
  output logic                              src_rd_en,
  output logic                              src_rd_bank,
  output logic [6:0]                        src_rd_addr,
  input  logic [63:0]                       src_rd_data,
  output logic                              dly_wr_en,
  output logic [6:0]                        dly_wr_addr,
  output logic [63:0]                       dly_wr_mask,
  output logic [63:0]                       dly_pred_data,
  output logic [63:0]                       dly_src_data,
  output logic                              rsd_valid,
  output piece_t                            rsd_ctl,
  output logic [BEAT_BITS-1:0]              rsd_beat,
  output logic [LANES-1:0][RESID_BITS-1:0]  rsd_data,
  output logic                              src_done,
  output logic                              src_bank
);

  localparam int LATENCY = 2;

  // A beat covers raster positions LANES * beat onwards, so its word of four is beat * LANES / 4.
  localparam int WORD_SHIFT = (LANES == 4) ? 0 : 1;

  localparam logic [63:0] SAMPLE_MASK = {4{16'h03ff}};

  logic gated_clk;

  ispr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // source read
  // Piece k of a horizontal split covers CU rows 4k to 4k + 3, so word group g is
  // source word 16k + g. A vertical piece is column group k of every row, word 4g + k.
  logic [3:0] group_in;
  logic [5:0] source_word;

  assign group_in = 4'(pred_beat >> WORD_SHIFT);
  assign source_word = pred_ctl.split ? {group_in, pred_ctl.piece} : {pred_ctl.piece, group_in};

  assign src_rd_en = pred_valid & ~stall & ((LANES == 4) | ~pred_beat[0]);
  assign src_rd_bank = pred_ctl.bank;
  assign src_rd_addr = {pred_ctl.slot, source_word};

  // stage 1: prediction held while the source word arrives
  logic                              valid_1;
  piece_t                            ctl_1;
  logic [BEAT_BITS-1:0]              beat_1;
  logic [LANES-1:0][SAMPLE_BITS-1:0] pred_1;
  logic                              last_1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= pred_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    ctl_1 <= pred_ctl;
    beat_1 <= pred_beat;
    pred_1 <= pred_sample;
  end

  assign last_1 = (beat_1 == BEAT_BITS'(PIECE_BEATS - 1));

  // delay SRAM write
  // The source word goes in as read. At two lanes each half beat writes its own
  // half of the word under the mask.
  logic [63:0] pred_word;
  logic        upper_half;

  assign upper_half = (LANES == 2) & beat_1[0];

  always_comb begin
    pred_word = '0;
    for (int field = 0; field < 4; field++) begin
      pred_word[16 * field +: SAMPLE_BITS] = pred_1[field % LANES];
    end
  end

  assign dly_wr_en = valid_1 & ~stall;
  assign dly_wr_addr = {ctl_1.seq, 4'(beat_1 >> WORD_SHIFT)};
  assign dly_wr_mask = (LANES == 4) ? '1 : (upper_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});
  assign dly_pred_data = pred_word;
  assign dly_src_data = src_rd_data & SAMPLE_MASK;

  // A candidate is finished with its bank once the source word of its last beat is out.
  assign src_done = valid_1 & ~stall & last_1 & (ctl_1.piece == 2'd3);
  assign src_bank = ctl_1.bank;

  // stage 2: residual
  logic                             valid_2;
  piece_t                           ctl_2;
  logic [BEAT_BITS-1:0]             beat_2;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    ctl_2 <= ctl_1;
    beat_2 <= beat_1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIELD_LOW = 16 * lane;
    localparam int FIELD_HIGH = 16 * (lane + 2);

    logic [SAMPLE_BITS-1:0] source;
    logic [RESID_BITS-1:0]  resid_2;

    if (LANES == 4) begin : g_full
      assign source = src_rd_data[FIELD_LOW +: SAMPLE_BITS];
    end else begin : g_half
      assign source = upper_half ? src_rd_data[FIELD_HIGH +: SAMPLE_BITS] : src_rd_data[FIELD_LOW +: SAMPLE_BITS];
    end

    always_ff @(posedge gated_clk) begin
      resid_2 <= {1'b0, source} - {1'b0, pred_1[lane]};
    end

    assign rsd_data[lane] = resid_2;
  end

  assign rsd_valid = valid_2;
  assign rsd_ctl = ctl_2;
  assign rsd_beat = beat_2;

endmodule
