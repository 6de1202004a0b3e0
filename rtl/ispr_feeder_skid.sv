// Two-entry skid buffer with registered ready and valid
module ispr_feeder_skid #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             in_fire;
  logic             main_free;
  logic             skid_next;

  assign in_fire = in_valid & ready_q;
  assign main_free = ~main_valid | out_ready;

  // the skid entry fills only when the main entry holds
  assign skid_next = main_free ? 1'b0 : (skid_valid | in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      ready_q <= ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_free && in_fire) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
