// Unit testbench of ispr_axi: random AXI traffic, resets and error events against a register model
`timescale 1ns/1ps

module tb_ispr_axi;
  import ispr_pkg::*;

  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_ERROR = 12'h044;
  localparam logic [11:0] ADDR_ID = 12'h048;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // run settings
  int unsigned seed = 1;
  int random_cycles = 200000;
  logic [1:0] strap = 2'd2;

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

  // clocks
  // clk and aclk rise in the same time step, as the chip divider gives them.
  logic clk;
  logic aclk;
  int clk_count;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    clk_count = 0;
    forever begin
      #0.5;
      clk_count++;
      clk = 1'b1;
      aclk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      clk_count++;
      clk = 1'b1;
      aclk = 1'b0;
      #0.5;
      clk = 1'b0;
    end
  end

  // resets through the project synchronizers
  logic rst_pin_n;
  logic aresetn_pin;
  logic rst_n;
  logic aresetn;

  ispr_reset_sync u_clk_sync (
    .clk      (clk),
    .rst_n_in (rst_pin_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  ispr_reset_sync u_aclk_sync (
    .clk      (aclk),
    .rst_n_in (aresetn_pin),
    .test_mode(1'b0),
    .rst_n_out(aresetn)
  );

  // device under test
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [ERRORS-1:0] err_event;
  logic [CONTEXTS-1:0] pending;
  logic [CONTEXTS-1:0] running;
  logic [1:0] bank_engine;
  logic stalled;
  logic [CONTEXTS-1:0][6:0] qp;

  ispr_axi dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .inst_id      (strap),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .err_event    (err_event),
    .pending      (pending),
    .running      (running),
    .bank_engine  (bank_engine),
    .stalled      (stalled),
    .qp           (qp)
  );

  // failure count
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at clk %0d: %s", clk_count, what);
    end
  endtask

  // register model
  logic [CONTEXTS-1:0][6:0] model_qp;
  logic [ERRORS-1:0] model_err;
  logic [2 * CONTEXTS + 2:0] model_status;
  logic [ERRORS-1:0] clear_due;

  function automatic logic in_range(input logic [31:0] value);
    return ($signed(value) >= -12) && ($signed(value) <= 63);
  endfunction

  function automatic logic [33:0] model_read(input logic [11:0] addr);
    logic [9:0] word;
    logic [31:0] data;
    logic [1:0] resp;
    logic [6:0] value;
    word = addr[11:2];
    data = '0;
    resp = OKAY;
    value = model_qp[word[2:0]];
    if (word < 10'd8) begin
      data = {{25{value[6]}}, value};
    end else if (word == ADDR_STATUS[11:2]) begin
      data[2 * CONTEXTS + 2:0] = rst_n ? model_status : '0;
    end else if (word == ADDR_ERROR[11:2]) begin
      data[ERRORS-1:0] = rst_n ? model_err : '0;
    end else if (word == ADDR_ID[11:2]) begin
      data[7:4] = 4'(LANES);
      data[1:0] = strap;
    end else begin
      resp = SLVERR;
    end
    return {resp, data};
  endfunction

  // coverage counters
  int writes_okay = 0;
  int writes_qp = 0;
  int writes_range = 0;
  int writes_no_strobe = 0;
  int writes_unmapped = 0;
  int reads_done = 0;
  int reads_unmapped = 0;
  int same_register_edges = 0;
  int same_register_qp_changed = 0;
  int events_phase[2] = '{0, 0};
  int clears_with_event = 0;
  int clear_edge = 0;
  int aresetn_count = 0;
  int rst_n_count = 0;
  int read_after_rst = 0;
  int write_after_areset = 0;
  int read_after_areset = 0;
  int rst_n_release = 0;
  int status_reads_in_rst = 0;

  // monitor state
  logic started = 1'b0;
  logic aw_seen_ready;
  logic b_due;
  logic b_pending;
  logic [1:0] b_expect;
  logic b_waiting;
  logic r_due;
  logic r_pending;
  logic [33:0] r_expect;
  logic r_waiting;
  logic aresetn_before;
  logic rst_n_before;
  logic [11:0] last_read_addr;
  int reads_returned = 0;

  initial begin
    model_qp = '0;
    model_err = '0;
    model_status = '0;
    clear_due = '0;
    aw_seen_ready = 1'b0;
    b_due = 1'b0;
    b_pending = 1'b0;
    b_expect = OKAY;
    b_waiting = 1'b0;
    r_due = 1'b0;
    r_pending = 1'b0;
    r_expect = '0;
    r_waiting = 1'b0;
    aresetn_before = 1'b0;
    rst_n_before = 1'b0;
  end

  // handshake outputs during reset
  function automatic logic any_handshake();
    return s_axi_awready | s_axi_wready | s_axi_bvalid | s_axi_arready | s_axi_rvalid;
  endfunction

  always @(negedge aresetn) begin
    #0.001;
    if (any_handshake()) begin
      fail("AXI handshake output high after aresetn asserted");
    end
  end

  // checker, one pass per clk edge
  always @(posedge clk) begin : monitor
    logic phase0;
    logic write_fire;
    logic read_fire;
    logic [31:0] data;
    logic [9:0] word;
    logic [1:0] resp;

    phase0 = aclk;
    write_fire = 1'b0;
    read_fire = 1'b0;

    // clk-domain state
    if (started && qp !== model_qp) begin
      fail($sformatf("qp levels %h, model %h", qp, model_qp));
    end
    if (started && dut.error_bits !== model_err) begin
      fail($sformatf("error bits %b, model %b", dut.error_bits, model_err));
    end
    if (started && (rst_n === 1'bx || aresetn === 1'bx)) begin
      fail("reset unknown");
    end

    if (phase0) begin
      if (started && s_axi_awready !== s_axi_wready) begin
        fail("AWREADY and WREADY differ");
      end
      if (started && aresetn && ((^{s_axi_awready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}) === 1'bx)) begin
        fail($sformatf("AXI handshake output unknown %b%b%b%b", s_axi_awready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end

      if (!aresetn) begin
        if (any_handshake()) begin
          fail("AXI handshake output high during aresetn");
        end
        b_due = 1'b0;
        b_pending = 1'b0;
        b_waiting = 1'b0;
        r_due = 1'b0;
        r_pending = 1'b0;
        r_waiting = 1'b0;
        aw_seen_ready = 1'b0;
      end else begin
        // write response
        if (b_due && !s_axi_bvalid) begin
          fail("BVALID did not follow the write");
        end
        if (b_waiting && !s_axi_bvalid) begin
          fail("BVALID fell without BREADY");
        end
        if (s_axi_bvalid && !b_pending) begin
          fail("BVALID without a write");
        end
        if (s_axi_bvalid && s_axi_bready && b_pending) begin
          if (s_axi_bresp !== b_expect) begin
            fail($sformatf("BRESP %b, expected %b", s_axi_bresp, b_expect));
          end
          b_pending = 1'b0;
        end
        b_due = 1'b0;
        b_waiting = s_axi_bvalid && !s_axi_bready;

        // read response
        if (r_due && !s_axi_rvalid) begin
          fail("RVALID did not follow the read");
        end
        if (r_waiting && !s_axi_rvalid) begin
          fail("RVALID fell without RREADY");
        end
        if (s_axi_rvalid && !r_pending) begin
          fail("RVALID without a read");
        end
        if (s_axi_rvalid && s_axi_rready && r_pending) begin
          if ({s_axi_rresp, s_axi_rdata} !== r_expect) begin
            fail($sformatf("read of %h returned %b %h, expected %b %h", last_read_addr,
                           s_axi_rresp, s_axi_rdata, r_expect[33:32], r_expect[31:0]));
          end
          reads_returned++;
          r_pending = 1'b0;
        end
        r_due = 1'b0;
        r_waiting = s_axi_rvalid && !s_axi_rready;

        // address channels
        if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
          fail("AWREADY without AWVALID and WVALID");
        end
        if (s_axi_awready && aw_seen_ready) begin
          fail("AWREADY high for two cycles");
        end
        aw_seen_ready = s_axi_awready;
        write_fire = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
        read_fire = s_axi_arvalid && s_axi_arready;

        if (read_fire) begin
          if (r_pending) begin
            fail("read accepted with a read outstanding");
          end
          r_expect = model_read(s_axi_araddr);
          last_read_addr = s_axi_araddr;
          r_pending = 1'b1;
          r_due = 1'b1;
          reads_done++;
          if (r_expect[33:32] == SLVERR) begin
            reads_unmapped++;
          end
          if (!rst_n && (s_axi_araddr[11:2] == ADDR_STATUS[11:2] || s_axi_araddr[11:2] == ADDR_ERROR[11:2])) begin
            status_reads_in_rst++;
          end
          if (rst_n && clk_count - rst_n_release <= 4
              && (s_axi_araddr[11:2] == ADDR_STATUS[11:2] || s_axi_araddr[11:2] == ADDR_ERROR[11:2])) begin
            read_after_rst++;
          end
        end
      end
    end

    // clk-domain model, after the reads that saw the old values
    if (err_event != '0) begin
      events_phase[phase0 ? 0 : 1]++;
    end
    if ((clear_due & err_event) != '0) begin
      clears_with_event++;
    end
    if (!rst_n) begin
      model_err = '0;
      model_status = '0;
    end else begin
      model_err = (model_err & ~clear_due) | err_event;
      model_status = {stalled, bank_engine, running, pending};
    end
    clear_due = '0;

    // writes, after the read of the same edge
    if (write_fire) begin
      if (b_pending) begin
        fail("write accepted with a response outstanding");
      end
      word = s_axi_awaddr[11:2];
      data = s_axi_wdata;
      resp = OKAY;
      if (word < 10'd8) begin
        writes_qp++;
        if (!in_range(data)) begin
          resp = SLVERR;
          writes_range++;
        end else if (!s_axi_wstrb[0]) begin
          writes_no_strobe++;
        end else begin
          model_qp[word[2:0]] = data[6:0];
        end
      end else if (word == ADDR_ERROR[11:2]) begin
        if (s_axi_wstrb[0]) begin
          clear_due = data[ERRORS-1:0];
        end
        clear_edge = clk_count + 1;
      end else begin
        resp = SLVERR;
        writes_unmapped++;
      end
      if (resp == OKAY) begin
        writes_okay++;
      end
      if (read_fire && s_axi_araddr[11:2] == word) begin
        same_register_edges++;
        if (word < 10'd8 && resp == OKAY && s_axi_wstrb[0] && r_expect[6:0] != data[6:0]) begin
          same_register_qp_changed++;
        end
      end
      b_expect = resp;
      b_pending = 1'b1;
      b_due = 1'b1;
    end

    // model QP reset follows the aclk flops
    if (phase0 && !aresetn) begin
      model_qp = '0;
    end

    // reset edges seen by the model
    if (phase0) begin
      if (aresetn && !aresetn_before) begin
        aresetn_count++;
        if (s_axi_awvalid && s_axi_wvalid) begin
          write_after_areset++;
        end
        if (s_axi_arvalid) begin
          read_after_areset++;
        end
      end
      aresetn_before = aresetn;
    end
    if (rst_n && !rst_n_before) begin
      rst_n_count++;
      rst_n_release = clk_count;
    end
    rst_n_before = rst_n;
  end

  // stimulus
  logic traffic_on;
  int ready_mode;
  logic [ERRORS-1:0] event_request;
  int event_rate;

  // status levels and error events on clk
  always @(posedge clk) begin : clk_driver
    logic [ERRORS-1:0] pulse;
    pulse = event_request;
    event_request = '0;
    if (traffic_on) begin
      for (int b = 0; b < ERRORS; b++) begin
        if (below(1000) < event_rate) begin
          pulse[b] = 1'b1;
        end
      end
      if (below(8) == 0) begin
        pending <= rand32();
        running <= rand32();
        bank_engine <= rand32();
        stalled <= rand32();
      end
    end
    err_event <= pulse;
  end

  // AXI value and address choices
  function automatic logic [11:0] pick_address();
    int unsigned kind;
    kind = below(100);
    if (kind < 55) begin
      return {7'd0, 3'(below(8)), 2'(below(4))};
    end else if (kind < 65) begin
      return ADDR_STATUS | 12'(below(4));
    end else if (kind < 80) begin
      return ADDR_ERROR | 12'(below(4));
    end else if (kind < 88) begin
      return ADDR_ID;
    end else begin
      case (below(6))
        0: return 12'h04C;
        1: return 12'h050;
        2: return 12'h07C;
        3: return 12'h100;
        4: return 12'hFFC;
        default: return 12'(rand32()) | 12'h080;
      endcase
    end
  endfunction

  function automatic logic [31:0] pick_data();
    case (below(10))
      0: return 32'hFFFF_FFF4;
      1: return 32'hFFFF_FFF3;
      2: return 32'd63;
      3: return 32'd64;
      4: return rand32();
      5: return 32'h0000_0100 | 32'(below(64));
      6: return 32'h0000_00F4;
      7: return 32'h0000_001F & rand32();
      default: return 32'(int'(below(76)) - 12);
    endcase
  endfunction

  function automatic logic [3:0] pick_strobe();
    return (below(2) == 0) ? 4'hF : 4'(below(16));
  endfunction

  // random AXI master, one step per aclk edge
  int write_gap;
  int aw_delay;
  int w_delay;
  logic write_active;
  int read_gap;
  int ar_delay;
  logic read_active;
  logic master_rst_n_before;
  logic starting_on;

  task automatic start_write(input logic [11:0] addr, input int stagger);
    s_axi_awaddr <= addr;
    s_axi_wdata <= pick_data();
    s_axi_wstrb <= pick_strobe();
    aw_delay = 0;
    w_delay = 0;
    if (stagger > 0) begin
      if (below(2) == 0) begin
        aw_delay = stagger;
      end else begin
        w_delay = stagger;
      end
    end
    s_axi_awvalid <= (aw_delay == 0);
    s_axi_wvalid <= (w_delay == 0);
    write_active = 1'b1;
  endtask

  task automatic start_read(input logic [11:0] addr, input int delay);
    s_axi_araddr <= addr;
    ar_delay = delay;
    s_axi_arvalid <= (delay == 0);
    read_active = 1'b1;
  endtask

  always @(posedge aclk) begin : axi_master
    logic releasing;
    logic clk_released;
    logic [11:0] addr;
    if (traffic_on) begin
      // aresetn lifts at this edge when the synchronizer's first stage is set
      releasing = !aresetn && u_aclk_sync.stage[0];
      clk_released = rst_n && !master_rst_n_before;

      // handshakes seen at this edge
      if (write_active && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        write_active = 1'b0;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        write_gap = (below(3) == 0) ? 0 : below(6);
      end else if (write_active) begin
        if (aw_delay > 0) begin
          aw_delay--;
          if (aw_delay == 0) begin
            s_axi_awvalid <= 1'b1;
          end
        end
        if (w_delay > 0) begin
          w_delay--;
          if (w_delay == 0) begin
            s_axi_wvalid <= 1'b1;
          end
        end
      end
      if (read_active && s_axi_arvalid && s_axi_arready) begin
        read_active = 1'b0;
        s_axi_arvalid <= 1'b0;
        read_gap = (below(3) == 0) ? 0 : below(6);
      end else if (read_active && ar_delay > 0) begin
        ar_delay--;
        if (ar_delay == 0) begin
          s_axi_arvalid <= 1'b1;
        end
      end

      // new requests, with an access in the first cycle after each reset
      if (!starting_on) begin
        write_gap = 1;
        read_gap = 1;
      end else if (releasing) begin
        if (!write_active) begin
          start_write(pick_address(), 0);
        end
        if (!read_active) begin
          start_read(pick_address(), 0);
        end
      end else if (clk_released && aresetn && !read_active) begin
        start_read(below(2) ? ADDR_STATUS : ADDR_ERROR, 0);
      end else if (!write_active && !read_active && write_gap == 0 && read_gap == 0 && below(4) == 0) begin
        addr = pick_address();
        start_write(addr, 0);
        start_read(addr, 0);
      end else begin
        if (!write_active) begin
          if (write_gap == 0) begin
            start_write(pick_address(), (below(3) == 0) ? 1 + below(3) : 0);
          end else begin
            write_gap--;
          end
        end
        if (!read_active) begin
          if (read_gap == 0) begin
            start_read(pick_address(), below(2));
          end else begin
            read_gap--;
          end
        end
      end

      // response readiness
      case (ready_mode)
        0: begin
          s_axi_bready <= 1'b1;
          s_axi_rready <= 1'b1;
        end
        1: begin
          s_axi_bready <= (below(2) == 0);
          s_axi_rready <= (below(2) == 0);
        end
        default: begin
          s_axi_bready <= (below(6) == 0);
          s_axi_rready <= (below(6) == 0);
        end
      endcase
    end
    master_rst_n_before = rst_n;
  end

  // random resets, alone and together
  logic reset_on;

  initial begin : reset_driver
    int kind;
    real offset;
    int length;
    forever begin
      wait (reset_on);
      repeat (200 + below(600)) @(posedge clk);
      if (!reset_on) begin
        continue;
      end
      kind = below(3);
      offset = 0.05 + 0.001 * below(900);
      #(offset);
      if (kind != 1) begin
        rst_pin_n = 1'b0;
      end
      if (kind != 0) begin
        if (kind == 2 && below(2) == 0) begin
          #(0.001 * below(3000));
        end
        aresetn_pin = 1'b0;
      end
      length = (kind == 0) ? 4 + below(12) : 8 + below(24);
      #(length);
      if (below(2) == 0) begin
        #(0.001 * below(2000));
      end
      rst_pin_n = 1'b1;
      if (kind == 2 && below(2) == 0) begin
        #(0.001 * below(3000));
      end
      aresetn_pin = 1'b1;
    end
  end

  // directed tasks
  task automatic aclk_edges(input int n);
    repeat (n) @(posedge aclk);
  endtask

  // Directed requests change 100 ps after an edge, because Verilator runs a
  // non-blocking assignment in an initial block as a blocking one.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    #0.1;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge aclk);
    end while (!(s_axi_awready && s_axi_wready));
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      @(posedge aclk);
    end while (!(s_axi_bvalid && s_axi_bready));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    #0.1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge aclk);
    end while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge aclk);
    end while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
  endtask

  // Requests are made at a falling clk edge, so the driver takes them at the
  // next rising edge without a race. aclk is low at a falling edge exactly
  // when the next rising edge is also an aclk edge.
  task automatic request_event(input logic [ERRORS-1:0] bits, input logic phase0);
    do begin
      @(negedge clk);
    end while (aclk == phase0);
    event_request = bits;
  endtask

  task automatic pin_reset(input logic clk_domain, input logic aclk_domain, input real length);
    #(0.05 + 0.001 * below(900));
    if (clk_domain) begin
      rst_pin_n = 1'b0;
    end
    if (aclk_domain) begin
      aresetn_pin = 1'b0;
    end
    #(length);
    rst_pin_n = 1'b1;
    aresetn_pin = 1'b1;
  endtask

  // an event in either clk phase of an aclk period is kept
  int phase_checks = 0;

  task automatic check_event_phases();
    logic [31:0] value;
    for (int b = 0; b < ERRORS; b++) begin
      for (int p = 0; p < 2; p++) begin
        @(posedge aclk);
        axi_write(ADDR_ERROR, 32'h1F, 4'h1);
        aclk_edges(2);
        request_event(ERRORS'(1) << b, p == 0);
        aclk_edges(2);
        axi_read(ADDR_ERROR, value);
        phase_checks++;
        if (value !== (32'd1 << b)) begin
          fail($sformatf("event on bit %0d in clk phase %0d read back as %h", b, p, value));
        end
      end
    end
  endtask

  // an event in each clk cycle around a clear, the model decides the outcome
  int sweep_checks = 0;
  logic sweep_offset_seen[-16:16];

  task automatic check_clear_sweep();
    logic [31:0] value;
    int event_edge;
    int offset;
    for (int d = 0; d < 16; d++) begin
      for (int b = 0; b < ERRORS; b++) begin
        @(posedge aclk);
        axi_write(ADDR_ERROR, 32'h1F, 4'hF);
        aclk_edges(2);
        fork
          begin
            aclk_edges(2);
            axi_write(ADDR_ERROR, 32'd1 << b, 4'h1);
          end
          begin
            repeat (d) @(posedge clk);
            @(negedge clk);
            event_request = ERRORS'(1) << b;
            @(posedge clk);
            event_edge = clk_count + 1;
          end
        join
        aclk_edges(2);
        axi_read(ADDR_ERROR, value);
        offset = event_edge - clear_edge;
        sweep_offset_seen[offset] = 1;
        sweep_checks++;
        if (value[b] !== (offset >= 0)) begin
          fail($sformatf("bit %0d with event %0d clk cycles from the clear read as %b", b, offset, value[b]));
        end
      end
    end
  endtask

  // resets alone and together, with every register read after each
  task automatic check_resets();
    logic [31:0] value;
    for (int round = 0; round < 12; round++) begin
      @(posedge aclk);
      for (int c = 0; c < CONTEXTS; c++) begin
        axi_write(12'(4 * c), 32'(c + 7 * round % 50 + 1), 4'hF);
      end
      event_request = 5'h15;
      aclk_edges(2);
      case (round % 3)
        0: pin_reset(1'b0, 1'b1, 8.0);
        1: pin_reset(1'b1, 1'b0, 4.0);
        default: pin_reset(1'b1, 1'b1, 8.0);
      endcase

      // first access right after the synchronizer lets go
      if (round % 3 == 1) begin
        wait (rst_n);
        @(posedge aclk);
        axi_read(ADDR_ERROR, value);
      end else begin
        wait (aresetn);
        axi_read(12'h000, value);
      end
      axi_read(ADDR_STATUS, value);
      axi_read(ADDR_ERROR, value);
      axi_read(ADDR_ID, value);
      for (int c = 0; c < CONTEXTS; c++) begin
        axi_read(12'(4 * c), value);
        if (round % 3 != 1 && value !== 32'd0) begin
          fail($sformatf("QP[%0d] reads %h after aresetn", c, value));
        end
      end
    end
  endtask

  // rst_n falling at 250 ps steps before a STATUS or ERROR read is taken,
  // down to the last clk cycle, where the flops have not yet cleared
  task automatic check_status_in_reset();
    logic [31:0] value;
    logic [11:0] addr;
    for (int step = 0; step < 32; step++) begin
      @(posedge aclk);
      event_request = 5'h1F;
      pending = 8'hA5;
      running = 8'h3C;
      bank_engine = 2'b11;
      stalled = 1'b1;
      aclk_edges(3);
      addr = (step % 2) ? ADDR_STATUS : ADDR_ERROR;
      fork
        axi_read(addr, value);
        begin
          #(0.2 + 0.25 * (step / 2));
          rst_pin_n = 1'b0;
        end
      join
      if (value !== 32'd0) begin
        fail($sformatf("register %h reads %h during rst_n", addr, value));
      end
      aclk_edges(2);
      rst_pin_n = 1'b1;
      wait (rst_n);
    end
  endtask

  // aresetn falling in each clk phase of each cycle of a write and a read
  task automatic check_reset_in_transfer();
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < 4; p++) begin
        @(posedge aclk);
        #0.1;
        s_axi_awaddr = 12'(4 * (k % CONTEXTS));
        s_axi_wdata = 32'(k + 20);
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_araddr = 12'(4 * (k % CONTEXTS));
        s_axi_arvalid = 1'b1;
        #(2.0 * k + 0.5 * p + 0.1);
        aresetn_pin = 1'b0;
        #(8.0);
        aresetn_pin = 1'b1;

        // the master is not reset and keeps its requests up
        fork
          begin
            do begin
              @(posedge aclk);
            end while (!(s_axi_awready && s_axi_awvalid));
            #0.1;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
          end
          begin
            do begin
              @(posedge aclk);
            end while (!(s_axi_arready && s_axi_arvalid));
            #0.1;
            s_axi_arvalid = 1'b0;
          end
        join
        aclk_edges(4);
        axi_read(12'(4 * (k % CONTEXTS)), value);
        if (value !== 32'(k + 20)) begin
          fail($sformatf("write held through aresetn left QP %h", value));
        end
      end
    end
  endtask

  // main sequence
  initial begin : main
    logic [31:0] value;
    int cycles_end;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    rng_state = seed * 32'h9E37_79B9 + 1;
    strap = 2'(seed);

    traffic_on = 1'b0;
    reset_on = 1'b0;
    ready_mode = 0;
    event_rate = 20;
    event_request = '0;
    err_event = '0;
    pending = '0;
    running = '0;
    bank_engine = '0;
    stalled = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    write_active = 1'b0;
    read_active = 1'b0;
    write_gap = 0;
    read_gap = 0;
    master_rst_n_before = 1'b0;
    starting_on = 1'b0;
    rst_pin_n = 1'b0;
    aresetn_pin = 1'b0;

    // power-up reset, then registers as the interface gives them
    #20.3;
    rst_pin_n = 1'b1;
    aresetn_pin = 1'b1;
    wait (aresetn && rst_n);
    @(posedge aclk);
    started = 1'b1;
    axi_read(ADDR_ID, value);
    if (value !== {24'd0, 4'(LANES), 2'd0, strap}) begin
      fail($sformatf("ID reads %h", value));
    end

    check_event_phases();
    check_clear_sweep();
    check_resets();
    check_status_in_reset();
    check_reset_in_transfer();

    // random traffic in three ready modes
    for (int mode = 0; mode < 3; mode++) begin
      @(posedge aclk);
      ready_mode = mode;
      event_rate = (mode == 2) ? 200 : 20;
      traffic_on = 1'b1;
      starting_on = 1'b1;
      reset_on = 1'b1;
      cycles_end = clk_count + random_cycles / 3;
      wait (clk_count >= cycles_end);

      // let open requests finish before the master stops
      reset_on = 1'b0;
      starting_on = 1'b0;
      wait (rst_pin_n && aresetn_pin);
      wait (rst_n && aresetn && !write_active && !read_active);
      @(posedge aclk);
      traffic_on = 1'b0;
      #0.1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      aclk_edges(8);
    end

    $display("seed %0d, LANES %0d, %0d clk cycles", seed, LANES, clk_count);
    $display("writes: %0d accepted OKAY, %0d to QP, %0d QP out of range, %0d QP without strobe 0, %0d unmapped or read-only",
             writes_okay, writes_qp, writes_range, writes_no_strobe, writes_unmapped);
    $display("reads: %0d accepted, %0d returned, %0d unmapped, %0d STATUS or ERROR during rst_n, %0d STATUS or ERROR right after rst_n",
             reads_done, reads_returned, reads_unmapped, status_reads_in_rst, read_after_rst);
    $display("read and write of one register on one edge: %0d (%0d with a changing QP)",
             same_register_edges, same_register_qp_changed);
    $display("events: %0d in phase 0, %0d in phase 1, %0d in a clear cycle; %0d phase checks, %0d clear sweep checks over offsets %0d..%0d",
             events_phase[0], events_phase[1], clears_with_event, phase_checks, sweep_checks,
             sweep_offset_min(), sweep_offset_max());
    $display("resets: %0d aresetn, %0d rst_n; in the first cycle after aresetn %0d writes and %0d reads waiting",
             aresetn_count, rst_n_count, write_after_areset, read_after_areset);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  function automatic int sweep_offset_min();
    int low;
    low = 1000;
    for (int k = -16; k <= 16; k++) begin
      if (sweep_offset_seen[k] === 1'b1 && k < low) begin
        low = k;
      end
    end
    return low;
  endfunction

  function automatic int sweep_offset_max();
    int high;
    high = -1000;
    for (int k = -16; k <= 16; k++) begin
      if (sweep_offset_seen[k] === 1'b1 && k > high) begin
        high = k;
      end
    end
    return high;
  endfunction

  // time-out
  initial begin
    #(5.0e7);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
