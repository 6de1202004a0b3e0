`timescale 1ns / 1ps

// Self-checking testbench of one ispr instance, one scenario per +test=NAME
module ispr_tb;

  localparam int INSTANCES = 1;
  localparam logic [1:0] INST_IDS [INSTANCES] = '{2'd2};

  `include "ispr_tb_common.svh"

  ispr dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(pin_rst_n),
    .aresetn(pin_aresetn),
    .inst_id(INST_IDS[0]),
    .fin_valid(pin_fin_valid),
    .fin_ready(fin_ready),
    .fin_data(pin_fin_data),
    .fout_valid(fout_valid),
    .fout_ready(pin_fout_ready),
    .fout_data(fout_data),
    .res_valid(res_valid[0]),
    .res_ready(pin_res_ready[0]),
    .res_data(res_data[0]),
    .s_axi_awaddr(pin_axi_awaddr[0]),
    .s_axi_awvalid(pin_axi_awvalid[0]),
    .s_axi_awready(axi_awready[0]),
    .s_axi_wdata(pin_axi_wdata[0]),
    .s_axi_wstrb(pin_axi_wstrb[0]),
    .s_axi_wvalid(pin_axi_wvalid[0]),
    .s_axi_wready(axi_wready[0]),
    .s_axi_bresp(axi_bresp[0]),
    .s_axi_bvalid(axi_bvalid[0]),
    .s_axi_bready(pin_axi_bready[0]),
    .s_axi_araddr(pin_axi_araddr[0]),
    .s_axi_arvalid(pin_axi_arvalid[0]),
    .s_axi_arready(axi_arready[0]),
    .s_axi_rdata(axi_rdata[0]),
    .s_axi_rresp(axi_rresp[0]),
    .s_axi_rvalid(axi_rvalid[0]),
    .s_axi_rready(pin_axi_rready[0]),
    .scan_en(pin_scan_en),
    .test_mode(pin_test_mode),
    .scan_in(pin_scan_in),
    .scan_out(scan_out)
  );

  class ispr_tests extends bench_base;

    // sustained sets

    static task automatic run_set(string name, bit measure);
      batch_t plan [$];
      load_cases(name);
      through_rate = 30;
      plan_set(0, 8, plan);
      arm_watchdog(longint'(records) * candidate_time() * 3 + 20000);
      run_plan(plan);
      wait_done(0);
      if (measure) begin
        real rate;
        if (records < 40) fail("workload set too small to measure a sustained rate");
        rate = sustained_cycles(0, 16, 8);
        $display("FIGURE candidate_cycles %0.2f", rate);
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE feeder_cycles %0d", through_latency_max);
        if (rate * lanes > 257.0) begin
          fail($sformatf("sustained %0.2f cycles per candidate at %0d lanes misses 257", rate, lanes));
        end
      end
    endtask

    // alternating splits

    static task automatic test_alternate();
      batch_t plan [$];
      int bank;
      load_cases("workload");
      through_rate = 30;
      bank = 0;
      for (int u = 0; u + 1 < cu_first.size(); u += 2) begin
        batch_t batch;
        int horizontal [$];
        int vertical [$];
        int slot_of [int];
        int k;
        batch = new(0, bank);
        for (int s = 0; s < 2; s++) begin
          for (int r = cu_first[u + s]; r < cu_first[u + s] + cu_size[u + s] && r < cu_first[u + s] + 8; r++) begin
            slot_of[r] = s;
            if (word_of(r, REC_SPLIT) == 0) horizontal.push_back(r);
            else vertical.push_back(r);
          end
        end
        k = 0;
        while (horizontal.size() > 0 || vertical.size() > 0) begin
          int r;
          if ((k % 2 == 0 && horizontal.size() > 0) || vertical.size() == 0) r = horizontal.pop_front();
          else r = vertical.pop_front();
          batch.add_one(slot_of[r], r, k % 8);
          k++;
        end
        plan.push_back(batch);
        bank = 1 - bank;
      end
      arm_watchdog(longint'(records) * candidate_time() * 3 + 20000);
      run_plan(plan);
      wait_done(0);
      $display("split changes between consecutive pieces: %0d of %0d", split_changes[0], beats_checked[0] / 16 - 1);
      if (split_changes[0] * 4 < (beats_checked[0] / 16) * 3) begin
        fail("consecutive pieces did not alternate their splits");
      end
    endtask

    // result stalls

    static task automatic test_stalls();
      load_cases("workload");
      through_rate = 30;
      arm_watchdog(400000);
      stall_cases(0);
    endtask

    // illegal words

    // A bank's commands with the loop held by a stall, so the bank stays engine-owned, then one
    // command too many for each used slot.
    static task automatic send_batch_over_count(batch_t batch);
      wait_bank(0, batch.bank);
      load_bank(batch);
      wait_feeder_idle();
      stall_at(0, 0, 1000000);
      send_commands(batch);
      for (int s = 0; s < 2; s++) begin
        int ctx;
        if (batch.cu_record[s] < 0) continue;

        // a context with its pending register free, so the count rule gives the error
        ctx = 0;
        while (ctx < 7 && context_load[0][ctx] > 1) ctx++;
        illegal_word(0, command_word(0, batch.bank, s, ctx, 10 + s, s, 209 + s), ERR_UNSEALED);
      end
      status_check(0, 32'h10000 << batch.bank, 32'h10000 << batch.bank);
      stall_from[0] = 0;
      stall_to[0] = 0;
    endtask

    static task automatic test_illegal();
      batch_t batch;
      int tag;
      int a;
      int b;
      load_cases("small");
      if (cu_first.size() < 2 || cu_size[0] < 4 || cu_size[1] < 4) fail("small set needs two CUs of four candidates");
      a = cu_first[0];
      b = cu_first[1];
      through_rate = 30;
      arm_watchdog(200000);

      // bank 0 sealed for four candidates of CU A, no command yet
      batch = new(0, 0);
      batch.add(0, a, 4);
      load_bank(batch);
      wait_feeder_idle();
      cycles(8);
      status_check(0, 32'h10000);
      read_check(0, ADDR_ERROR, 0);

      // words for an engine-owned bank
      illegal_word(0, source_word(0, 0, 0, b, 5), ERR_OWNED);
      illegal_word(0, reference_word(0, 0, 1, b, 3), ERR_OWNED);
      illegal_word(0, seal_word(0, 0, 1, 1, 31, 31), ERR_OWNED);

      // commands for a feeder-owned bank or an empty slot
      illegal_word(0, command_word(0, 1, 0, 5, 10, 0, 200), ERR_UNSEALED);
      illegal_word(0, command_word(0, 0, 1, 5, 10, 1, 201), ERR_UNSEALED);
      illegal_word(0, command_word(0, 1, 1, 5, 100, 1, 202), ERR_UNSEALED);

      // fields out of range
      illegal_word(0, command_word(0, 0, 0, 6, 67, 0, 203), ERR_FIELD);
      illegal_word(0, command_word(0, 0, 0, 6, 127, 1, 204), ERR_FIELD);
      illegal_word(0, reference_word(0, 1, 0, b, 17), ERR_FIELD);
      illegal_word(0, reference_word(0, 1, 1, b, 31), ERR_FIELD);
      status_check(0, 32'h10000);

      // a third command for context 0 while it runs one and holds one; the stall keeps both in place
      pending_case(0, 0, a);

      // the rest of the slot's count, then one command too many while the stall keeps the bank engine-owned
      send_command(0, 0, 0, a + 2, 1, tag);
      send_command(0, 0, 0, a + 3, 2, tag);
      illegal_word(0, command_word(0, 0, 0, 3, 10, 0, 208), ERR_UNSEALED);
      status_check(0, 32'h10000, 32'h30000);
      stall_from[0] = 0;
      stall_to[0] = 0;
      wait_done(0);
      illegal_word(0, command_word(0, 0, 0, 3, 10, 0, 208), ERR_UNSEALED);
      cycles(20);
      status_check(0, 0);

      // Legal work around the dropped words still comes out right, with one command too many for
      // each slot of each bank. Nine commands on a slot take its count through every bit.
      for (int k = 0; k < 4; k++) begin
        int long_slot;
        long_slot = k == 1 || k == 2;
        batch = new(0, 1 - k % 2);
        for (int n = 0; n < 9; n++) begin
          batch.add_one(long_slot, b + n % cu_size[1]);
        end
        for (int n = 0; n < 3 + 2 * (k / 2); n++) begin
          batch.add_one(1 - long_slot, a + n % cu_size[0]);
        end
        send_batch_over_count(batch);
        wait_done(0);
      end
      read_check(0, ADDR_ERROR, 0);

      // a seal promising more candidates than are sent keeps its bank until rst_n
      batch = new(0, 1);
      batch.add(0, b, 2);
      batch.count[0] = 3;
      send_batch(batch);
      bank_load[0][1] -= 1;
      wait_done(0);
      cycles(20);
      status_check(0, 32'h20000);
      illegal_word(0, source_word(0, 1, 0, a, 0), ERR_OWNED);
      pulse_rst_n(4);
      status_check(0, 0);
      batch = new(0, 1);
      batch.add(0, a, 2);
      send_batch(batch);
      wait_done(0);
    endtask

    // bank loading

    // every horizontal candidate of CUs u and u + 1 of the set
    static function automatic batch_t horizontal_batch(int bank, int u);
      batch_t batch;
      batch = new(0, bank);
      for (int s = 0; s < 2; s++) begin
        for (int r = cu_first[u + s]; r < cu_first[u + s] + cu_size[u + s]; r++) begin
          if (word_of(r, REC_SPLIT) == 0 && batch.count[s] < 8) batch.add_one(s, r);
        end
      end
      return batch;
    endfunction

    // reference words in the order of their SRAM (word w in SRAM w mod 3), then source words and the seal
    static task automatic load_bank_by_sram(batch_t batch);
      for (int sram = 0; sram < 3; sram++) begin
        for (int s = 0; s < 2; s++) begin
          if (batch.cu_record[s] < 0) continue;
          for (int j = 0; j < 17; j++) begin
            if (((2 * batch.bank + s) * 18 + j) % 3 == sram) begin
              push_word(reference_word(0, batch.bank, s, batch.cu_record[s], j));
            end
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (batch.cu_record[s] < 0) continue;
        for (int i = 0; i < 64; i++) begin
          push_word(source_word(0, batch.bank, s, batch.cu_record[s], i));
        end
      end
      push_seal(batch);
    endtask

    static task automatic test_banks();
      batch_t batch;
      batch_t second;
      load_cases("workload");
      if (cu_first.size() < 8) fail("workload set needs eight CUs");
      for (int u = 0; u < 8; u++) begin
        if (cu_size[u] < 8) fail("workload CUs need eight candidates");
      end
      through_rate = 30;
      arm_watchdog(300000);

      // one CU per bank, each in either slot
      batch = new(0, 0);
      batch.add(0, cu_first[0], 4);
      load_bank(batch);
      wait_feeder_idle();
      cycles(8);
      status_check(0, 32'h10000);
      send_commands(batch);
      batch = new(0, 1);
      batch.add(1, cu_first[1], 4);
      send_batch(batch);
      wait_done(0);
      cycles(20);
      status_check(0, 0);

      // two CUs of four candidates in each bank
      batch = new(0, 0);
      batch.add(0, cu_first[2], 4);
      batch.add(1, cu_first[3], 4);
      send_batch(batch);
      batch = new(0, 1);
      batch.add(0, cu_first[4], 4);
      batch.add(1, cu_first[5], 4);
      send_batch(batch);
      batch = new(0, 0);
      batch.add(0, cu_first[2] + 4, 4);
      batch.add(1, cu_first[3] + 4, 4);
      send_batch(batch);
      wait_done(0);

      // two CUs of eight on bank 0 and at once two more on bank 1, sixteen commands waiting for eight contexts
      batch = new(0, 0);
      batch.add(0, cu_first[6], 8);
      batch.add(1, cu_first[7], 8);
      second = new(0, 1);
      second.add(0, cu_first[0], 8);
      second.add(1, cu_first[1], 8);
      send_batch(batch);
      send_batch(second);
      wait_done(0);

      // reference words grouped by SRAM at the full bus rate while horizontal candidates write back
      for (int k = 0; k < 4; k++) begin
        batch = horizontal_batch(k % 2, 2 * k);
        wait_bank(0, batch.bank);
        if (k == 0) begin
          load_bank(batch);
        end else begin
          cycles(6 * piece_time());
          through_rate = 0;
          load_bank_by_sram(batch);
          wait_feeder_idle();
          through_rate = 30;
        end
        send_commands(batch);
      end
      wait_done(0);

      // an empty seal leaves the bank with the feeder
      batch = new(0, 1);
      push_seal(batch);
      wait_feeder_idle();
      cycles(8);
      status_check(0, 0);
      batch = new(0, 1);
      batch.add(1, cu_first[2], 8);
      send_batch(batch);
      wait_done(0);
    endtask

    // reference bursts

    // Two CUs of eight candidates, each CU's on contexts 0 to 7. With vertical set, each CU's vertical
    // candidates are taken twice instead, because a vertical piece writes a boundary word every
    // quarter piece, so every piece meets the reference words with write-backs in flight.
    static function automatic batch_t full_batch(int bank, int u, bit vertical);
      batch_t batch;
      batch = new(0, bank);
      for (int s = 0; s < 2; s++) begin
        int first;
        int chosen [$];
        first = cu_first[(u + s) % cu_first.size()];
        for (int k = 0; k < 8; k++) begin
          if (!vertical || word_of(first + k, REC_SPLIT) == 1) chosen.push_back(first + k);
        end
        if (chosen.size() == 0) chosen.push_back(first);
        for (int k = 0; k < 8; k++) begin
          batch.add_one(s, chosen[k % chosen.size()], k);
        end
      end
      return batch;
    endfunction

    // While one bank runs two CUs of eight on all contexts, the other takes its source words and then
    // its 34 reference words back to back, the burst starting in every cycle of a piece time after a
    // piece start. The bursts are grouped by SRAM, first while vertical candidates run and then while
    // each CU's own candidates run, and last in random orders.
    static task automatic test_ref_burst();
      batch_t batch;
      bit phases [3][64];
      int running;
      load_cases("workload");
      if (cu_first.size() < 4) fail("workload set needs four CUs");
      foreach (cu_size[u]) begin
        if (cu_size[u] < 8) fail("workload CUs need eight candidates");
      end
      through_rate = 30;
      arm_watchdog(longint'(3 * piece_time() + 1) * 32 * candidate_time() + 20000);
      running = 0;
      send_batch(full_batch(running, 0, 1));
      for (int trial = 0; trial < 3 * piece_time(); trial++) begin
        logic [95:0] words [$];
        longint anchor;
        longint first;
        longint earlier_words;
        int kind;
        kind = trial / piece_time();
        batch = full_batch(1 - running, 2 * trial + 2, trial + 1 < piece_time());
        wait_bank(0, batch.bank);

        // source words at the usual rate
        for (int s = 0; s < 2; s++) begin
          for (int i = 0; i < 64; i++) begin
            words.push_back(source_word(0, batch.bank, s, batch.cu_record[s], i));
          end
        end
        words.shuffle();
        foreach (words[k]) begin
          push_word(words[k]);
        end
        wait_words_sent(0);

        // reference words one a cycle from a planned cycle of the piece
        words.delete();
        if (kind == 2) begin
          for (int s = 0; s < 2; s++) begin
            for (int j = 0; j < 17; j++) begin
              words.push_back(reference_word(0, batch.bank, s, batch.cu_record[s], j));
            end
          end
          words.shuffle();
        end else begin
          grouped_references(batch, words);
        end
        wait_piece_start(0);
        anchor = piece_start_edge[0];
        earlier_words = local_accepted;
        foreach (words[k]) begin
          push_word(words[k], anchor + 1 + trial % piece_time() + k);
        end
        push_seal(batch);
        while (local_accepted == earlier_words) clk_drive();
        first = local_accept_edge;
        while (local_accepted < earlier_words + words.size()) clk_drive();
        if (local_accept_edge - first != words.size() - 1) begin
          fail($sformatf("reference burst took %0d cycles for %0d words", local_accept_edge - first + 1, words.size()));
        end
        phases[kind][(first - anchor) % piece_time()] = 1;

        send_commands(batch);
        running = batch.bank;
      end
      wait_done(0);
      for (int phase = 0; phase < piece_time(); phase++) begin
        if (!phases[0][phase] || !phases[1][phase] || !phases[2][phase]) begin
          fail($sformatf("no reference burst started %0d cycles after a piece start", phase));
        end
      end
      $display("reference bursts from every cycle of the %0d-cycle piece time, grouped by SRAM and shuffled", piece_time());
    endtask

    // QP

    static task automatic test_qp();
      batch_t batch;
      int tag;
      int first;
      int number;
      load_cases("qp");
      first = cu_first[0];
      number = cu_size[0];
      if (number < 4) fail("qp set needs four candidates of one CU");
      if (number > 15) number = 15;
      through_rate = 30;
      arm_watchdog(200000);

      // one context, its QP rewritten between consecutive commands
      batch = new(0, 0);
      batch.add(0, first, number, 3);
      send_batch(batch);
      wait_done(0);
      read_check(0, ADDR_QP + 12, qp_value(qp_of(first + number - 1)));

      // QP range and strobes
      write_check(0, ADDR_QP + 8, 32'd63);
      write_check(0, ADDR_QP + 8, 32'd64, SLVERR);
      write_check(0, ADDR_QP + 8, 32'd100, SLVERR);
      read_check(0, ADDR_QP + 8, 32'd63);
      write_check(0, ADDR_QP + 8, -32'sd12);
      write_check(0, ADDR_QP + 8, -32'sd13, SLVERR);
      write_check(0, ADDR_QP + 8, -32'sd64, SLVERR);
      read_check(0, ADDR_QP + 8, -32'sd12);
      begin
        int resp;
        axi_write(0, ADDR_QP + 8, 32'd5, 4'b1110, resp);
        read_check(0, ADDR_QP + 8, -32'sd12);
      end

      // aresetn just after two commands of context 4 were accepted: they keep their QP
      batch = new(0, 1);
      batch.add(0, first, number);
      load_bank(batch);
      send_command(0, 1, 0, first + number - 1, 4, tag);
      send_command(0, 1, 0, first, 4, tag);
      wait_feeder_idle();
      aclk_drive();
      aresetn = 0;
      forget_aclk_domain();
      axi_awaddr[0] = ADDR_QP + 16;
      axi_wdata[0] = 32'd20;
      axi_wstrb[0] = 4'hf;
      axi_awvalid[0] = 1;
      axi_wvalid[0] = 1;
      repeat (4) aclk_drive();
      axi_awvalid[0] = 0;
      axi_wvalid[0] = 0;
      aresetn = 1;
      @(posedge aclk);
      read_check(0, ADDR_QP + 16, 0);
      for (int c = 0; c < 8; c++) begin
        read_check(0, ADDR_QP + 12'(4 * c), 0);
      end
      read_check(0, ADDR_ERROR, 0);
      read_check(0, ADDR_ID, id_value(0));

      // QP written after the reset for the rest of the bank
      for (int k = 1; k < number - 1; k++) begin
        send_command(0, 1, 0, first + k, 4, tag);
      end
      wait_done(0);

      // A write and a read offered during aresetn and held past its end. Neither may be taken before
      // the reset is released, which the reset checks see as readies low for two aclk samples.
      aclk_drive();
      aresetn = 0;
      forget_aclk_domain();
      axi_awaddr[0] = ADDR_QP + 20;
      axi_wdata[0] = 32'd17;
      axi_wstrb[0] = 4'hf;
      axi_awvalid[0] = 1;
      axi_wvalid[0] = 1;
      axi_araddr[0] = ADDR_ID;
      axi_arvalid[0] = 1;
      repeat (4) aclk_drive();
      aresetn = 1;
      fork
        held_write();
        held_read();
      join
      qp_model[0][5] = 17;
      read_check(0, ADDR_QP + 20, 32'd17);
    endtask

    // QP at the command's handshake

    static task automatic test_qp_accept();
      load_cases("qp");
      through_rate = 30;
      arm_watchdog(200000);
      qp_accept_cases(0);
    endtask

    static task automatic held_write();
      for (int waited = 0; axi_awready[0] !== 1'b1; waited++) begin
        if (waited > 16) fail("write held across aresetn never accepted");
        aclk_drive();
        #(period_ns * 1.5);
      end
      aclk_drive();
      axi_awvalid[0] = 0;
      axi_wvalid[0] = 0;
      axi_bready[0] = 1;
      for (int waited = 0; axi_bvalid[0] !== 1'b1; waited++) begin
        if (waited > 16) fail("no response to the write held across aresetn");
        aclk_drive();
        #(period_ns * 1.5);
      end
      if (axi_bresp[0] !== OKAY) fail($sformatf("write held across aresetn answered %0d", axi_bresp[0]));
      aclk_drive();
      axi_bready[0] = 0;
    endtask

    static task automatic held_read();
      for (int waited = 0; axi_arready[0] !== 1'b1; waited++) begin
        if (waited > 16) fail("read held across aresetn never accepted");
        aclk_drive();
        #(period_ns * 1.5);
      end
      aclk_drive();
      axi_arvalid[0] = 0;
      axi_rready[0] = 1;
      for (int waited = 0; axi_rvalid[0] !== 1'b1; waited++) begin
        if (waited > 16) fail("no data for the read held across aresetn");
        aclk_drive();
        #(period_ns * 1.5);
      end
      if (axi_rresp[0] !== OKAY || axi_rdata[0] !== id_value(0)) begin
        fail($sformatf("read of ID held across aresetn gave %h (resp %0d)", axi_rdata[0], axi_rresp[0]));
      end
      aclk_drive();
      axi_rready[0] = 0;
    endtask

    // resets

    static task automatic pulse_rst_n(int length);
      rst_n = 0;
      forget_clk_domain();
      cycles(length);
      rst_n = 1;
    endtask

    static task automatic pulse_aresetn(int length);
      aresetn = 0;
      forget_aclk_domain();
      cycles(2 * length);
      aresetn = 1;
    endtask

    // a through word and a local word offered in the first cycle after rst_n is released
    static task automatic first_cycle_after_rst_n();
      longint release_edge;
      release_edge = edge_count + 2;
      push_word(source_word(0, 0, 0, cu_first[0], 0), release_edge);
      push_word(through_word(), release_edge);
      wait_feeder_idle();
      if (local_accept_edge != release_edge + 1) begin
        fail($sformatf("first word after rst_n accepted at edge %0d, expected %0d", local_accept_edge, release_edge + 1));
      end
    endtask

    // engine working from scratch, both banks with the feeder
    static task automatic fresh_work();
      batch_t batch;
      status_check(0, 0);
      read_check(0, ADDR_ERROR, 0);
      for (int bank = 0; bank < 2; bank++) begin
        batch = new(0, bank);
        batch.add(bank, cu_first[bank % cu_first.size()], 2);
        send_batch(batch);
      end
      wait_done(0);
    endtask

    static task automatic background_traffic(int ready_rate);
      batch_t plan [$];
      traffic_done = 0;
      res_ready_rate[0] = ready_rate;
      for (int u = 0; u < 4; u++) begin
        batch_t batch;
        batch = new(0, u % 2);
        batch.add(0, cu_first[u % cu_first.size()], 4);
        batch.add(1, cu_first[(u + 1) % cu_first.size()], 4);
        plan.push_back(batch);
      end
      run_plan(plan);
      traffic_done = 1;
    endtask

    static task automatic quiet_qp();
      while (qp_writing[0] > 0 || free_context_count() < 8) clk_drive();
    endtask

    static function automatic int free_context_count();
      int count;
      count = 0;
      for (int c = 0; c < 8; c++) begin
        if (qp_free(0, c)) count++;
      end
      return count;
    endfunction

    static task automatic test_resets();
      load_cases("small");
      through_rate = 30;
      arm_watchdog(400000);

      // rst_n alone in mid-traffic, at a random point
      for (int k = 0; k < 3; k++) begin
        fork
          background_traffic(70);
        join_none
        cycles($urandom_range(1500, 100));
        pulse_rst_n(4);
        first_cycle_after_rst_n();
        while (!traffic_done) clk_drive();
        res_ready_rate[0] = 100;
        read_all_registers(0, 0, 0);
        fresh_work();
      end

      // aresetn alone in mid-traffic: the clk domain goes on
      for (int k = 0; k < 3; k++) begin
        fork
          background_traffic(80);
        join_none
        cycles($urandom_range(1200, 100));
        qp_hold = 1;
        quiet_qp();
        pulse_aresetn(4);
        @(posedge aclk);
        read_check(0, ADDR_ERROR, 0);
        for (int c = 0; c < 8; c++) begin
          read_check(0, ADDR_QP + 12'(4 * c), 0);
        end
        qp_hold = 0;
        while (!traffic_done) clk_drive();
        res_ready_rate[0] = 100;
        wait_done(0);
        read_all_registers(0, 0, 0);
      end

      // both together
      for (int k = 0; k < 2; k++) begin
        fork
          background_traffic(70);
        join_none
        cycles($urandom_range(1200, 100));
        qp_hold = 1;
        quiet_qp();
        aresetn = 0;
        forget_aclk_domain();
        pulse_rst_n(4);
        cycles(4);
        aresetn = 1;
        qp_hold = 0;
        @(posedge aclk);
        read_check(0, ADDR_ID, id_value(0));
        while (!traffic_done) clk_drive();
        res_ready_rate[0] = 100;
        read_all_registers(0, 0, 0);
        fresh_work();
      end

      // rst_n in each cycle of a feeder transfer held by fout_ready
      through_rate = 100;
      for (int offset = 0; offset < 24; offset++) begin
        cycles(4);
        fout_stall_from = edge_count + 1;
        fout_stall_to = fout_stall_from + 12;
        cycles(offset);
        pulse_rst_n(4);
        fout_stall_from = 0;
        fout_stall_to = 0;
        first_cycle_after_rst_n();
        read_all_registers(0, 0, 0);
      end
      through_rate = 30;
      fresh_work();

      // rst_n in each cycle of a result transfer held by res_ready
      for (int offset = 0; offset < 14; offset++) begin
        batch_t batch;
        batch = new(0, offset % 2);
        batch.add(0, cu_first[0], 1);
        send_batch(batch);
        wait_piece_start(0);
        stall_at(0, 0, 10);
        cycles(offset);
        pulse_rst_n(4);
        stall_from[0] = 0;
        stall_to[0] = 0;
        first_cycle_after_rst_n();
        read_all_registers(0, 0, 0);
        fresh_work();
      end

      // aresetn in each clk cycle of an AXI write and of a read
      for (int offset = 0; offset < 10; offset++) begin
        int resp;
        logic [31:0] data;
        aclk_drive();
        traffic_done = 0;
        fork
          begin
            fork
              axi_write(0, ADDR_QP + 4, 32'd9, 4'hf, resp);
              axi_read(0, ADDR_QP + 4, data, resp);
            join
            traffic_done = 1;
          end
        join_none
        cycles(offset);
        pulse_aresetn(4);
        while (!traffic_done) clk_drive();
        @(posedge aclk);
        read_all_registers(0, 0, 0);
      end

      // ERROR and STATUS read during a long rst_n, then cleared by it
      push_word(reference_word(0, 1, 0, cu_first[0], 20));
      wait_feeder_idle();
      cycles(24);
      read_check(0, ADDR_ERROR, 32'h8);
      rst_n = 0;
      forget_clk_domain();
      read_check(0, ADDR_ERROR, 0);
      read_check(0, ADDR_STATUS, 0);
      rst_n = 1;
      first_cycle_after_rst_n();
      read_all_registers(0, 0, 0);
      fresh_work();
    endtask

    // error bits over AXI

    static task automatic test_errors();
      logic [31:0] data;
      int resp;
      load_cases("small");
      through_rate = 30;
      arm_watchdog(200000);

      // an error raised in either clk phase of an aclk period is kept
      for (int k = 0; k < 8; k++) begin
        longint when;
        wait_feeder_idle();
        when = edge_count + 10 + k;
        if (k % 4 < 2) error_at(reference_word(0, k % 2, k % 2, cu_first[0], 17 + k), when);
        else error_at(command_word(0, k % 2, 0, k, 5, 0, 210 + k), when);
        expect_error(0, k % 4 < 2 ? 32'(1) << ERR_FIELD : 32'(1) << ERR_UNSEALED);
      end

      // an error raised in each clk cycle around a clear of its own bit
      clear_race(0, cu_first[0]);

      // a read and a write of one register in the same aclk cycle
      write_check(0, ADDR_QP + 12, 32'd10);
      fork
        write_check(0, ADDR_QP + 12, 32'd20);
        axi_read(0, ADDR_QP + 12, data, resp);
      join
      if (read_accept_edge[0] == write_accept_edge[0] && data !== 32'd10) fail($sformatf("read beside a QP write gave %h, expected the old 0000000a", data));
      if (read_accept_edge[0] != write_accept_edge[0]) $display("note: QP read and write accepted in different cycles");
      read_check(0, ADDR_QP + 12, 32'd20);

      // a read accepted one aclk cycle after a write of the same register returns the new value
      fork
        write_check(0, ADDR_QP + 12, 32'd30);
        begin
          aclk_drive();
          axi_read(0, ADDR_QP + 12, data, resp);
        end
      join
      if (read_accept_edge[0] <= write_accept_edge[0]) fail("QP read was not accepted after the write it followed");
      if (data !== 32'd30) fail($sformatf("read after a QP write gave %h, expected the new 0000001e", data));
      push_word(reference_word(0, 0, 0, cu_first[0], 30));
      wait_feeder_idle();
      cycles(20);
      fork
        write_check(0, ADDR_ERROR, 32'h8);
        axi_read(0, ADDR_ERROR, data, resp);
      join
      if (read_accept_edge[0] == write_accept_edge[0] && data !== 32'h8) fail($sformatf("read beside an ERROR clear gave %h, expected 00000008", data));
      read_check(0, ADDR_ERROR, 0);

      // back-to-back writes, the later one stands
      begin
        logic [11:0] addr [2];
        logic [31:0] value [2];
        int answers [2];
        addr = '{ADDR_QP + 20, ADDR_QP + 20};
        value = '{32'd7, -32'sd3};
        axi_write_pair(0, addr, value, answers);
        if (answers[0] != int'(OKAY) || answers[1] != int'(OKAY)) fail("back-to-back QP writes not both OKAY");
        read_check(0, ADDR_QP + 20, -32'sd3);
        addr = '{ADDR_QP + 24, ADDR_QP + 24};
        value = '{32'd5, 32'd64};
        axi_write_pair(0, addr, value, answers);
        if (answers[0] != int'(OKAY) || answers[1] != int'(SLVERR)) fail("back-to-back QP writes, second out of range, not OKAY then SLVERR");
        read_check(0, ADDR_QP + 24, 32'd5);
        addr = '{ADDR_QP + 28, ADDR_QP + 4};
        value = '{32'd33, -32'sd7};
        axi_write_pair(0, addr, value, answers);
        read_check(0, ADDR_QP + 28, 32'd33);
        read_check(0, ADDR_QP + 4, -32'sd7);
      end

      // address decode, with the master slow to take responses
      axi_ready_delay = 3;
      read_check(0, ADDR_STATUS | 12'h3, 0);
      read_check(0, ADDR_ERROR | 12'h1, 0);
      read_check(0, ADDR_ID | 12'h2, id_value(0));
      read_check(0, ADDR_QP + 28 + 3, 32'd33);
      for (int k = 0; k < 6; k++) begin
        logic [11:0] addr;
        addr = k == 0 ? 12'h020 : k == 1 ? 12'h03c : k == 2 ? 12'h04c : k == 3 ? 12'h800 : k == 4 ? 12'h81c : 12'hffc;
        read_check(0, addr, 0, SLVERR);
        write_check(0, addr, 32'd11, SLVERR);
      end
      read_all_registers(0, 0, 0);
      axi_ready_delay = 0;

      // errors mixed with legal work
      begin
        batch_t batch;
        batch = new(0, 0);
        batch.add(0, cu_first[0], cu_size[0]);
        send_batch(batch);
        push_word(reference_word(0, 1, 1, cu_first[0], 19));
        wait_done(0);
        expect_error(0, 32'h8);
      end
    endtask

    // random traffic

    static task automatic test_random();
      batch_t plan [$];
      load_cases("workload");
      through_rate = $urandom_range(60, 10);
      fout_ready_rate = $urandom_range(100, 60);
      res_ready_rate[0] = $urandom_range(100, 50);
      axi_ready_delay = 2;
      arm_watchdog(400000);
      for (int k = 0; k < 24; k++) begin
        batch_t batch;
        batch = new(0, k % 2);
        for (int s = 0; s < 2; s++) begin
          int u;
          int number;
          if (s == 1 && $urandom_range(2, 0) == 0) continue;
          u = $urandom_range(cu_first.size() - 1, 0);
          number = $urandom_range(cu_size[u] < 8 ? cu_size[u] : 8, 1);
          batch.add(s, cu_first[u], number, $urandom_range(1, 0) ? -1 : int'($urandom_range(7, 0)));
        end
        batch.shuffle = $urandom_range(1, 0);
        plan.push_back(batch);
      end
      fork
        run_plan(plan);
        begin
          for (int k = 0; k < 12; k++) begin
            cycles($urandom_range(1500, 100));
            stall_at(0, 0, $urandom_range(k % 3 == 0 ? 2000 : 200, 1));
          end
        end
      join
      wait_done(0);
    endtask

    // A comma-separated list of tests runs them in turn in one run, as the sign-off list does for two
    // pairs because its tool takes at most twelve runs of a bench.
    static task automatic run();
      int seed;
      string names [$];
      int from;
      seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          names.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
      power_on_reset();
      foreach (names[k]) begin
        if (k > 0) wait_done(0);
        run_one(names[k]);
      end

      // common end: nothing left over and the registers at rest
      stall_from[0] = 0;
      stall_to[0] = 0;
      res_ready_rate[0] = 100;
      fout_ready_rate = 100;
      wait_done(0);
      through_rate = 0;
      cycles(40);
      if (through_expect.size() != 0) fail($sformatf("%0d through words never left", through_expect.size()));
      read_all_registers(0, 0, 0);
      $display("%0d candidates, %0d result beats, %0d through words (%0d to %0d cycles), %0d local words",
               candidates_done[0], beats_checked[0], through_checked, through_latency_min, through_latency_max, local_accepted);
      if (test_name != "errors" && candidates_done[0] == 0) fail("no candidate was checked");
      pass();
    endtask

    static task automatic run_one(string name);
      case (name)
        "workload": run_set("workload", 1);
        "edges": run_set("edges", 0);
        "modes": run_set("modes", 0);
        "alternate": test_alternate();
        "stalls": test_stalls();
        "illegal": test_illegal();
        "banks": test_banks();
        "qp": test_qp();
        "qp_accept": test_qp_accept();
        "ref_burst": test_ref_burst();
        "resets": test_resets();
        "errors": test_errors();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  initial begin
    ispr_tests::run();
  end

endmodule
