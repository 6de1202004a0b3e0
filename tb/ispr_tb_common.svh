// Clocks, feeder source, AXI master and checkers shared by the ispr and ispr_pair benches

  // case record layout
  localparam int RECORD_WORDS = 1024;
  localparam int MAX_RECORDS = 512;
  localparam int REC_CU = 0;
  localparam int REC_MODE = 1;
  localparam int REC_SPLIT = 2;
  localparam int REC_QP = 3;
  localparam int REC_AVAIL = 4;
  localparam int REC_SOURCE = 8;
  localparam int REC_REFERENCE = 264;
  localparam int REC_LEVEL = 329;
  localparam int REC_RECON = 585;
  localparam int REC_SSD = 841;

  // feeder word kinds
  localparam int KIND_SOURCE = 0;
  localparam int KIND_REFERENCE = 1;
  localparam int KIND_COMMAND = 2;
  localparam int KIND_SEAL = 3;

  // registers
  localparam logic [11:0] ADDR_QP = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_ERROR = 12'h044;
  localparam logic [11:0] ADDR_ID = 12'h048;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int ERR_OWNED = 0;
  localparam int ERR_PENDING = 1;
  localparam int ERR_UNSEALED = 2;
  localparam int ERR_FIELD = 3;
  localparam int ERR_OVERFLOW = 4;

  // legal tags cycle below TAG_LEGAL, so a dropped command's tag never matches live work
  localparam int TAG_LEGAL = 200;

  // ports
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic fin_valid;
  logic fin_ready;
  logic [95:0] fin_data;
  logic fout_valid;
  logic fout_ready;
  logic [95:0] fout_data;
  logic res_valid [INSTANCES];
  logic res_ready [INSTANCES];
  logic [159:0] res_data [INSTANCES];
  logic [11:0] axi_awaddr [INSTANCES];
  logic axi_awvalid [INSTANCES];
  logic axi_awready [INSTANCES];
  logic [31:0] axi_wdata [INSTANCES];
  logic [3:0] axi_wstrb [INSTANCES];
  logic axi_wvalid [INSTANCES];
  logic axi_wready [INSTANCES];
  logic [1:0] axi_bresp [INSTANCES];
  logic axi_bvalid [INSTANCES];
  logic axi_bready [INSTANCES];
  logic [11:0] axi_araddr [INSTANCES];
  logic axi_arvalid [INSTANCES];
  logic axi_arready [INSTANCES];
  logic [31:0] axi_rdata [INSTANCES];
  logic [1:0] axi_rresp [INSTANCES];
  logic axi_rvalid [INSTANCES];
  logic axi_rready [INSTANCES];
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;

  // Pins of the design. The steps below run in class methods, and Verilator does
  // not always re-evaluate the design's logic on a variable written from a
  // class, so a module process copies every input onto these pins.
  logic pin_rst_n;
  logic pin_aresetn;
  logic pin_fin_valid;
  logic [95:0] pin_fin_data;
  logic pin_fout_ready;
  logic pin_scan_en;
  logic pin_test_mode;
  logic [7:0] pin_scan_in;
  logic pin_res_ready [INSTANCES];
  logic [11:0] pin_axi_awaddr [INSTANCES];
  logic pin_axi_awvalid [INSTANCES];
  logic [31:0] pin_axi_wdata [INSTANCES];
  logic [3:0] pin_axi_wstrb [INSTANCES];
  logic pin_axi_wvalid [INSTANCES];
  logic pin_axi_bready [INSTANCES];
  logic [11:0] pin_axi_araddr [INSTANCES];
  logic pin_axi_arvalid [INSTANCES];
  logic pin_axi_rready [INSTANCES];

  task automatic copy_pins();
    pin_rst_n = rst_n;
    pin_aresetn = aresetn;
    pin_fin_valid = fin_valid;
    pin_fin_data = fin_data;
    pin_fout_ready = fout_ready;
    pin_scan_en = scan_en;
    pin_test_mode = test_mode;
    pin_scan_in = scan_in;
    for (int i = 0; i < INSTANCES; i++) begin
      pin_res_ready[i] = res_ready[i];
      pin_axi_awaddr[i] = axi_awaddr[i];
      pin_axi_awvalid[i] = axi_awvalid[i];
      pin_axi_wdata[i] = axi_wdata[i];
      pin_axi_wstrb[i] = axi_wstrb[i];
      pin_axi_wvalid[i] = axi_wvalid[i];
      pin_axi_bready[i] = axi_bready[i];
      pin_axi_araddr[i] = axi_araddr[i];
      pin_axi_arvalid[i] = axi_arvalid[i];
      pin_axi_rready[i] = axi_rready[i];
    end
  endtask

  // Inputs reach the pins a twentieth of a period after each drive point.
  // Both resets fall at the start, before the first clock edge, so the
  // synchronizers clear even from a random power-up state.
  initial begin
    copy_pins();
    pin_rst_n = 1'b1;
    pin_aresetn = 1'b1;
    forever begin
      #(period_ns / 20);
      copy_pins();
      if ($realtime < 2.0 * period_ns) begin
        pin_rst_n = 1'b0;
        pin_aresetn = 1'b0;
      end
    end
  end
  logic [7:0] scan_out;

  // run state
  real period_ns = 1.0;
  longint edge_count = 0;
  longint aclk_count = 0;
  longint watchdog_edge = 200000;
  bit checks_on = 0;
  int epoch = 0;
  int rst_high_samples = 0;
  int aresetn_high_samples = 0;
  bit finished = 0;
  int errors = 0;
  string first_error = "";
  string test_name = "workload";
  int lanes = 4;

  // case set
  logic [31:0] case_words [MAX_RECORDS * RECORD_WORDS];
  logic [31:0] case_count [1];
  int records = 0;
  int cu_first [$];
  int cu_size [$];

  // feeder source
  typedef struct {
    logic [95:0] word;
    longint not_before;
  } feed_item_t;
  feed_item_t feed_queue [$];
  int through_rate = 30;
  bit feed_hold = 0;
  bit qp_hold = 0;
  bit traffic_done = 0;
  bit plan_done [INSTANCES];
  bit fin_taken = 0;
  bit rst_n_seen = 0;
  longint local_accepted = 0;
  longint through_sent = 0;

  // through-traffic checker
  typedef struct {
    logic [95:0] word;
    longint accept_edge;
    bit clean;
  } through_t;
  through_t through_expect [$];
  int fout_ready_rate = 100;
  longint fout_stall_from = 0;
  longint fout_stall_to = 0;
  int fout_ready_run = 1000;
  int through_latency_max = 0;
  int through_latency_min = 1000;
  longint through_checked = 0;
  bit fout_hold = 0;
  logic [95:0] fout_hold_data;

  // results
  typedef struct {
    bit valid;
    int record;
    int ctx;
    int bank;
    int next;
  } candidate_t;
  candidate_t candidates [INSTANCES][256];
  int context_load [INSTANCES][8];
  int bank_load [INSTANCES][2];
  int command_unsent [INSTANCES][8];
  longint command_edge [INSTANCES][8];
  int next_tag [INSTANCES];
  int context_turn [INSTANCES];
  int live [INSTANCES];
  longint local_accept_edge = 0;
  int res_ready_rate [INSTANCES];
  longint stall_from [INSTANCES];
  longint stall_to [INSTANCES];
  bit res_hold [INSTANCES];
  logic [159:0] res_hold_data [INSTANCES];
  longint beats_checked [INSTANCES];
  longint candidates_done [INSTANCES];
  longint done_edges [INSTANCES][4096];
  int piece_starts [INSTANCES];
  longint piece_start_edge [INSTANCES];
  int split_changes [INSTANCES];
  int last_split [INSTANCES];
  longint idle_ready_cycles = 0;
  int qp_writing [INSTANCES];

  // AXI master
  int qp_model [INSTANCES][8];
  longint write_accept_edge [INSTANCES];
  longint write_accept_clk_edge [INSTANCES];
  longint read_accept_edge [INSTANCES];
  int axi_writes [INSTANCES];
  int axi_responses [INSTANCES];
  int axi_reads [INSTANCES];
  int axi_returns [INSTANCES];
  bit b_hold [INSTANCES];
  bit r_hold [INSTANCES];
  logic [1:0] b_hold_resp [INSTANCES];
  logic [33:0] r_hold_data [INSTANCES];
  int axi_ready_delay = 0;

  // one AXI request, served by a process per channel so the transfer code exists once; a transfer cut by aresetn answers -1
  class axi_op;
    int inst;
    bit pair;
    logic [11:0] addr [2];
    logic [31:0] data [2];
    logic [3:0] strb;
    int resp [2];
    logic [31:0] rdata;
    bit done;
  endclass

  // one bank load: CUs in its slots and the commands that use them
  class batch_t;
    int inst;
    int bank;
    int cu_record [2];
    int count [2];
    int command_record [$];
    int command_slot [$];
    int command_ctx [$];
    bit shuffle = 1;
    function new(int inst_index, int bank_index);
      inst = inst_index;
      bank = bank_index;
      cu_record = '{-1, -1};
      count = '{0, 0};
    endfunction
    function void add_one(int slot, int record, int ctx = -1);
      if (cu_record[slot] < 0) cu_record[slot] = record;
      command_record.push_back(record);
      command_slot.push_back(slot);
      command_ctx.push_back(ctx);
      count[slot]++;
    endfunction
    // candidates first .. first + number - 1 of one CU into a slot
    function void add(int slot, int first, int number, int ctx = -1);
      cu_record[slot] = first;
      for (int k = 0; k < number; k++) begin
        command_record.push_back(first + k);
        command_slot.push_back(slot);
        command_ctx.push_back(ctx);
        count[slot]++;
      end
    endfunction
  endclass

  axi_op write_requests [$];
  axi_op read_requests [$];

  // Shared steps are static class methods because Verilator would otherwise inline every task at every call
  // and unroll the loops around them, which made the bench take ten minutes to compile.
  class bench_base;
    // verdict; +keep_going reports up to 20 errors before it, for debugging
    static task automatic fail(string reason);
      if (!finished) begin
        errors++;
        $display("ERROR: %s (test %s, edge %0d, time %0t)", reason, test_name, edge_count, $realtime);
        if (first_error == "") first_error = reason;
        if (!$test$plusargs("keep_going") || errors >= 20) begin
          finished = 1;
          $display("BENCH FAIL %s", first_error);
          $finish;
        end
      end
    endtask

    static task automatic pass();
      if (errors > 0) begin
        finished = 1;
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
        $finish;
      end
      if (!finished) begin
        finished = 1;
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // drive points are a quarter period after an edge, sample points a quarter period before one
    static task automatic clk_drive();
      @(posedge clk);
      #(period_ns / 4);
    endtask

    static task automatic aclk_drive();
      @(posedge aclk);
      #(period_ns / 4);
    endtask

    static task automatic cycles(int count);
      repeat (count) clk_drive();
    endtask

    static task automatic arm_watchdog(longint edges);
      watchdog_edge = edge_count + edges;
    endtask

    // case files
    static task automatic load_cases(string name);
      string folder;
      folder = "tests/cases";
      void'($value$plusargs("cases=%s", folder));
      case_count[0] = 0;
      $readmemh({folder, "/", name, ".count"}, case_count);
      records = int'(case_count[0]);
      if (records <= 0 || records > MAX_RECORDS) begin
        fail($sformatf("case set %s: record count %0d not usable", name, records));
      end
      $readmemh({folder, "/", name, ".hex"}, case_words, 0, records * RECORD_WORDS - 1);
      cu_first.delete();
      cu_size.delete();
      for (int r = 0; r < records; r++) begin
        if (r == 0 || word_of(r, REC_CU) != word_of(r - 1, REC_CU)) begin
          cu_first.push_back(r);
          cu_size.push_back(0);
        end
        cu_size[cu_size.size() - 1]++;
        if (word_of(r, REC_MODE) > 66 || word_of(r, REC_SPLIT) > 1 || word_of(r, REC_QP) > 75) begin
          fail($sformatf("case set %s: record %0d has a bad mode, split or QP", name, r));
        end
      end
      $display("cases %s: %0d records in %0d CUs", name, records, cu_first.size());
    endtask

    static function automatic logic [31:0] word_of(int record, int index);
      return case_words[record * RECORD_WORDS + index];
    endfunction

    static function automatic int qp_of(int record);
      return int'(word_of(record, REC_QP)) - 12;
    endfunction

    // feeder words, with every ignored bit random
    static function automatic logic [95:0] feeder_word(int inst, int kind, int bank, int slot, logic [25:0] header, logic [63:0] payload);
      logic [95:0] word;
      word[95:94] = INST_IDS[inst];
      word[93:92] = 2'(kind);
      word[91] = 1'(bank);
      word[90] = 1'(slot);
      word[89:64] = header;
      word[63:0] = payload;
      return word;
    endfunction

    static function automatic logic [63:0] random_payload();
      return {$urandom, $urandom};
    endfunction

    static function automatic logic [95:0] source_word(int inst, int bank, int slot, int record, int index);
      logic [25:0] header;
      logic [63:0] payload;
      header = 26'($urandom);
      header[5:0] = 6'(index);
      payload = random_payload();
      for (int n = 0; n < 4; n++) begin
        payload[16 * n +: 10] = word_of(record, REC_SOURCE + (index / 4) * 16 + 4 * (index % 4) + n) [9:0];
      end
      return feeder_word(inst, KIND_SOURCE, bank, slot, header, payload);
    endfunction

    static function automatic logic [95:0] reference_word(int inst, int bank, int slot, int record, int index);
      logic [25:0] header;
      logic [63:0] payload;
      header = 26'($urandom);
      header[4:0] = 5'(index);
      payload = random_payload();
      if (index == 0) begin
        payload[9:0] = word_of(record, REC_REFERENCE) [9:0];
      end else if (index <= 16) begin
        for (int n = 0; n < 4; n++) begin
          if (index <= 8) begin
            payload[16 * n +: 10] = word_of(record, REC_REFERENCE + 1 + 4 * (index - 1) + n) [9:0];
          end else begin
            payload[16 * n +: 10] = word_of(record, REC_REFERENCE + 33 + 4 * (index - 9) + n) [9:0];
          end
        end
      end
      return feeder_word(inst, KIND_REFERENCE, bank, slot, header, payload);
    endfunction

    static function automatic logic [95:0] command_word(int inst, int bank, int slot, int ctx, int mode, int split, int tag);
      logic [25:0] header;
      header = 26'($urandom);
      header[2:0] = 3'(ctx);
      header[9:3] = 7'(mode);
      header[10] = 1'(split);
      header[18:11] = 8'(tag);
      return feeder_word(inst, KIND_COMMAND, bank, slot, header, random_payload());
    endfunction

    static function automatic logic [95:0] seal_word(int inst, int bank, int count0, int count1, int avail0, int avail1);
      logic [63:0] payload;
      payload = random_payload();
      payload[3:0] = 4'(count0);
      payload[7:4] = 4'(count1);
      payload[12:8] = 5'(avail0);
      payload[17:13] = 5'(avail1);
      return feeder_word(inst, KIND_SEAL, bank, $urandom_range(1, 0), 26'($urandom), payload);
    endfunction

    static function automatic logic [95:0] through_word();
      logic [1:0] dest;
      bit ours;
      do begin
        dest = 2'($urandom);
        ours = 0;
        for (int i = 0; i < INSTANCES; i++) begin
          if (INST_IDS[i] == dest) begin
            ours = 1;
          end
        end
      end while (ours);
      return {dest, 30'($urandom), random_payload()};
    endfunction

    static function automatic int instance_of(logic [95:0] word);
      for (int i = 0; i < INSTANCES; i++) begin
        if (INST_IDS[i] == word[95:94]) begin
          return i;
        end
      end
      return -1;
    endfunction

    static task automatic push_word(logic [95:0] word, longint not_before = 0);
      feed_item_t item;
      item.word = word;
      item.not_before = not_before;
      feed_queue.push_back(item);
    endtask

    // feeder queue empty and nothing of ours on fin
    static function automatic bit feeder_idle();
      return feed_queue.size() == 0 && !(fin_valid && instance_of(fin_data) >= 0);
    endfunction

    static task automatic wait_feeder_idle();
      while (!feeder_idle()) begin
        clk_drive();
      end
    endtask

    // no word for this instance queued or on fin
    static function automatic bit words_sent(int inst);
      foreach (feed_queue[k]) begin
        if (instance_of(feed_queue[k].word) == inst) return 0;
      end
      return !(fin_valid && instance_of(fin_data) == inst);
    endfunction

    static task automatic wait_words_sent(int inst);
      while (!words_sent(inst)) begin
        clk_drive();
      end
    endtask

    static function automatic int outstanding(int inst);
      return live[inst];
    endfunction

    // clk-domain drive
    static task automatic drive_clk();
      if (fin_taken) begin
        fin_valid = 0;
      end
      fin_taken = 0;
      if (!rst_n_seen) begin
        fin_valid = 0;
      end else if (!fin_valid) begin
        bit local_ready;
        bit through;
        local_ready = feed_queue.size() > 0 && !feed_hold && feed_queue[0].not_before <= edge_count;
        through = $urandom_range(99, 0) < through_rate;

        // keep fin free for a word that must go on a planned edge
        if (feed_queue.size() > 0 && feed_queue[0].not_before > edge_count && feed_queue[0].not_before <= edge_count + 2) begin
          through = 0;
        end
        if (local_ready && (!through || feed_queue[0].not_before > 0)) begin
          fin_data = feed_queue[0].word;
          fin_valid = 1;
          void'(feed_queue.pop_front());
        end else if (through) begin
          fin_data = through_word();
          fin_valid = 1;
        end
      end
      fout_ready = fout_ready_rate >= 100 || $urandom_range(99, 0) < fout_ready_rate;
      if (edge_count >= fout_stall_from && edge_count < fout_stall_to) begin
        fout_ready = 0;
      end
      for (int i = 0; i < INSTANCES; i++) begin
        res_ready[i] = res_ready_rate[i] >= 100 || $urandom_range(99, 0) < res_ready_rate[i];
        if (edge_count >= stall_from[i] && edge_count < stall_to[i]) begin
          res_ready[i] = 0;
        end
      end
    endtask

    // clk-domain sample
    static task automatic sample_clk();
      longint accept_edge;
      accept_edge = edge_count + 1;
      rst_n_seen = rst_n;
      rst_high_samples = rst_n ? rst_high_samples + 1 : 0;

      // Handshake outputs are low while a reset pin is low and until the reset is released on the
      // second edge of its clock after the pin rises, so also at the two samples after the rise.
      if (checks_on && rst_high_samples <= 2) begin
        if (fin_ready !== 1'b0) fail("fin_ready not low while rst_n is low or not yet released");
        if (fout_valid !== 1'b0) fail("fout_valid not low while rst_n is low or not yet released");
        for (int i = 0; i < INSTANCES; i++) begin
          if (res_valid[i] !== 1'b0) fail($sformatf("res_valid of instance %0d not low while rst_n is low or not yet released", i));
        end
      end
      if (!aclk) begin
        aresetn_high_samples = aresetn ? aresetn_high_samples + 1 : 0;
      end
      if (checks_on && (!aresetn || (!aclk && aresetn_high_samples <= 2))) begin
        for (int i = 0; i < INSTANCES; i++) begin
          if (axi_awready[i] !== 1'b0 || axi_wready[i] !== 1'b0 || axi_arready[i] !== 1'b0) begin
            fail($sformatf("AXI ready of instance %0d not low while aresetn is low or not yet released", i));
          end
          if (axi_bvalid[i] !== 1'b0 || axi_rvalid[i] !== 1'b0) begin
            fail($sformatf("AXI valid of instance %0d not low while aresetn is low or not yet released", i));
          end
        end
      end
      if (!checks_on) begin
        return;
      end

      // fin
      if (rst_n && fin_ready === 1'bx) fail("fin_ready unknown");
      if (fin_valid && fin_ready === 1'b1) begin
        int inst;
        fin_taken = 1;
        inst = instance_of(fin_data);
        if (inst < 0) begin
          through_t item;
          item.word = fin_data;
          item.accept_edge = accept_edge;
          item.clean = fout_ready_run >= 16;
          through_expect.push_back(item);
          through_sent++;
        end else begin
          local_accepted++;
          local_accept_edge = accept_edge;
          if (fin_data[93:92] == 2'(KIND_COMMAND) && fin_data[82:75] < TAG_LEGAL) begin
            command_edge[inst][fin_data[66:64]] = accept_edge;
            if (command_unsent[inst][fin_data[66:64]] > 0) begin
              command_unsent[inst][fin_data[66:64]]--;
            end
          end
        end
      end

      // nothing holds the through path while fout is free
      if (rst_high_samples >= 3 && fout_ready_run >= 16 && fin_ready !== 1'b1) begin
        fail("fin_ready low although fout_ready has been high");
      end

      // fout
      if (!fout_ready) begin
        for (int k = 0; k < through_expect.size(); k++) begin
          through_expect[k].clean = 0;
        end
      end
      if (rst_n && fout_valid === 1'bx) fail("fout_valid unknown");
      if (fout_hold && (fout_valid !== 1'b1 || fout_data !== fout_hold_data)) begin
        fail("fout_valid or fout_data changed while fout_ready was low");
      end
      if (fout_valid === 1'b1 && fout_ready) begin
        through_t item;
        int latency;
        if (through_expect.size() == 0) begin
          fail($sformatf("unexpected word on fout: %h", fout_data));
          item.word = fout_data;
          item.accept_edge = accept_edge - 2 * INSTANCES;
          item.clean = 0;
        end else begin
          item = through_expect.pop_front();
        end
        if (fout_data !== item.word) begin
          fail($sformatf("fout word %h, expected %h", fout_data, item.word));
        end
        latency = int'(accept_edge - item.accept_edge);
        if (latency < 2 * INSTANCES || (item.clean && latency != 2 * INSTANCES)) begin
          fail($sformatf("through word took %0d cycles, expected %0d", latency, 2 * INSTANCES));
        end
        if (item.clean && latency > through_latency_max) through_latency_max = latency;
        if (item.clean && latency < through_latency_min) through_latency_min = latency;
        through_checked++;
      end
      fout_hold = fout_valid === 1'b1 && !fout_ready;
      fout_hold_data = fout_data;
      fout_ready_run = fout_ready ? fout_ready_run + 1 : 0;

      // result buses
      for (int i = 0; i < INSTANCES; i++) begin
        if (rst_n && res_valid[i] === 1'bx) fail($sformatf("res_valid of instance %0d unknown", i));
        if (res_hold[i] && (res_valid[i] !== 1'b1 || res_data[i] !== res_hold_data[i])) begin
          fail($sformatf("res_valid or res_data of instance %0d changed while res_ready was low", i));
        end
        if (res_valid[i] === 1'b1 && res_ready[i]) begin
          check_beat(i, res_data[i], accept_edge);
        end
        res_hold[i] = res_valid[i] === 1'b1 && !res_ready[i];
        res_hold_data[i] = res_data[i];
        if (res_ready[i] && live[i] > 0 && !(res_valid[i] === 1'b1)) begin
          idle_ready_cycles++;
        end
      end
      if (idle_ready_cycles > 4000 * 4 / lanes) begin
        show_outstanding();
        fail("no result beat for 4000 cycles with work outstanding");
      end
    endtask

    static function automatic void show_outstanding();
      for (int i = 0; i < INSTANCES; i++) begin
        for (int t = 0; t < 256; t++) begin
          if (candidates[i][t].valid) begin
            $display("outstanding: instance %0d tag %0d context %0d bank %0d record %0d beat %0d", i, t,
                     candidates[i][t].ctx, candidates[i][t].bank, candidates[i][t].record, candidates[i][t].next);
          end
        end
      end
      $display("words queued %0d, bank load %0d %0d", feed_queue.size(), bank_load[0][0], bank_load[0][1]);
    endfunction

    // one result beat against its candidate's record
    static task automatic check_beat(int inst, logic [159:0] beat, longint accept_edge);
      int tag;
      int piece;
      int index;
      int record;
      string where;
      tag = int'(beat[139:132]);
      if (!candidates[inst][tag].valid) begin
        fail($sformatf("instance %0d: result beat with tag %0d, which has no candidate outstanding", inst, tag));
        return;
      end
      record = candidates[inst][tag].record;
      piece = candidates[inst][tag].next / 16;
      index = candidates[inst][tag].next % 16;
      where = $sformatf("instance %0d tag %0d record %0d piece %0d beat %0d", inst, tag, record, piece, index);
      if (beat[144:143] != 2'(piece) || beat[148:145] != 4'(index)) begin
        fail($sformatf("%s: beat carries piece %0d beat %0d", where, beat[144:143], beat[148:145]));
      end
      if (beat[149] != (index == 15) || beat[150] != (index == 15 && piece == 3)) begin
        fail($sformatf("%s: last_piece %b last_cand %b", where, beat[149], beat[150]));
      end
      if (beat[142:140] != 3'(candidates[inst][tag].ctx)) begin
        fail($sformatf("%s: context %0d, expected %0d", where, beat[142:140], candidates[inst][tag].ctx));
      end
      if (beat[151] != word_of(record, REC_SPLIT) [0] || beat[158:152] != word_of(record, REC_MODE) [6:0]) begin
        fail($sformatf("%s: split %0d mode %0d, expected %0d %0d", where, beat[151], beat[158:152],
                       word_of(record, REC_SPLIT), word_of(record, REC_MODE)));
      end
      if (beat[159] != 1'(candidates[inst][tag].bank)) begin
        fail($sformatf("%s: bank %0d, expected %0d", where, beat[159], candidates[inst][tag].bank));
      end
      for (int n = 0; n < 4; n++) begin
        logic [15:0] level;
        logic [9:0] sample;
        level = word_of(record, REC_LEVEL + 64 * piece + 4 * index + n) [15:0];
        sample = word_of(record, REC_RECON + 64 * piece + 4 * index + n) [9:0];
        if (beat[16 * n +: 16] !== level) begin
          fail($sformatf("%s: level %0d is %0d, expected %0d", where, 4 * index + n,
                         $signed(beat[16 * n +: 16]), $signed(level)));
        end
        if (beat[64 + 10 * n +: 10] !== sample) begin
          fail($sformatf("%s: sample %0d is %0d, expected %0d", where, 4 * index + n, beat[64 + 10 * n +: 10], sample));
        end
      end
      if (index == 15) begin
        if (beat[131:104] !== word_of(record, REC_SSD + piece) [27:0]) begin
          fail($sformatf("%s: ssd %0d, expected %0d", where, beat[131:104], word_of(record, REC_SSD + piece)));
        end
      end else if (beat[131:104] !== 28'd0) begin
        fail($sformatf("%s: ssd %0d on a beat that is not a piece's last", where, beat[131:104]));
      end
      if (index == 0) begin
        piece_starts[inst]++;
        piece_start_edge[inst] = accept_edge;
        if (last_split[inst] >= 0 && last_split[inst] != int'(beat[151])) begin
          split_changes[inst]++;
        end
        last_split[inst] = int'(beat[151]);
      end
      beats_checked[inst]++;
      idle_ready_cycles = 0;
      candidates[inst][tag].next++;
      if (candidates[inst][tag].next == 64) begin
        candidates[inst][tag].valid = 0;
        live[inst]--;
        context_load[inst][candidates[inst][tag].ctx]--;
        bank_load[inst][candidates[inst][tag].bank]--;
        done_edges[inst][candidates_done[inst] % 4096] = accept_edge;
        candidates_done[inst]++;
      end
    endtask

    // AXI protocol monitor, at every aclk sample point
    static task automatic sample_aclk();
      if (!checks_on) begin
        return;
      end
      for (int i = 0; i < INSTANCES; i++) begin
        if (!aresetn) begin
          axi_writes[i] = 0;
          axi_responses[i] = 0;
          axi_reads[i] = 0;
          axi_returns[i] = 0;
          b_hold[i] = 0;
          r_hold[i] = 0;
          continue;
        end
        if (b_hold[i] && (axi_bvalid[i] !== 1'b1 || axi_bresp[i] !== b_hold_resp[i])) begin
          fail($sformatf("instance %0d: bvalid or bresp changed before bready", i));
        end
        if (r_hold[i] && (axi_rvalid[i] !== 1'b1 || {axi_rresp[i], axi_rdata[i]} !== r_hold_data[i])) begin
          fail($sformatf("instance %0d: rvalid or rdata changed before rready", i));
        end
        if (axi_bvalid[i] === 1'b1 && axi_responses[i] >= axi_writes[i]) begin
          fail($sformatf("instance %0d: bvalid without a write", i));
        end
        if (axi_rvalid[i] === 1'b1 && axi_returns[i] >= axi_reads[i]) begin
          fail($sformatf("instance %0d: rvalid without a read", i));
        end
        if (axi_awvalid[i] && axi_awready[i] === 1'b1) axi_writes[i]++;
        if (axi_arvalid[i] && axi_arready[i] === 1'b1) axi_reads[i]++;
        if (axi_bvalid[i] === 1'b1 && axi_bready[i]) axi_responses[i]++;
        if (axi_rvalid[i] === 1'b1 && axi_rready[i]) axi_returns[i]++;
        b_hold[i] = axi_bvalid[i] === 1'b1 && !axi_bready[i];
        b_hold_resp[i] = axi_bresp[i];
        r_hold[i] = axi_rvalid[i] === 1'b1 && !axi_rready[i];
        r_hold_data[i] = {axi_rresp[i], axi_rdata[i]};
      end
    endtask

    static function automatic axi_op take_request(ref axi_op requests [$], input int inst);
      foreach (requests[k]) begin
        if (requests[k].inst == inst) begin
          axi_op op;
          op = requests[k];
          requests.delete(k);
          return op;
        end
      end
      return null;
    endfunction

    static task automatic write_server(int inst);
      forever begin
        axi_op op;
        aclk_drive();
        op = take_request(write_requests, inst);
        if (op != null) begin
          if (op.pair) write_pair_transfer(inst, op);
          else write_transfer(inst, op);
          op.done = 1;
        end
      end
    endtask

    static task automatic read_server(int inst);
      forever begin
        axi_op op;
        aclk_drive();
        op = take_request(read_requests, inst);
        if (op != null) begin
          read_transfer(inst, op);
          op.done = 1;
        end
      end
    endtask

    static function automatic void note_qp_write(int inst, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int resp);
      if (addr[11:5] == 0 && resp == int'(OKAY) && strb[0]) begin
        qp_model[inst][addr[4:2]] = int'($signed(data[6:0]));
      end
    endfunction

    // starts at an aclk drive point
    static task automatic write_transfer(int inst, axi_op op);
      bit address_done;
      bit data_done;
      axi_awaddr[inst] = op.addr[0];
      axi_wdata[inst] = op.data[0];
      axi_wstrb[inst] = op.strb;
      axi_awvalid[inst] = 1;
      axi_wvalid[inst] = 1;
      address_done = 0;
      data_done = 0;
      op.resp[0] = -1;
      for (int wait_count = 0; !(address_done && data_done); wait_count++) begin
        #(period_ns * 1.5);
        if (!aresetn) begin
          axi_awvalid[inst] = 0;
          axi_wvalid[inst] = 0;
          return;
        end
        if (axi_awvalid[inst] && axi_awready[inst] === 1'b1) address_done = 1;
        if (axi_wvalid[inst] && axi_wready[inst] === 1'b1) data_done = 1;
        if (address_done && data_done) begin
          write_accept_edge[inst] = aclk_count + 1;
          write_accept_clk_edge[inst] = edge_count + 1;
        end
        if (wait_count > 64) fail($sformatf("instance %0d: AXI write to %h never accepted", inst, op.addr[0]));
        aclk_drive();
        if (address_done) axi_awvalid[inst] = 0;
        if (data_done) axi_wvalid[inst] = 0;
      end
      repeat (axi_ready_delay > 0 ? $urandom_range(axi_ready_delay, 0) : 0) aclk_drive();
      axi_bready[inst] = 1;
      for (int wait_count = 0; 1; wait_count++) begin
        #(period_ns * 1.5);
        if (!aresetn) begin
          axi_bready[inst] = 0;
          return;
        end
        if (axi_bvalid[inst] === 1'b1) begin
          op.resp[0] = int'(axi_bresp[inst]);
          note_qp_write(inst, op.addr[0], op.data[0], op.strb, op.resp[0]);
          break;
        end
        if (wait_count > 64) fail($sformatf("instance %0d: no write response for %h", inst, op.addr[0]));
        aclk_drive();
      end
      aclk_drive();
      axi_bready[inst] = 0;
    endtask

    // two writes back to back, the second offered in the cycle after the first is taken
    static task automatic write_pair_transfer(int inst, axi_op op);
      int accepted;
      int answered;
      accepted = 0;
      answered = 0;
      axi_awaddr[inst] = op.addr[0];
      axi_wdata[inst] = op.data[0];
      axi_wstrb[inst] = 4'hf;
      axi_awvalid[inst] = 1;
      axi_wvalid[inst] = 1;
      axi_bready[inst] = 1;
      for (int wait_count = 0; answered < 2; wait_count++) begin
        bit take;
        #(period_ns * 1.5);
        take = axi_awvalid[inst] && axi_awready[inst] === 1'b1 && axi_wready[inst] === 1'b1;
        if (axi_bvalid[inst] === 1'b1) begin
          op.resp[answered] = int'(axi_bresp[inst]);
          note_qp_write(inst, op.addr[answered], op.data[answered], 4'hf, op.resp[answered]);
          answered++;
        end
        if (wait_count > 64) fail("back-to-back writes not answered");
        aclk_drive();
        if (take) begin
          accepted++;
          if (accepted == 2) begin
            axi_awvalid[inst] = 0;
            axi_wvalid[inst] = 0;
          end else begin
            axi_awaddr[inst] = op.addr[1];
            axi_wdata[inst] = op.data[1];
          end
        end
      end
      axi_bready[inst] = 0;
    endtask

    static task automatic read_transfer(int inst, axi_op op);
      axi_araddr[inst] = op.addr[0];
      axi_arvalid[inst] = 1;
      op.resp[0] = -1;
      op.rdata = 'x;
      for (int wait_count = 0; 1; wait_count++) begin
        #(period_ns * 1.5);
        if (!aresetn) begin
          axi_arvalid[inst] = 0;
          return;
        end
        if (axi_arready[inst] === 1'b1) begin
          read_accept_edge[inst] = aclk_count + 1;
          break;
        end
        if (wait_count > 64) fail($sformatf("instance %0d: AXI read of %h never accepted", inst, op.addr[0]));
        aclk_drive();
      end

      // the address need only hold with arvalid, so it changes once the read is accepted
      aclk_drive();
      axi_arvalid[inst] = 0;
      axi_araddr[inst] = 12'($urandom);
      repeat (axi_ready_delay > 0 ? $urandom_range(axi_ready_delay, 0) : 0) aclk_drive();
      axi_rready[inst] = 1;
      for (int wait_count = 0; 1; wait_count++) begin
        #(period_ns * 1.5);
        if (!aresetn) begin
          axi_rready[inst] = 0;
          return;
        end
        if (axi_rvalid[inst] === 1'b1) begin
          op.resp[0] = int'(axi_rresp[inst]);
          op.rdata = axi_rdata[inst];
          break;
        end
        if (wait_count > 64) fail($sformatf("instance %0d: no read data for %h", inst, op.addr[0]));
        aclk_drive();
      end
      aclk_drive();
      axi_rready[inst] = 0;
    endtask

    static task automatic axi_write(int inst, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output int resp);
      axi_op op;
      op = new();
      op.inst = inst;
      op.addr[0] = addr;
      op.data[0] = data;
      op.strb = strb;
      write_requests.push_back(op);
      while (!op.done) @(posedge aclk);
      resp = op.resp[0];
    endtask

    static task automatic axi_write_pair(int inst, logic [11:0] addr [2], logic [31:0] data [2], output int resp [2]);
      axi_op op;
      op = new();
      op.inst = inst;
      op.pair = 1;
      op.addr = addr;
      op.data = data;
      write_requests.push_back(op);
      while (!op.done) @(posedge aclk);
      resp = op.resp;
    endtask

    static task automatic axi_read(int inst, logic [11:0] addr, output logic [31:0] data, output int resp);
      axi_op op;
      op = new();
      op.inst = inst;
      op.addr[0] = addr;
      read_requests.push_back(op);
      while (!op.done) @(posedge aclk);
      data = op.rdata;
      resp = op.resp[0];
    endtask

    static task automatic write_check(int inst, logic [11:0] addr, logic [31:0] data, logic [1:0] expected_resp = OKAY);
      int resp;
      axi_write(inst, addr, data, 4'hf, resp);
      if (resp != int'(expected_resp)) begin
        fail($sformatf("instance %0d: write of %h to %h answered %0d, expected %0d", inst, data, addr, resp, expected_resp));
      end
    endtask

    static task automatic read_check(int inst, logic [11:0] addr, logic [31:0] expected, logic [1:0] expected_resp = OKAY,
                              logic [31:0] mask = '1);
      logic [31:0] data;
      int resp;
      axi_read(inst, addr, data, resp);
      if (resp != int'(expected_resp) || (data & mask) !== (expected & mask)) begin
        fail($sformatf("instance %0d: read of %h gave %h (resp %0d), expected %h (resp %0d)", inst, addr, data, resp,
                       expected & mask, expected_resp));
      end
    endtask

    static function automatic logic [31:0] qp_value(int qp);
      return 32'(qp);
    endfunction

    static function automatic logic [31:0] id_value(int inst);
      return {24'd0, 4'(lanes), 2'd0, INST_IDS[inst]};
    endfunction

    // every register, after a reset or at the end of a run
    static task automatic read_all_registers(int inst, logic [31:0] status, logic [31:0] error);
      for (int c = 0; c < 8; c++) begin
        read_check(inst, ADDR_QP + 12'(4 * c), qp_value(qp_model[inst][c]));
      end
      read_check(inst, ADDR_STATUS, status);
      read_check(inst, ADDR_ERROR, error);
      read_check(inst, ADDR_ID, id_value(inst));
    endtask

    static task automatic read_lanes();
      logic [31:0] data;
      int resp;
      axi_read(0, ADDR_ID, data, resp);
      if (resp != int'(OKAY) || data[1:0] != INST_IDS[0] || !(data[7:4] == 2 || data[7:4] == 4) || data[31:8] != 0 || data[3:2] != 0) begin
        fail($sformatf("ID register reads %h (resp %0d)", data, resp));
      end
      lanes = int'(data[7:4]);
    endtask

    // tb state after rst_n, which also resets the feeder source
    static task automatic forget_clk_domain();
      epoch++;
      feed_queue.delete();
      through_expect.delete();
      fin_taken = 0;
      fout_hold = 0;
      fout_ready_run = 1000;
      idle_ready_cycles = 0;
      for (int i = 0; i < INSTANCES; i++) begin
        for (int t = 0; t < 256; t++) begin
          candidates[i][t].valid = 0;
        end
        for (int c = 0; c < 8; c++) begin
          context_load[i][c] = 0;
          command_unsent[i][c] = 0;
          command_edge[i][c] = 0;
        end
        bank_load[i][0] = 0;
        bank_load[i][1] = 0;
        live[i] = 0;
        res_hold[i] = 0;
        last_split[i] = -1;
      end
    endtask

    static task automatic forget_aclk_domain();
      for (int i = 0; i < INSTANCES; i++) begin
        for (int c = 0; c < 8; c++) begin
          qp_model[i][c] = 0;
        end
      end
    endtask

    // both resets from a drive point, then every register read back
    static task automatic power_on_reset();
      rst_n = 1;
      aresetn = 1;
      fin_valid = 0;
      fin_data = 0;
      fout_ready = 1;
      scan_en = 0;
      test_mode = 0;
      scan_in = 0;
      for (int i = 0; i < INSTANCES; i++) begin
        res_ready[i] = 1;
        res_ready_rate[i] = 100;
        stall_from[i] = 0;
        stall_to[i] = 0;
        next_tag[i] = 0;
        context_turn[i] = 0;
        qp_writing[i] = 0;
        axi_awaddr[i] = 0;
        axi_wdata[i] = 0;
        axi_wstrb[i] = 0;
        axi_araddr[i] = 0;
        beats_checked[i] = 0;
        candidates_done[i] = 0;
        split_changes[i] = 0;
        piece_starts[i] = 0;
      end
      for (int i = 0; i < INSTANCES; i++) begin
        axi_awvalid[i] = 0;
        axi_wvalid[i] = 0;
        axi_bready[i] = 0;
        axi_arvalid[i] = 0;
        axi_rready[i] = 0;
      end
      forget_clk_domain();
      forget_aclk_domain();
      clk_drive();
      rst_n = 0;
      aresetn = 0;
      cycles(2);
      checks_on = 1;
      cycles(8);
      rst_n = 1;
      aresetn = 1;
      cycles(4);
      read_lanes();
      for (int i = 0; i < INSTANCES; i++) begin
        read_all_registers(i, 0, 0);
      end
    endtask

    // A context's QP may be rewritten once its last command has been accepted by its own instance.
    // A word for instance k gets there 2k cycles after the row takes it while fout_ready stays high,
    // as it does in every pair run.
    static function automatic bit qp_free(int inst, int ctx);
      return command_unsent[inst][ctx] == 0 && edge_count >= command_edge[inst][ctx] + 2 * inst;
    endfunction

    // a context that may take a command now (credit and QP rule), -1 if none
    static function automatic int free_context(int inst, int wanted);
      int best;
      best = -1;
      for (int k = 0; k < 8; k++) begin
        int c;
        c = (context_turn[inst] + k) % 8;
        if (wanted >= 0 && c != wanted) continue;
        if (context_load[inst][c] > 1 || !qp_free(inst, c)) continue;
        if (best < 0 || context_load[inst][c] < context_load[inst][best]) best = c;
      end
      return best;
    endfunction

    static function automatic int take_tag(int inst);
      int tag;
      for (int k = 0; k < TAG_LEGAL; k++) begin
        tag = next_tag[inst];
        next_tag[inst] = (next_tag[inst] + 1) % TAG_LEGAL;
        if (!candidates[inst][tag].valid) begin
          return tag;
        end
      end
      return -1;
    endfunction

    // one legal command: QP written and answered first, then the command queued
    static task automatic send_command(int inst, int bank, int slot, int record, int wanted_ctx, output int tag);
      int ctx;
      int resp;
      int start_epoch;
      start_epoch = epoch;
      tag = -1;
      ctx = free_context(inst, wanted_ctx);
      while (ctx < 0) begin
        clk_drive();
        if (epoch != start_epoch) return;
        ctx = free_context(inst, wanted_ctx);
      end
      context_turn[inst] = (ctx + 1) % 8;
      while (qp_hold) begin
        clk_drive();
      end
      if (epoch != start_epoch) return;
      qp_writing[inst]++;
      do begin
        while (!aresetn) begin
          clk_drive();
        end
        axi_write(inst, ADDR_QP + 12'(4 * ctx), qp_value(qp_of(record)), 4'hf, resp);
        if (resp >= 0 && resp != int'(OKAY)) begin
          fail($sformatf("instance %0d: QP write of %0d answered %0d", inst, qp_of(record), resp));
        end
      end while (resp < 0);
      if (epoch != start_epoch) begin
        qp_writing[inst]--;
        return;
      end
      queue_command(inst, bank, slot, record, ctx, 0, tag);
      qp_writing[inst]--;
    endtask

    // a command booked as the record's candidate and queued, with its QP already written
    static task automatic queue_command(int inst, int bank, int slot, int record, int ctx, longint not_before, output int tag);
      tag = take_tag(inst);
      if (tag < 0) fail("no free tag");
      candidates[inst][tag].valid = 1;
      candidates[inst][tag].record = record;
      candidates[inst][tag].ctx = ctx;
      candidates[inst][tag].bank = bank;
      candidates[inst][tag].next = 0;
      live[inst]++;
      context_load[inst][ctx]++;
      command_unsent[inst][ctx]++;
      push_word(command_word(inst, bank, slot, ctx, int'(word_of(record, REC_MODE)), int'(word_of(record, REC_SPLIT)), tag),
                not_before);
    endtask

    // source and reference words of the used slots, then the seal
    static task automatic load_bank(batch_t batch);
      logic [95:0] words [$];
      for (int s = 0; s < 2; s++) begin
        if (batch.cu_record[s] < 0) continue;
        for (int i = 0; i < 64; i++) begin
          words.push_back(source_word(batch.inst, batch.bank, s, batch.cu_record[s], i));
        end
        for (int j = 0; j < 17; j++) begin
          words.push_back(reference_word(batch.inst, batch.bank, s, batch.cu_record[s], j));
        end
      end
      if (batch.shuffle) begin
        words.shuffle();
      end
      foreach (words[k]) begin
        push_word(words[k]);
      end
      push_seal(batch);
    endtask

    static task automatic push_seal(batch_t batch);
      int avail [2];
      for (int s = 0; s < 2; s++) begin
        avail[s] = batch.cu_record[s] < 0 ? int'($urandom_range(31, 0)) : int'(word_of(batch.cu_record[s], REC_AVAIL));
      end
      bank_load[batch.inst][batch.bank] += batch.count[0] + batch.count[1];
      push_word(seal_word(batch.inst, batch.bank, batch.count[0], batch.count[1], avail[0], avail[1]));
    endtask

    static task automatic wait_bank(int inst, int bank);
      int start_epoch;
      start_epoch = epoch;
      while (bank_load[inst][bank] > 0 && epoch == start_epoch) begin
        clk_drive();
      end
    endtask

    static task automatic send_commands(batch_t batch);
      int tag;
      int start_epoch;
      start_epoch = epoch;
      foreach (batch.command_record[k]) begin
        if (epoch != start_epoch) return;
        send_command(batch.inst, batch.bank, batch.command_slot[k], batch.command_record[k], batch.command_ctx[k], tag);
      end
    endtask

    static task automatic send_batch(batch_t batch);
      int start_epoch;
      start_epoch = epoch;
      wait_bank(batch.inst, batch.bank);
      if (epoch != start_epoch) return;
      load_bank(batch);
      send_commands(batch);
    endtask

    static task automatic wait_done(int inst);
      int start_epoch;
      start_epoch = epoch;
      while ((outstanding(inst) > 0 || !words_sent(inst)) && epoch == start_epoch) begin
        clk_drive();
      end
    endtask

    // every CU of the set in chunks of at most chunk candidates, two slots a bank, banks alternating
    static task automatic plan_set(int inst, int chunk, ref batch_t plan [$]);
      batch_t batch;
      int bank;
      int slot;
      bank = 0;
      slot = 0;
      batch = null;
      foreach (cu_first[u]) begin
        for (int first = 0; first < cu_size[u]; first += chunk) begin
          if (batch == null) begin
            batch = new(inst, bank);
          end
          batch.add(slot, cu_first[u] + first, cu_size[u] - first < chunk ? cu_size[u] - first : chunk);
          slot++;
          if (slot == 2) begin
            plan.push_back(batch);
            batch = null;
            slot = 0;
            bank = 1 - bank;
          end
        end
      end
      if (batch != null) begin
        plan.push_back(batch);
      end
    endtask

    static task automatic run_plan(batch_t plan [$]);
      int start_epoch;
      start_epoch = epoch;
      foreach (plan[k]) begin
        if (epoch != start_epoch) return;
        send_batch(plan[k]);
      end
    endtask

    // register checks

    static task automatic status_check(int inst, logic [31:0] expected, logic [31:0] mask = '1);
      read_check(inst, ADDR_STATUS, expected, OKAY, mask);
    endtask

    static task automatic expect_error(int inst, logic [31:0] bits);
      cycles(24);
      read_check(inst, ADDR_ERROR, bits);
      if (bits != 0) begin
        write_check(inst, ADDR_ERROR, bits);
        read_check(inst, ADDR_ERROR, 0);
      end
    endtask

    // one illegal word, dropped and flagged with exactly one error bit
    static task automatic illegal_word(int inst, logic [95:0] word, int error_bit);
      wait_feeder_idle();
      push_word(word);
      wait_feeder_idle();
      expect_error(inst, 32'(1) << error_bit);
    endtask

    // an illegal word accepted on a chosen clk edge
    static task automatic error_at(logic [95:0] word, longint accept_edge);
      push_word(word, accept_edge - 1);
      while (edge_count < accept_edge + 1) clk_drive();
      if (local_accept_edge != accept_edge) begin
        fail($sformatf("illegal word accepted at edge %0d, planned %0d", local_accept_edge, accept_edge));
      end
    endtask

    // result stalls

    static task automatic stall_at(int inst, int offset, int length);
      stall_from[inst] = edge_count + 1 + offset;
      stall_to[inst] = stall_from[inst] + length;
    endtask

    static task automatic wait_piece_start(int inst);
      int seen;
      seen = piece_starts[inst];
      while (piece_starts[inst] == seen) begin
        clk_drive();
      end
    endtask

    // Random res_ready, a long stall starting in every cycle of a piece, then long stalls from
    // every cycle of two piece times while the other bank takes all its words (DR-01).
    static task automatic stall_cases(int inst);
      batch_t plan [$];
      batch_t batch;
      int running;
      int loading;

      // random res_ready
      res_ready_rate[inst] = 40;
      for (int u = 0; u < 4 && u < cu_first.size(); u++) begin
        batch = new(inst, u % 2);
        batch.add(0, cu_first[u], cu_size[u] < 8 ? cu_size[u] : 8);
        plan.push_back(batch);
      end
      run_plan(plan);
      wait_done(inst);
      res_ready_rate[inst] = 100;

      // a long stall starting in every cycle of a piece, traffic running behind it
      plan.delete();
      for (int u = 0; u < cu_first.size(); u++) begin
        batch = new(inst, u % 2);
        batch.add(0, cu_first[u], cu_size[u] < 8 ? cu_size[u] : 8);
        plan.push_back(batch);
      end
      plan_done[inst] = 0;
      fork
        begin
          run_plan(plan);
          plan_done[inst] = 1;
        end
      join_none
      for (int offset = 0; offset < piece_time(); offset++) begin
        int length;
        length = offset % 5 == 4 ? int'($urandom_range(3000, 1500)) : int'($urandom_range(300, 20));
        wait_piece_start(inst);
        stall_at(inst, offset, length);
        if (offset == 4) begin
          cycles(12);
          status_check(inst, 32'h40000, 32'h40000);
        end
        while (edge_count < stall_to[inst]) clk_drive();
      end
      while (!plan_done[inst]) clk_drive();
      wait_done(inst);

      // long stalls from every cycle around a boundary write-back, the other bank loading references meanwhile
      running = 0;
      batch = new(inst, running);
      batch.add(0, cu_first[0], 8 < cu_size[0] ? 8 : cu_size[0]);
      send_batch(batch);
      for (int offset = 0; offset < 2 * piece_time(); offset++) begin
        batch_t next;
        int u;
        int length;
        loading = 1 - running;
        u = (offset + 1) % cu_first.size();
        next = new(inst, loading);
        next.add(0, cu_first[u], 8 < cu_size[u] ? 8 : cu_size[u]);
        wait_bank(inst, loading);
        repeat (3) wait_piece_start(inst);
        length = offset % 4 == 3 ? int'($urandom_range(2500, 1000)) : int'($urandom_range(500, 300));
        stall_at(inst, offset, length);
        while (edge_count < stall_from[inst]) clk_drive();
        for (int j = 0; j < 17; j++) begin
          push_word(reference_word(inst, loading, 0, cu_first[u], j));
        end
        for (int i = 0; i < 64; i++) begin
          push_word(source_word(inst, loading, 0, cu_first[u], i));
        end
        push_seal(next);
        wait_words_sent(inst);
        if (edge_count >= stall_to[inst]) begin
          fail($sformatf("instance %0d: reference load did not finish inside the result stall", inst));
        end
        send_commands(next);
        while (edge_count < stall_to[inst]) clk_drive();
        running = loading;
      end
      wait_done(inst);
      read_check(inst, ADDR_ERROR, 0);
    endtask

    // context cases

    // Two candidates of the CU at first on context 0 of a sealed bank, held in place by a stall,
    // then a third command for context 0, which is dropped as pending even when it also breaks a
    // later rule. The stall stays on.
    static task automatic pending_case(int inst, int bank, int first);
      int tag;
      stall_at(inst, 0, 1000000);
      send_command(inst, bank, 0, first, 0, tag);
      send_command(inst, bank, 0, first + 1, 0, tag);
      wait_feeder_idle();
      cycles(200);
      status_check(inst, 32'h40101 | 32'h10000 << bank);
      illegal_word(inst, command_word(inst, bank, 0, 0, 20, 0, 205), ERR_PENDING);
      illegal_word(inst, command_word(inst, 1 - bank, 0, 0, 20, 0, 206), ERR_PENDING);
      illegal_word(inst, command_word(inst, bank, 0, 0, 99, 1, 207), ERR_PENDING);
    endtask

    // QP writes against command handshakes

    static function automatic bit results_differ(int a, int b);
      for (int k = REC_LEVEL; k < REC_SSD + 4; k++) begin
        if (word_of(a, k) != word_of(b, k)) return 1;
      end
      return 0;
    endfunction

    // A command for ctx whose handshake at its own instance falls offset cycles after the edge at which
    // the slave accepts a write of the context's QP, with the words of ahead sent back to back just
    // before it. Both edges are observed, not assumed, and the candidate is checked at the old QP when
    // the handshake comes at or before the write's edge and at the new QP when it comes later.
    static task automatic qp_race(int inst, int bank, int slot, int ctx, int old_record, int new_record, int offset,
                                  logic [95:0] ahead [$], output int seen);
      longint start;
      longint push_edge;
      longint handshake;
      int lead;
      int tag;
      int resp;
      while (context_load[inst][ctx] > 1 || !qp_free(inst, ctx)) clk_drive();

      // The old QP's write starts after a clk edge between aclk edges, which tells us how many
      // cycles the slave takes to accept a write started from that phase.
      clk_drive();
      while (aclk) clk_drive();
      start = edge_count;
      write_check(inst, ADDR_QP + 12'(4 * ctx), qp_value(qp_of(old_record)));
      lead = int'(write_accept_clk_edge[inst] - start);

      // new QP from the same phase, the command planned around its acceptance
      clk_drive();
      while (aclk) clk_drive();
      push_edge = edge_count + 24;
      handshake = push_edge + lead + offset - 2 * inst;
      foreach (ahead[k]) begin
        push_word(ahead[k], handshake - ahead.size() + k - 1);
      end
      queue_command(inst, bank, slot, old_record, ctx, handshake - 1, tag);
      fork
        begin
          while (edge_count < push_edge) clk_drive();
          axi_write(inst, ADDR_QP + 12'(4 * ctx), qp_value(qp_of(new_record)), 4'hf, resp);
        end
        while (command_unsent[inst][ctx] > 0) clk_drive();
      join
      if (resp != int'(OKAY)) fail($sformatf("instance %0d: QP write of %0d answered %0d", inst, qp_of(new_record), resp));
      if (inst > 0 && fout_ready_run < edge_count - command_edge[inst][ctx] + 16) begin
        fail($sformatf("instance %0d: fout_ready fell around a timed command, so its arrival is unknown", inst));
      end

      seen = int'(command_edge[inst][ctx] + 2 * inst - write_accept_clk_edge[inst]);
      if (candidates[inst][tag].next != 0) begin
        fail($sformatf("instance %0d: tag %0d returned a beat before its QP was decided", inst, tag));
      end
      candidates[inst][tag].record = seen <= 0 ? old_record : new_record;
    endtask

    // Commands with their handshakes at the instance from first to last cycles after a QP write to
    // their context, on both slots of bank, each behind ahead_each words taken from ahead
    static task automatic qp_sweep(int inst, int bank, int first, int last, ref logic [95:0] ahead [$], input int ahead_each,
                                   input string label);
      batch_t batch;
      int number;
      int at_old;
      int low;
      int high;
      bit covered [int];
      number = last - first + 1;
      for (int r = cu_first[0]; r < cu_first[0] + cu_size[0]; r++) begin
        if (word_of(r, REC_MODE) != word_of(cu_first[0], REC_MODE)
            || word_of(r, REC_SPLIT) != word_of(cu_first[0], REC_SPLIT)) begin
          fail("qp set: the candidates of its first CU differ in mode or split");
        end
      end
      batch = new(inst, bank);
      batch.cu_record = '{cu_first[0], cu_first[0]};
      batch.count = '{(number + 1) / 2, number / 2};
      wait_bank(inst, bank);
      load_bank(batch);
      wait_feeder_idle();

      at_old = 0;
      low = 1000;
      high = -1000;
      for (int k = 0; k < number; k++) begin
        logic [95:0] words [$];
        int old_record;
        int new_record;
        int seen;
        old_record = cu_first[0] + k % cu_size[0];
        new_record = cu_first[0] + (k + 3) % cu_size[0];
        if (!results_differ(old_record, new_record)) begin
          fail($sformatf("qp set: records %0d and %0d give the same results", old_record, new_record));
        end
        for (int n = 0; n < ahead_each && ahead.size() > 0; n++) begin
          words.push_back(ahead.pop_front());
        end
        qp_race(inst, bank, k % 2, k % 8, old_record, new_record, first + k, words, seen);
        covered[seen] = 1;
        if (seen <= 0) at_old++;
        if (seen < low) low = seen;
        if (seen > high) high = seen;
      end
      for (int offset = first; offset <= last; offset++) begin
        if (!covered.exists(offset)) begin
          fail($sformatf("instance %0d, %s: no command reached the instance %0d cycles after a QP write", inst, label, offset));
        end
      end
      $display("instance %0d, %s: commands %0d to %0d cycles after the QP write, %0d of %0d at the old QP",
               inst, label, low, high, at_old, number);
    endtask

    // reference words of the used slots, SRAM 1's first, then SRAM 2's and SRAM 0's
    static task automatic grouped_references(batch_t batch, ref logic [95:0] words [$]);
      for (int group = 1; group <= 3; group++) begin
        for (int s = 0; s < 2; s++) begin
          if (batch.cu_record[s] < 0) continue;
          for (int j = 0; j < 17; j++) begin
            if (j % 3 == group % 3) words.push_back(reference_word(batch.inst, batch.bank, s, batch.cu_record[s], j));
          end
        end
      end
    endtask

    // The QP sweep from 10 cycles before to 7 after the write, first with nothing queued ahead of each
    // command, then with four words for the other bank sent back to back ahead of it
    static task automatic qp_accept_cases(int inst);
      batch_t load;
      logic [95:0] ahead [$];
      logic [95:0] none [$];
      if (cu_size[0] < 8) fail("qp set needs eight candidates in its first CU");
      qp_sweep(inst, 0, -10, 7, none, 0, "nothing ahead");

      wait_bank(inst, 0);
      load = new(inst, 0);
      load.add(0, cu_first[0], 4);
      load.add(1, cu_first[0] + 4, 4);
      grouped_references(load, ahead);
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 64; i++) begin
          ahead.push_back(source_word(inst, 0, s, load.cu_record[s], i));
        end
      end
      qp_sweep(inst, 1, -10, 7, ahead, 4, "four words for bank 0 ahead");

      foreach (ahead[k]) begin
        push_word(ahead[k]);
      end
      push_seal(load);
      send_commands(load);
      wait_done(inst);
    endtask

    // error clears

    // An error raised in each clk cycle around a clear of its own bit must go from cleared to
    // kept once and never back. Gives the first kept offset from the clear's acceptance.
    static task automatic clear_sweep(int inst, logic [95:0] word, int error_bit, output int first_kept);
      int pattern [int];
      int offsets [$];
      logic [31:0] bit_value;
      logic [31:0] data;
      int resp;
      bit_value = 32'(1) << error_bit;
      for (int offset = -12; offset <= 12; offset++) begin
        longint when;
        push_word(word);
        wait_feeder_idle();
        cycles(20);
        read_check(inst, ADDR_ERROR, bit_value);
        aclk_drive();
        when = edge_count + 16 + offset;
        fork
          begin
            repeat (6) @(posedge aclk);
            write_check(inst, ADDR_ERROR, bit_value);
          end
          error_at(word, when);
        join
        cycles(20);
        axi_read(inst, ADDR_ERROR, data, resp);
        if (resp != int'(OKAY) || (data & ~bit_value) != 0) begin
          fail($sformatf("instance %0d: ERROR reads %h around a clear of bit %0d", inst, data, error_bit));
        end
        pattern[int'(when - write_accept_clk_edge[inst])] = int'(data[error_bit]);
        if (data[error_bit]) write_check(inst, ADDR_ERROR, bit_value);
        read_check(inst, ADDR_ERROR, 0);
      end
      first_kept = 1000;
      for (int offset = -64; offset <= 64; offset++) begin
        if (!pattern.exists(offset)) continue;
        offsets.push_back(offset);
        if (pattern[offset] && first_kept == 1000) first_kept = offset;
        if (!pattern[offset] && first_kept != 1000) begin
          fail($sformatf("instance %0d: error bit %0d raised %0d cycles after a clear was lost", inst, error_bit, offset));
        end
      end
      if (first_kept == 1000 || !pattern[offsets[offsets.size() - 1]] || pattern[offsets[0]]) begin
        fail($sformatf("instance %0d: error bit %0d around a clear does not change from cleared to kept", inst, error_bit));
      end
      $display("instance %0d: error bit %0d kept from %0d cycles after the clear was accepted", inst, error_bit, first_kept);
    endtask

    // The clear sweep for two commands that differ only in bank and mode: one for a feeder-owned
    // bank (unsealed) and one with mode 67 for an engine-owned bank (field). One check decides a
    // command's bit, so both bits must be kept from the same cycle (DR-16).
    static task automatic clear_race(int inst, int first);
      batch_t batch;
      int unsealed_from;
      int field_from;
      int tag;
      batch = new(inst, 0);
      batch.add(0, first, 1);
      load_bank(batch);
      wait_feeder_idle();
      clear_sweep(inst, command_word(inst, 1, 0, 5, 10, 0, 220), ERR_UNSEALED, unsealed_from);
      clear_sweep(inst, command_word(inst, 0, 0, 5, 67, 0, 221), ERR_FIELD, field_from);
      if (unsealed_from != field_from) begin
        fail($sformatf("instance %0d: an error is kept from %0d cycles after its clear for unsealed, from %0d for field",
                       inst, unsealed_from, field_from));
      end
      send_commands(batch);
      wait_done(inst);
    endtask

    // candidate and piece time in cycles at the design's lane count
    static function automatic int candidate_time();
      return 256 / lanes;
    endfunction

    static function automatic int piece_time();
      return 64 / lanes;
    endfunction

    // sustained cycles per candidate, between the first and the last few candidates
    static function automatic real sustained_cycles(int inst, int skip_head, int skip_tail);
      int first;
      int last;
      first = skip_head;
      last = int'(candidates_done[inst]) - 1 - skip_tail;

      // whole rounds of the eight contexts, since completions come in groups of eight
      last = first + (last - first) / 8 * 8;
      if (last <= first || last >= 4096) begin
        return 0.0;
      end
      return real'(done_edges[inst][last] - done_edges[inst][first]) / real'(last - first);
    endfunction
  endclass

  // clocks, aclk rising on every second clk rising edge
  initial begin
    bit phase;
    clk = 0;
    aclk = 0;
    phase = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      edge_count = edge_count + 1;
      if (!phase) begin
        aclk_count = aclk_count + 1;
      end
      clk = 1;
      aclk = !phase;
      phase = !phase;
      #(period_ns / 2);
      clk = 0;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_edge) begin
        bench_base::fail($sformatf("watchdog expired, %0d candidates outstanding, %0d words queued", bench_base::outstanding(0), feed_queue.size()));
      end
    end
  end

  initial begin
    forever begin
      bench_base::clk_drive();
      bench_base::drive_clk();
      #(period_ns / 2);
      bench_base::sample_clk();
      if (!aclk) begin
        bench_base::sample_aclk();
      end
    end
  end

  initial begin
    for (int i = 0; i < INSTANCES; i++) begin
      automatic int inst = i;
      fork
        bench_base::write_server(inst);
        bench_base::read_server(inst);
      join_none
    end
  end
