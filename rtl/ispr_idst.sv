// Inverse DST-VII of a piece in normative order, columns then rows
module ispr_idst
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

  // cycles from input beat 0 to output beat 0
  localparam int LATENCY = 16 / LANES + PIECE_BEATS + 6;

  // The column pass shifts by 7 and clips to 16 bits, the row pass shifts by
  // 10. The 16-point pass runs over columns for a 4x16 piece and over rows for
  // a 16x4 piece.
  ispr_dst_core #(
    .FORWARD     (1'b0),
    .IN_BITS     (COEF_BITS),
    .SHIFT1_LONG (7),
    .SHIFT1_SHORT(7),
    .SHIFT2_LONG (10),
    .SHIFT2_SHORT(10),
    .CLIP1       (1'b1)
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
