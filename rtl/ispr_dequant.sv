// Dequantizer with flat scaling and the 16-bit coefficient clip
module ispr_dequant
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

  function automatic logic [6:0] level_scale(input logic [2:0] rem);
    case (rem)
      3'd0:    return 7'd40;
      3'd1:    return 7'd45;
      3'd2:    return 7'd51;
      3'd3:    return 7'd57;
      3'd4:    return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  // Reduces the partial products of level * scale and the rounding term to a sum and
  // a carry word with 3:2 compressors, so the carry-propagate add moves to the next stage.
  localparam int PRODUCT_BITS = 24;
  localparam int PRODUCT_ROWS = 8;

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

  logic gated_clk;

  ispr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // beat control
  logic   [LATENCY:1]                valid_pipe;
  piece_t [LATENCY:1]                ctl_pipe;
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

  // stage 1: scale factor and shift
  // With m = levelScale[rem], (level * 16 * (m << per) + 128) >> 8 is level * m
  // rounded and shifted right by 4 - per for per < 4, or shifted left by
  // per - 4 otherwise, where the rounding term drops out.
  logic [6:0]        qp_in;
  logic [3:0]        per_in;
  logic [6:0]        scale_1;
  logic [3:0]        per_1;
  logic signed [8:0] rounding_1;
  logic [3:0]        per_2;
  logic [3:0]        per_3;

  assign qp_in = in_ctl.qp;
  assign per_in = qp_per(qp_in);

  always_ff @(posedge gated_clk) begin
    scale_1 <= level_scale(3'(qp_in - 7'(6 * per_in)));
    per_1 <= per_in;
    rounding_1 <= (per_in < 4'd4) ? 9'(8'd8 >> per_in) : 9'd0;
    per_2 <= per_1;
    per_3 <= per_2;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [COEF_BITS-1:0] level_1;
    logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] partial;
    logic [1:0][PRODUCT_BITS-1:0] product_2;
    logic signed [23:0]          scaled_3;
    logic signed [31:0]          shifted;
    logic signed [COEF_BITS-1:0] coef_4;

    always_ff @(posedge gated_clk) begin
      level_1 <= in_data[lane];
    end

    // stage 2: product and rounding term in carry-save form
    // Rows of the sign-extended level add up correctly modulo 2^24.
    always_comb begin
      for (int row = 0; row < 7; row++) begin
        partial[row] = scale_1[row] ? PRODUCT_BITS'(level_1) << row : '0;
      end
      partial[7] = PRODUCT_BITS'(rounding_1);
    end

    always_ff @(posedge gated_clk) begin
      product_2 <= carry_save(partial);
    end

    // stage 3: carry-propagate add
    always_ff @(posedge gated_clk) begin
      scaled_3 <= product_2[1] + product_2[0];
    end

    // stage 4: shift and clip
    always_comb begin
      if (per_3 < 4'd4) begin
        shifted = 32'(scaled_3 >>> (3'd4 - 3'(per_3)));
      end else begin
        shifted = 32'(scaled_3) <<< (per_3 - 4'd4);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (shifted > 32'sd32767) begin
        coef_4 <= 16'sd32767;
      end else if (shifted < -32'sd32768) begin
        coef_4 <= -16'sd32768;
      end else begin
        coef_4 <= 16'(shifted);
      end
    end

    assign out_data[lane] = coef_4;
  end

endmodule
