// One lane of the predictor: tap selection, interpolation and PDPC
//
// Every prediction is a base value plus three coefficient-times-difference
// products, rounded and shifted right by 6. The fC phases sum to 64, so an
// angular sample is 64 times its nearer inner tap plus the other three
// coefficients times their distance from it, and only one of those
// coefficients exceeds 6. Planar is two linear interpolations written the
// same way, and DC is its value times 64. PDPC then adds up to two weighted
// differences to the clipped prediction, five stages after the taps.
module ispr_pred_lane
  import ispr_pkg::*;
#(
  parameter int WINDOW = LANES + 3,
  parameter int OFFSET_BITS = $clog2(LANES)
) (
  input  logic                               clk,

  input  logic [WINDOW-1:0][SAMPLE_BITS-1:0] window,
  input  logic [OFFSET_BITS-1:0]             offset,
  input  logic [4:0]                         fraction,
  input  logic [SAMPLE_BITS-1:0]             side,
  input  logic                               planar,
  input  logic                               dc,
  input  logic                               split,
  input  logic [3:0]                         row,
  input  logic [3:0]                         column,
  input  logic [SAMPLE_BITS-1:0]             corner,
  input  logic [SAMPLE_BITS-1:0]             dc_value,
  input  logic [SAMPLE_BITS-1:0]             left_h,
  input  logic [SAMPLE_BITS-1:0]             top_w,
  input  logic [2:0]                         side_shift,
  input  logic [2:0]                         top_shift,
  input  logic                               use_corner,

  output logic [SAMPLE_BITS-1:0]             sample
);

  localparam int MAX = (1 << SAMPLE_BITS) - 1;
  localparam int DIFF_BITS = SAMPLE_BITS + 1;

  // fC interpolation filter by iFact, ITU-T H.266 clause 8.4.5.2.13, taps 0 to 3
  function automatic logic signed [3:0][7:0] filter_c(input logic [4:0] phase);
    case (phase)
      5'd0: return {8'sd0, 8'sd0, 8'sd64, 8'sd0};
      5'd1: return {8'sd0, 8'sd2, 8'sd63, -8'sd1};
      5'd2: return {8'sd0, 8'sd4, 8'sd62, -8'sd2};
      5'd3: return {-8'sd1, 8'sd7, 8'sd60, -8'sd2};
      5'd4: return {-8'sd2, 8'sd10, 8'sd58, -8'sd2};
      5'd5: return {-8'sd2, 8'sd12, 8'sd57, -8'sd3};
      5'd6: return {-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      5'd7: return {-8'sd2, 8'sd15, 8'sd55, -8'sd4};
      5'd8: return {-8'sd2, 8'sd16, 8'sd54, -8'sd4};
      5'd9: return {-8'sd2, 8'sd18, 8'sd53, -8'sd5};
      5'd10: return {-8'sd2, 8'sd20, 8'sd52, -8'sd6};
      5'd11: return {-8'sd3, 8'sd24, 8'sd49, -8'sd6};
      5'd12: return {-8'sd4, 8'sd28, 8'sd46, -8'sd6};
      5'd13: return {-8'sd4, 8'sd29, 8'sd44, -8'sd5};
      5'd14: return {-8'sd4, 8'sd30, 8'sd42, -8'sd4};
      5'd15: return {-8'sd4, 8'sd33, 8'sd39, -8'sd4};
      5'd16: return {-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      5'd17: return {-8'sd4, 8'sd39, 8'sd33, -8'sd4};
      5'd18: return {-8'sd4, 8'sd42, 8'sd30, -8'sd4};
      5'd19: return {-8'sd5, 8'sd44, 8'sd29, -8'sd4};
      5'd20: return {-8'sd6, 8'sd46, 8'sd28, -8'sd4};
      5'd21: return {-8'sd6, 8'sd49, 8'sd24, -8'sd3};
      5'd22: return {-8'sd6, 8'sd52, 8'sd20, -8'sd2};
      5'd23: return {-8'sd5, 8'sd53, 8'sd18, -8'sd2};
      5'd24: return {-8'sd4, 8'sd54, 8'sd16, -8'sd2};
      5'd25: return {-8'sd4, 8'sd55, 8'sd15, -8'sd2};
      5'd26: return {-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      5'd27: return {-8'sd3, 8'sd57, 8'sd12, -8'sd2};
      5'd28: return {-8'sd2, 8'sd58, 8'sd10, -8'sd2};
      5'd29: return {-8'sd2, 8'sd60, 8'sd7, -8'sd1};
      5'd30: return {-8'sd2, 8'sd62, 8'sd4, 8'sd0};
      5'd31: return {-8'sd1, 8'sd63, 8'sd2, 8'sd0};
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [DIFF_BITS-1:0] difference(input logic [SAMPLE_BITS-1:0] a,
                                                             input logic [SAMPLE_BITS-1:0] b);
    return $signed({1'b0, a}) - $signed({1'b0, b});
  endfunction

  // taps and products
  // Phases above 16 lean to the second inner tap, so that tap is the base.
  logic [3:0][SAMPLE_BITS-1:0] tap;
  logic [3:0][7:0]             filter;
  logic                        lean;
  logic [SAMPLE_BITS-1:0]      near;
  logic [SAMPLE_BITS-1:0]      far;
  logic [15:0]                 base;
  logic [5:0]                  coef_far;
  logic [4:0]                  coef_outer;
  logic [2:0]                  coef_last;
  logic signed [DIFF_BITS-1:0] diff_far;
  logic signed [DIFF_BITS-1:0] diff_outer;
  logic signed [DIFF_BITS-1:0] diff_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap[i] = window[int'(offset) + i];
    end
    lean = fraction > 5'd16;
    near = lean ? tap[2] : tap[1];
    far = lean ? tap[1] : tap[2];

    filter = filter_c(fraction);
    base = {near, 6'd0};
    coef_far = 6'(lean ? filter[1] : filter[2]);
    coef_outer = 5'(-$signed(filter[0]));
    coef_last = 3'(-$signed(filter[3]));
    diff_far = difference(far, near);
    diff_outer = difference(near, tap[0]);
    diff_last = difference(near, tap[3]);

    // planar: 32 (L[H] + T[W]) + c0 (T[x] - L[H]) + c2 (L[y] - T[W])
    if (planar) begin
      base = {(SAMPLE_BITS + 1)'(left_h) + top_w, 5'd0};
      coef_far = split ? 6'((15 - row) * 2) : 6'((3 - row) * 8);
      coef_outer = split ? 5'((3 - column) * 8) : 5'((15 - column) * 2);
      coef_last = '0;
      diff_far = difference(tap[1], left_h);
      diff_outer = difference(side, top_w);
    end

    if (dc) begin
      base = {dc_value, 6'd0};
      coef_far = '0;
      coef_outer = '0;
      coef_last = '0;
    end
  end

  // stage 1: operands
  logic [15:0]                 base_q;
  logic [5:0]                  coef_far_q;
  logic [4:0]                  coef_outer_q;
  logic [2:0]                  coef_last_q;
  logic signed [DIFF_BITS-1:0] diff_far_q;
  logic signed [DIFF_BITS-1:0] diff_outer_q;
  logic signed [DIFF_BITS-1:0] diff_last_q;
  logic signed [DIFF_BITS-1:0] side_q;
  logic [SAMPLE_BITS-1:0]      top_q;
  logic [2:0]                  side_shift_q;
  logic [2:0]                  top_shift_q;
  logic                        use_corner_q;

  always_ff @(posedge clk) begin
    base_q <= base;
    coef_far_q <= coef_far;
    coef_outer_q <= coef_outer;
    coef_last_q <= coef_last;
    diff_far_q <= diff_far;
    diff_outer_q <= diff_outer;
    diff_last_q <= diff_last;
    side_q <= use_corner ? difference(side, corner) : $signed({1'b0, side});
    top_q <= tap[1];
    side_shift_q <= side_shift;
    top_shift_q <= top_shift;
    use_corner_q <= use_corner;
  end

  // stage 2: products
  logic [15:0]                   base_p;
  logic signed [DIFF_BITS+6:0]   product_far;
  logic signed [DIFF_BITS+5:0]   product_outer;
  logic signed [DIFF_BITS+3:0]   product_last;
  logic signed [DIFF_BITS-1:0]   side_p;
  logic [SAMPLE_BITS-1:0]        top_p;
  logic [2:0]                    side_shift_p;
  logic [2:0]                    top_shift_p;
  logic                          use_corner_p;

  always_ff @(posedge clk) begin
    base_p <= base_q;
    product_far <= $signed({1'b0, coef_far_q}) * diff_far_q;
    product_outer <= $signed({1'b0, coef_outer_q}) * diff_outer_q;
    product_last <= $signed({1'b0, coef_last_q}) * diff_last_q;
    side_p <= side_q;
    top_p <= top_q;
    side_shift_p <= side_shift_q;
    top_shift_p <= top_shift_q;
    use_corner_p <= use_corner_q;
  end

  // stage 3: filter sum, clipped
  logic signed [19:0]            sum;
  logic signed [13:0]            shifted;
  logic [SAMPLE_BITS-1:0]        pred;
  logic [SAMPLE_BITS-1:0]        pred_s;
  logic signed [DIFF_BITS-1:0]   side_s;
  logic [SAMPLE_BITS-1:0]        top_s;
  logic [2:0]                    side_shift_s;
  logic [2:0]                    top_shift_s;
  logic                          use_corner_s;

  assign sum = $signed({4'd0, base_p}) + product_far + product_outer + product_last + 20'sd32;
  assign shifted = 14'(sum >>> 6);
  assign pred = shifted < 0 ? '0 : shifted > 14'(MAX) ? SAMPLE_BITS'(MAX) : SAMPLE_BITS'(shifted);

  always_ff @(posedge clk) begin
    pred_s <= pred;
    side_s <= side_p;
    top_s <= top_p;
    side_shift_s <= side_shift_p;
    top_shift_s <= top_shift_p;
    use_corner_s <= use_corner_p;
  end

  // stage 4: PDPC weighted differences
  // A weight is 32 >> shift, so each product is the difference shifted left
  // by 5 - shift, and a shift of 6 or more is a zero weight.
  logic signed [DIFF_BITS-1:0]   side_diff;
  logic signed [DIFF_BITS-1:0]   top_diff;
  logic signed [DIFF_BITS+5:0]   side_term;
  logic signed [DIFF_BITS+5:0]   top_term;
  logic signed [DIFF_BITS+5:0]   side_term_c;
  logic signed [DIFF_BITS+5:0]   top_term_c;
  logic [SAMPLE_BITS-1:0]        pred_c;

  assign side_diff = use_corner_s ? side_s : side_s - $signed({1'b0, pred_s});
  assign top_diff = difference(top_s, pred_s);
  assign side_term = side_shift_s > 3'd5 ? '0 : (DIFF_BITS + 6)'(side_diff) <<< (3'd5 - side_shift_s);
  assign top_term = top_shift_s > 3'd5 ? '0 : (DIFF_BITS + 6)'(top_diff) <<< (3'd5 - top_shift_s);

  always_ff @(posedge clk) begin
    side_term_c <= side_term;
    top_term_c <= top_term;
    pred_c <= pred_s;
  end

  // stage 5: corrected sample, pred + ((terms + 32) >> 6) in one sum
  logic signed [DIFF_BITS+7:0]   corrected;
  logic signed [SAMPLE_BITS+1:0] scaled;

  assign corrected = $signed({2'b00, pred_c, 6'd0}) + side_term_c + top_term_c + 32;
  assign scaled = (SAMPLE_BITS + 2)'(corrected >>> 6);

  always_ff @(posedge clk) begin
    sample <= scaled < 0 ? '0 : scaled > (SAMPLE_BITS + 2)'(MAX) ? SAMPLE_BITS'(MAX) : SAMPLE_BITS'(scaled);
  end

endmodule
