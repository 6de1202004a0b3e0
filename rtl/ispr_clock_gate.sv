// Integrated clock gate on the kit's ICG cell
module ispr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate, so synchronous resets reach every flop behind it.
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
