// Two-pass DST-VII of a 16x4 or 4x16 piece, shared by the forward and inverse units
//
// Incoming beats shift through a short history from which the first pass
// engine loads one row (or column) vector at a time, the results go through a
// double-buffered transpose, and the second engine reads whole columns (or rows)
// of it once the first pass is done. Both passes run at the same offsets from
// beat 0 whatever the split, so the 4-point pass is held back to the timing of
// the 16-point one and the output latency is fixed.
module ispr_dst_core
  import ispr_pkg::*;
#(
  parameter bit FORWARD = 1'b1,
  parameter int IN_BITS = RESID_BITS,
  parameter int SHIFT1_LONG = 5,
  parameter int SHIFT1_SHORT = 3,
  parameter int SHIFT2_LONG = 10,
  parameter int SHIFT2_SHORT = 8,
  parameter bit CLIP1 = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            stall,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  piece_t                          in_ctl,
  input  logic [BEAT_BITS-1:0]            in_beat,
  input  logic [LANES-1:0][IN_BITS-1:0]   in_data,

  output logic                            out_valid,
  output piece_t                          out_ctl,
  output logic [BEAT_BITS-1:0]            out_beat,
  output logic [LANES-1:0][COEF_BITS-1:0] out_data
);

  localparam int LONG_STEPS = 16 / LANES;
  localparam int SHORT_STEPS = 4 / LANES;
  localparam int STEP_BITS = $clog2(LONG_STEPS);
  // register stages of ispr_dst_pass after its held vector
  localparam int ENGINE_DEPTH = 2;

  logic gated_clk;

  ispr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // input history, history[d] is the beat d + 1 cycles back
  logic [LANES-1:0][IN_BITS-1:0] history [LONG_STEPS-1];

  always_ff @(posedge gated_clk) begin
    history[0] <= in_data;
    for (int d = 1; d < LONG_STEPS - 1; d++)
      history[d] <= history[d-1];
  end

  // Element n of a row always sits LONG_STEPS - 1 - n / LANES beats back when
  // the vector is loaded. A 4-point vector is loaded that late on purpose, which
  // puts it on the 16-point timing.
  logic [15:0][IN_BITS-1:0] gathered;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (n / LANES == LONG_STEPS - 1)
        gathered[n] = in_data[n % LANES];
      else
        gathered[n] = history[LONG_STEPS - 2 - n / LANES][n % LANES];
    end
  end

  // first pass load window, from the last beat of the first row
  logic                   start1;
  logic                   long_in;
  logic                   window1;
  logic [BEAT_BITS-1:0]   count1;
  logic                   long1_r;
  piece_t                 ctl1;
  logic [BEAT_BITS-1:0]   offset1;
  logic                   long1;
  logic                   load1;
  logic [3:0]             vector1;

  assign start1 = in_valid && in_beat == BEAT_BITS'(LONG_STEPS - 1);
  assign long_in = FORWARD ? ~in_ctl.split : in_ctl.split;
  assign offset1 = start1 ? '0 : count1;
  assign long1 = start1 ? long_in : long1_r;

  always_comb begin
    if (long1) begin
      load1 = (start1 || window1) && offset1 % BEAT_BITS'(LONG_STEPS) == '0;
      vector1 = 4'(offset1 / BEAT_BITS'(LONG_STEPS));
    end else begin
      load1 = (start1 || window1) && offset1 % BEAT_BITS'(SHORT_STEPS) == '0;
      vector1 = 4'(offset1 / BEAT_BITS'(SHORT_STEPS));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window1 <= 1'b0;
      count1 <= '0;
      long1_r <= 1'b0;
    end else if (start1) begin
      window1 <= 1'b1;
      count1 <= BEAT_BITS'(1);
      long1_r <= long_in;
    end else if (window1) begin
      count1 <= count1 + 1'b1;
      if (count1 == BEAT_BITS'(PIECE_BEATS - 1))
        window1 <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start1)
      ctl1 <= in_ctl;
  end

  // first pass
  logic                            pass1_valid;
  logic                            pass1_long;
  logic [STEP_BITS-1:0]            pass1_step;
  logic [3:0]                      pass1_vector;
  logic [LANES-1:0][COEF_BITS-1:0] pass1_data;

  ispr_dst_pass #(
    .IN_BITS    (IN_BITS),
    .INVERSE    (!FORWARD),
    .SHIFT_LONG (SHIFT1_LONG),
    .SHIFT_SHORT(SHIFT1_SHORT),
    .CLIP       (CLIP1),
    .TAG_BITS   (4)
  ) u_pass1 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .load     (load1),
    .first    (start1),
    .long_mode(long1),
    .vector   (gathered),
    .tag      (vector1),
    .out_valid(pass1_valid),
    .out_long (pass1_long),
    .out_step (pass1_step),
    .out_tag  (pass1_vector),
    .out_data (pass1_data)
  );

  // hand-over between the passes
  logic   pass1_last;
  logic   last1;
  piece_t ctl_mid;
  logic   long_mid;
  logic   copy;
  logic   start2;

  assign last1 = window1 && count1 == BEAT_BITS'(PIECE_BEATS - 1);

  always_comb begin
    if (pass1_long)
      pass1_last = pass1_valid && pass1_vector == 4'd3 && pass1_step == STEP_BITS'(LONG_STEPS - 1);
    else
      pass1_last = pass1_valid && pass1_vector == 4'd15 && pass1_step == STEP_BITS'(SHORT_STEPS - 1);
  end

  always_ff @(posedge gated_clk) begin
    if (last1) begin
      ctl_mid <= ctl1;
      long_mid <= long1_r;
    end
  end

  // The finished piece is copied to the read bank the cycle after its last
  // write, and the second pass starts reading it one cycle later.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      copy <= 1'b0;
      start2 <= 1'b0;
    end else begin
      copy <= pass1_last;
      start2 <= copy;
    end
  end

  // transpose
  logic [15:0][COEF_BITS-1:0] columns;
  logic                       long2;
  logic [3:0]                 vector2;
  logic [15:0]                read_select;

  ispr_dst_transpose u_transpose (
    .clk         (gated_clk),
    .write       (pass1_valid),
    .write_long  (pass1_long),
    .write_vector(pass1_vector),
    .write_step  (pass1_step),
    .write_data  (pass1_data),
    .copy        (copy),
    .read_select (read_select),
    .read_data   (columns)
  );

  // second pass load window
  logic                 window2;
  logic [BEAT_BITS-1:0] count2;
  logic                 long2_r;
  piece_t               ctl2;
  logic [BEAT_BITS-1:0] offset2;
  logic                 load2;

  assign offset2 = start2 ? '0 : count2;
  assign long2 = start2 ? ~long_mid : long2_r;

  always_comb begin
    if (long2) begin
      load2 = (start2 || window2) && offset2 % BEAT_BITS'(LONG_STEPS) == '0;
      vector2 = 4'(offset2 / BEAT_BITS'(LONG_STEPS));
    end else begin
      load2 = (start2 || window2) && offset2 % BEAT_BITS'(SHORT_STEPS) == '0;
      vector2 = 4'(offset2 / BEAT_BITS'(SHORT_STEPS));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window2 <= 1'b0;
      count2 <= '0;
      long2_r <= 1'b0;
    end else if (start2) begin
      window2 <= 1'b1;
      count2 <= BEAT_BITS'(1);
      long2_r <= ~long_mid;
    end else if (window2) begin
      count2 <= count2 + 1'b1;
      if (count2 == BEAT_BITS'(PIECE_BEATS - 1))
        window2 <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start2)
      ctl2 <= ctl_mid;
  end

  // The read select is decoded a cycle ahead to keep it off the load path,
  // which already carries the engine's folded sums.
  logic                 next_long2;
  logic [BEAT_BITS-1:0] next_offset2;
  logic [3:0]           next_vector2;

  always_comb begin
    next_long2 = copy ? ~long_mid : long2;
    next_offset2 = copy ? '0 : offset2 + 1'b1;
    if (next_long2)
      next_vector2 = 4'(next_offset2 / BEAT_BITS'(LONG_STEPS));
    else
      next_vector2 = 4'(next_offset2 / BEAT_BITS'(SHORT_STEPS));
  end

  always_ff @(posedge gated_clk) begin
    if (next_long2)
      read_select <= 16'(1) << (4 * next_vector2[1:0]);
    else
      read_select <= 16'(1) << next_vector2;
  end

  // second pass
  logic                 pass2_long;
  logic [STEP_BITS-1:0] pass2_step;
  logic [3:0]           pass2_vector;

  ispr_dst_pass #(
    .IN_BITS    (COEF_BITS),
    .INVERSE    (!FORWARD),
    .SHIFT_LONG (SHIFT2_LONG),
    .SHIFT_SHORT(SHIFT2_SHORT),
    .CLIP       (1'b0),
    .TAG_BITS   (4)
  ) u_pass2 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .load     (load2),
    .first    (start2),
    .long_mode(long2),
    .vector   (columns),
    .tag      (vector2),
    .out_valid(out_valid),
    .out_long (pass2_long),
    .out_step (pass2_step),
    .out_tag  (pass2_vector),
    .out_data (out_data)
  );

  // output beat and control
  logic [ENGINE_DEPTH-1:0] first_out;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      first_out <= '0;
    else
      first_out <= {first_out[ENGINE_DEPTH-2:0], start2};
  end

  always_ff @(posedge gated_clk) begin
    if (first_out[ENGINE_DEPTH-1])
      out_ctl <= ctl2;
  end

  always_comb begin
    if (pass2_long)
      out_beat = BEAT_BITS'(pass2_vector) * BEAT_BITS'(LONG_STEPS) + BEAT_BITS'(pass2_step);
    else
      out_beat = BEAT_BITS'(pass2_vector) * BEAT_BITS'(SHORT_STEPS) + BEAT_BITS'(pass2_step);
  end

endmodule
