// Intra predictor of ISP pieces: planar, DC, angular and PDPC, in raster beats
//
// The reference bundle from ispr_ref holds until the next fetch, so we decode
// the mode on ref_valid and substitute the piece's reference from the held
// bundle over the next two cycles. Then the main reference array of the
// angular process (with its projected part for negative angles) and the side
// array used by PDPC are built and kept for the whole piece, while the beats
// run through index, window and lane stages at one beat a cycle.
// Horizontal-class modes work in transposed coordinates (u along the main
// reference, v across it), so the lanes of one raster beat always share a
// window of LANES + 3 samples: for vertical-class modes the lanes are
// consecutive u, for horizontal-class modes consecutive v, whose integer
// offsets differ by at most one per lane because no angle exceeds 32 (the
// CU is square, so no wide-angle mode occurs).
module ispr_pred
  import ispr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stall,
  input  logic                              scan_en,

  input  logic                              ref_valid,
  input  piece_t                            ref_ctl,
  input  logic [4:0]                        ref_avail,
  input  logic [64:0][SAMPLE_BITS-1:0]      ref_line,
  input  logic [15:0][SAMPLE_BITS-1:0]      ref_boundary,

  output logic                              pred_valid,
  output piece_t                            pred_ctl,
  output logic [BEAT_BITS-1:0]              pred_beat,
  output logic [LANES-1:0][SAMPLE_BITS-1:0] pred_sample
);

  localparam int LATENCY = 9;
  localparam int WINDOW = LANES + 3;
  localparam int OFFSET_BITS = $clog2(LANES);

  // main reference index k (-16..22) is stored at k + MAIN_BASE
  localparam int MAIN_BASE = 16;
  localparam int MAIN_SIZE = 39;

  // intraPredAngle by |mode - 50| or |18 - mode|, ITU-T H.266 clause 8.4.5.2.13
  function automatic int angle_of(input int index);
    case (index)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 3;
      4: return 4;
      5: return 6;
      6: return 8;
      7: return 10;
      8: return 12;
      9: return 14;
      10: return 16;
      11: return 18;
      12: return 20;
      13: return 23;
      14: return 26;
      15: return 29;
      default: return 32;
    endcase
  endfunction

  // invAngle = Round(512 * 32 / intraPredAngle)
  function automatic int inverse_angle(input int index);
    return (16384 + angle_of(index) / 2) / angle_of(index);
  endfunction

  function automatic int floor_log2(input int value);
    int result;
    result = 0;
    while ((value >> (result + 1)) > 0) begin
      result++;
    end
    return result;
  endfunction

  // Floor(Log2(3 * invAngle - 2)) - 8, the part of nScale set by the angle
  function automatic int scale_cut(input int index);
    return floor_log2(3 * inverse_angle(index) - 2) - 8;
  endfunction

  // The tables below are flat vectors built at elaboration (entry k, a of a
  // projection at bits 5 * (17k + a), entry a of the others at width times
  // a), because Icarus takes no array parameters.

  // Min((k * invAngle + 256) >> 9, side), the side position of main array entry -k
  function automatic logic [17*17*5-1:0] build_project(input int side);
    logic [17*17*5-1:0] table_out;
    table_out = '0;
    for (int k = 1; k <= 16; k++) begin
      for (int a = 1; a <= 16; a++) begin
        int position;
        position = (k * inverse_angle(a) + 256) >> 9;
        table_out[5 * (17 * k + a) +: 5] = 5'(position > side ? side : position);
      end
    end
    return table_out;
  endfunction

  // invAngle where PDPC can apply (at most 2731), else clamped
  function automatic logic [17*12-1:0] build_inverse();
    logic [17*12-1:0] table_out;
    table_out = '0;
    for (int a = 1; a <= 16; a++) begin
      table_out[12 * a +: 12] = 12'(inverse_angle(a) > 4095 ? 4095 : inverse_angle(a));
    end
    return table_out;
  endfunction

  function automatic logic [17*4-1:0] build_scale_cut();
    logic [17*4-1:0] table_out;
    table_out = '0;
    for (int a = 1; a <= 16; a++) begin
      table_out[4 * a +: 4] = 4'(scale_cut(a));
    end
    return table_out;
  endfunction

  localparam logic [17*17*5-1:0] PROJECT_LONG = build_project(16);
  localparam logic [17*17*5-1:0] PROJECT_SHORT = build_project(4);
  localparam logic [17*12-1:0]   INVERSE = build_inverse();
  localparam logic [17*4-1:0]    SCALE_CUT = build_scale_cut();

  // unit clock
  logic gated_clk;

  ispr_clock_gate u_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // mode decode
  // Planar and DC use the vertical frame, so their left column is the side
  // array and their top row sits in the main array.
  logic                     mode_planar;
  logic                     mode_dc;
  logic                     mode_angular;
  logic                     mode_vertical;
  logic signed [5:0]        mode_delta;
  logic [4:0]               mode_index;
  logic signed [6:0]        mode_angle;
  logic                     mode_side16;
  logic signed [4:0]        mode_scale;
  logic                     mode_pdpc;
  logic                     mode_pdpc_angular;
  logic [1:0]               mode_nscale;

  assign mode_planar = ref_ctl.mode == 7'd0;
  assign mode_dc = ref_ctl.mode == 7'd1;
  assign mode_angular = ~mode_planar & ~mode_dc;
  assign mode_vertical = ref_ctl.mode >= 7'd34 | ~mode_angular;
  assign mode_delta = ~mode_angular ? 6'sd0
                    : mode_vertical ? 6'(ref_ctl.mode - 7'd50) : 6'(7'd18 - ref_ctl.mode);
  assign mode_index = 5'(mode_delta < 0 ? -mode_delta : mode_delta);
  assign mode_angle = mode_delta < 0 ? -7'(angle_of(int'(mode_index))) : 7'(angle_of(int'(mode_index)));
  assign mode_side16 = mode_vertical == ref_ctl.split;
  assign mode_scale = (mode_side16 ? 5'sd4 : 5'sd2) - 5'($signed(SCALE_CUT[4 * mode_index +: 4]));
  assign mode_pdpc = mode_index == 5'd0 | (mode_delta > 0 & mode_scale >= 0);
  assign mode_pdpc_angular = mode_index != 5'd0 & mode_delta > 0 & mode_scale >= 0;
  assign mode_nscale = mode_index == 5'd0 ? 2'd1 : mode_scale > 2 ? 2'd2 : 2'(mode_scale);

  // piece registers, loaded on ref_valid
  logic                         setup_one;
  logic                         setup_two;
  logic                         setup_three;
  piece_t                       piece_ctl;
  logic [4:0]                   piece_avail;
  logic                         piece_planar;
  logic                         piece_dc;
  logic                         piece_vertical;
  logic                         piece_split;
  logic                         piece_negative;
  logic [4:0]                   piece_index;
  logic signed [6:0]            piece_angle;
  logic                         piece_side16;
  logic                         piece_pdpc;
  logic                         piece_pdpc_angular;
  logic                         piece_corner_pdpc;
  logic [1:0]                   piece_nscale;
  logic [11:0]                  piece_inverse;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      setup_one <= 1'b0;
      setup_two <= 1'b0;
      setup_three <= 1'b0;
    end else begin
      setup_one <= ref_valid;
      setup_two <= setup_one;
      setup_three <= setup_two;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ref_valid) begin
      piece_ctl <= ref_ctl;
      piece_avail <= ref_avail;
      piece_planar <= mode_planar;
      piece_dc <= mode_dc;
      piece_vertical <= mode_vertical;
      piece_split <= ref_ctl.split;
      piece_negative <= mode_delta < 0;
      piece_index <= mode_index;
      piece_angle <= mode_angle;
      piece_side16 <= mode_side16;
      piece_pdpc <= mode_pdpc;
      piece_pdpc_angular <= mode_pdpc_angular;
      piece_corner_pdpc <= mode_angular & mode_index == 5'd0;
      piece_nscale <= mode_nscale;
      piece_inverse <= mode_pdpc_angular ? INVERSE[12 * mode_index +: 12] : '0;
    end
  end

  // substituted piece reference, valid in the cycle of setup_two
  logic [SAMPLE_BITS-1:0]       piece_corner;
  logic [31:0][SAMPLE_BITS-1:0] piece_top;
  logic [31:0][SAMPLE_BITS-1:0] piece_left;
  logic [1:0][SAMPLE_BITS+2:0]  piece_dc_half;
  logic                         piece_dc_present;
  logic [SAMPLE_BITS-1:0]       piece_dc_substitute;

  ispr_pred_subst u_subst (
    .clk          (gated_clk),
    .load         (setup_one),
    .line         (ref_line),
    .boundary     (ref_boundary),
    .avail        (piece_avail),
    .piece        (piece_ctl.piece),
    .split        (piece_split),
    .corner       (piece_corner),
    .top          (piece_top),
    .left         (piece_left),
    .dc_half      (piece_dc_half),
    .dc_present   (piece_dc_present),
    .dc_substitute(piece_dc_substitute)
  );

  // main array extension for negative angles
  logic [31:0][SAMPLE_BITS-1:0]         side_array;
  logic [MAIN_BASE:1][SAMPLE_BITS-1:0]  projected;

  assign side_array = piece_vertical ? piece_left : piece_top;

  // Entry -k can only come from a few side positions over all angles and
  // both side lengths, so each entry is an AND-OR over those positions.
  for (genvar k = 1; k <= MAIN_BASE; k++) begin : g_project
    logic [SAMPLE_BITS-1:0] value;

    always_comb begin
      value = '0;
      for (int j = 1; j <= 16; j++) begin
        logic hit;
        hit = 1'b0;
        for (int a = 1; a <= 16; a++) begin
          if (piece_index == 5'(a)) begin
            hit = piece_side16 ? PROJECT_LONG[5 * (17 * k + a) +: 5] == 5'(j)
                             : PROJECT_SHORT[5 * (17 * k + a) +: 5] == 5'(j);
          end
        end
        if (hit) begin
          value = value | side_array[j - 1];
        end
      end
    end

    assign projected[k] = value;
  end

  // arrays held for the whole piece, loaded two cycles after ref_valid
  // They change exactly when the next piece's first beat reaches the window
  // stage, which is why the beat pipeline starts one cycle after ref_valid.
  logic [MAIN_SIZE-1:0][SAMPLE_BITS-1:0] main_ref;
  logic [31:0][SAMPLE_BITS-1:0]          side_ref;
  logic [SAMPLE_BITS-1:0]                hold_corner;
  logic [1:0][SAMPLE_BITS+2:0]           dc_half;
  logic                                  dc_present;
  logic [SAMPLE_BITS-1:0]                dc_substitute;
  logic [SAMPLE_BITS-1:0]                hold_left_h;
  logic [SAMPLE_BITS-1:0]                hold_top_w;

  always_ff @(posedge gated_clk) begin
    if (setup_two) begin
      main_ref[MAIN_BASE] <= piece_corner;
      for (int k = 1; k <= MAIN_SIZE - 1 - MAIN_BASE; k++) begin
        main_ref[MAIN_BASE + k] <= piece_vertical ? piece_top[k - 1] : piece_left[k - 1];
      end
      for (int k = 1; k <= MAIN_BASE; k++) begin
        main_ref[MAIN_BASE - k] <= projected[k];
      end
      side_ref <= side_array;
      hold_corner <= piece_corner;
      dc_half <= piece_dc_half;
      dc_present <= piece_dc_present;
      dc_substitute <= piece_dc_substitute;
      hold_left_h <= piece_split ? piece_left[16] : piece_left[4];
      hold_top_w <= piece_split ? piece_top[4] : piece_top[16];
    end
  end

  // DC value, one cycle later than the arrays because the lanes take it
  // straight from here one stage after the window
  logic [SAMPLE_BITS+3:0] dc_sum;
  logic [SAMPLE_BITS-1:0] hold_dc;

  assign dc_sum = (SAMPLE_BITS + 4)'(dc_half[0]) + dc_half[1] + 8;

  always_ff @(posedge gated_clk) begin
    if (setup_three) begin
      hold_dc <= dc_present ? SAMPLE_BITS'(dc_sum >> 4) : dc_substitute;
    end
  end

  // beat counter, with the beat's first row and column
  logic                 count_valid;
  logic [BEAT_BITS-1:0] count_beat;
  logic [3:0]           row;
  logic [3:0]           column;
  logic [3:0]           last_column;

  assign last_column = piece_split ? 4'(4 - LANES) : 4'(16 - LANES);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_beat <= '0;
    end else if (ref_valid) begin
      count_valid <= 1'b1;
      count_beat <= '0;
    end else if (count_valid) begin
      count_valid <= count_beat != BEAT_BITS'(PIECE_BEATS - 1);
      count_beat <= count_beat + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ref_valid || column == last_column) begin
      column <= '0;
    end else begin
      column <= column + 4'(LANES);
    end
    if (ref_valid) begin
      row <= '0;
    end else if (column == last_column) begin
      row <= row + 1'b1;
    end
  end

  // index stage 1: positions, angle products, PDPC offsets and weights
  logic [LANES-1:0][3:0] lane_u;
  logic [LANES-1:0][3:0] lane_v;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_u[l] = piece_vertical ? column + 4'(l) : row;
      lane_v[l] = piece_vertical ? row : column + 4'(l);
    end
  end

  logic                                 one_valid;
  logic [BEAT_BITS-1:0]                 one_beat;
  logic                                 one_planar;
  logic                                 one_dc;
  logic                                 one_vertical;
  logic                                 one_negative;
  logic                                 one_split;
  logic                                 one_pdpc_angular;
  logic                                 one_corner_pdpc;
  logic [3:0]                           one_row;
  logic [3:0]                           one_column;
  logic [3:0]                           one_u;
  logic [LANES-1:0][3:0]                one_v;
  logic signed [10:0]                   one_position [LANES];
  logic [LANES-1:0][4:0]                one_offset;
  logic [LANES-1:0][2:0]                one_side_shift;
  logic [2:0]                           one_top_shift;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= count_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [4:0]  shift;
    logic [16:0] product;
    one_beat <= count_beat;
    one_planar <= piece_planar;
    one_dc <= piece_dc;
    one_vertical <= piece_vertical;
    one_negative <= piece_negative;
    one_split <= piece_split;
    one_pdpc_angular <= piece_pdpc_angular;
    one_corner_pdpc <= piece_corner_pdpc;
    one_row <= row;
    one_column <= column;
    one_u <= lane_u[0];
    one_v <= lane_v;
    for (int l = 0; l < LANES; l++) begin
      one_position[l] <= $signed({1'b0, 5'(lane_v[l]) + 5'd1}) * piece_angle;
      product = (17)'(5'(lane_u[l]) + 5'd1) * piece_inverse;
      one_offset[l] <= 5'((product + 17'd256) >> 9);
      shift = 5'({lane_u[l], 1'b0} >> piece_nscale);
      one_side_shift[l] <= !piece_pdpc || shift > 5'd6 ? 3'd6 : 3'(shift);
    end
    shift = 5'({row, 1'b0} >> piece_nscale);
    one_top_shift <= !(piece_planar || piece_dc) || shift > 5'd6 ? 3'd6 : 3'(shift);
  end

  // index stage 2: window start, lane offsets and side index
  logic signed [5:0]     integer_part [LANES];
  logic [LANES-1:0][4:0] fraction;
  logic signed [5:0]     base;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      integer_part[l] = 6'(one_position[l] >>> 5);
      fraction[l] = one_position[l][4:0];
    end
    base = (!one_vertical && one_negative) ? integer_part[LANES - 1] : integer_part[0];
  end

  logic                                 two_valid;
  logic [BEAT_BITS-1:0]                 two_beat;
  logic                                 two_planar;
  logic                                 two_dc;
  logic                                 two_split;
  logic                                 two_corner_pdpc;
  logic [3:0]                           two_row;
  logic [3:0]                           two_column;
  logic [5:0]                           two_start;
  logic [LANES-1:0][OFFSET_BITS-1:0]    two_lane_offset;
  logic [LANES-1:0][4:0]                two_fraction;
  logic [LANES-1:0][4:0]                two_side_index;
  logic [LANES-1:0][2:0]                two_side_shift;
  logic [2:0]                           two_top_shift;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      two_valid <= 1'b0;
    end else begin
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    two_beat <= one_beat;
    two_planar <= one_planar;
    two_dc <= one_dc;
    two_split <= one_split;
    two_corner_pdpc <= one_corner_pdpc;
    two_row <= one_row;
    two_column <= one_column;
    two_start <= 6'($signed({2'b00, one_u}) + base + MAIN_BASE);
    two_fraction <= fraction;
    two_side_shift <= one_side_shift;
    two_top_shift <= one_top_shift;
    for (int l = 0; l < LANES; l++) begin
      two_lane_offset[l] <= one_vertical ? OFFSET_BITS'(l) : OFFSET_BITS'(integer_part[l] - base);
      two_side_index[l] <= one_v[l] + (one_pdpc_angular ? one_offset[l] : 5'd0);
    end
  end

  // window stage
  // The window is the main array shifted down to the beat's first entry, and
  // entries shifted in past its end are never used by a lane.
  logic                                 three_valid;
  logic [BEAT_BITS-1:0]                 three_beat;
  logic                                 three_planar;
  logic                                 three_dc;
  logic                                 three_split;
  logic                                 three_corner_pdpc;
  logic [3:0]                           three_row;
  logic [3:0]                           three_column;
  logic [WINDOW-1:0][SAMPLE_BITS-1:0]   three_window;
  logic [LANES-1:0][SAMPLE_BITS-1:0]    three_side;
  logic [LANES-1:0][OFFSET_BITS-1:0]    three_lane_offset;
  logic [LANES-1:0][4:0]                three_fraction;
  logic [LANES-1:0][2:0]                three_side_shift;
  logic [2:0]                           three_top_shift;
  logic [SAMPLE_BITS-1:0]               three_corner;
  logic [SAMPLE_BITS-1:0]               three_left_h;
  logic [SAMPLE_BITS-1:0]               three_top_w;

  // Shift by whole samples, largest step first, so each later step only
  // keeps the entries the window can still reach.
  logic [MAIN_SIZE-1:0][SAMPLE_BITS-1:0] window_shift;
  logic [MAIN_SIZE-1:0][SAMPLE_BITS-1:0] window_step;

  always_comb begin
    window_shift = main_ref;
    for (int b = 5; b >= 0; b--) begin
      for (int i = 0; i < MAIN_SIZE; i++) begin
        if (!two_start[b]) begin
          window_step[i] = window_shift[i];
        end else if (i + (1 << b) < MAIN_SIZE) begin
          window_step[i] = window_shift[i + (1 << b)];
        end else begin
          window_step[i] = '0;
        end
      end
      window_shift = window_step;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      three_valid <= 1'b0;
    end else begin
      three_valid <= two_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    three_beat <= two_beat;
    three_planar <= two_planar;
    three_dc <= two_dc;
    three_split <= two_split;
    three_corner_pdpc <= two_corner_pdpc;
    three_row <= two_row;
    three_column <= two_column;
    three_window <= window_shift[WINDOW-1:0];
    for (int l = 0; l < LANES; l++) begin
      three_side[l] <= side_ref[two_side_index[l]];
    end
    three_lane_offset <= two_lane_offset;
    three_fraction <= two_fraction;
    three_side_shift <= two_side_shift;
    three_top_shift <= two_top_shift;
    three_corner <= hold_corner;
    three_left_h <= hold_left_h;
    three_top_w <= hold_top_w;
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ispr_pred_lane #(
      .WINDOW     (WINDOW),
      .OFFSET_BITS(OFFSET_BITS)
    ) u_lane (
      .clk        (gated_clk),
      .window     (three_window),
      .offset     (three_lane_offset[l]),
      .fraction   (three_fraction[l]),
      .side       (three_side[l]),
      .planar     (three_planar),
      .dc         (three_dc),
      .split      (three_split),
      .row        (three_row),
      .column     (three_column + 4'(l)),
      .corner     (three_corner),
      .dc_value   (hold_dc),
      .left_h     (three_left_h),
      .top_w      (three_top_w),
      .side_shift (three_side_shift[l]),
      .top_shift  (three_top_shift),
      .use_corner (three_corner_pdpc),
      .sample     (pred_sample[l])
    );
  end

  // lane delay of the beat control
  localparam int LANE_STAGES = 5;

  logic [LANE_STAGES-1:0]                valid_pipe;
  logic [LANE_STAGES-1:0][BEAT_BITS-1:0] beat_pipe;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LANE_STAGES-2:0], three_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    beat_pipe <= {beat_pipe[LANE_STAGES-2:0], three_beat};
  end

  // The piece control is taken when beat 0 leaves, because LATENCY is
  // shorter than a piece time and the next ref_valid has not come yet.
  always_ff @(posedge gated_clk) begin
    if (valid_pipe[LANE_STAGES-2] && beat_pipe[LANE_STAGES-2] == '0) begin
      pred_ctl <= piece_ctl;
    end
  end

  assign pred_valid = valid_pipe[LANE_STAGES-1];
  assign pred_beat = beat_pipe[LANE_STAGES-1];

  // checks
  always_ff @(posedge gated_clk) begin
    if (rst_n && ref_valid) begin
      assert (!count_valid || count_beat == BEAT_BITS'(PIECE_BEATS - 1))
        else $error("ispr_pred: ref_valid while the previous piece is still starting its beats");
    end
  end

endmodule
