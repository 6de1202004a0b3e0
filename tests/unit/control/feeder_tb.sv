// Unit testbench of ispr_feeder on random row traffic
`timescale 1ns / 1ps

module feeder_tb;
  import ispr_pkg::*;

  localparam int PERIOD = 10;

  int unsigned seed = 1;
  int          cycles = 200000;
  int          burst_units = 0;
  int          burst_duty = 100;
  int          local_id = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  inst_id;
  logic        fin_valid = 1'b0;
  logic        fin_ready;
  logic [95:0] fin_data = '0;
  logic        fout_valid;
  logic        fout_ready = 1'b0;
  logic [95:0] fout_data;
  logic        src_wr_en;
  logic        src_wr_bank;
  logic [6:0]  src_wr_addr;
  logic [63:0] src_wr_data;
  logic        fw_valid;
  logic [7:0]  fw_word;
  logic [63:0] fw_data;
  logic        cmd_valid;
  logic        cmd_bank;
  logic        cmd_slot;
  logic [2:0]  cmd_ctx;
  logic [6:0]  cmd_mode;
  logic        cmd_split;
  logic [7:0]  cmd_tag;
  logic [6:0]  cmd_qp;
  logic        seal_valid;
  logic        seal_bank;
  logic [3:0]  seal_count0;
  logic [3:0]  seal_count1;
  logic [4:0]  seal_avail0;
  logic [4:0]  seal_avail1;
  logic [1:0]  bank_engine = '0;
  logic [CONTEXTS-1:0][6:0] qp = '0;
  logic        err_owned;
  logic        err_field;
  logic        cmd_bad;

  assign inst_id = 2'(local_id);

  ispr_feeder dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Expected words. A local word gets its due cycle when it leaves the west
  // stage, and its action must come in exactly that cycle.
  typedef struct {
    logic [95:0] word;
    int          cycle;
    logic [6:0]  qp;
    int          due;
  } sent_t;

  sent_t through_queue[$];
  sent_t local_queue[$];

  int errors = 0;
  int cycle = 0;
  int passed_words = 0;
  int timed_words = 0;
  int max_timed_latency = 0;
  int max_latency = 0;
  int resolved = 0;
  int timed_local = 0;
  int qp_checked = 0;
  int max_waiting = 0;
  int resets = 0;
  int resets_in_handshake = 0;
  int count_by_event[string];

  // fout_ready history for the latency rule
  bit ready_history[int];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 50) begin
      $display("FAIL feeder_tb: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // owned banks as seen by the local words, in their order
  bit [1:0] owned_model = '0;

  // sender state
  logic [95:0] next_word;
  bit          have_word = 0;
  int unsigned word_serial = 0;

  function automatic logic [95:0] random_word();
    logic [95:0] word;
    logic [1:0]  kind;
    int          roll;
    word = {$urandom, $urandom, $urandom};
    roll = $urandom_range(0, 99);
    kind = roll < 40 ? KIND_SOURCE : roll < 70 ? KIND_REFERENCE : roll < 88 ? KIND_COMMAND : KIND_SEAL;
    word[F_DEST_HI:F_DEST_LO] = 2'($urandom_range(0, 3));
    word[F_KIND_HI:F_KIND_LO] = kind;
    if (kind == KIND_REFERENCE) begin
      word[F_INDEX_LO+4:F_INDEX_LO] = 5'($urandom_range(0, 20));
    end
    if (kind == KIND_COMMAND) begin
      word[F_MODE_LO+6:F_MODE_LO] = 7'($urandom_range(0, 80));
    end
    if (kind == KIND_SEAL && $urandom_range(0, 3) == 0) begin
      word[7:0] = '0;
    end
    // serial number in the high payload bits, to check order
    word[63:40] = 24'(word_serial);
    return word;
  endfunction

  // Every context gets a new QP in every cycle, so a command shows the
  // value of its handshake cycle only if it was sampled in that cycle.
  task automatic drive_qp();
    for (int c = 0; c < CONTEXTS; c++) begin
      qp[c] = qp[c] + 7'($urandom_range(1, 127));
    end
  endtask

  // local word resolution
  task automatic expect_event(input string name);
    sent_t       head;
    logic [95:0] w;
    logic [1:0]  kind;
    logic        bank;
    logic        slot;
    string       expected;
    bit          pulse;
    bit          steady;
    if (local_queue.size() == 0) begin
      fail($sformatf("%s with no local word outstanding", name));
      return;
    end
    head = local_queue.pop_front();
    w = head.word;
    kind = w[F_KIND_HI:F_KIND_LO];
    bank = w[F_BANK];
    slot = w[F_SLOT];
    case (kind)
      KIND_SOURCE:    expected = owned_model[bank] ? "owned" : "source";
      KIND_REFERENCE: expected = owned_model[bank] ? "owned" : (w[68:64] > 16) ? "field" : "reference";
      KIND_COMMAND:   expected = "command";
      default:        expected = owned_model[bank] ? "owned" : "seal";
    endcase
    count_by_event[expected]++;
    resolved++;
    if (expected != name) begin
      fail($sformatf("word %h resolved as %s, expected %s", w, name, expected));
      return;
    end

    // The error pulses are registered, so they come one cycle after the action would.
    pulse = name == "owned" || name == "field";
    if (head.due < 0) begin
      fail($sformatf("word %h resolved as %s before it left the west stage", w, name));
    end else if (cycle != head.due + int'(pulse)) begin
      fail($sformatf("word %h resolved as %s in cycle %0d, %0d after it left the west stage", w, name, cycle,
                     cycle - head.due + 1));
    end

    // with fout_ready steady, a local word acts two cycles after its fin handshake
    steady = 1;
    for (int k = head.cycle - 4; k <= head.cycle + 1; k++) begin
      if (!ready_history.exists(k) || !ready_history[k]) begin
        steady = 0;
      end
    end
    if (steady && head.due >= 0) begin
      timed_local++;
      if (head.due != head.cycle + 1) begin
        fail($sformatf("local word %h acted %0d cycles after its fin handshake with fout_ready high", w,
                       head.due - head.cycle + 1));
      end
    end

    case (name)
      "source": begin
        if (src_wr_bank !== bank || src_wr_addr !== {slot, w[69:64]} || src_wr_data !== w[63:0]) begin
          fail($sformatf("source write bank %0d addr %0d data %h for word %h", src_wr_bank, src_wr_addr, src_wr_data, w));
        end
      end
      "reference": begin
        if (fw_word !== 8'((2 * bank + slot) * 18 + w[68:64]) || fw_data !== w[63:0]) begin
          fail($sformatf("reference write word %0d data %h for word %h", fw_word, fw_data, w));
        end
      end
      "command": begin
        if (cmd_bank !== bank || cmd_slot !== slot || cmd_ctx !== w[66:64] || cmd_mode !== w[73:67] ||
            cmd_split !== w[74] || cmd_tag !== w[82:75] || cmd_bad !== (w[73:67] > 66)) begin
          fail($sformatf("command fields wrong for word %h", w));
        end
        qp_checked++;
        if (cmd_qp !== head.qp) begin
          fail($sformatf("command %h left with QP %0d, context %0d had QP %0d at its fin handshake", w, cmd_qp,
                         w[66:64], head.qp));
        end
      end
      "seal": begin
        if (seal_bank !== bank || seal_count0 !== w[3:0] || seal_count1 !== w[7:4] ||
            seal_avail0 !== w[12:8] || seal_avail1 !== w[17:13]) begin
          fail($sformatf("seal fields wrong for word %h", w));
        end
        if (w[7:0] != 0) begin
          owned_model[bank] = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  // samples taken just before each edge
  logic        s_fin_fire;
  logic [6:0]  s_fin_qp;
  logic        s_fout_fire;
  logic [95:0] s_fout_data;

  bit   reset_pending = 0;
  int   reset_hold = 0;
  int   ready_phase = 0;
  bit   ready_steady = 1;
  bit   engine_set[2] = '{0, 0};
  bit   quiet = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("burst=%d", burst_units));
    void'($value$plusargs("duty=%d", burst_duty));
    void'($value$plusargs("inst=%d", local_id));
    void'($urandom(seed));
    $display("feeder_tb: seed %0d, inst_id %0d, LANES %0d, %0s", seed, local_id, LANES,
             burst_units != 0 ? "burst run" : "random run");

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    if (burst_units != 0) begin
      run_burst();
    end else begin
      run_random();
    end

    if (through_queue.size() != 0 || local_queue.size() != 0) begin
      fail($sformatf("%0d passing and %0d local words never came out", through_queue.size(), local_queue.size()));
    end
    $display("passing words %0d, timed %0d, latency of timed words max %0d, any word max %0d",
             passed_words, timed_words, max_timed_latency, max_latency);
    $display("local words resolved %0d: source %0d reference %0d command %0d seal %0d owned %0d field %0d",
             resolved, count_by_event["source"], count_by_event["reference"], count_by_event["command"],
             count_by_event["seal"], count_by_event["owned"], count_by_event["field"]);
    $display("local words timed %0d, commands with QP checked %0d, at most %0d local words inside the port",
             timed_local, qp_checked, max_waiting);
    $display("resets %0d, of which %0d during a fin handshake", resets, resets_in_handshake);
    if (burst_units == 0 && (timed_words < 1000 || timed_local < 1000 || qp_checked < 1000 ||
                             resets_in_handshake < 3 || count_by_event["field"] == 0 ||
                             count_by_event["owned"] == 0 || count_by_event["seal"] == 0)) begin
      fail("random run too thin to cover the checks");
    end
    if (errors == 0) begin
      $display("PASS feeder_tb");
    end else begin
      $display("FAIL feeder_tb: %0d errors", errors);
    end
    $finish;
  end

  // one cycle of checks, run just after each edge for the samples of the cycle before
  task automatic settle_edge();
    if (s_fin_fire) begin
      if (fin_data[F_DEST_HI:F_DEST_LO] == inst_id) begin
        local_queue.push_back('{fin_data, cycle, s_fin_qp, -1});
      end else begin
        through_queue.push_back('{fin_data, cycle, s_fin_qp, -1});
      end
      have_word = 0;
    end
    if (s_fout_fire) begin
      sent_t head;
      int    latency;
      bit    steady;
      if (through_queue.size() == 0) begin
        fail("fout word with none expected");
      end else begin
        head = through_queue.pop_front();
        latency = cycle - head.cycle;
        passed_words++;
        if (s_fout_data !== head.word) begin
          fail($sformatf("fout word %h, expected %h", s_fout_data, head.word));
        end
        steady = 1;
        for (int k = head.cycle - 4; k <= head.cycle + 1; k++) begin
          if (!ready_history.exists(k) || !ready_history[k]) begin
            steady = 0;
          end
        end
        if (latency < 2) begin
          fail($sformatf("word crossed in %0d cycles", latency));
        end
        if (steady) begin
          timed_words++;
          if (latency > max_timed_latency) begin
            max_timed_latency = latency;
          end
          if (latency != 2) begin
            fail($sformatf("word crossed in %0d cycles with fout_ready high", latency));
          end
        end
        if (latency > max_latency) begin
          max_latency = latency;
        end
      end
    end
  endtask

  // A local word at the west stage output is taken at once and must act in
  // the next cycle. The stage's output is probed inside the unit.
  task automatic watch_west();
    int index;
    if (!(dut.west_valid && dut.west_local)) begin
      return;
    end
    if (!dut.west_take) begin
      fail($sformatf("local word %h held in the west stage", dut.west_data));
      return;
    end
    index = -1;
    foreach (local_queue[i]) begin
      if (index < 0 && local_queue[i].due < 0) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("west stage gives out local word %h that was never sent", dut.west_data));
    end else begin
      if (dut.west_data !== local_queue[index].word) begin
        fail($sformatf("west stage gives out local word %h, expected %h", dut.west_data, local_queue[index].word));
      end
      local_queue[index].due = cycle + 1;
    end
  endtask

  // events of the cycle, oldest decision first: the error pulses are
  // registered, the actions come straight from the local register
  task automatic check_local_events();
    int dropped;
    int actions;
    dropped = int'(err_owned) + int'(err_field);
    actions = int'(src_wr_en) + int'(cmd_valid) + int'(seal_valid) + int'(fw_valid);
    if (dropped > 1 || actions > 1) begin
      fail("more than one local word resolved in a cycle");
    end
    if (err_owned) expect_event("owned");
    if (err_field) expect_event("field");
    if (src_wr_en) expect_event("source");
    if (cmd_valid) expect_event("command");
    if (seal_valid) expect_event("seal");
    if (fw_valid) expect_event("reference");
    while (local_queue.size() != 0 && local_queue[0].due >= 0 && local_queue[0].due + 1 < cycle) begin
      fail($sformatf("local word %h left the west stage in cycle %0d and never acted", local_queue[0].word,
                     local_queue[0].due - 1));
      void'(local_queue.pop_front());
    end
  endtask

  // scheduler stand-in: a seal makes its bank engine-owned one edge later
  task automatic drive_bank_engine();
    for (int b = 0; b < 2; b++) begin
      if (engine_set[b]) begin
        bank_engine[b] = 1'b1;
        engine_set[b] = 0;
      end
    end
    // release only with no local word in the port, so word order defines ownership
    for (int b = 0; b < 2; b++) begin
      if (bank_engine[b] && local_queue.size() == 0 && !engine_set[b] && $urandom_range(0, 30) == 0) begin
        bank_engine[b] = 1'b0;
        owned_model[b] = 1'b0;
      end
    end
  endtask

  task automatic clear_all();
    through_queue.delete();
    local_queue.delete();
    owned_model = '0;
    bank_engine = '0;
    engine_set = '{0, 0};
    have_word = 0;
    fin_valid = 1'b0;
  endtask

  task automatic sample_cycle();
    // outputs of the cycle, taken late in it
    ready_history[cycle] = fout_ready;
    s_fin_fire = fin_valid & fin_ready;
    s_fin_qp = qp[fin_data[F_CTX_LO+:3]];
    s_fout_fire = fout_valid & fout_ready;
    s_fout_data = fout_data;
    if (fw_valid && (^fw_word === 1'bx)) begin
      fail("fw_word unknown while fw_valid");
    end
    if (!rst_n && (fin_ready || fout_valid)) begin
      fail("handshake output high during reset");
    end
    if (local_queue.size() > max_waiting) begin
      max_waiting = local_queue.size();
    end
    if (rst_n) begin
      watch_west();
    end
    check_local_events();
    if (seal_valid && seal_count0 + seal_count1 != 0) begin
      engine_set[seal_bank] = 1;
    end
  endtask

  task automatic run_random();
    repeat (cycles) begin
      // drive the new cycle
      if (ready_phase == 0) begin
        ready_steady = !ready_steady;
        ready_phase = ready_steady ? $urandom_range(20, 200) : $urandom_range(5, 60);
      end
      ready_phase--;
      fout_ready = ready_steady ? 1'b1 : 1'($urandom_range(0, 1));
      drive_bank_engine();
      drive_qp();

      // a quiet spell now and then, after which every word must be out
      quiet = cycle % 5000 >= 4960;
      if (quiet) begin
        fout_ready = 1'b1;
      end
      if (cycle % 5000 == 4999 && rst_n && (through_queue.size() != 0 || local_queue.size() != 0)) begin
        fail($sformatf("%0d passing and %0d local words still inside after a quiet spell", through_queue.size(),
                       local_queue.size()));
      end

      if (!have_word && !quiet && $urandom_range(0, 9) < 8) begin
        word_serial++;
        next_word = random_word();
        have_word = 1;
      end
      fin_valid = have_word;
      fin_data = have_word ? next_word : {$urandom, $urandom, $urandom};

      // reset asserted part way through the cycle, biased to a fin handshake
      if (rst_n && $urandom_range(0, 2999) == 0) begin
        reset_pending = 1;
      end
      #3;
      if (reset_pending && rst_n && (fin_valid && fin_ready || $urandom_range(0, 3) == 0)) begin
        if (fin_valid && fin_ready) begin
          resets_in_handshake++;
        end
        rst_n = 1'b0;
        resets++;
        reset_pending = 0;
        reset_hold = $urandom_range(4, 9);
      end
      #4;
      sample_cycle();

      @(posedge clk);
      cycle++;
      #1;
      if (!rst_n) begin
        clear_all();
        if (reset_hold > 0) begin
          reset_hold--;
        end
        if (reset_hold == 0) begin
          rst_n = 1'b1;
        end
      end else begin
        settle_edge();
      end
    end

    // drain
    fin_valid = 1'b0;
    fout_ready = 1'b1;
    repeat (40) begin
      drive_bank_engine();
      drive_qp();
      #7;
      sample_cycle();
      @(posedge clk);
      cycle++;
      #1;
      settle_edge();
    end
  endtask

  // Legal CU loads and their commands sent back to back at a given share of
  // the bus. Nothing ahead of the local register waits, so at most two local
  // words are ever inside the port.
  task automatic run_burst();
    logic [95:0] words[$];
    int          commands = 0;
    fout_ready = 1'b1;
    for (int unit = 0; unit < burst_units; unit++) begin
      logic [1:0] cu;
      int         first;
      cu = 2'($urandom_range(0, 3));
      first = words.size();
      for (int i = 0; i < 89; i++) begin
        logic [95:0] word;
        word = {$urandom, $urandom, $urandom};
        word[F_DEST_HI:F_DEST_LO] = inst_id;
        word[F_BANK] = cu[1];
        word[F_SLOT] = cu[0];
        if (i < 64) begin
          word[F_KIND_HI:F_KIND_LO] = KIND_SOURCE;
          word[F_INDEX_LO+5:F_INDEX_LO] = 6'(i);
        end else if (i < 81) begin
          word[F_KIND_HI:F_KIND_LO] = KIND_REFERENCE;
          word[F_INDEX_LO+4:F_INDEX_LO] = 5'(i - 64);
        end else begin
          word[F_KIND_HI:F_KIND_LO] = KIND_COMMAND;
          word[F_MODE_LO+6:F_MODE_LO] = 7'($urandom_range(0, 66));
          commands++;
        end
        words.push_back(word);
      end
      // any order within the CU
      for (int i = words.size() - 1; i > first; i--) begin
        int          j = $urandom_range(first, i);
        logic [95:0] swap = words[i];
        words[i] = words[j];
        words[j] = swap;
      end
    end
    foreach (words[i]) begin
      words[i][63:40] = 24'(i);
    end

    while (words.size() != 0 || local_queue.size() != 0) begin
      if (!have_word && words.size() != 0 && $urandom_range(1, 100) <= burst_duty) begin
        next_word = words.pop_front();
        have_word = 1;
      end
      fin_valid = have_word;
      fin_data = next_word;
      drive_qp();
      #7;
      sample_cycle();
      @(posedge clk);
      cycle++;
      #1;
      settle_edge();
      if (cycle > 200 * burst_units + 1000) begin
        fail("burst did not drain");
        break;
      end
    end
    $display("burst of %0d CUs at %0d%%: %0d commands", burst_units, burst_duty, commands);
    if (max_waiting > 2) begin
      fail($sformatf("%0d local words inside the port at once", max_waiting));
    end
    if (qp_checked != commands) begin
      fail($sformatf("%0d of %0d commands came out", qp_checked, commands));
    end
  endtask

endmodule
