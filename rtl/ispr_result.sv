// Result bus output stage.
// Beats from reconstruction enter a two-entry buffer whose head drives
// res_valid and res_data straight from flops. When a beat waits with res_ready
// low, the registered stall freezes the loop from the next cycle, and the spare
// entry catches the one beat that was already on its way.
module ispr_result
  import ispr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [RES_BITS-1:0] in_data,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RES_BITS-1:0] res_data,
  output logic                stall
);

  logic head_valid;
  logic spare_valid;
  logic stall_reg;
  logic [RES_BITS-1:0] head_data;
  logic [RES_BITS-1:0] spare_data;

  // outputs
  // res_valid and stall are masked by rst_n, which asserts between edges.
  assign res_valid = head_valid & rst_n;
  assign res_data = head_data;
  assign stall = stall_reg & rst_n;

  // buffer control
  // The spare entry is only ever filled while the head is held, and a full
  // spare means stall is already high, so no beat can arrive with both full.
  logic head_open;
  logic head_load;
  logic spare_load;

  assign head_open = ~head_valid | res_ready;
  assign head_load = head_open & (spare_valid | in_valid);
  assign spare_load = ~head_open & in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      stall_reg <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid <= spare_valid | in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
      stall_reg <= head_valid & ~res_ready;
    end
  end

  // data entries
  logic head_clk;
  logic spare_clk;

  ispr_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  ispr_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // loop contract
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && stall)) else $error("result beat arrived during stall");
      assert (!(in_valid && spare_valid)) else $error("result beat arrived with both entries full");
    end
  end

endmodule
