// Forward DST-VII of a piece, rows then columns
module ispr_fdst
  import ispr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            stall,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  piece_t                          in_ctl,
  input  logic [BEAT_BITS-1:0]            in_beat,
  input  logic [LANES-1:0][RESID_BITS-1:0] in_data,

  output logic                            out_valid,
  output piece_t                          out_ctl,
  output logic [BEAT_BITS-1:0]            out_beat,
  output logic [LANES-1:0][COEF_BITS-1:0] out_data
);

  // cycles from input beat 0 to output beat 0
  localparam int LATENCY = 16 / LANES + PIECE_BEATS + 6;

  // Row shifts are log2(W) + 1 and column shifts log2(H) + 6. The 16-point pass
  // runs over rows for a 16x4 piece and over columns for a 4x16 piece.
  ispr_dst_core #(
    .FORWARD     (1'b1),
    .IN_BITS     (RESID_BITS),
    .SHIFT1_LONG (5),
    .SHIFT1_SHORT(3),
    .SHIFT2_LONG (10),
    .SHIFT2_SHORT(8),
    .CLIP1       (1'b0)
  ) u_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .stall    (stall),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_ctl   (in_ctl),
    .in_beat  (in_beat),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ctl  (out_ctl),
    .out_beat (out_beat),
    .out_data (out_data)
  );

endmodule
