// Four-state check: no control output of ispr is unknown once the resets have acted
`timescale 1ns/1ps
module ispr_xcheck_tb;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int   unknown = 0;
  int   checked = 0;
  logic checking = 1'b0;

  always #0.5 clk = ~clk;
  always #1.0 aclk = ~aclk;

  logic         fin_ready;
  logic         fout_valid;
  logic [95:0]  fout_data;
  logic         res_valid;
  logic [159:0] res_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [7:0]   scan_out;

  // every input idle and known
  ispr dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .inst_id      (2'd1),
    .fin_valid    (1'b0),
    .fin_ready    (fin_ready),
    .fin_data     (96'd0),
    .fout_valid   (fout_valid),
    .fout_ready   (1'b1),
    .fout_data    (fout_data),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .s_axi_awaddr (12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b1),
    .s_axi_araddr (12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // control outputs sampled before each clk edge
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      // A reduction XOR is unknown when any bit is, and Icarus reports $isunknown of a concatenation wrongly.
      if ((^{fin_ready, fout_valid, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
             s_axi_arready, s_axi_rvalid, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) begin
          $display("unknown control output at %0t: fin_ready %b fout_valid %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   $time, fin_ready, fout_valid, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        end
      end
    end
  end

  // Both resets at their minimum lengths, with the check on from the first edge of reset.
  initial begin
    #0.25;
    checking = 1'b1;
    #3.75;
    rst_n = 1'b1;
    #4.0;
    aresetn = 1'b1;
    #400.0;
    if (checked < 300 || unknown != 0) begin
      $display("XCHECK FAIL: %0d of %0d sampled cycles had an unknown control output", unknown, checked);
    end else begin
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked);
    end
    $finish;
  end

endmodule
