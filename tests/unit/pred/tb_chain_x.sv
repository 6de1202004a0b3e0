// Four-state run of ispr_ref and ispr_pred: nothing unknown after reset
`timescale 1ns / 1ps

module tb_chain_x;
  import ispr_pkg::*;

  int unsigned cycles = 20000;
  int unsigned preload = 1;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              stall = 1'b0;
  logic                              issue_valid = 1'b0;
  piece_t                            issue_ctl = '0;
  logic [4:0]                        issue_avail = '0;
  logic                              fw_valid = 1'b0;
  logic [7:0]                        fw_word = '0;
  logic [63:0]                       fw_data = '0;
  logic                              wb_valid = 1'b0;
  logic [7:0]                        wb_word = '0;
  logic [63:0]                       wb_data = '0;
  logic                              wb_ready;
  logic [2:0]                        ram_wr_en;
  logic [2:0][5:0]                   ram_wr_addr;
  logic [2:0][63:0]                  ram_wr_data;
  logic                              pred_valid;
  piece_t                            pred_ctl;
  logic [BEAT_BITS-1:0]              pred_beat;
  logic [LANES-1:0][SAMPLE_BITS-1:0] pred_sample;

  chain_harness u_dut (.*);

  always #0.5 clk = ~clk;

  int unsigned errors = 0;
  int unsigned beats = 0;
  logic        checking = 1'b0;

  // Icarus gives $isunknown of a concatenation as 1, so a reduction XOR
  // is used to find unknown bits.

  // sampled just before each rising edge
  always @(negedge clk) begin
    if (checking) begin
      if ((^{wb_ready, ram_wr_en, pred_valid}) === 1'bx) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: unknown control output", $time);
      end
      if (pred_valid === 1'b1 && !stall) begin
        beats++;
        if ((^{pred_sample, pred_beat, pred_ctl}) === 1'bx) begin
          errors++;
          if (errors < 10) $display("ERROR %0t: unknown prediction beat %0d", $time, beats);
        end
      end
    end
  end

  initial begin
    int unsigned next_issue;
    int unsigned run;
    int unsigned gap;
    int unsigned fetch_ctx;
    int unsigned fetch_left;
    int unsigned group_ctx;
    int unsigned group_index;
    logic        group_active;
    logic        wb_taken;
    if ($value$plusargs("cycles=%d", cycles)) begin end
    if ($value$plusargs("preload=%d", preload)) begin end

    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    checking = 1'b1;

    // The preload writes all 192 feeder word numbers, so every address of every
    // SRAM is known whichever SRAM a boundary word goes to later.
    if (preload != 0) begin
      for (int w = 0; w < 192; w++) begin
        fw_valid = 1'b1;
        fw_word = 8'(w);
        fw_data = {$urandom, $urandom};
        @(posedge clk);
        #0.1;
      end
    end
    fw_valid = 1'b0;

    // Feeder words go to the unused addresses 56 to 63. Write-backs are four
    // words of one context in order, never of the context being fetched.
    next_issue = 0;
    run = 0;
    fetch_ctx = 0;
    fetch_left = 0;
    group_ctx = 0;
    group_index = 0;
    group_active = 1'b0;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      stall = ($urandom % 20) == 0;
      fw_valid = ($urandom % 2) == 0;
      fw_word = 8'(168 + $urandom % 24);
      fw_data = {$urandom, $urandom};
      if (!group_active && ($urandom % 4) == 0) begin
        group_ctx = $urandom % 8;
        group_index = 0;
        group_active = fetch_left == 0 || group_ctx != fetch_ctx;
      end
      if (!wb_valid && group_active && ($urandom % 2) == 0) begin
        wb_valid = 1'b1;
        wb_word = 8'(72 + 6 * group_ctx + group_index);
        wb_data = {$urandom, $urandom};
      end
      issue_valid = 1'b0;
      // pieces are at least a piece time apart in cycles without stall
      if (!stall && run >= next_issue) begin
        issue_valid = 1'b1;
        issue_ctl = piece_t'({$urandom, $urandom});
        issue_ctl.mode = 7'($urandom % 67);
        if (group_active && issue_ctl.ctx == 3'(group_ctx)) begin
          issue_ctl.ctx = issue_ctl.ctx + 3'd1;
        end
        issue_avail = 5'($urandom);
        gap = PIECE_BEATS + (($urandom % 2) != 0 ? 0 : $urandom % PIECE_BEATS);
        next_issue = run + gap;
        fetch_ctx = issue_ctl.ctx;
        fetch_left = 9;
      end
      if (!stall) begin
        run++;
        if (fetch_left != 0) begin
          fetch_left--;
        end
      end
      #0.3;
      wb_taken = wb_valid & wb_ready;
      @(posedge clk);
      if (wb_taken) begin
        wb_valid = 1'b0;
        group_index++;
        group_active = group_index != 4;
      end
      #0.1;
    end

    if (beats < cycles / 4) begin
      errors++;
      $display("ERROR only %0d beats in %0d cycles", beats, cycles);
    end
    $display("four-state chain LANES=%0d: %0d cycles, %0d beats, %0d errors", LANES, cycles, beats, errors);
    if (errors != 0) $fatal(1, "four-state chain failed");
    $finish;
  end

endmodule
