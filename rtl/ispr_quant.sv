// Forward quantizer with the fixed intra rounding offset of 171/512
module ispr_quant
  import ispr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            stall,
  input  logic                            scan_en,
  input  logic                            in_valid,
  input  piece_t                          in_ctl,
  input  logic [BEAT_BITS-1:0]            in_beat,
  input  logic [LANES-1:0][COEF_BITS-1:0] in_data,
  output logic                            out_valid,
  output piece_t                          out_ctl,
  output logic [BEAT_BITS-1:0]            out_beat,
  output logic [LANES-1:0][COEF_BITS-1:0] out_data
);

  localparam int LATENCY = 4;

  // per = qp / 6 by comparison, rem = qp % 6
  function automatic logic [3:0] qp_per(input logic [6:0] qp);
    logic [3:0] per;
    per = '0;
    for (int step = 1; step <= 12; step++) begin
      if (qp >= 7'(6 * step)) begin
        per = 4'(step);
      end
    end
    return per;
  endfunction

  // Reduces the partial products of |coef| * scale and the rounding offset to a sum
  // and a carry word with 3:2 compressors, so the carry-propagate add moves to the next stage.
  localparam int PRODUCT_BITS = 31;
  localparam int PRODUCT_ROWS = 16;

  function automatic logic [1:0][PRODUCT_BITS-1:0] carry_save(input logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] rows);
    logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] current;
    logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] next;
    int count;
    int kept;
    current = rows;
    count = PRODUCT_ROWS;
    for (int step = 0; step < PRODUCT_ROWS; step++) begin
      if (count > 2) begin
        next = '0;
        kept = 0;
        for (int row = 0; row < PRODUCT_ROWS; row += 3) begin
          if (row + 2 < count) begin
            next[kept] = current[row] ^ current[row + 1] ^ current[row + 2];
            next[kept + 1] = ((current[row] & current[row + 1]) | (current[row] & current[row + 2])
                              | (current[row + 1] & current[row + 2])) << 1;
            kept += 2;
          end else if (row < count) begin
            next[kept] = current[row];
            kept++;
            if (row + 1 < count) begin
              next[kept] = current[row + 1];
              kept++;
            end
          end
        end
        current = next;
        count = kept;
      end
    end
    return {current[1], current[0]};
  endfunction

  function automatic logic [14:0] quant_scale(input logic [2:0] rem);
    case (rem)
      3'd0:    return 15'd26214;
      3'd1:    return 15'd23302;
      3'd2:    return 15'd20560;
      3'd3:    return 15'd18396;
      3'd4:    return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  logic gated_clk;

  ispr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // beat control
  logic   [LATENCY:1]               valid_pipe;
  piece_t [LATENCY:1]               ctl_pipe;
  logic   [LATENCY:1][BEAT_BITS-1:0] beat_pipe;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    ctl_pipe <= {ctl_pipe[LATENCY-1:1], in_ctl};
    beat_pipe <= {beat_pipe[LATENCY-1:1], in_beat};
  end

  assign out_valid = valid_pipe[LATENCY];
  assign out_ctl = ctl_pipe[LATENCY];
  assign out_beat = beat_pipe[LATENCY];

  // stage 1: magnitude, scale and offset
  logic [3:0]  per_1;
  logic [14:0] scale_1;
  logic [29:0] offset_1;
  logic [3:0]  per_2;
  logic [3:0]  per_3;
  logic [6:0]  qp_in;
  logic [3:0]  per_in;

  assign qp_in = in_ctl.qp;
  assign per_in = qp_per(qp_in);

  always_ff @(posedge gated_clk) begin
    per_1 <= per_in;
    scale_1 <= quant_scale(3'(qp_in - 7'(6 * per_in)));
    offset_1 <= 30'd171 << (7 + per_in);
    per_2 <= per_1;
    per_3 <= per_2;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [COEF_BITS-1:0] coef;
    logic        [15:0]          magnitude_1;
    logic                        negative_1;
    logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] partial;
    logic        [1:0][PRODUCT_BITS-1:0] product_2;
    logic                        negative_2;
    logic        [29:0]          total_3;
    logic                        negative_3;
    logic        [13:0]          magnitude_4;
    logic        [COEF_BITS-1:0] level_4;

    assign coef = in_data[lane];

    always_ff @(posedge gated_clk) begin
      negative_1 <= coef[COEF_BITS-1];
      magnitude_1 <= coef[COEF_BITS-1] ? 16'(-coef) : 16'(coef);
    end

    // stage 2: product and offset 171 << (qbits - 9) in carry-save form
    always_comb begin
      for (int row = 0; row < 15; row++) begin
        partial[row] = scale_1[row] ? PRODUCT_BITS'(magnitude_1) << row : '0;
      end
      partial[15] = PRODUCT_BITS'(offset_1);
    end

    always_ff @(posedge gated_clk) begin
      product_2 <= carry_save(partial);
      negative_2 <= negative_1;
    end

    // stage 3: carry-propagate add
    always_ff @(posedge gated_clk) begin
      total_3 <= 30'(product_2[1]) + 30'(product_2[0]);
      negative_3 <= negative_2;
    end

    // stage 4: shift by qbits = 16 + per and restore the sign
    // The magnitude stays below 2^14 for any 16-bit coefficient, so the clip to
    // 16 bits can never act and is left out.
    assign magnitude_4 = 14'(total_3[29:16] >> per_3);

    always_ff @(posedge gated_clk) begin
      level_4 <= negative_3 ? -16'(magnitude_4) : 16'(magnitude_4);
    end

    assign out_data[lane] = level_4;
  end

endmodule
