// DST-VII pass engine, 16 or 4 points, LANES outputs a cycle
//
// The engine holds one input vector and produces outputs o = LANES * step + lane
// of its 16-point or 4-point DST-VII, one step a cycle. Every 16-point basis row
// whose index 2k + 1 shares no factor with 33 is a signed permutation of the
// first row, so each lane is a fixed dot product with the constants
// 8, 17, ..., 88, 88 whose 16 operands are picked (and negated) per step. The
// other rows and the 4-point matrix reuse the same constants on folded sums of
// the inputs or on sums of constants (29 = 62 - 33, for example).
module ispr_dst_pass
  import ispr_pkg::*;
#(
  parameter int IN_BITS = 16,
  parameter bit INVERSE = 1'b0,
  parameter int SHIFT_LONG = 5,
  parameter int SHIFT_SHORT = 3,
  parameter bit CLIP = 1'b0,
  parameter int TAG_BITS = 1,
  localparam int STEPS = 16 / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           load,
  input  logic                           first,
  input  logic                           long_mode,
  input  logic [15:0][IN_BITS-1:0]       vector,
  input  logic [TAG_BITS-1:0]            tag,

  output logic                           out_valid,
  output logic                           out_long,
  output logic [STEP_BITS-1:0]           out_step,
  output logic [TAG_BITS-1:0]            out_tag,
  output logic [LANES-1:0][COEF_BITS-1:0] out_data
);

  localparam int SHORT_STEPS = 4 / LANES;
  localparam int OPTIONS = STEPS + SHORT_STEPS;
  localparam int SUM_BITS = IN_BITS + 10;
  localparam int CUT_ROWS = 6;

  // sources of a slot operand
  localparam int SOURCE_NONE = -1;
  localparam int SOURCE_FOLD = 16;
  localparam int SOURCE_ELEVEN = 21;
  localparam int SOURCE_SHORT = 22;

  function automatic int pick4(int n, int v0, int v1, int v2, int v3);
    case (n)
      0: return v0;
      1: return v1;
      2: return v2;
      3: return v3;
      default: return 0;
    endcase
  endfunction

  function automatic int pick16(int n, int v0, int v1, int v2, int v3, int v4, int v5, int v6, int v7,
                                int v8, int v9, int v10, int v11, int v12, int v13, int v14, int v15);
    if (n < 4)
      return pick4(n, v0, v1, v2, v3);
    if (n < 8)
      return pick4(n - 4, v4, v5, v6, v7);
    if (n < 12)
      return pick4(n - 8, v8, v9, v10, v11);
    return pick4(n - 12, v12, v13, v14, v15);
  endfunction

  // VVC DST-VII, row = basis function k, column = sample n
  function automatic int dst16(int k, int n);
    case (k)
      0:  return pick16(n,  8,  17,  25,  33,  40,  48,  55,  62,  68,  73,  77,  81,  85,  87,  88,  88);
      1:  return pick16(n, 25,  48,  68,  81,  88,  88,  81,  68,  48,  25,   0, -25, -48, -68, -81, -88);
      2:  return pick16(n, 40,  73,  88,  85,  62,  25, -17, -55, -81, -88, -77, -48,  -8,  33,  68,  87);
      3:  return pick16(n, 55,  87,  81,  40, -17, -68, -88, -73, -25,  33,  77,  88,  62,   8, -48, -85);
      4:  return pick16(n, 68,  88,  48, -25, -81, -81, -25,  48,  88,  68,   0, -68, -88, -48,  25,  81);
      5:  return pick16(n, 77,  77,   0, -77, -77,   0,  77,  77,   0, -77, -77,   0,  77,  77,   0, -77);
      6:  return pick16(n, 85,  55, -48, -87,  -8,  81,  62, -40, -88, -17,  77,  68, -33, -88, -25,  73);
      7:  return pick16(n, 88,  25, -81, -48,  68,  68, -48, -81,  25,  88,   0, -88, -25,  81,  48, -68);
      8:  return pick16(n, 88,  -8, -88,  17,  87, -25, -85,  33,  81, -40, -77,  48,  73, -55, -68,  62);
      9:  return pick16(n, 87, -40, -68,  73,  33, -88,   8,  85, -48, -62,  77,  25, -88,  17,  81, -55);
      10: return pick16(n, 81, -68, -25,  88, -48, -48,  88, -25, -68,  81,   0, -81,  68,  25, -88,  48);
      11: return pick16(n, 73, -85,  25,  55, -88,  48,  33, -87,  68,   8, -77,  81, -17, -62,  88, -40);
      12: return pick16(n, 62, -88,  68,  -8, -55,  88, -73,  17,  48, -87,  77, -25, -40,  85, -81,  33);
      13: return pick16(n, 48, -81,  88, -68,  25,  25, -68,  88, -81,  48,   0, -48,  81, -88,  68, -25);
      14: return pick16(n, 33, -62,  81, -88,  85, -68,  40,  -8, -25,  55, -77,  88, -87,  73, -48,  17);
      15: return pick16(n, 17, -33,  48, -62,  73, -81,  87, -88,  88, -85,  77, -68,  55, -40,  25,  -8);
      default: return 0;
    endcase
  endfunction

  function automatic int dst4(int k, int n);
    case (k)
      0: return pick4(n, 29,  55,  74,  84);
      1: return pick4(n, 74,  74,   0, -74);
      2: return pick4(n, 84, -29, -74,  55);
      3: return pick4(n, 55, -84,  74, -29);
      default: return 0;
    endcase
  endfunction

  // signed digits of the slot constants dst16(0, s)
  function automatic int digit(int slot, int d);
    case (slot)
      0:  return pick4(d,  8,   0,  0,  0);
      1:  return pick4(d, 16,   1,  0,  0);
      2:  return pick4(d, 16,   8,  1,  0);
      3:  return pick4(d, 32,   1,  0,  0);
      4:  return pick4(d, 32,   8,  0,  0);
      5:  return pick4(d, 32,  16,  0,  0);
      6:  return pick4(d, 64,  -8, -1,  0);
      7:  return pick4(d, 64,  -2,  0,  0);
      8:  return pick4(d, 64,   4,  0,  0);
      9:  return pick4(d, 64,   8,  1,  0);
      10: return pick4(d, 64,  16, -4,  1);
      11: return pick4(d, 64,  16,  1,  0);
      12: return pick4(d, 64,  16,  4,  1);
      13: return pick4(d, 64,  16,  8, -1);
      default: return pick4(d, 64, 16, 8, 0);
    endcase
  endfunction

  // The tables are flattened into plain vectors because Icarus takes no array
  // parameters, and lookups in them keep elaboration fast.
  function automatic logic [2047:0] matrix16();
    logic [2047:0] table16;
    for (int k = 0; k < 16; k++)
      for (int n = 0; n < 16; n++)
        table16[8*(16*k + n) +: 8] = 8'(dst16(k, n));
    return table16;
  endfunction

  function automatic logic [127:0] matrix4();
    logic [127:0] table4;
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 4; n++)
        table4[8*(4*k + n) +: 8] = 8'(dst4(k, n));
    return table4;
  endfunction

  function automatic logic [511:0] digit_table();
    logic [511:0] digits;
    for (int slot = 0; slot < 16; slot++)
      for (int d = 0; d < 4; d++)
        digits[8*(4*slot + d) +: 8] = 8'(digit(slot, d));
    return digits;
  endfunction

  localparam logic [2047:0] MATRIX16 = matrix16();
  localparam logic [127:0] MATRIX4 = matrix4();
  localparam logic [511:0] DIGITS = digit_table();

  function automatic int m16(int k, int n);
    return int'($signed(MATRIX16[8*(16*k + n) +: 8]));
  endfunction

  function automatic int m4(int k, int n);
    return int'($signed(MATRIX4[8*(4*k + n) +: 8]));
  endfunction

  function automatic int digit_of(int slot, int d);
    return int'($signed(DIGITS[8*(4*slot + d) +: 8]));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    return value < 0 ? -1 : (value > 0 ? 1 : 0);
  endfunction

  function automatic int entry(bit long_sel, int o, int n);
    if (long_sel)
      return INVERSE ? m16(n, o) : m16(o, n);
    if (o < 4 && n < 4)
      return INVERSE ? m4(n, o) : m4(o, n);
    return 0;
  endfunction

  // 0 for a permuted row, 1 for a row on the folded sums, 2 for the 77 row
  function automatic int row_kind(int o);
    int zeros;
    int elevens;
    zeros = 0;
    elevens = 0;
    for (int n = 0; n < 16; n++) begin
      if (entry(1'b1, o, n) == 0)
        zeros++;
      if (magnitude(entry(1'b1, o, n)) == 77)
        elevens++;
    end
    if (zeros == 0)
      return 0;
    return elevens > 1 ? 2 : 1;
  endfunction

  function automatic logic [31:0] kind_table();
    logic [31:0] kinds;
    for (int o = 0; o < 16; o++)
      kinds[2*o +: 2] = 2'(row_kind(o));
    return kinds;
  endfunction

  localparam logic [31:0] ROW_KINDS = kind_table();

  function automatic int first_row(int kind);
    for (int o = 0; o < 16; o++)
      if (int'(ROW_KINDS[2*o +: 2]) == kind)
        return o;
    return 0;
  endfunction

  localparam int FOLD_ROW = first_row(1);
  localparam int ELEVEN_ROW = first_row(2);

  // The rows with 3 in 2k + 1 only use 25, 48, 68, 81 and 88 (slots 2, 5, 8,
  // 11, 14), each on a signed sum of three inputs, the same five sums for all.
  function automatic logic [159:0] fold_table();
    logic [159:0] signs;
    int value;
    for (int sum = 0; sum < 5; sum++) begin
      for (int n = 0; n < 16; n++) begin
        value = entry(1'b1, FOLD_ROW, n);
        signs[2*(16*sum + n) +: 2] = 2'(magnitude(value) == m16(0, 3 * sum + 2) ? sign_of(value) : 0);
      end
    end
    return signs;
  endfunction

  localparam logic [159:0] FOLD_SIGNS = fold_table();

  function automatic int fold_sign(int sum, int n);
    return int'($signed(FOLD_SIGNS[2*(16*sum + n) +: 2]));
  endfunction

  function automatic int eleven_sign(int n);
    return sign_of(entry(1'b1, ELEVEN_ROW, n));
  endfunction

  // the 4-point row with a zero is 74 times a signed sum of three inputs
  function automatic int short_special_row();
    for (int o = 0; o < 4; o++)
      for (int n = 0; n < 4; n++)
        if (entry(1'b0, o, n) == 0)
          return o;
    return 0;
  endfunction

  localparam int SHORT_ROW = short_special_row();

  function automatic int short_sign(int n);
    return sign_of(entry(1'b0, SHORT_ROW, n));
  endfunction

  // 4-point constants from slot constants: 55, 29 = 62 - 33,
  // 74 = 68 - 81 + 87, 84 = 73 - 77 + 88
  function automatic int combo_sign(int value, int slot);
    case (value)
      55: return slot == 6 ? 1 : 0;
      29: return slot == 7 ? 1 : (slot == 3 ? -1 : 0);
      74: return (slot == 8 || slot == 13) ? 1 : (slot == 11 ? -1 : 0);
      84: return (slot == 9 || slot == 14) ? 1 : (slot == 10 ? -1 : 0);
      default: return 0;
    endcase
  endfunction

  // Source of slot `slot` of lane `lane` at option `option` (a long step, then
  // the short steps), coded as 2 * source + negate, or -1 for none.
  function automatic int slot_code(int lane, int slot, int option);
    bit long_sel;
    int o;
    int seen;
    bit same;
    int n_first;
    long_sel = option < STEPS;
    o = LANES * (long_sel ? option : option - STEPS) + lane;
    if (!long_sel) begin
      if (SHORT_ROW == o)
        return combo_sign(74, slot) == 0 ? SOURCE_NONE : 2 * SOURCE_SHORT + (combo_sign(74, slot) < 0 ? 1 : 0);
      for (int n = 0; n < 4; n++)
        if (combo_sign(magnitude(entry(1'b0, o, n)), slot) != 0)
          return 2 * n + (combo_sign(magnitude(entry(1'b0, o, n)), slot) * sign_of(entry(1'b0, o, n)) < 0 ? 1 : 0);
      return SOURCE_NONE;
    end
    if (int'(ROW_KINDS[2*o +: 2]) == 0) begin
      seen = 0;
      for (int s = 0; s < slot; s++)
        if (m16(0, s) == m16(0, slot))
          seen++;
      for (int n = 0; n < 16; n++) begin
        if (magnitude(entry(1'b1, o, n)) == m16(0, slot)) begin
          if (seen == 0)
            return 2 * n + (entry(1'b1, o, n) < 0 ? 1 : 0);
          seen--;
        end
      end
      return SOURCE_NONE;
    end
    if (int'(ROW_KINDS[2*o +: 2]) == 2)
      return slot == 10 ? 2 * SOURCE_ELEVEN : SOURCE_NONE;
    if (slot == 15)
      return SOURCE_NONE;
    for (int sum = 0; sum < 5; sum++) begin
      same = 1'b1;
      n_first = -1;
      for (int n = 0; n < 16; n++) begin
        if ((magnitude(entry(1'b1, o, n)) == m16(0, slot)) != (fold_sign(sum, n) != 0))
          same = 1'b0;
        if (n_first < 0 && fold_sign(sum, n) != 0)
          n_first = n;
      end
      if (same && n_first >= 0)
        return 2 * (SOURCE_FOLD + sum) + (sign_of(entry(1'b1, o, n_first)) * fold_sign(sum, n_first) < 0 ? 1 : 0);
    end
    return SOURCE_NONE;
  endfunction

  localparam int CODE_COUNT = LANES * 16 * OPTIONS;

  function automatic logic [8*CODE_COUNT-1:0] code_table();
    logic [8*CODE_COUNT-1:0] codes;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 16; slot++)
        for (int option = 0; option < OPTIONS; option++)
          codes[8*((lane*16 + slot)*OPTIONS + option) +: 8] = 8'(slot_code(lane, slot, option) + 1);
    return codes;
  endfunction

  localparam logic [8*CODE_COUNT-1:0] CODES = code_table();

  function automatic int code_of(int lane, int slot, int option);
    return int'(CODES[8*((lane*16 + slot)*OPTIONS + option) +: 8]) - 1;
  endfunction

  function automatic int source_extra(int source);
    if (source == SOURCE_ELEVEN)
      return 4;
    if (source >= SOURCE_FOLD)
      return 2;
    return 0;
  endfunction

  function automatic int slot_width(int lane, int slot);
    int extra;
    int code;
    extra = 0;
    for (int option = 0; option < OPTIONS; option++) begin
      code = code_of(lane, slot, option);
      if (code >= 0 && source_extra(code / 2) > extra)
        extra = source_extra(code / 2);
    end
    return IN_BITS + extra;
  endfunction

  function automatic int shift_of(int value);
    int rest;
    int shift;
    rest = magnitude(value);
    shift = 0;
    while (rest > 1) begin
      rest = rest / 2;
      shift++;
    end
    return shift;
  endfunction

  function automatic int row_base(int slot);
    int base;
    base = 0;
    for (int s = 0; s < slot; s++)
      for (int d = 0; d < 4; d++)
        if (digit_of(s, d) != 0)
          base++;
    return base;
  endfunction

  localparam int ROW_COUNT = row_base(16);

  // Constants completing the sum at each option: the rounding offset, C for
  // every negated slot (C * ~w = -C * w - C), 2^p for every negative digit,
  // and minus the bias of every row whose sign bit is stored inverted.
  function automatic logic [OPTIONS*SUM_BITS-1:0] completion(int lane);
    logic [OPTIONS*SUM_BITS-1:0] constants;
    longint fixed;
    longint total;
    int code;
    int width;
    fixed = 0;
    for (int slot = 0; slot < 16; slot++) begin
      width = slot_width(lane, slot);
      for (int d = 0; d < 4; d++) begin
        if (digit_of(slot, d) < 0)
          fixed += longint'(1) << shift_of(digit_of(slot, d));
        if (digit_of(slot, d) != 0)
          fixed -= longint'(1) << (width - 1 + shift_of(digit_of(slot, d)));
      end
    end
    for (int option = 0; option < OPTIONS; option++) begin
      total = fixed + (longint'(1) << ((option < STEPS ? SHIFT_LONG : SHIFT_SHORT) - 1));
      for (int slot = 0; slot < 16; slot++) begin
        code = code_of(lane, slot, option);
        if (code >= 0 && code % 2 == 1)
          total += longint'(m16(0, slot));
      end
      constants[SUM_BITS*option +: SUM_BITS] = SUM_BITS'(total);
    end
    return constants;
  endfunction

  // Sums taken while a vector loads: the five folds, the 4-point sum, and the
  // 77 row in four parts of at most three terms (finished a cycle later).
  localparam int LOAD_SUMS = 10;
  localparam int LOAD_BITS = IN_BITS + 2;

  function automatic int load_sign(int sum, int n);
    int seen;
    if (sum < 5)
      return fold_sign(sum, n);
    if (sum == 5)
      return n < 4 ? short_sign(n) : 0;
    seen = 0;
    for (int m = 0; m < n; m++)
      if (eleven_sign(m) != 0)
        seen++;
    return seen / 3 == sum - 6 ? eleven_sign(n) : 0;
  endfunction

  function automatic logic [2*16*LOAD_SUMS-1:0] load_table();
    logic [2*16*LOAD_SUMS-1:0] signs;
    for (int sum = 0; sum < LOAD_SUMS; sum++)
      for (int n = 0; n < 16; n++)
        signs[2*(16*sum + n) +: 2] = 2'(load_sign(sum, n));
    return signs;
  endfunction

  localparam logic [2*16*LOAD_SUMS-1:0] LOAD_SIGNS = load_table();

  function automatic int load_sign_of(int sum, int n);
    return int'($signed(LOAD_SIGNS[2*(16*sum + n) +: 2]));
  endfunction

  function automatic int load_terms(int sum, int below);
    int count;
    count = 0;
    for (int n = 0; n < below; n++)
      if (load_sign_of(sum, n) != 0)
        count++;
    return count;
  endfunction

  function automatic int load_negatives(int sum);
    int count;
    count = 0;
    for (int n = 0; n < 16; n++)
      if (load_sign_of(sum, n) < 0)
        count++;
    return count;
  endfunction

  // held vector and step
  logic signed [IN_BITS-1:0]   held [16];
  logic signed [LOAD_BITS-1:0] load_sum [LOAD_SUMS];
  logic signed [IN_BITS+3:0]   eleven_sum;
  logic                        busy;
  logic                        long_r;
  logic [STEP_BITS-1:0]        step;
  logic [OPTIONS-1:0]          phase;
  logic [TAG_BITS-1:0]         tag_r;
  logic [4:0]                  vectors_left;
  logic                        step_last;

  assign step_last = phase[STEPS-1] | phase[OPTIONS-1];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int n = 0; n < 16; n++)
        held[n] <= signed'(vector[n]);
      tag_r <= tag;
    end
  end

  for (genvar sum = 0; sum < LOAD_SUMS; sum++) begin : g_load
    localparam int TERMS = load_terms(sum, 16);
    logic [TERMS:0][LOAD_BITS-1:0] rows;
    logic [1:0][LOAD_BITS-1:0]     pair;
    logic [LOAD_BITS-1:0]          total;

    for (genvar n = 0; n < 16; n++) begin : g_term
      localparam int SIGN = load_sign_of(sum, n);
      if (SIGN > 0) begin : g_add
        assign rows[load_terms(sum, n)] = LOAD_BITS'(signed'(vector[n]));
      end else if (SIGN < 0) begin : g_subtract
        assign rows[load_terms(sum, n)] = ~LOAD_BITS'(signed'(vector[n]));
      end
    end

    // ~x = -x - 1, so each subtracted term owes one
    assign rows[TERMS] = LOAD_BITS'(load_negatives(sum));

    ispr_dst_csa #(
      .ROWS  (TERMS + 1),
      .TARGET(2),
      .WIDTH (LOAD_BITS)
    ) u_csa (
      .rows   (rows),
      .reduced(pair)
    );

    ispr_dst_adder #(
      .WIDTH(LOAD_BITS)
    ) u_adder (
      .a  (pair[0]),
      .b  (pair[1]),
      .sum(total)
    );

    always_ff @(posedge clk) begin
      if (load)
        load_sum[sum] <= signed'(total);
    end
  end

  // The 77 row is never the first step of a vector (k = 5 forward, n = 10
  // inverse), so its sum is finished from the four parts a cycle after the load.
  logic [3:0][IN_BITS+3:0] eleven_parts;
  logic [1:0][IN_BITS+3:0] eleven_pair;
  logic [IN_BITS+3:0]      eleven_total;

  for (genvar part = 0; part < 4; part++) begin : g_part
    assign eleven_parts[part] = (IN_BITS+4)'(load_sum[6+part]);
  end

  ispr_dst_csa #(
    .ROWS  (4),
    .TARGET(2),
    .WIDTH (IN_BITS + 4)
  ) u_eleven_csa (
    .rows   (eleven_parts),
    .reduced(eleven_pair)
  );

  ispr_dst_adder #(
    .WIDTH(IN_BITS + 4)
  ) u_eleven_adder (
    .a  (eleven_pair[0]),
    .b  (eleven_pair[1]),
    .sum(eleven_total)
  );

  always_ff @(posedge clk) begin
    eleven_sum <= signed'(eleven_total);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      long_r <= 1'b0;
      step <= '0;
      phase <= '0;
      vectors_left <= '0;
    end else if (load) begin
      busy <= 1'b1;
      long_r <= long_mode;
      step <= '0;
      phase <= long_mode ? OPTIONS'(1) : OPTIONS'(1) << STEPS;
      if (first)
        vectors_left <= long_mode ? 5'd3 : 5'd15;
      else
        vectors_left <= vectors_left - 5'd1;
    end else if (busy) begin
      if (step_last) begin
        busy <= 1'b0;
        phase <= '0;
      end else begin
        step <= step + 1'b1;
        phase <= phase << 1;
      end
    end
  end

  // one piece at a time
  always_ff @(posedge clk) begin
    if (rst_n && load) begin
      assert (!busy || step_last)
        else $error("ispr_dst_pass: vector loaded before the previous one finished");
      if (first)
        assert (!busy || vectors_left == 5'd0)
          else $error("ispr_dst_pass: new piece while the engine holds another");
      else
        assert (busy && vectors_left != 5'd0)
          else $error("ispr_dst_pass: vector outside a piece");
    end
  end

  // stage A: slot operands, constant digits, carry-save reduction
  logic [LANES-1:0][CUT_ROWS-1:0][SUM_BITS-1:0] partial;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [OPTIONS*SUM_BITS-1:0] COMPLETION = completion(lane);
    logic [ROW_COUNT:0][SUM_BITS-1:0] rows;
    logic [SUM_BITS-1:0]              constant;

    always_comb begin
      constant = '0;
      for (int option = 0; option < OPTIONS; option++)
        constant = constant | (COMPLETION[SUM_BITS*option +: SUM_BITS] & {SUM_BITS{phase[option]}});
    end

    assign rows[ROW_COUNT] = constant;

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      localparam int WIDTH = slot_width(lane, slot);
      logic [OPTIONS-1:0][WIDTH-1:0] picks;
      logic [OPTIONS-1:0]            negates;
      logic [WIDTH-1:0]              operand;
      logic                          negate;

      for (genvar option = 0; option < OPTIONS; option++) begin : g_option
        localparam int CODE = code_of(lane, slot, option);
        localparam int SOURCE = CODE / 2;
        if (CODE < 0) begin : g_none
          assign picks[option] = '0;
          assign negates[option] = 1'b0;
        end else begin : g_pick
          logic [WIDTH-1:0] value;
          if (SOURCE < SOURCE_FOLD) begin : g_held
            assign value = WIDTH'(held[SOURCE]);
          end else if (SOURCE < SOURCE_ELEVEN) begin : g_fold
            assign value = WIDTH'(load_sum[SOURCE-SOURCE_FOLD]);
          end else if (SOURCE == SOURCE_ELEVEN) begin : g_eleven
            assign value = WIDTH'(eleven_sum);
          end else begin : g_short
            assign value = WIDTH'(load_sum[5]);
          end
          assign picks[option] = value & {WIDTH{phase[option]}};
          assign negates[option] = phase[option] & (CODE % 2 == 1);
        end
      end

      always_comb begin
        operand = '0;
        for (int option = 0; option < OPTIONS; option++)
          operand = operand | picks[option];
      end

      assign negate = |negates;

      // each row keeps its sign bit inverted, the bias is in the completion
      for (genvar d = 0; d < 4; d++) begin : g_digit
        localparam int DIGIT = digit_of(slot, d);
        if (DIGIT != 0) begin : g_row
          logic [WIDTH-1:0] term;
          assign term = (DIGIT > 0) ? (operand ^ {WIDTH{negate}}) : ~(operand ^ {WIDTH{negate}});
          assign rows[row_base(slot) + d] = SUM_BITS'({~term[WIDTH-1], term[WIDTH-2:0]}) << shift_of(DIGIT);
        end
      end
    end

    ispr_dst_csa #(
      .ROWS  (ROW_COUNT + 1),
      .TARGET(CUT_ROWS),
      .WIDTH (SUM_BITS)
    ) u_csa (
      .rows   (rows),
      .reduced(partial[lane])
    );
  end

  logic                                         a_valid;
  logic                                         a_long;
  logic [STEP_BITS-1:0]                         a_step;
  logic [TAG_BITS-1:0]                          a_tag;
  logic [LANES-1:0][CUT_ROWS-1:0][SUM_BITS-1:0] a_partial;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= busy;
  end

  always_ff @(posedge clk) begin
    a_long <= long_r;
    a_step <= step;
    a_tag <= tag_r;
    a_partial <= partial;
  end

  // stage B: carry-propagate sum, shift and clip
  logic [LANES-1:0][COEF_BITS-1:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    logic [1:0][SUM_BITS-1:0] pair;
    logic [SUM_BITS-1:0]      total;

    ispr_dst_csa #(
      .ROWS  (CUT_ROWS),
      .TARGET(2),
      .WIDTH (SUM_BITS)
    ) u_csa (
      .rows   (a_partial[lane]),
      .reduced(pair)
    );

    ispr_dst_adder #(
      .WIDTH(SUM_BITS)
    ) u_adder (
      .a  (pair[0]),
      .b  (pair[1]),
      .sum(total)
    );

    // the value fits 16 bits when every bit from bit 15 up equals the sign
    if (CLIP) begin : g_clip
      logic signed [SUM_BITS-1:0] shifted;
      logic                       fits;
      assign shifted = a_long ? (signed'(total) >>> SHIFT_LONG) : (signed'(total) >>> SHIFT_SHORT);
      assign fits = &shifted[SUM_BITS-1:COEF_BITS-1] | ~|shifted[SUM_BITS-1:COEF_BITS-1];
      assign result[lane] = fits ? shifted[COEF_BITS-1:0] : {shifted[SUM_BITS-1], {(COEF_BITS-1){~shifted[SUM_BITS-1]}}};
    end else begin : g_wrap
      assign result[lane] = a_long ? total[SHIFT_LONG +: COEF_BITS] : total[SHIFT_SHORT +: COEF_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    out_long <= a_long;
    out_step <= a_step;
    out_tag <= a_tag;
    out_data <= result;
  end

endmodule
