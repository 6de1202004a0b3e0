// ispr_ref with its three reference SRAMs and ispr_pred behind it
module chain_harness
  import ispr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         stall,
  input  logic                         issue_valid,
  input  piece_t                       issue_ctl,
  input  logic [4:0]                   issue_avail,
  input  logic                         fw_valid,
  input  logic [7:0]                   fw_word,
  input  logic [63:0]                  fw_data,
  input  logic                         wb_valid,
  input  logic [7:0]                   wb_word,
  input  logic [63:0]                  wb_data,
  output logic                         wb_ready,
  output logic [2:0]                   ram_wr_en,
  output logic [2:0][5:0]              ram_wr_addr,
  output logic [2:0][63:0]             ram_wr_data,
  output logic                              pred_valid,
  output piece_t                            pred_ctl,
  output logic [BEAT_BITS-1:0]              pred_beat,
  output logic [LANES-1:0][SAMPLE_BITS-1:0] pred_sample
);

  logic                         ref_valid;
  piece_t                       ref_ctl;
  logic [4:0]                   ref_avail;
  logic [64:0][SAMPLE_BITS-1:0] ref_line;
  logic [15:0][SAMPLE_BITS-1:0] ref_boundary;

  logic [2:0]       rd_en;
  logic [2:0][5:0]  rd_addr;
  logic [2:0][63:0] rd_data;

  ispr_ref u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .scan_en     (1'b0),
    .issue_valid (issue_valid),
    .issue_ctl   (issue_ctl),
    .issue_avail (issue_avail),
    .fw_valid    (fw_valid),
    .fw_word     (fw_word),
    .fw_data     (fw_data),
    .wb_valid    (wb_valid),
    .wb_word     (wb_word),
    .wb_data     (wb_data),
    .wb_ready    (wb_ready),
    .ram_rd_en   (rd_en),
    .ram_rd_addr (rd_addr),
    .ram_rd_data (rd_data),
    .ram_wr_en   (ram_wr_en),
    .ram_wr_addr (ram_wr_addr),
    .ram_wr_data (ram_wr_data),
    .ref_valid   (ref_valid),
    .ref_ctl     (ref_ctl),
    .ref_avail   (ref_avail),
    .ref_line    (ref_line),
    .ref_boundary(ref_boundary)
  );

  ispr_pred u_pred (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .scan_en     (1'b0),
    .ref_valid   (ref_valid),
    .ref_ctl     (ref_ctl),
    .ref_avail   (ref_avail),
    .ref_line    (ref_line),
    .ref_boundary(ref_boundary),
    .pred_valid  (pred_valid),
    .pred_ctl    (pred_ctl),
    .pred_beat   (pred_beat),
    .pred_sample (pred_sample)
  );

  for (genvar s = 0; s < 3; s++) begin : g_ram
    ispr_sram_tp64x64 u_ram (
      .clk    (clk),
      .rd_en  (rd_en[s]),
      .rd_addr(rd_addr[s]),
      .rd_data(rd_data[s]),
      .wr_en  (ram_wr_en[s]),
      .wr_addr(ram_wr_addr[s]),
      .wr_mask({64{1'b1}}),
      .wr_data(ram_wr_data[s])
    );
  end

endmodule
