// Piece reference of an ISP piece with reference sample substitution
//
// The piece reference is cut from the CU line and the context's boundary and
// then substituted as VVC does (ITU-T H.266, clause 8.4.5.2.9). Availability
// is known per segment, so the scan from the bottom of the left column to the
// end of the top row is a chain of five segments that are each wholly
// available or not. An unavailable segment takes the last sample of the
// nearest available segment before it in the scan, or else the first sample
// of the nearest one after it, or 512 when nothing is available. The
// substitutes and the DC pair sums are registered on load, and the arrays
// and DC half sums follow combinationally in the next cycle from the same,
// still held, bundle.
module ispr_pred_subst
  import ispr_pkg::*;
(
  input  logic                         clk,
  input  logic                         load,
  input  logic [64:0][SAMPLE_BITS-1:0] line,
  input  logic [15:0][SAMPLE_BITS-1:0] boundary,
  input  logic [4:0]                   avail,
  input  logic [1:0]                   piece,
  input  logic                         split,
  output logic [SAMPLE_BITS-1:0]       corner,
  output logic [31:0][SAMPLE_BITS-1:0] top,
  output logic [31:0][SAMPLE_BITS-1:0] left,
  output logic [1:0][SAMPLE_BITS+2:0]  dc_half,
  output logic                         dc_present,
  output logic [SAMPLE_BITS-1:0]       dc_substitute
);

  localparam logic [SAMPLE_BITS-1:0] MID = SAMPLE_BITS'(1 << (SAMPLE_BITS - 1));

  // CU line
  logic [SAMPLE_BITS-1:0]       cu_corner;
  logic [31:0][SAMPLE_BITS-1:0] cu_above;
  logic [31:0][SAMPLE_BITS-1:0] cu_left;

  assign cu_corner = line[0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      cu_above[i] = line[1 + i];
      cu_left[i] = line[33 + i];
    end
  end

  // raw piece reference
  // For a horizontal split the left column starts at CU row 4k and the top
  // row is the boundary. For a vertical split the top row starts at CU
  // column 4k and the left column is the boundary. Entries past the piece's
  // own reference length are filled after substitution.
  logic                         later;
  logic [SAMPLE_BITS-1:0]       raw_corner;
  logic [31:0][SAMPLE_BITS-1:0] raw_top;
  logic [31:0][SAMPLE_BITS-1:0] raw_left;

  assign later = piece != 2'd0;

  always_comb begin
    raw_corner = cu_corner;
    if (later) begin
      raw_corner = split ? cu_above[5'(4 * piece - 1)] : cu_left[5'(4 * piece - 1)];
    end
    for (int i = 0; i < 32; i++) begin
      raw_top[i] = cu_above[i];
      raw_left[i] = cu_left[i];
      if (!split && later && i < 16) begin
        raw_top[i] = boundary[i];
      end
      if (split && later && i < 16) begin
        raw_left[i] = boundary[i];
      end
      if (!split && i < 20) begin
        raw_left[i] = cu_left[5'(4 * piece) + 5'(i)];
      end
      if (split && i < 20) begin
        raw_top[i] = cu_above[5'(4 * piece) + 5'(i)];
      end
    end
  end

  // segments in scan order: lower left, upper left, corner, left part of
  // the top row, right part of the top row
  logic [4:0]                  present;
  logic [4:0][SAMPLE_BITS-1:0] first;
  logic [4:0][SAMPLE_BITS-1:0] last;

  always_comb begin
    if (!split) begin
      present[0] = avail[AV_BELOW_LEFT];
      present[1] = avail[AV_LEFT];
      present[2] = later ? avail[AV_LEFT] : avail[AV_CORNER];
      present[3] = later | avail[AV_ABOVE];
      present[4] = ~later & avail[AV_ABOVE_RIGHT];
      first[0] = raw_left[19];
      last[0] = cu_left[16];
      first[1] = cu_left[15];
      last[1] = raw_left[0];
      first[3] = raw_top[0];
      last[3] = raw_top[15];
      first[4] = raw_top[16];
      last[4] = raw_top[31];
    end else begin
      present[0] = ~later & avail[AV_BELOW_LEFT];
      present[1] = later | avail[AV_LEFT];
      present[2] = later ? avail[AV_ABOVE] : avail[AV_CORNER];
      present[3] = avail[AV_ABOVE];
      present[4] = avail[AV_ABOVE_RIGHT];
      first[0] = raw_left[31];
      last[0] = raw_left[16];
      first[1] = raw_left[15];
      last[1] = raw_left[0];
      first[3] = raw_top[0];
      last[3] = cu_above[15];
      first[4] = cu_above[16];
      last[4] = raw_top[19];
    end
    first[2] = raw_corner;
    last[2] = raw_corner;
  end

  // substitute of each segment
  logic [4:0][SAMPLE_BITS-1:0] substitute;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      substitute[i] = MID;
      for (int j = 4; j >= 0; j--) begin
        if (j > i && present[j]) begin
          substitute[i] = first[j];
        end
      end
      for (int j = 0; j < 5; j++) begin
        if (j < i && present[j]) begin
          substitute[i] = last[j];
        end
      end
    end
  end

  // DC pair sums over the longer side, which is one whole segment
  logic [15:0][SAMPLE_BITS-1:0] dc_source;
  logic [7:0][SAMPLE_BITS:0]    dc_pair;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dc_source[i] = split ? raw_left[i] : raw_top[i];
    end
    for (int g = 0; g < 8; g++) begin
      dc_pair[g] = (SAMPLE_BITS + 1)'(dc_source[2 * g]) + dc_source[2 * g + 1];
    end
  end

  // registered segment result
  logic [4:0]                  present_q;
  logic [4:0][SAMPLE_BITS-1:0] substitute_q;
  logic [7:0][SAMPLE_BITS:0]   dc_pair_q;

  always_ff @(posedge clk) begin
    if (load) begin
      present_q <= present;
      substitute_q <= substitute;
      dc_pair_q <= dc_pair;
    end
  end

  // Segment of each sample: the lower left segment of a horizontal piece
  // starts at piece row 16 - 4k, and the right part of a vertical piece's top
  // row at column 16 - 4k.
  logic [4:0] split_point;

  assign split_point = 5'(16 - 4 * piece);

  logic [31:0][SAMPLE_BITS-1:0] own_top;
  logic [31:0][SAMPLE_BITS-1:0] own_left;

  assign corner = present_q[2] ? raw_corner : substitute_q[2];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (!split) begin
        if (5'(i) >= split_point) begin
          own_left[i] = present_q[0] ? raw_left[i] : substitute_q[0];
        end else begin
          own_left[i] = present_q[1] ? raw_left[i] : substitute_q[1];
        end
        own_top[i] = i < 16 ? (present_q[3] ? raw_top[i] : substitute_q[3])
                            : (present_q[4] ? raw_top[i] : substitute_q[4]);
      end else begin
        own_left[i] = i < 16 ? (present_q[1] ? raw_left[i] : substitute_q[1])
                             : (present_q[0] ? raw_left[i] : substitute_q[0]);
        if (5'(i) >= split_point) begin
          own_top[i] = present_q[4] ? raw_top[i] : substitute_q[4];
        end else begin
          own_top[i] = present_q[3] ? raw_top[i] : substitute_q[3];
        end
      end
    end
  end

  // Past the reference length the array repeats its last sample, which is
  // the extension the angular filter reads at refW + 1 and refW + 2.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      top[i] = split && i >= 20 ? own_top[19] : own_top[i];
      left[i] = !split && i >= 20 ? own_left[19] : own_left[i];
    end
  end

  // DC half sums, finished by the caller one cycle later
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      dc_half[h] = (SAMPLE_BITS + 3)'(dc_pair_q[4 * h]) + dc_pair_q[4 * h + 1]
                 + dc_pair_q[4 * h + 2] + dc_pair_q[4 * h + 3];
    end
  end

  assign dc_present = split ? present_q[1] : present_q[3];
  assign dc_substitute = split ? substitute_q[1] : substitute_q[3];

endmodule
