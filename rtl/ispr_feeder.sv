// Feeder port. Every word is registered in a west skid stage, and words for
// other instances cross to an east skid stage and leave on fout, so the
// through path waits only on fout_ready. A word for this instance moves to a
// one-word local register and acts from there in the next cycle, into the
// source SRAM, the reference write port or the scheduler, after the ownership
// and field checks. The context's QP is sampled at the fin handshake and
// travels with the word, so a command keeps the QP it was accepted with.
module ispr_feeder
  import ispr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           inst_id,

  input  logic                 fin_valid,
  output logic                 fin_ready,
  input  logic [FEED_BITS-1:0] fin_data,

  output logic                 fout_valid,
  input  logic                 fout_ready,
  output logic [FEED_BITS-1:0] fout_data,

  output logic                 src_wr_en,
  output logic                 src_wr_bank,
  output logic [6:0]           src_wr_addr,
  output logic [63:0]          src_wr_data,

  output logic                 fw_valid,
  output logic [7:0]           fw_word,
  output logic [63:0]          fw_data,

  output logic                 cmd_valid,
  output logic                 cmd_bad,
  output logic                 cmd_bank,
  output logic                 cmd_slot,
  output logic [2:0]           cmd_ctx,
  output logic [6:0]           cmd_mode,
  output logic                 cmd_split,
  output logic [7:0]           cmd_tag,
  output logic [6:0]           cmd_qp,

  output logic                 seal_valid,
  output logic                 seal_bank,
  output logic [3:0]           seal_count0,
  output logic [3:0]           seal_count1,
  output logic [4:0]           seal_avail0,
  output logic [4:0]           seal_avail1,

  input  logic [1:0]           bank_engine,
  input  logic [CONTEXTS-1:0][6:0] qp,

  output logic                 err_owned,
  output logic                 err_field
);

  localparam int HEADER_HI = F_TAG_LO + 7;
  localparam int HEADER_BITS = HEADER_HI - F_INDEX_LO + 1;
  localparam int WEST_BITS = FEED_BITS + 7;

  // local register
  typedef struct packed {
    logic [1:0]             kind;
    logic                   bank;
    logic                   slot;
    logic                   field_bad;
    logic [7:0]             ref_word;
    logic [HEADER_BITS-1:0] header;
    logic [6:0]             qp;
    logic [63:0]            payload;
  } entry_t;

  // west stage
  logic                 west_ready;
  logic                 west_valid;
  logic [WEST_BITS-1:0] west_bits;
  logic [FEED_BITS-1:0] west_data;
  logic [6:0]           west_qp;
  logic                 west_take;
  logic                 west_local;
  logic                 east_ready;

  // The QP of the context field is taken with every word, whatever its kind,
  // because the handshake cycle is the only one in which it is defined.
  ispr_feeder_skid #(
    .WIDTH(WEST_BITS)
  ) u_west (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (fin_valid),
    .in_ready (west_ready),
    .in_data  ({qp[fin_data[F_CTX_LO+:3]], fin_data}),
    .out_valid(west_valid),
    .out_ready(west_take),
    .out_data (west_bits)
  );

  assign west_data = west_bits[FEED_BITS-1:0];
  assign west_qp = west_bits[WEST_BITS-1:FEED_BITS];

  // The reset gates the handshake outputs at once, because the flops behind
  // them clear only at the next edge.
  assign fin_ready = west_ready & rst_n;

  assign west_local = west_data[F_DEST_HI:F_DEST_LO] == inst_id;

  // Local words never wait, so the through path depends on east_ready alone.
  assign west_take = west_local | east_ready;

  // east stage
  logic east_valid;

  ispr_feeder_skid #(
    .WIDTH(FEED_BITS)
  ) u_east (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (west_valid & ~west_local),
    .in_ready (east_ready),
    .in_data  (west_data),
    .out_valid(east_valid),
    .out_ready(fout_ready),
    .out_data (fout_data)
  );

  assign fout_valid = east_valid & rst_n;

  // entry decode
  entry_t    incoming;
  logic [1:0] incoming_cu;
  logic [4:0] incoming_index;
  logic [6:0] incoming_mode;

  assign incoming_cu = {west_data[F_BANK], west_data[F_SLOT]};
  assign incoming_index = west_data[F_INDEX_LO+4:F_INDEX_LO];
  assign incoming_mode = west_data[F_MODE_LO+6:F_MODE_LO];

  assign incoming.kind = west_data[F_KIND_HI:F_KIND_LO];
  assign incoming.bank = west_data[F_BANK];
  assign incoming.slot = west_data[F_SLOT];
  assign incoming.header = west_data[HEADER_HI:F_INDEX_LO];
  assign incoming.qp = west_qp;
  assign incoming.payload = west_data[63:0];
  assign incoming.ref_word = 8'(incoming_cu) * 8'(REF_LINE_WORDS) + 8'(incoming_index);
  assign incoming.field_bad = incoming.kind == KIND_REFERENCE ? incoming_index > 5'd16
                            : incoming.kind == KIND_COMMAND ? incoming_mode > 7'd66
                            : 1'b0;

  // Local register. Its word acts in the cycle after it is loaded and never
  // waits, since the reference write port always takes a feeder word, so a
  // local word arrives every cycle at most and leaves in the next.
  entry_t head;
  logic   head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= west_valid & west_local;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid && west_local) begin
      head <= incoming;
    end
  end

  // head checks
  logic owned;
  logic head_source;
  logic head_reference;
  logic head_command;
  logic head_seal;

  assign owned = bank_engine[head.bank];

  assign head_source = head_valid & head.kind == KIND_SOURCE;
  assign head_reference = head_valid & head.kind == KIND_REFERENCE;
  assign head_command = head_valid & head.kind == KIND_COMMAND;
  assign head_seal = head_valid & head.kind == KIND_SEAL;

  assign fw_valid = head_reference & ~owned & ~head.field_bad;
  assign fw_word = head.ref_word;
  assign fw_data = head.payload;

  // actions, each in the cycle the word is at the head
  assign src_wr_en = head_source & ~owned;
  assign src_wr_bank = head.bank;
  assign src_wr_addr = {head.slot, head.header[5:0]};
  assign src_wr_data = head.payload;

  assign cmd_valid = head_command;
  assign cmd_bad = head.field_bad;
  assign cmd_bank = head.bank;
  assign cmd_slot = head.slot;
  assign cmd_ctx = head.header[F_CTX_LO-F_INDEX_LO+:3];
  assign cmd_mode = head.header[F_MODE_LO-F_INDEX_LO+:7];
  assign cmd_split = head.header[F_SPLIT-F_INDEX_LO];
  assign cmd_tag = head.header[F_TAG_LO-F_INDEX_LO+:8];
  assign cmd_qp = head.qp;

  assign seal_valid = head_seal & ~owned;
  assign seal_bank = head.bank;
  assign seal_count0 = head.payload[3:0];
  assign seal_count1 = head.payload[7:4];
  assign seal_avail0 = head.payload[12:8];
  assign seal_avail1 = head.payload[17:13];

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_owned <= 1'b0;
      err_field <= 1'b0;
    end else begin
      err_owned <= (head_source | head_reference | head_seal) & owned;
      err_field <= head_reference & ~owned & head.field_bad;
    end
  end

endmodule
