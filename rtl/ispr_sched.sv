// Slot scheduler. Seals hand a bank to the engine and commands fill one
// pending register per context, which moves to the context's running
// register as soon as that is free. Every piece time an issue slot goes to
// the next context in round-robin order that runs a candidate and has no
// piece in flight, so a piece is issued only after its predecessor's
// boundary is written back.
module ispr_sched
  import ispr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stall,
  input  logic                       scan_en,

  input  logic                       cmd_valid,
  input  logic                       cmd_bad,
  input  logic                       cmd_bank,
  input  logic                       cmd_slot,
  input  logic [2:0]                 cmd_ctx,
  input  logic [6:0]                 cmd_mode,
  input  logic                       cmd_split,
  input  logic [7:0]                 cmd_tag,
  input  logic [6:0]                 cmd_qp,

  input  logic                       seal_valid,
  input  logic                       seal_bank,
  input  logic [3:0]                 seal_count0,
  input  logic [3:0]                 seal_count1,
  input  logic [4:0]                 seal_avail0,
  input  logic [4:0]                 seal_avail1,

  output logic                       issue_valid,
  output piece_t                     issue_ctl,
  output logic [4:0]                 issue_avail,

  input  logic                       wb_done,
  input  logic [2:0]                 wb_ctx,
  input  logic                       src_done,
  input  logic                       src_bank,

  output logic [1:0]                 bank_engine,
  output logic [CONTEXTS-1:0]        pending,
  output logic [CONTEXTS-1:0]        running,
  output logic                       err_pending,
  output logic                       err_unsealed,
  output logic                       err_field
);

  localparam int LOOP_BOUND = 8 * PIECE_BEATS;
  localparam int AGE_BITS = $clog2(LOOP_BOUND) + 1;

  // candidate fields kept per context
  typedef struct packed {
    logic       bank;
    logic       slot;
    logic [6:0] mode;
    logic       split;
    logic [7:0] tag;
    logic [6:0] qp;
  } cand_t;

  // Loop pulses come from stages frozen by the stall, so a held pulse counts
  // once, in the cycle the loop moves on.
  logic wb_event;
  logic src_event;

  assign wb_event = wb_done & ~stall;
  assign src_event = src_done & ~stall;

  // bank state
  logic [1:0]      engine;
  logic [1:0][3:0] allowed0;
  logic [1:0][3:0] allowed1;
  logic [1:0][4:0] avail0;
  logic [1:0][4:0] avail1;
  logic [1:0][4:0] remaining;
  logic            seal_claims;

  assign seal_claims = seal_count0 != 4'd0 | seal_count1 != 4'd0;

  // context state
  logic  [CONTEXTS-1:0]      pend_valid;
  cand_t [CONTEXTS-1:0]      pend_cand;
  logic  [CONTEXTS-1:0]      run_valid;
  cand_t [CONTEXTS-1:0]      run_cand;
  logic  [CONTEXTS-1:0][1:0] next_piece;
  logic  [CONTEXTS-1:0]      in_flight;

  // command checks
  logic [3:0]          cmd_allowed;
  logic                cmd_pending_full;
  logic                cmd_unsealed;
  logic                cmd_accept;
  cand_t               cmd_cand;

  assign cmd_allowed = cmd_slot ? allowed1[cmd_bank] : allowed0[cmd_bank];

  // The pending register is free again in a cycle where it moves to running.
  assign cmd_pending_full = pend_valid[cmd_ctx] & run_valid[cmd_ctx];
  assign cmd_unsealed = ~engine[cmd_bank] | cmd_allowed == 4'd0;
  // A full pending register, then an unsealed slot, then a bad mode: the first
  // rule a command breaks names its error.
  assign cmd_accept = cmd_valid & ~cmd_pending_full & ~cmd_unsealed & ~cmd_bad;

  assign cmd_cand.bank = cmd_bank;
  assign cmd_cand.slot = cmd_slot;
  assign cmd_cand.mode = cmd_mode;
  assign cmd_cand.split = cmd_split;
  assign cmd_cand.tag = cmd_tag;
  assign cmd_cand.qp = cmd_qp + 7'd12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_pending <= 1'b0;
      err_unsealed <= 1'b0;
      err_field <= 1'b0;
    end else begin
      err_pending <= cmd_valid & cmd_pending_full;
      err_unsealed <= cmd_valid & ~cmd_pending_full & cmd_unsealed;
      err_field <= cmd_valid & ~cmd_pending_full & ~cmd_unsealed & cmd_bad;
    end
  end

  // issue slot, behind the stall gate
  logic            gated_clk;
  logic [BEAT_BITS-1:0] slot_count;
  logic            choose_now;
  logic            issue_now;
  logic            choice_valid;
  logic [2:0]      choice_ctx;
  logic [2:0]      last_ctx;
  logic [2:0]      seq;
  logic            issue_fire;

  ispr_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // The choice is made one cycle ahead of the slot to keep the arbiter and
  // the field multiplexer in separate cycles. A context chosen stays
  // eligible until it is issued, so the early choice is safe.
  assign choose_now = slot_count == BEAT_BITS'(PIECE_BEATS - 2);
  assign issue_now = slot_count == BEAT_BITS'(PIECE_BEATS - 1);

  // Qualified by the stall for the context state, which is not behind the gate.
  assign issue_fire = issue_now & choice_valid & ~stall;

  // round robin
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] after_last;
  logic [CONTEXTS-1:0] eligible_after;
  logic                found;
  logic [2:0]          winner;

  assign eligible = run_valid & ~in_flight;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      after_last[c] = c > int'(last_ctx);
    end
  end

  assign eligible_after = eligible & after_last;
  assign found = eligible != '0;

  always_comb begin
    winner = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        winner = 3'(c);
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible_after[c]) begin
        winner = 3'(c);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      choice_valid <= 1'b0;
      choice_ctx <= '0;
      last_ctx <= 3'(CONTEXTS - 1);
      seq <= '0;
      issue_valid <= 1'b0;
    end else begin
      slot_count <= slot_count + 1'b1;
      if (choose_now) begin
        choice_valid <= found;
        choice_ctx <= winner;
      end
      if (issue_now) begin
        choice_valid <= 1'b0;
      end
      if (issue_fire) begin
        last_ctx <= choice_ctx;
        seq <= seq + 3'd1;
      end
      issue_valid <= issue_fire;
    end
  end

  // per context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
      run_valid <= '0;
      in_flight <= '0;
      next_piece <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!run_valid[c] && pend_valid[c]) begin
          run_valid[c] <= 1'b1;
          next_piece[c] <= 2'd0;
          pend_valid[c] <= 1'b0;
        end
        if (cmd_accept && cmd_ctx == 3'(c)) begin
          pend_valid[c] <= 1'b1;
        end
        if (wb_event && wb_ctx == 3'(c)) begin
          in_flight[c] <= 1'b0;
        end
        if (issue_fire && choice_ctx == 3'(c)) begin
          in_flight[c] <= 1'b1;
          next_piece[c] <= next_piece[c] + 2'd1;
          if (next_piece[c] == 2'd3) begin
            run_valid[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (cmd_accept && cmd_ctx == 3'(c)) begin
        pend_cand[c] <= cmd_cand;
      end
      if (!run_valid[c] && pend_valid[c]) begin
        run_cand[c] <= pend_cand[c];
      end
    end
  end

  // issued piece
  cand_t chosen;
  logic [4:0] chosen_avail;

  assign chosen = run_cand[choice_ctx];
  assign chosen_avail = chosen.slot ? avail1[chosen.bank] : avail0[chosen.bank];

  always_ff @(posedge gated_clk) begin
    if (issue_now) begin
      issue_ctl.ctx <= choice_ctx;
      issue_ctl.piece <= next_piece[choice_ctx];
      issue_ctl.split <= chosen.split;
      issue_ctl.mode <= chosen.mode;
      issue_ctl.qp <= chosen.qp;
      issue_ctl.tag <= chosen.tag;
      issue_ctl.bank <= chosen.bank;
      issue_ctl.slot <= chosen.slot;
      issue_ctl.seq <= seq;
      issue_avail <= chosen_avail;
    end
  end

  // bank ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= '0;
      remaining <= '0;
      allowed0 <= '0;
      allowed1 <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (seal_valid && seal_bank == 1'(b) && seal_claims) begin
          engine[b] <= 1'b1;
          allowed0[b] <= seal_count0;
          allowed1[b] <= seal_count1;
          remaining[b] <= 5'(seal_count0) + 5'(seal_count1);
        end
        if (cmd_accept && cmd_bank == 1'(b)) begin
          if (cmd_slot) begin
            allowed1[b] <= allowed1[b] - 4'd1;
          end else begin
            allowed0[b] <= allowed0[b] - 4'd1;
          end
        end
        if (src_event && src_bank == 1'(b)) begin
          remaining[b] <= remaining[b] - 5'd1;
          if (remaining[b] == 5'd1) begin
            engine[b] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (seal_valid && seal_bank == 1'(b) && seal_claims) begin
        avail0[b] <= seal_avail0;
        avail1[b] <= seal_avail1;
      end
    end
  end

  assign bank_engine = engine;
  assign pending = pend_valid;
  assign running = run_valid;

  // loop bound, counted in cycles the loop moves
  logic [CONTEXTS-1:0][AGE_BITS-1:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (!stall) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!in_flight[c]) begin
          age[c] <= '0;
        end else if (age[c] != '1) begin
          age[c] <= age[c] + 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (!in_flight[c] || age[c] <= AGE_BITS'(LOOP_BOUND))
        else $error("ispr_sched: context %0d piece in flight for more than %0d cycles", c, LOOP_BOUND);
      end
      if (wb_event) begin
        assert (in_flight[wb_ctx])
        else $error("ispr_sched: write-back done for context %0d with no piece in flight", wb_ctx);
      end
      if (issue_fire) begin
        assert (run_valid[choice_ctx] && !in_flight[choice_ctx])
        else $error("ispr_sched: issue to context %0d that is not eligible", choice_ctx);
      end
      if (src_event) begin
        assert (engine[src_bank] && remaining[src_bank] != 5'd0)
        else $error("ispr_sched: source done on bank %0d with no candidate left", src_bank);
      end
      if (seal_valid) begin
        assert (!engine[seal_bank])
        else $error("ispr_sched: seal for engine-owned bank %0d", seal_bank);
      end
    end
  end

endmodule
