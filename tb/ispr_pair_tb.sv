`timescale 1ns / 1ps

// Testbench of two abutted ispr instances fed from one feeder stream
module ispr_pair_tb;

  localparam int INSTANCES = 2;
  localparam logic [1:0] INST_IDS [INSTANCES] = '{2'd0, 2'd1};

  `include "ispr_tb_common.svh"

  ispr_pair dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(pin_rst_n),
    .aresetn(pin_aresetn),
    .fin_valid(pin_fin_valid),
    .fin_ready(fin_ready),
    .fin_data(pin_fin_data),
    .fout_valid(fout_valid),
    .fout_ready(pin_fout_ready),
    .fout_data(fout_data),
    .res0_valid(res_valid[0]),
    .res0_ready(pin_res_ready[0]),
    .res0_data(res_data[0]),
    .res1_valid(res_valid[1]),
    .res1_ready(pin_res_ready[1]),
    .res1_data(res_data[1]),
    .s_axi0_awaddr(pin_axi_awaddr[0]),
    .s_axi0_awvalid(pin_axi_awvalid[0]),
    .s_axi0_awready(axi_awready[0]),
    .s_axi0_wdata(pin_axi_wdata[0]),
    .s_axi0_wstrb(pin_axi_wstrb[0]),
    .s_axi0_wvalid(pin_axi_wvalid[0]),
    .s_axi0_wready(axi_wready[0]),
    .s_axi0_bresp(axi_bresp[0]),
    .s_axi0_bvalid(axi_bvalid[0]),
    .s_axi0_bready(pin_axi_bready[0]),
    .s_axi0_araddr(pin_axi_araddr[0]),
    .s_axi0_arvalid(pin_axi_arvalid[0]),
    .s_axi0_arready(axi_arready[0]),
    .s_axi0_rdata(axi_rdata[0]),
    .s_axi0_rresp(axi_rresp[0]),
    .s_axi0_rvalid(axi_rvalid[0]),
    .s_axi0_rready(pin_axi_rready[0]),
    .s_axi1_awaddr(pin_axi_awaddr[1]),
    .s_axi1_awvalid(pin_axi_awvalid[1]),
    .s_axi1_awready(axi_awready[1]),
    .s_axi1_wdata(pin_axi_wdata[1]),
    .s_axi1_wstrb(pin_axi_wstrb[1]),
    .s_axi1_wvalid(pin_axi_wvalid[1]),
    .s_axi1_wready(axi_wready[1]),
    .s_axi1_bresp(axi_bresp[1]),
    .s_axi1_bvalid(axi_bvalid[1]),
    .s_axi1_bready(pin_axi_bready[1]),
    .s_axi1_araddr(pin_axi_araddr[1]),
    .s_axi1_arvalid(pin_axi_arvalid[1]),
    .s_axi1_arready(axi_arready[1]),
    .s_axi1_rdata(axi_rdata[1]),
    .s_axi1_rresp(axi_rresp[1]),
    .s_axi1_rvalid(axi_rvalid[1]),
    .s_axi1_rready(pin_axi_rready[1]),
    .scan_en(pin_scan_en),
    .test_mode(pin_test_mode),
    .scan_in(pin_scan_in),
    .scan_out(scan_out)
  );

  bit producer_done [INSTANCES];

  class pair_tests extends bench_base;

    static task automatic produce(int inst, int first_cu, int cu_count);
      batch_t plan [$];
      for (int u = first_cu; u < first_cu + cu_count; u++) begin
        batch_t batch;
        int unit;
        unit = u % cu_first.size();
        batch = new(inst, (u - first_cu) % 2);
        batch.add(0, cu_first[unit], cu_size[unit] < 8 ? cu_size[unit] : 8);
        plan.push_back(batch);
      end
      run_plan(plan);
      producer_done[inst] = 1;
    endtask

    // both instances busy from one stream, words for instances 2 and 3 crossing the pair
    static task automatic test_both();
      load_cases("workload");
      through_rate = 30;
      arm_watchdog(longint'(records) * candidate_time() * 2 + 20000);
      producer_done = '{0, 0};
      fork
        produce(0, 0, cu_first.size());
        produce(1, 1, cu_first.size());
      join_none
      while (!(producer_done[0] && producer_done[1])) clk_drive();
      wait_done(0);
      wait_done(1);
    endtask

    // one instance's result bus held for thousands of cycles while the other keeps its rate
    static task automatic test_hold();
      load_cases("workload");
      through_rate = 30;
      arm_watchdog(200000);
      for (int held = 1; held >= 0; held--) begin
        int runner;
        longint start_done;
        longint start_edge;
        real rate;
        runner = 1 - held;
        producer_done = '{0, 0};
        fork
          produce(runner, 0, 2 * cu_first.size());
          produce(held, 3, 4);
        join_none
        cycles(20 * candidate_time());
        stall_from[held] = edge_count + 1;
        stall_to[held] = stall_from[held] + 5000;
        cycles(200);
        start_done = candidates_done[runner];
        start_edge = edge_count;
        read_check(held, ADDR_STATUS, 32'h40000, OKAY, 32'h40000);
        while (edge_count < stall_to[held] - 100) clk_drive();
        rate = real'(edge_count - start_edge) / real'(candidates_done[runner] - start_done);
        $display("instance %0d held, instance %0d at %0.2f cycles per candidate", held, runner, rate);
        if (rate > 1.1 * candidate_time()) begin
          fail($sformatf("instance %0d slowed to %0.2f cycles per candidate while instance %0d was held", runner, rate, held));
        end
        while (!(producer_done[0] && producer_done[1])) clk_drive();
        wait_done(0);
        wait_done(1);
      end
    endtask

    // the block's stall cases on both instances at once
    static task automatic test_stalls();
      load_cases("workload");
      through_rate = 30;
      arm_watchdog(400000);
      fork
        stall_cases(0);
        stall_cases(1);
      join
    endtask

    // The block's context cases on each instance in turn: a third command for a context that runs
    // one candidate and holds one, then a CU on one context alone, its QP rewritten between candidates.
    static task automatic test_contexts();
      load_cases("workload");
      through_rate = 30;
      arm_watchdog(200000);
      for (int inst = 0; inst < INSTANCES; inst++) begin
        batch_t batch;
        int tag;
        batch = new(inst, 0);
        batch.add(0, cu_first[inst], 4);
        load_bank(batch);
        wait_feeder_idle();
        pending_case(inst, 0, cu_first[inst]);
        send_command(inst, 0, 0, cu_first[inst] + 2, 1, tag);
        send_command(inst, 0, 0, cu_first[inst] + 3, 2, tag);
        stall_from[inst] = 0;
        stall_to[inst] = 0;
        wait_done(inst);
        read_check(inst, ADDR_ERROR, 0);

        batch = new(inst, 1);
        batch.add(1, cu_first[2 + inst], 8, 3);
        send_batch(batch);
        wait_done(inst);
      end
    endtask

    // The block's QP sweep on u_ispr1, which takes a command 2 cycles after the pair, then the source
    // of the integration notes: QP[3] written and answered, command 1 for context 3, and the write of
    // the next QP started as command 1 goes on the bus, which the slave takes 3 cycles after the pair
    // took command 1. Command 1 keeps the first QP. Last, the sweep on u_ispr0.
    static task automatic test_qp_accept();
      batch_t batch;
      longint start;
      longint handshake;
      int lead;
      int first_record;
      int next_record;
      int tag;
      int resp;
      load_cases("qp");
      through_rate = 30;
      arm_watchdog(200000);
      qp_accept_cases(1);

      first_record = cu_first[0] + 1;
      next_record = cu_first[0] + 5;
      batch = new(1, 0);
      batch.add_one(0, first_record, 3);
      batch.add_one(0, next_record, 3);
      wait_bank(1, 0);
      load_bank(batch);
      wait_feeder_idle();

      // Both writes start after a clk edge between aclk edges, the first to learn how long the slave
      // takes. The command is planned so that the second is taken 3 cycles after its handshake.
      clk_drive();
      while (aclk) clk_drive();
      start = edge_count;
      write_check(1, ADDR_QP + 12, qp_value(qp_of(first_record)));
      lead = int'(write_accept_clk_edge[1] - start);
      clk_drive();
      while (aclk) clk_drive();
      start = edge_count + 8;
      handshake = start + lead - 3;
      queue_command(1, 0, 0, first_record, 3, handshake - 1, tag);
      fork
        begin
          while (edge_count < start) clk_drive();
          axi_write(1, ADDR_QP + 12, qp_value(qp_of(next_record)), 4'hf, resp);
        end
        while (command_unsent[1][3] > 0) clk_drive();
      join
      if (resp != int'(OKAY)) fail($sformatf("instance 1: QP write answered %0d", resp));
      if (command_edge[1][3] != handshake || write_accept_clk_edge[1] != handshake + 3) begin
        fail($sformatf("command 1 taken at edge %0d and its next QP at %0d, planned %0d and %0d",
                       command_edge[1][3], write_accept_clk_edge[1], handshake, handshake + 3));
      end
      queue_command(1, 0, 0, next_record, 3, 0, tag);
      wait_done(1);

      qp_accept_cases(0);
    endtask

    // clears racing errors on each instance
    static task automatic test_errors();
      load_cases("small");
      through_rate = 30;
      arm_watchdog(200000);
      for (int inst = 0; inst < INSTANCES; inst++) begin
        clear_race(inst, cu_first[inst % cu_first.size()]);
      end
    endtask

    static task automatic run();
      int seed;
      seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      power_on_reset();
      case (test_name)
        "both": test_both();
        "hold": test_hold();
        "stalls": test_stalls();
        "contexts": test_contexts();
        "errors": test_errors();
        "qp_accept": test_qp_accept();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // common end
      wait_done(0);
      wait_done(1);
      through_rate = 0;
      cycles(40);
      if (through_expect.size() != 0) fail($sformatf("%0d through words never left", through_expect.size()));
      for (int i = 0; i < INSTANCES; i++) begin
        read_all_registers(i, 0, 0);
        $display("instance %0d: %0d candidates, %0d result beats", i, candidates_done[i], beats_checked[i]);
        if (candidates_done[i] == 0) fail($sformatf("instance %0d checked no candidate", i));
      end
      $display("%0d through words in %0d to %0d cycles", through_checked, through_latency_min, through_latency_max);
      pass();
    endtask

  endclass

  initial begin
    pair_tests::run();
  end

endmodule
