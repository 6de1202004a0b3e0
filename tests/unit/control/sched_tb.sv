// Unit testbench of ispr_sched against a feeder and a loop stand-in
`timescale 1ns / 1ps

module sched_tb;
  import ispr_pkg::*;

  localparam int PERIOD = 10;
  localparam int PB = PIECE_BEATS;
  localparam int SCALE = PIECE_BEATS / 16;

  int unsigned seed = 1;
  int          full_batches = 12;
  int          random_batches = 150;
  int          wb_max = 120;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     stall = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     cmd_valid = 1'b0;
  logic                     cmd_bad = 1'b0;
  logic                     cmd_bank = 1'b0;
  logic                     cmd_slot = 1'b0;
  logic [2:0]               cmd_ctx = '0;
  logic [6:0]               cmd_mode = '0;
  logic                     cmd_split = 1'b0;
  logic [7:0]               cmd_tag = '0;
  logic [6:0]               cmd_qp = '0;
  logic                     seal_valid = 1'b0;
  logic                     seal_bank = 1'b0;
  logic [3:0]               seal_count0 = '0;
  logic [3:0]               seal_count1 = '0;
  logic [4:0]               seal_avail0 = '0;
  logic [4:0]               seal_avail1 = '0;
  logic                     issue_valid;
  piece_t                   issue_ctl;
  logic [4:0]               issue_avail;
  logic                     wb_done = 1'b0;
  logic [2:0]               wb_ctx = '0;
  logic                     src_done = 1'b0;
  logic                     src_bank = 1'b0;
  logic [1:0]               bank_engine;
  logic [CONTEXTS-1:0]      pending;
  logic [CONTEXTS-1:0]      running;
  logic                     err_pending;
  logic                     err_unsealed;
  logic                     err_field;

  ispr_sched dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 50) begin
      $display("FAIL sched_tb: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // model of the accepted candidates
  typedef struct {
    logic       bank;
    logic       slot;
    logic [6:0] mode;
    logic       split;
    logic [7:0] tag;
    logic [6:0] qp;
    int         next_piece;
  } cand_t;

  cand_t cands[CONTEXTS][$];
  bit    in_flight[CONTEXTS];
  int    ctx_outstanding[CONTEXTS];
  int    bank_outstanding[2];
  bit    engine_model[2];
  int    allowed[2][2];
  int    remaining[2];
  logic [4:0] avail_model[2][2];
  bit    bank_stuck[2];
  int    expected_seq;
  int    last_ctx;

  // loop stand-in, in ticks (cycles with stall low)
  typedef struct {
    int  due;
    int  ctx;
    int  bank;
  } event_t;

  event_t wb_events[$];
  event_t src_events[$];
  event_t last_beats[$];
  int     tick = 0;

  // eligibility per tick, for the round-robin check
  logic [CONTEXTS-1:0] eligible_history[int];

  // feeder stand-in
  typedef struct {
    bit         seal;
    bit         illegal;
    logic       bank;
    logic       slot;
    logic [2:0] ctx;
    logic [6:0] mode;
    logic       split;
    logic [7:0] tag;
    logic [6:0] qp;
    logic [3:0] count0;
    logic [3:0] count1;
    logic [4:0] avail0;
    logic [4:0] avail1;
  } word_t;

  word_t streams[2][$];
  int    load_cycles[2];
  int    tag_serial = 0;

  // statistics
  int issues = 0;
  int slots = 0;
  int bubbles = 0;
  int full_slots = 0;
  int full_bubbles = 0;
  int accepted = 0;
  int seen_pending_errors = 0;
  int seen_unsealed_errors = 0;
  int stall_cycles = 0;
  int long_stalls = 0;
  int held_wb_cycles = 0;
  int empty_seals = 0;

  // per-cycle samples
  bit     s_stall;
  bit     s_issue_valid;
  piece_t s_issue_ctl;
  bit     prev_issue_valid = 0;
  bit     s_wb_done;
  int     s_wb_ctx;
  bit     s_src_done;
  int     s_src_bank;
  bit     expect_pending_error = 0;
  bit     expect_unsealed_error = 0;
  bit     sent_valid = 0;
  word_t  sent_word;
  bit     slot_tick_pending = 0;
  int     slot_tick_index;

  // phase settings
  bit  allow_stall = 0;
  bit  allow_illegal = 0;
  bit  check_full = 0;

  function automatic bit model_eligible(int c);
    foreach (cands[c][i]) begin
      if (cands[c][i].next_piece < 4) begin
        return !in_flight[c];
      end
    end
    return 0;
  endfunction

  function automatic int pieces_left_cands(int c);
    int n = 0;
    foreach (cands[c][i]) begin
      if (cands[c][i].next_piece < 4) n++;
    end
    return n;
  endfunction

  function automatic bit eligible_throughout(int c, int last_tick);
    for (int k = last_tick - PB + 1; k <= last_tick - 3; k++) begin
      if (!eligible_history.exists(k) || !eligible_history[k][c]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // every context holds unissued pieces over the whole window
  bit loaded_history[int];

  function automatic bit loaded_throughout(int last_tick);
    for (int k = last_tick - PB + 1; k <= last_tick; k++) begin
      if (!loaded_history.exists(k) || !loaded_history[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // batches
  task automatic add_batch(input int bank, input int count0, input int count1, input bit round_robin);
    word_t w;
    w = '{default: '0};
    w.seal = 1;
    w.bank = 1'(bank);
    w.count0 = 4'(count0);
    w.count1 = 4'(count1);
    w.avail0 = 5'($urandom);
    w.avail1 = 5'($urandom);
    streams[bank].push_back(w);
    for (int s = 0; s < 2; s++) begin
      int n = s == 0 ? count0 : count1;
      for (int i = 0; i < n; i++) begin
        word_t cw;
        cw = '{default: '0};
        cw.bank = 1'(bank);
        cw.slot = 1'(s);
        cw.ctx = round_robin ? 3'(i) : 3'($urandom_range(0, 7));
        cw.mode = 7'($urandom_range(0, 66));
        cw.split = 1'($urandom);
        cw.tag = 8'(tag_serial++);
        cw.qp = random_qp();
        streams[bank].push_back(cw);
      end
    end
    load_cycles[bank] = 81 * (int'(count0 != 0) + int'(count1 != 0));
  endtask

  function automatic bit word_sendable(word_t w);
    if (w.seal) begin
      return bank_outstanding[w.bank] == 0 && load_cycles[w.bank] == 0;
    end
    return ctx_outstanding[w.ctx] <= 1;
  endfunction

  // drive one feeder word, or an illegal command, or nothing
  task automatic drive_feeder();
    int    order[2];
    bit    sent = 0;
    word_t w;
    cmd_valid = 1'b0;
    cmd_qp = 7'($urandom);
    seal_valid = 1'b0;
    sent_valid = 0;
    order[0] = $urandom_range(0, 1);
    order[1] = 1 - order[0];

    // illegal commands, only ones the rules must drop
    if (allow_illegal && $urandom_range(0, 40) == 0) begin
      int    kind = $urandom_range(0, 2);
      int    c = $urandom_range(0, 7);
      int    b = $urandom_range(0, 1);
      int    s = $urandom_range(0, 1);
      bit    ok = 0;
      w = '{default: '0};
      w.illegal = 1;
      w.mode = 7'($urandom_range(0, 66));
      w.tag = 8'hee;
      w.qp = random_qp();
      if (kind == 0) begin
        for (int k = 0; k < CONTEXTS && !ok; k++) begin
          int cc = (c + k) % CONTEXTS;
          if (pieces_left_cands(cc) == 2) begin
            c = cc;
            ok = 1;
          end
        end
      end else if (kind == 1) begin
        ok = !engine_model[b];
      end else begin
        ok = engine_model[b] && allowed[b][s] == 0;
      end
      if (ok) begin
        w.ctx = 3'(c);
        w.bank = 1'(b);
        w.slot = 1'(s);
        present(w);
        return;
      end
    end

    // an empty seal now and then on an idle bank
    if (allow_illegal && $urandom_range(0, 200) == 0) begin
      int b = $urandom_range(0, 1);
      if (!engine_model[b] && streams[b].size() == 0 && bank_outstanding[b] == 0) begin
        w = '{default: '0};
        w.seal = 1;
        w.bank = 1'(b);
        empty_seals++;
        present(w);
        return;
      end
    end

    for (int i = 0; i < 2 && !sent; i++) begin
      int b = order[i];
      if (streams[b].size() != 0 && word_sendable(streams[b][0])) begin
        w = streams[b].pop_front();
        present(w);
        sent = 1;
      end
    end

    // data words of a bank being loaded take the free bus cycles
    if (!sent) begin
      for (int i = 0; i < 2 && !sent; i++) begin
        int b = order[i];
        if (load_cycles[b] > 0 && bank_outstanding[b] == 0) begin
          load_cycles[b]--;
          sent = 1;
        end
      end
    end
  endtask

  task automatic present(input word_t w);
    sent_valid = 1;
    sent_word = w;
    if (w.seal) begin
      seal_valid = 1'b1;
      seal_bank = w.bank;
      seal_count0 = w.count0;
      seal_count1 = w.count1;
      seal_avail0 = w.avail0;
      seal_avail1 = w.avail1;
      if (!w.illegal && (w.count0 != 0 || w.count1 != 0) && bank_engine[w.bank]) begin
        fail($sformatf("bank %0d still engine-owned when its credit returned", w.bank));
      end
    end else begin
      cmd_valid = 1'b1;
      cmd_bank = w.bank;
      cmd_slot = w.slot;
      cmd_ctx = w.ctx;
      cmd_mode = w.mode;
      cmd_split = w.split;
      cmd_tag = w.tag;
      cmd_qp = w.qp;
    end
  endtask

  // the command or seal of this cycle, judged with the state of this cycle
  task automatic judge_word();
    word_t w;
    expect_pending_error = 0;
    expect_unsealed_error = 0;
    if (!sent_valid) return;
    w = sent_word;
    if (w.seal) begin
      if (w.count0 != 0 || w.count1 != 0) begin
        engine_model[w.bank] = 1;
        allowed[w.bank][0] = w.count0;
        allowed[w.bank][1] = w.count1;
        remaining[w.bank] = w.count0 + w.count1;
        bank_outstanding[w.bank] += w.count0 + w.count1;
        avail_model[w.bank][0] = w.avail0;
        avail_model[w.bank][1] = w.avail1;
      end
      return;
    end
    if (pieces_left_cands(w.ctx) == 2) begin
      expect_pending_error = 1;
    end else if (!engine_model[w.bank] || allowed[w.bank][w.slot] == 0) begin
      expect_unsealed_error = 1;
    end else begin
      cand_t c;
      c.bank = w.bank;
      c.slot = w.slot;
      c.mode = w.mode;
      c.split = w.split;
      c.tag = w.tag;
      c.qp = w.qp + 7'd12;
      c.next_piece = 0;
      cands[w.ctx].push_back(c);
      allowed[w.bank][w.slot]--;
      ctx_outstanding[w.ctx]++;
      accepted++;
    end
    if (!w.illegal && (expect_pending_error || expect_unsealed_error)) begin
      fail($sformatf("legal command ctx %0d bank %0d slot %0d would be dropped (%s)", w.ctx, w.bank, w.slot,
                     expect_pending_error ? "pending" : "unsealed"));
    end
    if (w.illegal && !(expect_pending_error || expect_unsealed_error)) begin
      fail("illegal command would be accepted");
    end
  endtask

  // issue seen in the cycle after the issue edge
  task automatic check_issue();
    int     c;
    int     front;
    int     last_tick;
    cand_t  cand;
    piece_t ctl;
    ctl = issue_ctl;
    c = int'(ctl.ctx);
    issues++;
    last_tick = tick - 1;
    if (last_tick % PB != PB - 1) begin
      fail($sformatf("issue off the slot grid, tick %0d", last_tick));
    end
    front = -1;
    foreach (cands[c][i]) begin
      if (front < 0 && cands[c][i].next_piece < 4) front = i;
    end
    if (front < 0) begin
      fail($sformatf("issue for context %0d with no candidate", c));
      return;
    end
    if (in_flight[c]) begin
      fail($sformatf("issue for context %0d with a piece in flight", c));
    end
    cand = cands[c][front];
    if (int'(ctl.piece) != cand.next_piece || ctl.mode !== cand.mode || ctl.split !== cand.split ||
        ctl.tag !== cand.tag || ctl.bank !== cand.bank || ctl.slot !== cand.slot) begin
      fail($sformatf("context %0d piece %0d fields %p, expected piece %0d of %p", c, ctl.piece, ctl,
                     cand.next_piece, cand));
    end
    if (ctl.qp !== cand.qp) begin
      fail($sformatf("context %0d piece %0d carries Qp'Y %0d, expected %0d from its command's cmd_qp", c,
                     ctl.piece, ctl.qp, cand.qp));
    end
    if (issue_avail !== avail_model[cand.bank][cand.slot]) begin
      fail($sformatf("issue_avail %b, expected %b", issue_avail, avail_model[cand.bank][cand.slot]));
    end
    if (int'(ctl.seq) != expected_seq) begin
      fail($sformatf("seq %0d, expected %0d", ctl.seq, expected_seq));
    end
    expected_seq = (expected_seq + 1) % 8;

    // round robin: nobody between the last winner and this one was ready all along
    for (int k = (last_ctx + 1) % CONTEXTS; k != c; k = (k + 1) % CONTEXTS) begin
      if (eligible_throughout(k, last_tick)) begin
        fail($sformatf("context %0d skipped for %0d after %0d", k, c, last_ctx));
      end
    end
    last_ctx = c;
    cands[c][front].next_piece++;
    in_flight[c] = 1;
  endtask

  task automatic check_bubble(input int last_tick);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (eligible_throughout(c, last_tick)) begin
        fail($sformatf("bubble at tick %0d while context %0d was ready", last_tick, c));
      end
    end
  endtask

  // loop stand-in: capture issues and schedule the write-back and source pulses
  task automatic loop_capture();
    int d;
    piece_t ctl;
    ctl = s_issue_ctl;
    d = $urandom_range(60 * SCALE, wb_max * SCALE);
    wb_events.push_back('{tick + d, int'(ctl.ctx), int'(ctl.bank)});
    if (ctl.piece == 2'd3) begin
      src_events.push_back('{tick + $urandom_range(20 * SCALE, 40 * SCALE), int'(ctl.ctx), int'(ctl.bank)});
      last_beats.push_back('{tick + d + 4, int'(ctl.ctx), int'(ctl.bank)});
    end
  endtask

  function automatic int take_due(ref event_t events[$], input int now);
    int best = -1;
    foreach (events[i]) begin
      if (events[i].due <= now && (best < 0 || events[i].due < events[best].due)) begin
        best = i;
      end
    end
    return best;
  endfunction

  // loop outputs change only on ticks, like flops behind the stall gate
  task automatic loop_outputs();
    int i;
    i = take_due(wb_events, tick);
    if (i >= 0) begin
      wb_done = 1'b1;
      wb_ctx = 3'(wb_events[i].ctx);
      wb_events.delete(i);
    end else begin
      wb_done = 1'b0;
      wb_ctx = 3'($urandom);
    end
    i = take_due(src_events, tick);
    if (i >= 0) begin
      src_done = 1'b1;
      src_bank = 1'(src_events[i].bank);
      src_events.delete(i);
    end else begin
      src_done = 1'b0;
      src_bank = 1'($urandom);
    end
    for (int k = last_beats.size() - 1; k >= 0; k--) begin
      if (last_beats[k].due <= tick) begin
        ctx_outstanding[last_beats[k].ctx]--;
        bank_outstanding[last_beats[k].bank]--;
        for (int j = 0; j < cands[last_beats[k].ctx].size(); j++) begin
          if (cands[last_beats[k].ctx][j].next_piece == 4) begin
            cands[last_beats[k].ctx].delete(j);
            break;
          end
        end
        last_beats.delete(k);
      end
    end
  endtask

  task automatic reset_model();
    for (int c = 0; c < CONTEXTS; c++) begin
      cands[c].delete();
      in_flight[c] = 0;
      ctx_outstanding[c] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      bank_outstanding[b] = 0;
      engine_model[b] = 0;
      allowed[b] = '{0, 0};
      remaining[b] = 0;
      streams[b].delete();
      load_cycles[b] = 0;
      bank_stuck[b] = 0;
    end
    wb_events.delete();
    src_events.delete();
    last_beats.delete();
    eligible_history.delete();
    loaded_history.delete();
    tick = 0;
    expected_seq = 0;
    last_ctx = CONTEXTS - 1;
    prev_issue_valid = 0;
    slot_tick_pending = 0;
    wb_done = 1'b0;
    src_done = 1'b0;
    cmd_valid = 1'b0;
    seal_valid = 1'b0;
    sent_valid = 0;
    expect_pending_error = 0;
    expect_unsealed_error = 0;
  endtask

  // status against the model
  task automatic check_status();
    for (int b = 0; b < 2; b++) begin
      if (bank_engine[b] !== engine_model[b]) begin
        fail($sformatf("bank_engine[%0d] %b, model %0d", b, bank_engine[b], engine_model[b]));
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (int'(pending[c]) + int'(running[c]) != pieces_left_cands(c)) begin
        fail($sformatf("context %0d pending %b running %b, model holds %0d", c, pending[c], running[c],
                       pieces_left_cands(c)));
      end
    end
  endtask

  int stall_left = 0;

  task automatic drive_stall();
    if (!allow_stall) begin
      stall = 1'b0;
      return;
    end
    if (stall_left > 0) begin
      stall_left--;
      stall = 1'b1;
      return;
    end
    stall = 1'b0;
    if ($urandom_range(0, 99) == 0) begin
      stall_left = $urandom_range(0, 20);
      stall = 1'b1;
    end else if ($urandom_range(0, 4999) == 0) begin
      stall_left = $urandom_range(500, 3000);
      long_stalls++;
      stall = 1'b1;
    end
  endtask

  // QpY of -12 to 63, so that Qp'Y covers 0 to 75
  function automatic logic [6:0] random_qp();
    return 7'(int'($urandom_range(0, 75)) - 12);
  endfunction

  // one clock cycle of the whole bench
  task automatic step();
    if (cycle > 4000000) begin
      $display("FAIL sched_tb: no end after %0d cycles", cycle);
      $finish;
    end

    // drive
    drive_stall();
    drive_feeder();
    #6;

    // sample late in the cycle
    s_stall = stall;
    s_issue_valid = issue_valid;
    s_issue_ctl = issue_ctl;
    s_wb_done = wb_done;
    s_wb_ctx = int'(wb_ctx);
    s_src_done = src_done;
    s_src_bank = int'(src_bank);
    if (err_pending !== expect_pending_error || err_unsealed !== expect_unsealed_error) begin
      fail($sformatf("error pulses pending %b unsealed %b, expected %0d %0d", err_pending, err_unsealed,
                     expect_pending_error, expect_unsealed_error));
    end
    seen_pending_errors += int'(err_pending);
    seen_unsealed_errors += int'(err_unsealed);

    check_status();

    if (!s_stall) begin
      eligible_history[tick] = '0;
      loaded_history[tick] = 1;
      for (int c = 0; c < CONTEXTS; c++) begin
        eligible_history[tick][c] = model_eligible(c);
        if (pieces_left_cands(c) == 0) begin
          loaded_history[tick] = 0;
        end
      end
      eligible_history.delete(tick - 4 * PB);
      loaded_history.delete(tick - 4 * PB);
    end
    judge_word();
    #2;

    @(posedge clk);
    cycle++;
    #1;
    // edge effects on the model
    if (s_wb_done && !s_stall) begin
      if (!in_flight[s_wb_ctx]) begin
        fail($sformatf("write-back for context %0d with nothing in flight", s_wb_ctx));
      end
      in_flight[s_wb_ctx] = 0;
    end
    if (s_wb_done && s_stall) begin
      held_wb_cycles++;
    end
    if (s_src_done && !s_stall) begin
      remaining[s_src_bank]--;
      if (remaining[s_src_bank] == 0) begin
        engine_model[s_src_bank] = 0;
      end
    end
    if (s_stall) begin
      stall_cycles++;
    end else begin
      if (tick % PB == PB - 1) begin
        slot_tick_pending = 1;
        slot_tick_index = tick;
      end
      if (s_issue_valid) begin
        loop_capture();
      end
      tick++;
      loop_outputs();
    end

    // an issue edge shows as a rising issue_valid
    if (slot_tick_pending) begin
      slots++;
      if (check_full && loaded_throughout(slot_tick_index)) begin
        full_slots++;
      end
    end
    if (issue_valid && !prev_issue_valid) begin
      check_issue();
    end else if (slot_tick_pending) begin
      bubbles++;
      if (check_full && loaded_throughout(slot_tick_index)) begin
        full_bubbles++;
      end
      check_bubble(slot_tick_index);
    end
    slot_tick_pending = 0;
    prev_issue_valid = issue_valid;
  endtask

  task automatic settle(input int max_cycles);
    int n = 0;
    while (n < max_cycles && (streams[0].size() != 0 || streams[1].size() != 0 || last_beats.size() != 0 ||
                              wb_events.size() != 0 || load_cycles[0] != 0 || load_cycles[1] != 0 ||
                              (bank_outstanding[0] != 0 && !bank_stuck[0]) ||
                              (bank_outstanding[1] != 0 && !bank_stuck[1]))) begin
      step();
      n++;
    end
    if (n == max_cycles) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic do_reset(input int length);
    rst_n = 1'b0;
    stall = 1'b0;
    stall_left = 0;
    repeat (length) @(posedge clk);
    cycle += length;
    reset_model();
    #1 rst_n = 1'b1;
  endtask

  // two eight-candidate CUs on each bank, back to back, at full load
  task automatic run_full();
    int batches = 0;
    int bank = 0;
    int start_issues = issues;
    int start_slots = slots;
    full_slots = 0;
    full_bubbles = 0;
    check_full = 1;
    while (batches < full_batches) begin
      for (int b = 0; b < 2; b++) begin
        if (batches < full_batches && streams[b].size() == 0 && bank_outstanding[b] == 0 && load_cycles[b] == 0) begin
          add_batch(b, 8, 8, 1);
          batches++;
        end
      end
      step();
    end
    settle(200000);
    check_full = 0;
    $display("full load: %0d issues in %0d slots, %0d slots with every context loaded, %0d bubbles there",
             issues - start_issues, slots - start_slots, full_slots, full_bubbles);
    if (full_bubbles != 0 || full_slots < 100) begin
      fail("full load did not issue a piece every piece time");
    end
  endtask

  task automatic run_random();
    int batches = 0;
    allow_stall = 1;
    allow_illegal = 1;
    while (batches < random_batches) begin
      for (int b = 0; b < 2; b++) begin
        if (batches < random_batches && streams[b].size() == 0 && bank_outstanding[b] == 0 &&
            load_cycles[b] == 0 && $urandom_range(0, 20) == 0) begin
          int c0 = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 15);
          int c1 = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 15);
          if (c0 + c1 == 0) c0 = 1;
          add_batch(b, c0, c1, 0);
          batches++;
        end
      end
      step();
    end
    settle(400000);
    allow_stall = 0;
    allow_illegal = 0;
  endtask

  // a seal that promises one candidate too many keeps its bank until reset
  task automatic run_stuck_bank();
    add_batch(0, 3, 1, 0);
    // drop the last command so the count is never reached
    void'(streams[0].pop_back());
    bank_stuck[0] = 1;
    settle(100000);
    repeat (2000) step();
    if (!bank_engine[0]) begin
      fail("bank with a missing command returned to the feeder");
    end
    // the other bank keeps working, and a reset lands in the middle of it
    add_batch(1, 4, 4, 1);
    repeat (700) step();
    do_reset(4);
    repeat (2) step();
    if (bank_engine !== 2'b00 || pending !== '0 || running !== '0) begin
      fail("state left after reset");
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("full=%d", full_batches));
    void'($value$plusargs("random=%d", random_batches));
    void'($value$plusargs("wb_max=%d", wb_max));
    void'($urandom(seed));
    $display("sched_tb: seed %0d, LANES %0d, piece time %0d", seed, LANES, PB);
    reset_model();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    run_full();
    run_random();
    run_stuck_bank();
    run_full();

    $display("issues %0d, slots %0d, bubbles %0d, commands accepted %0d", issues, slots, bubbles, accepted);
    $display("error pulses: pending %0d, unsealed %0d; empty seals %0d", seen_pending_errors,
             seen_unsealed_errors, empty_seals);
    $display("stall cycles %0d, long stalls %0d, write-back pulses held by a stall %0d", stall_cycles, long_stalls,
             held_wb_cycles);
    if (seen_pending_errors == 0 || seen_unsealed_errors == 0 || long_stalls == 0 || held_wb_cycles == 0) begin
      fail("random phase too thin to cover the checks");
    end
    if (errors == 0) begin
      $display("PASS sched_tb");
    end else begin
      $display("FAIL sched_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
