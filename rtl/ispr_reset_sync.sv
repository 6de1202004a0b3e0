// Reset synchronizer: asserts asynchronously, releases on the second edge
module ispr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan drives the reset from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
