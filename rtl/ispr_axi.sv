// AXI4-Lite register slave.
// The QP registers and the AXI handshake live on aclk, while the status levels
// and sticky error bits live on clk. The two clocks share a source and their
// rising edges line up, so each side reads the other's flops directly and STA
// times the crossings. Writing 1 to an ERROR bit raises a clear request for one
// aclk cycle, and the clk side clears the bit for one cycle on the rising edge
// of that request, unless an error event for the bit comes in the same cycle.
module ispr_axi
  import ispr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    aclk,
  input  logic                    aresetn,
  input  logic [1:0]              inst_id,

  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [11:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  input  logic [ERRORS-1:0]       err_event,
  input  logic [CONTEXTS-1:0]     pending,
  input  logic [CONTEXTS-1:0]     running,
  input  logic [1:0]              bank_engine,
  input  logic                    stalled,
  output logic [CONTEXTS-1:0][6:0] qp
);

  // register map, word addresses
  localparam logic [9:0] WORD_STATUS = 10'h010;
  localparam logic [9:0] WORD_ERROR = 10'h011;
  localparam logic [9:0] WORD_ID = 10'h012;
  localparam int STATUS_BITS = 2 * CONTEXTS + 3;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // handshake outputs
  // Every ready and valid is gated by aresetn, which asserts without waiting
  // for an edge. The flops behind them only clear at the next aclk edge.
  logic write_ready;
  logic write_fire;
  logic bvalid_reg;
  logic [1:0] bresp_reg;
  logic read_ready;
  logic read_fire;
  logic rvalid_reg;
  logic [1:0] rresp_reg;
  logic [31:0] rdata_reg;

  assign s_axi_awready = write_ready & aresetn;
  assign s_axi_wready = write_ready & aresetn;
  assign s_axi_bvalid = bvalid_reg & aresetn;
  assign s_axi_bresp = bresp_reg;
  assign s_axi_arready = read_ready & aresetn;
  assign s_axi_rvalid = rvalid_reg & aresetn;
  assign s_axi_rresp = rresp_reg;
  assign s_axi_rdata = rdata_reg;

  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire = s_axi_arready & s_axi_arvalid;

  // write decode
  logic [9:0] write_word;
  logic write_to_qp;
  logic write_to_error;
  logic qp_in_range;
  logic write_error;
  logic [CONTEXTS-1:0] qp_load;

  assign write_word = s_axi_awaddr[11:2];
  assign write_to_qp = (write_word[9:3] == '0);
  assign write_to_error = (write_word == WORD_ERROR);

  // The whole 32-bit word is range checked, -12 (0xFFFFFFF4) up to 63.
  assign qp_in_range = (s_axi_wdata[31:6] == '0)
                     | ((s_axi_wdata[31:4] == '1) & (s_axi_wdata[3] | s_axi_wdata[2]));

  assign write_error = write_to_qp ? ~qp_in_range : ~write_to_error;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_qp_load
    assign qp_load[c] = write_fire
                      & write_to_qp
                      & (write_word[2:0] == 3'(c))
                      & s_axi_wstrb[0]
                      & qp_in_range;
  end

  // write channel
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
      bvalid_reg <= 1'b0;
      bresp_reg <= RESP_OKAY;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~bvalid_reg;
      if (write_fire) begin
        bvalid_reg <= 1'b1;
        bresp_reg <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        bvalid_reg <= 1'b0;
      end
    end
  end

  // QP registers
  always_ff @(posedge aclk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!aresetn) begin
        qp[c] <= '0;
      end else if (qp_load[c]) begin
        qp[c] <= s_axi_wdata[6:0];
      end
    end
  end

  // error clear request
  // Writes are at least three aclk cycles apart, so a request is high for
  // exactly one aclk cycle and the clk side always sees a rising edge.
  logic [ERRORS-1:0] clear_request;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      clear_request <= '0;
    end else if (write_fire & write_to_error & s_axi_wstrb[0]) begin
      clear_request <= s_axi_wdata[ERRORS-1:0];
    end else begin
      clear_request <= '0;
    end
  end

  // status levels
  logic [STATUS_BITS-1:0] status_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_reg <= '0;
    end else begin
      status_reg <= {stalled, bank_engine, running, pending};
    end
  end

  // sticky error bits
  logic [ERRORS-1:0] clear_seen;
  logic [ERRORS-1:0] clear_now;
  logic [ERRORS-1:0] error_bits;

  assign clear_now = clear_request & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
      error_bits <= '0;
    end else begin
      clear_seen <= clear_request;
      error_bits <= (error_bits & ~clear_now) | err_event;
    end
  end

  // read decode
  // STATUS and ERROR are also masked by rst_n, because their flops only clear
  // at the first clk edge after the reset asserts.
  logic [9:0] read_word;
  logic read_from_qp;
  logic [31:0] read_qp;
  logic [31:0] read_data;
  logic read_error;

  assign read_word = s_axi_araddr[11:2];
  assign read_from_qp = (read_word[9:3] == '0);
  assign read_qp = 32'(signed'(qp[read_word[2:0]]));

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (read_from_qp) begin
      read_data = read_qp;
    end else if (read_word == WORD_STATUS) begin
      read_data[STATUS_BITS-1:0] = status_reg & {STATUS_BITS{rst_n}};
    end else if (read_word == WORD_ERROR) begin
      read_data[ERRORS-1:0] = error_bits & {ERRORS{rst_n}};
    end else if (read_word == WORD_ID) begin
      read_data[7:4] = 4'(LANES);
      read_data[1:0] = inst_id;
    end else begin
      read_error = 1'b1;
    end
  end

  // read channel
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_ready <= 1'b0;
      rvalid_reg <= 1'b0;
      rresp_reg <= RESP_OKAY;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~rvalid_reg;
      if (read_fire) begin
        rvalid_reg <= 1'b1;
        rresp_reg <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_rready) begin
        rvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read_fire) begin
      rdata_reg <= read_data;
    end
  end

  // protocol assertions
  logic bvalid_waiting;
  logic rvalid_waiting;

  always_ff @(posedge aclk) begin
    bvalid_waiting <= s_axi_bvalid & ~s_axi_bready;
    rvalid_waiting <= s_axi_rvalid & ~s_axi_rready;
  end

  always_ff @(posedge aclk) begin
    if (aresetn && bvalid_waiting) begin
      assert (s_axi_bvalid) else $error("BVALID fell without BREADY");
    end
    if (aresetn && rvalid_waiting) begin
      assert (s_axi_rvalid) else $error("RVALID fell without RREADY");
    end
    if (!aresetn) begin
      assert (!write_fire && qp_load == '0) else $error("register write during aresetn");
    end
  end

endmodule
