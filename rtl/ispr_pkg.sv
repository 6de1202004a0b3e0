// Shared parameters, word formats and beat control of the ISP reconstruction engine
package ispr_pkg;

  // datapath width, 2 or 4 samples a cycle
  localparam int LANES = 2;

  // piece geometry
  localparam int PIECE_SAMPLES = 64;
  localparam int PIECE_BEATS = PIECE_SAMPLES / LANES;
  localparam int BEAT_BITS = $clog2(PIECE_BEATS);
  localparam int CONTEXTS = 8;

  // sample and coefficient widths
  localparam int SAMPLE_BITS = 10;
  localparam int RESID_BITS = 11;
  localparam int COEF_BITS = 16;
  localparam int SSD_BITS = 28;

  // feeder word
  localparam int FEED_BITS = 96;
  localparam int F_DEST_HI = 95;
  localparam int F_DEST_LO = 94;
  localparam int F_KIND_HI = 93;
  localparam int F_KIND_LO = 92;
  localparam int F_BANK = 91;
  localparam int F_SLOT = 90;
  localparam int F_INDEX_LO = 64;
  localparam int F_CTX_LO = 64;
  localparam int F_MODE_LO = 67;
  localparam int F_SPLIT = 74;
  localparam int F_TAG_LO = 75;

  localparam logic [1:0] KIND_SOURCE = 2'd0;
  localparam logic [1:0] KIND_REFERENCE = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_SEAL = 2'd3;

  // result beat
  localparam int RES_BITS = 160;
  localparam int R_LEVEL_LO = 0;
  localparam int R_SAMPLE_LO = 64;
  localparam int R_SSD_LO = 104;
  localparam int R_TAG_LO = 132;
  localparam int R_CTX_LO = 140;
  localparam int R_PIECE_LO = 143;
  localparam int R_BEAT_LO = 145;
  localparam int R_LAST_PIECE = 149;
  localparam int R_LAST_CAND = 150;
  localparam int R_SPLIT = 151;
  localparam int R_MODE_LO = 152;
  localparam int R_BANK = 159;

  // reference SRAM word map, word w in bank w mod 3 at address w / 3
  localparam int REF_LINE_WORDS = 18;
  localparam int REF_BOUNDARY_BASE = 72;
  localparam int REF_BOUNDARY_WORDS = 6;

  // sticky error bits
  localparam int ERR_OWNED = 0;
  localparam int ERR_PENDING = 1;
  localparam int ERR_UNSEALED = 2;
  localparam int ERR_FIELD = 3;
  localparam int ERR_OVERFLOW = 4;
  localparam int ERRORS = 5;

  // reference segment availability bits
  localparam int AV_CORNER = 0;
  localparam int AV_ABOVE = 1;
  localparam int AV_ABOVE_RIGHT = 2;
  localparam int AV_LEFT = 3;
  localparam int AV_BELOW_LEFT = 4;

  // control that travels with every beat of a piece
  typedef struct packed {
    logic [2:0] ctx;
    logic [1:0] piece;
    logic       split;
    logic [6:0] mode;
    logic [6:0] qp;
    logic [7:0] tag;
    logic       bank;
    logic       slot;
    logic [2:0] seq;
  } piece_t;

endpackage
