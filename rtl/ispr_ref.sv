// Reference store: the three reference SRAMs, their write port and the piece fetch
//
// Line word w lives in SRAM w mod 3 at address w / 3. Boundary word k of a
// context may live in any SRAM, at address 24 + 4 ctx + k, and a location
// register per word records which. A fetch reads the words one piece needs
// over six steps, the three SRAMs in parallel, and collects them into the
// reference bundle, which goes to the predictor with a one-cycle ref_valid
// exactly LATENCY cycles after issue_valid. The bundle registers change only
// while a fetch captures, so the bundle holds from ref_valid until two cycles
// after the next issue, and ispr_pred reads it for three cycles. The fetch
// sits behind the stall gate, the write port does not.
module ispr_ref
  import ispr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         stall,
  input  logic                         scan_en,

  input  logic                         issue_valid,
  input  piece_t                       issue_ctl,
  input  logic [4:0]                   issue_avail,

  input  logic                         fw_valid,
  input  logic [7:0]                   fw_word,
  input  logic [63:0]                  fw_data,

  input  logic                         wb_valid,
  input  logic [7:0]                   wb_word,
  input  logic [63:0]                  wb_data,
  output logic                         wb_ready,

  output logic [2:0]                   ram_rd_en,
  output logic [2:0][5:0]              ram_rd_addr,
  input  logic [2:0][63:0]             ram_rd_data,
  output logic [2:0]                   ram_wr_en,
  output logic [2:0][5:0]              ram_wr_addr,
  output logic [2:0][63:0]             ram_wr_data,

  output logic                         ref_valid,
  output piece_t                       ref_ctl,
  output logic [4:0]                   ref_avail,
  output logic [64:0][SAMPLE_BITS-1:0] ref_line,
  output logic [15:0][SAMPLE_BITS-1:0] ref_boundary
);

  localparam int LATENCY = 8;
  localparam int STEPS = 6;
  localparam int LINE_WORDS = 17;

  localparam int BOUNDARY_ADDR = REF_BOUNDARY_BASE / 3;

  // write port
  logic [1:0] fw_bank;
  logic [5:0] fw_addr;
  logic [5:0] wb_offset;
  logic [2:0] wb_ctx;
  logic [1:0] wb_index;
  logic [1:0] wb_preferred;
  logic [1:0] wb_bank;
  logic [5:0] wb_addr;
  logic       wb_go;

  assign fw_bank = 2'(fw_word % 8'd3);
  assign fw_addr = 6'(fw_word / 8'd3);

  assign wb_offset = 6'(wb_word - 8'(REF_BOUNDARY_BASE));
  assign wb_ctx = 3'(wb_offset / 6'(REF_BOUNDARY_WORDS));
  assign wb_index = 2'(wb_offset % 6'(REF_BOUNDARY_WORDS));
  assign wb_preferred = wb_index == 2'd3 ? 2'd0 : wb_index;
  assign wb_addr = 6'(BOUNDARY_ADDR) + {1'b0, wb_ctx, wb_index};

  // A feeder word and a boundary word never wait for each other. The boundary
  // word goes to the first SRAM, from word k mod 3 on, that the feeder word
  // leaves free and that holds fewer than two words of this boundary, so a
  // later fetch reads each SRAM at most twice. Such an SRAM always exists,
  // because at most one SRAM holds two of the first three words.
  logic [2:0] holds_one;
  logic [2:0] holds_two;
  logic [2:0] wb_free;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      wb_free[s] = ~(fw_valid & fw_bank == 2'(s)) & ~holds_two[s];
    end
    wb_bank = wb_preferred;
    for (int n = 2; n >= 0; n--) begin
      if (wb_free[(int'(wb_preferred) + n) % 3]) begin
        wb_bank = 2'((int'(wb_preferred) + n) % 3);
      end
    end
  end

  // During a result stall the loop is frozen, so the write-back waits.
  assign wb_go = wb_valid & ~stall;
  assign wb_ready = wb_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds_one <= '0;
      holds_two <= '0;
    end else if (wb_go) begin
      if (wb_index == 2'd3) begin
        holds_one <= '0;
        holds_two <= '0;
      end else if (holds_one[wb_bank]) begin
        holds_two[wb_bank] <= 1'b1;
      end else begin
        holds_one[wb_bank] <= 1'b1;
      end
    end
  end

  // boundary locations, word k of context c at entry 4c + k
  logic [4*CONTEXTS-1:0][1:0] location;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4 * CONTEXTS; entry++) begin
        location[entry] <= 2'(entry % 4 % 3);
      end
    end else if (wb_go) begin
      location[{wb_ctx, wb_index}] <= wb_bank;
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      ram_wr_en[s] = 1'b0;
      ram_wr_addr[s] = fw_addr;
      ram_wr_data[s] = fw_data;
      if (wb_go && wb_bank == 2'(s)) begin
        ram_wr_en[s] = 1'b1;
        ram_wr_addr[s] = wb_addr;
        ram_wr_data[s] = wb_data;
      end else if (fw_valid && fw_bank == 2'(s)) begin
        ram_wr_en[s] = 1'b1;
      end
    end
  end

  // fetch clock
  logic fetch_clk;

  ispr_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (~stall),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  // fetch state, one step a cycle
  logic       reading;
  logic [2:0] step;
  logic       first_piece;
  logic       vertical;
  logic [5:0] line_addr;
  logic [5:0] boundary_addr;

  // Each SRAM holds up to two words of the boundary, read in two slots,
  // slot n of SRAM s at entry 2s + n.
  logic [2:0]      issue_ctx;
  logic [3:0][1:0] issue_location;
  logic [5:0][1:0] slot_word_next;
  logic [5:0]      slot_valid_next;
  logic [5:0][1:0] slot_word;
  logic [5:0]      slot_valid;

  assign issue_ctx = issue_ctl.ctx;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      issue_location[k] = location[{issue_ctx, 2'(k)}];
    end
    for (int s = 0; s < 3; s++) begin
      slot_word_next[2 * s] = '0;
      slot_word_next[2 * s + 1] = '0;
      slot_valid_next[2 * s] = 1'b0;
      slot_valid_next[2 * s + 1] = 1'b0;
      for (int k = 3; k >= 0; k--) begin
        if (issue_location[k] == 2'(s)) begin
          slot_word_next[2 * s + 1] = slot_word_next[2 * s];
          slot_valid_next[2 * s + 1] = slot_valid_next[2 * s];
          slot_word_next[2 * s] = 2'(k);
          slot_valid_next[2 * s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      step <= '0;
    end else if (issue_valid) begin
      reading <= 1'b1;
      step <= '0;
    end else if (reading) begin
      reading <= step != 3'(STEPS - 1);
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (issue_valid) begin
      first_piece <= issue_ctl.piece == 2'd0;
      vertical <= issue_ctl.split;
      line_addr <= 6'(REF_LINE_WORDS / 3) * {3'd0, issue_ctl.bank, issue_ctl.slot};
      boundary_addr <= 6'(BOUNDARY_ADDR) + {1'b0, issue_ctl.ctx, 2'd0};
      slot_word <= slot_word_next;
      slot_valid <= slot_valid_next;
      ref_ctl <= issue_ctl;
      ref_avail <= issue_avail;
    end
  end

  // read schedule
  // A later piece needs the lower half of the line (words 9 to 16) after a
  // horizontal split and the upper half (0 to 8) after a vertical one. The
  // boundary is read in the steps the line leaves free: 0 and 1 for a
  // horizontal split, 3 and 4 for a vertical split, one slot a step.
  logic [2:0]      boundary_step;
  logic            boundary_second;
  logic [2:0][4:0] line_word;
  logic [2:0][1:0] boundary_word;
  logic [2:0]      line_read;
  logic [2:0]      boundary_read;

  assign boundary_step = vertical ? 3'd3 : 3'd0;
  assign boundary_second = step == boundary_step + 3'd1;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      line_word[s] = 5'(3 * step + 3'(s));
      boundary_word[s] = slot_word[2 * s + int'(boundary_second)];
      line_read[s] = reading & (line_word[s] < 5'(LINE_WORDS))
                   & (first_piece | (vertical ? line_word[s] <= 5'd8 : line_word[s] >= 5'd9));
      boundary_read[s] = reading & ~first_piece
                       & ((step == boundary_step & slot_valid[2 * s]) | (boundary_second & slot_valid[2 * s + 1]));
      ram_rd_en[s] = (line_read[s] | boundary_read[s]) & ~stall;
      ram_rd_addr[s] = boundary_read[s] ? boundary_addr + 6'(boundary_word[s])
                                        : line_addr + 6'(step);
    end
  end

  // capture, one cycle after the read
  logic [2:0]      capture_line;
  logic [2:0]      capture_boundary;
  logic [2:0][4:0] capture_word;
  logic [2:0][1:0] capture_boundary_word;
  logic            capture_last;

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      capture_line <= '0;
      capture_boundary <= '0;
      capture_last <= 1'b0;
      ref_valid <= 1'b0;
    end else begin
      capture_line <= line_read;
      capture_boundary <= boundary_read;
      capture_last <= reading & (step == 3'(STEPS - 1));
      ref_valid <= capture_last;
    end
  end

  always_ff @(posedge fetch_clk) begin
    capture_word <= line_word;
    capture_boundary_word <= boundary_word;
  end

  logic [3:0][SAMPLE_BITS-1:0] read_sample [3];

  for (genvar s = 0; s < 3; s++) begin : g_read
    for (genvar n = 0; n < 4; n++) begin : g_field
      assign read_sample[s][n] = ram_rd_data[s][16 * n +: SAMPLE_BITS];
    end
  end

  // Line word j (j >= 1) carries bundle samples 4j - 3 .. 4j, because the
  // above and left halves follow each other in both the word map and the
  // bundle. Line word j is read at step j / 3 from SRAM j mod 3 whatever the
  // piece.
  always_ff @(posedge fetch_clk) begin
    if (capture_line[0] && capture_word[0] == 5'd0) begin
      ref_line[0] <= read_sample[0][0];
    end
    for (int j = 1; j < LINE_WORDS; j++) begin
      if (capture_line[j % 3] && capture_word[j % 3] == 5'(j)) begin
        for (int n = 0; n < 4; n++) begin
          ref_line[4 * j - 3 + n] <= read_sample[j % 3][n];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 3; s++) begin
        if (capture_boundary[s] && capture_boundary_word[s] == 2'(j)) begin
          for (int n = 0; n < 4; n++) begin
            ref_boundary[4 * j + n] <= read_sample[s][n];
          end
        end
      end
    end
  end

  // checks
  always_ff @(posedge fetch_clk) begin
    if (rst_n && issue_valid) begin
      assert (!reading && capture_line == '0 && capture_boundary == '0)
        else $error("ispr_ref: fetch issued while the previous fetch is running");
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && wb_go) begin
      assert (wb_free[wb_bank])
        else $error("ispr_ref: no free SRAM for boundary word %0d of context %0d", wb_index, wb_ctx);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 3; s++) begin
        assert (!(ram_rd_en[s] && ram_wr_en[s] && ram_rd_addr[s] == ram_wr_addr[s]))
          else $error("ispr_ref: read and write of one word in SRAM %0d", s);
      end
    end
  end

endmodule
