// Testbench top around one transform unit, with its LATENCY brought out to the harness
module tb_dst_top
  import ispr_pkg::*;
#(
  parameter bit FORWARD = 1'b1,
  localparam int IN_BITS = FORWARD ? RESID_BITS : COEF_BITS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            stall,
  input  logic                            scan_en,
  input  logic                            in_valid,
  input  piece_t                          in_ctl,
  input  logic [BEAT_BITS-1:0]            in_beat,
  input  logic [LANES-1:0][IN_BITS-1:0]   in_data,
  output logic                            out_valid,
  output piece_t                          out_ctl,
  output logic [BEAT_BITS-1:0]            out_beat,
  output logic [LANES-1:0][COEF_BITS-1:0] out_data,
  output logic [31:0]                     latency
);

  if (FORWARD) begin : g_unit
    ispr_fdst u_dut (.*);
    assign latency = 32'(u_dut.LATENCY);
  end else begin : g_unit
    ispr_idst u_dut (.*);
    assign latency = 32'(u_dut.LATENCY);
  end

endmodule
