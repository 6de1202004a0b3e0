// Four-state check of ispr from power-up: control outputs never unknown once the resets have acted
`timescale 1ns/1ps
module ispr_xcheck_tb;

  import ispr_pkg::*;

  localparam logic [1:0] INST = 2'd1;
  localparam int CANDIDATES = 8;
  localparam int WATCHDOG_NS = 20000;

  // clocks, aclk rising on every second clk rising edge
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Handshake inputs are known from time zero. Data inputs are unknown
  // whenever their valid is low, so control that reads unqualified data shows up.
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;
  logic         fin_valid = 1'b0;
  logic [95:0]  fin_data = 'x;
  logic         fout_ready = 1'b1;
  logic         res_ready = 1'b1;
  logic [11:0]  awaddr = 'x;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata = 'x;
  logic [3:0]   wstrb = 'x;
  logic         wvalid = 1'b0;
  logic         bready = 1'b1;
  logic [11:0]  araddr = 'x;
  logic         arvalid = 1'b0;
  logic         rready = 1'b1;

  // outputs
  logic         fin_ready;
  logic         fout_valid;
  logic [95:0]  fout_data;
  logic         res_valid;
  logic [159:0] res_data;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic [7:0]   scan_out;

  ispr dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .inst_id      (INST),
    .fin_valid    (fin_valid),
    .fin_ready    (fin_ready),
    .fin_data     (fin_data),
    .fout_valid   (fout_valid),
    .fout_ready   (fout_ready),
    .fout_data    (fout_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .s_axi_awaddr (awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_araddr (araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // error count and report
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("XCHECK ERROR at %0.2f ns: %s", $realtime, message);
    if (errors == 20) begin
      $display("XCHECK FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Icarus gets $isunknown of a concatenation wrong, so every test for an
  // unknown bit goes through a reduction XOR compared with === 1'bx.
  function automatic bit has_unknown(input logic [159:0] value);
    return (^value) === 1'bx;
  endfunction

  // checker state
  logic checking = 1'b0;
  int   samples = 0;
  int   reset_samples = 0;

  logic [95:0] through_expected [$];
  int          through_seen = 0;
  int          beats_seen = 0;
  int          candidates_done = 0;
  int          beats_of_tag [256];

  initial begin
    for (int t = 0; t < 256; t++) begin
      beats_of_tag[t] = 0;
    end
  end

  logic [159:0] control;
  logic [7:0]   tag;

  // Rising clk edges are at k + 0.5 ns. Inputs change a quarter period after
  // an edge and outputs are sampled a quarter period before one. The reset pins
  // fall at 0.1 ns, so the first sample (0.25 ns) is in the first reset cycle.
  initial begin
    #0.25;
    forever begin
      if (checking) begin
        samples = samples + 1;

        // every control output known
        control = {fin_ready, fout_valid, res_valid, awready, wready, bvalid, arready, rvalid, scan_out};
        if (has_unknown(control)) begin
          fail($sformatf("unknown control output: fin_ready %b fout_valid %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
                         fin_ready, fout_valid, res_valid, awready, wready, bvalid, arready, rvalid, scan_out));
        end

        // handshakes held low while their reset pin is low
        if (!rst_n || !aresetn) begin
          reset_samples = reset_samples + 1;
        end
        if (!rst_n && (fin_ready !== 1'b0 || fout_valid !== 1'b0 || res_valid !== 1'b0)) begin
          fail($sformatf("clk handshake not low during rst_n: fin_ready %b fout_valid %b res_valid %b", fin_ready, fout_valid, res_valid));
        end
        if (!aresetn && {awready, wready, bvalid, arready, rvalid} !== 5'b00000) begin
          fail($sformatf("AXI handshake not low during aresetn: %b", {awready, wready, bvalid, arready, rvalid}));
        end

        // qualified data known
        if (fout_valid === 1'b1) begin
          if (has_unknown({64'd0, fout_data})) begin
            fail($sformatf("unknown fout_data %h", fout_data));
          end else if (through_expected.size() == 0) begin
            fail($sformatf("unexpected through word %h", fout_data));
          end else begin
            if (fout_data !== through_expected[0]) begin
              fail($sformatf("through word %h, expected %h", fout_data, through_expected[0]));
            end
            void'(through_expected.pop_front());
            through_seen = through_seen + 1;
          end
        end
        if (bvalid === 1'b1 && has_unknown({158'd0, bresp})) begin
          fail("unknown bresp");
        end
        if (rvalid === 1'b1 && has_unknown({126'd0, rresp, rdata})) begin
          fail($sformatf("unknown read data %h resp %b", rdata, rresp));
        end
        if (res_valid === 1'b1) begin
          beats_seen = beats_seen + 1;
          tag = res_data[R_TAG_LO +: 8];
          if (has_unknown(res_data)) begin
            fail($sformatf("unknown res_data %h", res_data));
          end else begin
            beats_of_tag[tag] = beats_of_tag[tag] + 1;
            if (res_data[R_LAST_CAND] && beats_of_tag[tag] != 64) begin
              fail($sformatf("candidate %h ended after %0d beats", tag, beats_of_tag[tag]));
            end
          end
          if (res_data[R_LAST_CAND] === 1'b1) begin
            candidates_done = candidates_done + 1;
          end
        end
      end
      #1.0;
    end
  end

  // Data outputs without a valid may be unknown, because their registers have
  // no reset and the bench drives unknown data inputs, so they are only reported.
  function automatic string state(input bit unknown);
    return unknown ? "unknown" : "known";
  endfunction

  task automatic note_idle_data(input string when);
    $display("XCHECK NOTE %s: fout_data %s, res_data %s, bresp %s, rdata %s, rresp %s", when,
             state(has_unknown({64'd0, fout_data})), state(has_unknown(res_data)), state(has_unknown({158'd0, bresp})),
             state(has_unknown({128'd0, rdata})), state(has_unknown({158'd0, rresp})));
  endtask

  // timing tasks
  task automatic clk_drive_point();
    @(posedge clk);
    #0.25;
  endtask

  task automatic aclk_drive_point();
    @(posedge aclk);
    #0.25;
  endtask

  // feeder source, called at a clk drive point and returning at one
  task automatic feed(input logic [95:0] word);
    bit taken;
    fin_valid = 1'b1;
    fin_data = word;
    taken = 1'b0;
    while (!taken) begin
      #0.5;
      taken = (fin_ready === 1'b1);
      #0.5;
    end
    fin_valid = 1'b0;
    fin_data = 'x;
  endtask

  function automatic logic [95:0] feeder_word(input logic [1:0] dest, input logic [1:0] kind, input logic bank,
                                              input logic slot, input logic [25:0] header, input logic [63:0] payload);
    return {dest, kind, bank, slot, header, payload};
  endfunction

  // AXI master, one transfer at a time
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit done;
    aclk_drive_point();
    araddr = address;
    arvalid = 1'b1;
    done = 1'b0;
    while (!done) begin
      #1.5;
      done = (arready === 1'b1);
      #0.5;
    end
    arvalid = 1'b0;
    araddr = 'x;
    done = 1'b0;
    while (!done) begin
      #1.5;
      if (rvalid === 1'b1) begin
        done = 1'b1;
        data = rdata;
        resp = rresp;
      end
      #0.5;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit done;
    aclk_drive_point();
    awaddr = address;
    wdata = data;
    wstrb = 4'hf;
    awvalid = 1'b1;
    wvalid = 1'b1;
    done = 1'b0;
    while (!done) begin
      #1.5;
      done = (awready === 1'b1 && wready === 1'b1);
      #0.5;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 'x;
    wdata = 'x;
    wstrb = 'x;
    done = 1'b0;
    while (!done) begin
      #1.5;
      if (bvalid === 1'b1) begin
        done = 1'b1;
        resp = bresp;
      end
      #0.5;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    if (has_unknown({126'd0, resp, data})) begin
      fail($sformatf("read of %h returned unknown data %h resp %b", address, data, resp));
    end else if (data !== expected || resp !== 2'b00) begin
      fail($sformatf("read of %h returned %h resp %b, expected %h OKAY", address, data, resp, expected));
    end
  endtask

  // candidate set on bank 0: slot 0 sees every segment, slot 1 only the above row
  localparam logic [4:0] AVAIL_SLOT0 = 5'b11111;
  localparam logic [4:0] AVAIL_SLOT1 = 5'b00010;

  int          modes [CANDIDATES] = '{0, 1, 2, 18, 34, 50, 66, 27};
  int          qps [CANDIDATES] = '{-12, 0, 22, 37, 51, 63, 10, 30};
  logic [31:0] id_expected;
  logic [1:0]  resp;

  task automatic load_slot(input logic slot);
    for (int i = 0; i < 64; i++) begin
      feed(feeder_word(INST, KIND_SOURCE, 1'b0, slot, {$urandom} & 26'h3ffffc0 | 26'(i), {$urandom, $urandom}));
    end
    for (int j = 0; j < 17; j++) begin
      feed(feeder_word(INST, KIND_REFERENCE, 1'b0, slot, {$urandom} & 26'h3ffffe0 | 26'(j), {$urandom, $urandom}));
    end
  endtask

  task automatic pass_through(input int count);
    logic [95:0] word;
    for (int n = 0; n < count; n++) begin
      word = {$urandom, $urandom, $urandom};
      word[F_DEST_HI:F_DEST_LO] = (n % 2 == 0) ? 2'd0 : 2'd3;
      through_expected.push_back(word);
      feed(word);
    end
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL: watchdog at %0d ns, %0d candidates of %0d done", WATCHDOG_NS, candidates_done, CANDIDATES);
    $finish;
  end

  // both resets at their minimum length, 4 ns and 8 ns
  initial begin
    #0.1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    checking = 1'b1;
    #4.0;
    rst_n = 1'b1;
    #4.0;
    aresetn = 1'b1;

    // idle
    repeat (200) @(posedge clk);
    note_idle_data("after 200 idle cycles");

    // registers after reset
    id_expected = {24'd0, 4'(LANES), 2'd0, INST};
    expect_read(12'h048, id_expected);
    expect_read(12'h040, 32'd0);
    expect_read(12'h044, 32'd0);
    for (int c = 0; c < CONTEXTS; c++) begin
      expect_read(12'(4 * c), 32'd0);
    end

    // QP of each context
    for (int c = 0; c < CANDIDATES; c++) begin
      axi_write(12'(4 * c), 32'(qps[c]), resp);
      if (resp !== 2'b00) begin
        fail($sformatf("QP[%0d] write answered %b", c, resp));
      end
      expect_read(12'(4 * c), 32'(qps[c]));
    end

    // through words, then two CUs on bank 0, the seal and one command per context
    clk_drive_point();
    pass_through(6);
    load_slot(1'b0);
    pass_through(2);
    load_slot(1'b1);
    feed(feeder_word(INST, KIND_SEAL, 1'b0, 1'b0, 26'd0,
                     {46'd0, AVAIL_SLOT1, AVAIL_SLOT0, 4'd4, 4'd4}));
    for (int c = 0; c < CANDIDATES; c++) begin
      feed(feeder_word(INST, KIND_COMMAND, 1'b0, c / 4, {7'd0, 8'(8'h40 + c), 1'(c % 2), 7'(modes[c]), 3'(c)}, {$urandom, $urandom}));
    end
    pass_through(4);

    // results
    while (candidates_done < CANDIDATES) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    note_idle_data("after the candidates");

    // registers at the end
    expect_read(12'h040, 32'd0);
    expect_read(12'h044, 32'd0);
    expect_read(12'h048, id_expected);
    repeat (10) @(posedge clk);

    if (through_expected.size() != 0 || through_seen != 12) begin
      fail($sformatf("%0d through words seen, %0d missing", through_seen, through_expected.size()));
    end
    if (beats_seen != 64 * CANDIDATES) begin
      fail($sformatf("%0d result beats, expected %0d", beats_seen, 64 * CANDIDATES));
    end
    if (reset_samples < 8) begin
      fail($sformatf("only %0d samples inside reset", reset_samples));
    end
    if (errors == 0) begin
      $display("XCHECK PASS: %0d clk samples (%0d in reset), %0d result beats, %0d through words, LANES %0d",
               samples, reset_samples, beats_seen, through_seen, LANES);
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
