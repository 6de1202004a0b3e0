// Unit testbench of ispr_result: loop bursts against random res_ready, with order, loss and stall checks
`timescale 1ns/1ps

module tb_ispr_result;
  import ispr_pkg::*;

  // run settings
  int unsigned seed = 1;
  int random_cycles = 200000;

  // random numbers
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned below(int unsigned n);
    return rand32() % n;
  endfunction

  // clock and reset
  logic clk;
  int clk_count;

  initial begin
    clk = 1'b0;
    clk_count = 0;
    forever begin
      #0.5;
      clk_count++;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  logic rst_pin_n;
  logic rst_n;

  ispr_reset_sync u_sync (
    .clk      (clk),
    .rst_n_in (rst_pin_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  // loop model
  // The last loop register is frozen by stall and its valid is masked by
  // stall, as the loop clock gate and reconstruction give it.
  logic loop_valid;
  logic [RES_BITS-1:0] loop_data;
  logic in_valid;
  logic res_valid;
  logic res_ready;
  logic [RES_BITS-1:0] res_data;
  logic stall;
  logic unmasked;

  assign in_valid = loop_valid & (unmasked | ~stall);

  ispr_result dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_data  (loop_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .stall    (stall)
  );

  // failure count
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at clk %0d: %s", clk_count, what);
    end
  endtask

  // scoreboard
  localparam int DEPTH = 8;
  logic [RES_BITS-1:0] expected [DEPTH];
  int head;
  int count;
  int serial;

  logic started;
  logic stall_expected;
  logic stall_known;
  int ready_high_run;

  int beats_in = 0;
  int beats_out = 0;
  int beats_dropped = 0;
  int stall_cycles = 0;
  int spare_used = 0;
  int resets = 0;
  int full_rate_beats = 0;
  int first_cycle_beats = 0;
  logic rst_n_before = 1'b0;

  always @(negedge rst_n) begin
    #0.001;
    if (res_valid !== 1'b0 || stall !== 1'b0) begin
      fail("res_valid or stall high after rst_n asserted");
    end
  end

  always @(posedge clk) begin : monitor
    if (started) begin
      if ((^{res_valid, stall}) === 1'bx) begin
        fail("res_valid or stall unknown");
      end
      if (!rst_n) begin
        if (res_valid || stall) begin
          fail("res_valid or stall high during rst_n");
        end
        beats_dropped += count;
        count = 0;
        stall_known = 1'b0;
        ready_high_run = 0;
      end else begin
        if (!rst_n_before && in_valid) begin
          first_cycle_beats++;
        end

        // stall follows a waiting beat by exactly one cycle
        if (stall_known && stall !== stall_expected) begin
          fail($sformatf("stall %b, expected %b", stall, stall_expected));
        end
        if (stall) begin
          stall_cycles++;
        end
        if (in_valid && stall) begin
          fail("beat arrived during stall");
        end

        // a held beat is always presented, so there is no bubble
        if (res_valid !== (count > 0)) begin
          fail($sformatf("res_valid %b with %0d beats held", res_valid, count));
        end
        if (ready_high_run >= 2 && count > 1) begin
          fail("two beats held with res_ready high");
        end

        // out, then in
        if (res_valid && res_ready) begin
          if (count == 0) begin
            fail("beat out of an empty buffer");
          end else begin
            if (res_data !== expected[head]) begin
              fail($sformatf("beat %0d out of order or corrupt", res_data[31:0]));
            end
            head = (head + 1) % DEPTH;
            count--;
            beats_out++;
            if (ready_high_run >= 2) begin
              full_rate_beats++;
            end
          end
        end
        if (in_valid) begin
          expected[(head + count) % DEPTH] = loop_data;
          count++;
          beats_in++;
          if (count == 2) begin
            spare_used++;
          end
          if (count > 2) begin
            fail("three beats held");
          end
        end

        stall_expected = res_valid && !res_ready;
        stall_known = 1'b1;
        ready_high_run = res_ready ? ready_high_run + 1 : 0;
      end
    end
    rst_n_before = rst_n;
  end

  // stimulus
  logic traffic_on;
  int ready_mode;
  int ready_hold;
  int burst_left;
  int gap_left;

  always @(posedge clk) begin : loop_driver
    logic releasing;
    // rst_n lifts at this edge when the synchronizer's first stage is set,
    // and a burst then starts in the first cycle after the reset
    releasing = !rst_n && u_sync.stage[0];
    if (!rst_n && !releasing) begin
      loop_valid <= 1'b0;
    end else if (traffic_on && !stall) begin
      // the loop only moves while stall is low
      if (releasing) begin
        burst_left = 1 + below(20);
      end
      if (burst_left > 0) begin
        burst_left--;
        loop_valid <= 1'b1;
        loop_data[31:0] <= 32'(serial);
        loop_data[RES_BITS-1:32] <= {rand32(), rand32(), rand32(), rand32()};
        serial++;
      end else if (gap_left > 0) begin
        gap_left--;
        loop_valid <= 1'b0;
      end else begin
        burst_left = 1 + below(below(4) == 0 ? 200 : 20);
        gap_left = below(4) == 0 ? 0 : below(6);
        loop_valid <= 1'b0;
      end
    end else if (!traffic_on) begin
      loop_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin : ready_driver
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= (below(2) == 0);
      2: res_ready <= ~res_ready;
      default: begin
        // long holds in either state
        if (ready_hold > 0) begin
          ready_hold--;
        end else begin
          res_ready <= ~res_ready;
          ready_hold = res_ready ? below(60) : below(8);
        end
      end
    endcase
  end

  logic reset_on;

  initial begin : reset_driver
    forever begin
      wait (reset_on);
      repeat (300 + below(1500)) @(posedge clk);
      if (!reset_on) begin
        continue;
      end
      #(0.05 + 0.001 * below(900));
      rst_pin_n = 1'b0;
      resets++;
      #(4.0 + below(8));
      rst_pin_n = 1'b1;
    end
  end

  initial begin : main
    int cycles_end;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    rng_state = seed * 32'h9E37_79B9 + 1;
    unmasked = $test$plusargs("unmasked");

    started = 1'b0;
    traffic_on = 1'b0;
    reset_on = 1'b0;
    ready_mode = 0;
    ready_hold = 0;
    burst_left = 0;
    gap_left = 0;
    serial = 0;
    head = 0;
    count = 0;
    stall_known = 1'b0;
    ready_high_run = 0;
    res_ready = 1'b1;
    loop_valid = 1'b0;
    loop_data = '0;
    rst_pin_n = 1'b0;

    #10.3;
    rst_pin_n = 1'b1;
    wait (rst_n);
    started = 1'b1;

    // each ready pattern in turn, random resets throughout
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      traffic_on = 1'b1;
      reset_on = (mode != 0);
      cycles_end = clk_count + random_cycles / 4;
      wait (clk_count >= cycles_end);
      reset_on = 1'b0;
      wait (rst_pin_n);
      wait (rst_n);
    end

    // drain
    traffic_on = 1'b0;
    ready_mode = 0;
    repeat (20) @(posedge clk);
    if (count != 0) begin
      fail($sformatf("%0d beats never left", count));
    end

    $display("seed %0d, %0d clk cycles", seed, clk_count);
    $display("beats: %0d in, %0d out, %0d dropped by rst_n, %0d at full rate, spare entry used %0d times",
             beats_in, beats_out, beats_dropped, full_rate_beats, spare_used);
    $display("stall cycles %0d, resets %0d, beats taken at the first edge after rst_n %0d",
             stall_cycles, resets, first_cycle_beats);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(5.0e7);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
