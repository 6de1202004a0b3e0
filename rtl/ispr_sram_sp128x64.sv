// Single-port 128x64 SRAM (source banks)
module ispr_sram_sp128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram7_128x64 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
