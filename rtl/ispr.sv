// Elbeuf-ISPR block top: feeder port, AXI slave, scheduler, the reconstruction loop and its seven SRAMs
module ispr
  import ispr_pkg::*;
(
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic [1:0] inst_id,
  input  logic fin_valid,
  output logic fin_ready,
  input  logic [FEED_BITS-1:0] fin_data,
  output logic fout_valid,
  input  logic fout_ready,
  output logic [FEED_BITS-1:0] fout_data,
  output logic res_valid,
  input  logic res_ready,
  output logic [RES_BITS-1:0] res_data,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // resets
  logic rst_clk_n;
  logic rst_aclk_n;

  ispr_reset_sync u_rst_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_clk_n)
  );

  ispr_reset_sync u_rst_aclk (
    .clk      (aclk),
    .rst_n_in (aresetn),
    .test_mode(test_mode),
    .rst_n_out(rst_aclk_n)
  );

  // Scan chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

  // feeder to SRAMs and scheduler
  logic        src_wr_en;
  logic        src_wr_bank;
  logic [6:0]  src_wr_addr;
  logic [63:0] src_wr_data;
  logic        fw_valid;
  logic [7:0]  fw_word;
  logic [63:0] fw_data;
  logic        cmd_valid;
  logic        cmd_bad;
  logic        cmd_bank;
  logic        cmd_slot;
  logic [2:0]  cmd_ctx;
  logic [6:0]  cmd_mode;
  logic        cmd_split;
  logic [7:0]  cmd_tag;
  logic [6:0]  cmd_qp;
  logic        seal_valid;
  logic        seal_bank;
  logic [3:0]  seal_count0;
  logic [3:0]  seal_count1;
  logic [4:0]  seal_avail0;
  logic [4:0]  seal_avail1;
  logic [1:0]  bank_engine;
  logic        err_owned;
  logic        err_field;
  logic [7:0][6:0] qp;

  ispr_feeder u_feeder (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .inst_id     (inst_id),
    .fin_valid   (fin_valid),
    .fin_ready   (fin_ready),
    .fin_data    (fin_data),
    .fout_valid  (fout_valid),
    .fout_ready  (fout_ready),
    .fout_data   (fout_data),
    .src_wr_en   (src_wr_en),
    .src_wr_bank (src_wr_bank),
    .src_wr_addr (src_wr_addr),
    .src_wr_data (src_wr_data),
    .fw_valid    (fw_valid),
    .fw_word     (fw_word),
    .fw_data     (fw_data),
    .cmd_valid   (cmd_valid),
    .cmd_bad     (cmd_bad),
    .cmd_bank    (cmd_bank),
    .cmd_slot    (cmd_slot),
    .cmd_ctx     (cmd_ctx),
    .cmd_mode    (cmd_mode),
    .cmd_split   (cmd_split),
    .cmd_tag     (cmd_tag),
    .cmd_qp      (cmd_qp),
    .seal_valid  (seal_valid),
    .seal_bank   (seal_bank),
    .seal_count0 (seal_count0),
    .seal_count1 (seal_count1),
    .seal_avail0 (seal_avail0),
    .seal_avail1 (seal_avail1),
    .bank_engine (bank_engine),
    .qp          (qp),
    .err_owned   (err_owned),
    .err_field   (err_field)
  );

  // AXI slave, status and errors
  logic [7:0]        pending;
  logic [7:0]        running;
  logic              stall;
  logic              err_pending;
  logic              err_unsealed;
  logic              err_field_command;
  logic [ERRORS-1:0] err_event;

  assign err_event[ERR_OWNED] = err_owned;
  assign err_event[ERR_PENDING] = err_pending;
  assign err_event[ERR_UNSEALED] = err_unsealed;
  assign err_event[ERR_FIELD] = err_field | err_field_command;
  // A local word never waits, so the overflow bit is never set.
  assign err_event[ERR_OVERFLOW] = 1'b0;

  ispr_axi u_axi (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .aclk         (aclk),
    .aresetn      (rst_aclk_n),
    .inst_id      (inst_id),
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
    .stalled      (stall),
    .qp           (qp)
  );

  // scheduler
  logic       issue_valid;
  piece_t     issue_ctl;
  logic [4:0] issue_avail;
  logic       wb_done;
  logic [2:0] wb_ctx;
  logic       src_done;
  logic       src_bank;

  ispr_sched u_sched (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .stall       (stall),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_bad     (cmd_bad),
    .cmd_bank    (cmd_bank),
    .cmd_slot    (cmd_slot),
    .cmd_ctx     (cmd_ctx),
    .cmd_mode    (cmd_mode),
    .cmd_split   (cmd_split),
    .cmd_tag     (cmd_tag),
    .cmd_qp      (cmd_qp),
    .seal_valid  (seal_valid),
    .seal_bank   (seal_bank),
    .seal_count0 (seal_count0),
    .seal_count1 (seal_count1),
    .seal_avail0 (seal_avail0),
    .seal_avail1 (seal_avail1),
    .issue_valid (issue_valid),
    .issue_ctl   (issue_ctl),
    .issue_avail (issue_avail),
    .wb_done     (wb_done),
    .wb_ctx      (wb_ctx),
    .src_done    (src_done),
    .src_bank    (src_bank),
    .bank_engine (bank_engine),
    .pending     (pending),
    .running     (running),
    .err_pending (err_pending),
    .err_unsealed(err_unsealed),
    .err_field   (err_field_command)
  );

  // reference store and its SRAMs
  logic [2:0]        ref_rd_en;
  logic [2:0][5:0]   ref_rd_addr;
  logic [2:0][63:0]  ref_rd_data;
  logic [2:0]        ref_wr_en;
  logic [2:0][5:0]   ref_wr_addr;
  logic [2:0][63:0]  ref_wr_data;
  logic              wb_valid;
  logic [7:0]        wb_word;
  logic [63:0]       wb_data;
  logic              wb_ready;
  logic                         ref_valid;
  piece_t                       ref_ctl;
  logic [4:0]                   ref_avail;
  logic [64:0][SAMPLE_BITS-1:0] ref_line;
  logic [15:0][SAMPLE_BITS-1:0] ref_boundary;

  ispr_ref u_ref (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .stall       (stall),
    .scan_en     (scan_en),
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
    .ram_rd_en   (ref_rd_en),
    .ram_rd_addr (ref_rd_addr),
    .ram_rd_data (ref_rd_data),
    .ram_wr_en   (ref_wr_en),
    .ram_wr_addr (ref_wr_addr),
    .ram_wr_data (ref_wr_data),
    .ref_valid   (ref_valid),
    .ref_ctl     (ref_ctl),
    .ref_avail   (ref_avail),
    .ref_line    (ref_line),
    .ref_boundary(ref_boundary)
  );

  ispr_sram_tp64x64 u_ref0 (
    .clk    (clk),
    .rd_en  (ref_rd_en[0]),
    .rd_addr(ref_rd_addr[0]),
    .rd_data(ref_rd_data[0]),
    .wr_en  (ref_wr_en[0]),
    .wr_addr(ref_wr_addr[0]),
    .wr_mask({64{1'b1}}),
    .wr_data(ref_wr_data[0])
  );

  ispr_sram_tp64x64 u_ref1 (
    .clk    (clk),
    .rd_en  (ref_rd_en[1]),
    .rd_addr(ref_rd_addr[1]),
    .rd_data(ref_rd_data[1]),
    .wr_en  (ref_wr_en[1]),
    .wr_addr(ref_wr_addr[1]),
    .wr_mask({64{1'b1}}),
    .wr_data(ref_wr_data[1])
  );

  ispr_sram_tp64x64 u_ref2 (
    .clk    (clk),
    .rd_en  (ref_rd_en[2]),
    .rd_addr(ref_rd_addr[2]),
    .rd_data(ref_rd_data[2]),
    .wr_en  (ref_wr_en[2]),
    .wr_addr(ref_wr_addr[2]),
    .wr_mask({64{1'b1}}),
    .wr_data(ref_wr_data[2])
  );

  // prediction
  logic                            pred_valid;
  piece_t                          pred_ctl;
  logic [BEAT_BITS-1:0]            pred_beat;
  logic [LANES-1:0][SAMPLE_BITS-1:0] pred_sample;

  ispr_pred u_pred (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .stall       (stall),
    .scan_en     (scan_en),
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

  // residual with the source and delay SRAMs
  logic        src_rd_en;
  logic        src_rd_bank;
  logic [6:0]  src_rd_addr;
  logic [63:0] src_rd_data;
  logic [63:0] src0_rd_data;
  logic [63:0] src1_rd_data;
  logic        src_rd_bank_q;
  logic        dly_wr_en;
  logic [6:0]  dly_wr_addr;
  logic [63:0] dly_wr_mask;
  logic [63:0] dly_pred_data;
  logic [63:0] dly_src_data;
  logic        dly_rd_en;
  logic [6:0]  dly_rd_addr;
  logic [63:0] dly_pred_q;
  logic [63:0] dly_src_q;
  logic                             rsd_valid;
  piece_t                           rsd_ctl;
  logic [BEAT_BITS-1:0]             rsd_beat;
  logic [LANES-1:0][RESID_BITS-1:0] rsd_data;

  ispr_resid u_resid (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .stall        (stall),
    .scan_en      (scan_en),
    .pred_valid   (pred_valid),
    .pred_ctl     (pred_ctl),
    .pred_beat    (pred_beat),
    .pred_sample  (pred_sample),
    .src_rd_en    (src_rd_en),
    .src_rd_bank  (src_rd_bank),
    .src_rd_addr  (src_rd_addr),
    .src_rd_data  (src_rd_data),
    .dly_wr_en    (dly_wr_en),
    .dly_wr_addr  (dly_wr_addr),
    .dly_wr_mask  (dly_wr_mask),
    .dly_pred_data(dly_pred_data),
    .dly_src_data (dly_src_data),
    .rsd_valid    (rsd_valid),
    .rsd_ctl      (rsd_ctl),
    .rsd_beat     (rsd_beat),
    .rsd_data     (rsd_data),
    .src_done     (src_done),
    .src_bank     (src_bank)
  );

  // The feeder writes only feeder-owned banks and the loop reads only engine-owned ones, so the ports never meet.
  logic       src0_write;
  logic       src1_write;
  logic       src0_enable;
  logic       src1_enable;
  logic [6:0] src0_addr;
  logic [6:0] src1_addr;

  assign src0_write = src_wr_en & ~src_wr_bank;
  assign src1_write = src_wr_en & src_wr_bank;
  assign src0_enable = src0_write | (src_rd_en & ~src_rd_bank);
  assign src1_enable = src1_write | (src_rd_en & src_rd_bank);
  assign src0_addr = src0_write ? src_wr_addr : src_rd_addr;
  assign src1_addr = src1_write ? src_wr_addr : src_rd_addr;

  ispr_sram_sp128x64 u_src0 (
    .clk    (clk),
    .enable (src0_enable),
    .write  (src0_write),
    .addr   (src0_addr),
    .wr_data(src_wr_data),
    .rd_data(src0_rd_data)
  );

  ispr_sram_sp128x64 u_src1 (
    .clk    (clk),
    .enable (src1_enable),
    .write  (src1_write),
    .addr   (src1_addr),
    .wr_data(src_wr_data),
    .rd_data(src1_rd_data)
  );

  // read data select follows the bank of the last read
  always_ff @(posedge clk) begin
    if (src_rd_en) begin
      src_rd_bank_q <= src_rd_bank;
    end
  end

  assign src_rd_data = src_rd_bank_q ? src1_rd_data : src0_rd_data;

  ispr_sram_tp128x64 u_dly_pred (
    .clk    (clk),
    .rd_en  (dly_rd_en),
    .rd_addr(dly_rd_addr),
    .rd_data(dly_pred_q),
    .wr_en  (dly_wr_en),
    .wr_addr(dly_wr_addr),
    .wr_mask(dly_wr_mask),
    .wr_data(dly_pred_data)
  );

  ispr_sram_tp128x64 u_dly_src (
    .clk    (clk),
    .rd_en  (dly_rd_en),
    .rd_addr(dly_rd_addr),
    .rd_data(dly_src_q),
    .wr_en  (dly_wr_en),
    .wr_addr(dly_wr_addr),
    .wr_mask(dly_wr_mask),
    .wr_data(dly_src_data)
  );

  // The delay SRAMs' read-during-write result is unspecified, so the two
  // pointers must never meet: no word is read and written in one cycle, and a
  // piece's slot is never written again before its last word has been read.
  // These registers serve the assertions alone, and synthesis drops them.
  logic [7:0] delay_held;
  logic [2:0] delay_last_written;
  logic [7:0] delay_written;
  logic [7:0] delay_read;

  assign delay_written = dly_wr_en ? 8'd1 << dly_wr_addr[6:4] : 8'd0;
  assign delay_read = (dly_rd_en && dly_rd_addr[3:0] == 4'd15) ? 8'd1 << dly_rd_addr[6:4] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      delay_held <= '0;
      delay_last_written <= 3'd7;
    end else begin
      delay_held <= (delay_held | delay_written) & ~delay_read;
      if (dly_wr_en) begin
        delay_last_written <= dly_wr_addr[6:4];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_clk_n && dly_wr_en && dly_rd_en) begin
      assert (dly_wr_addr != dly_rd_addr)
      else $error("ispr: delay SRAM read and write of word %0d in one cycle", dly_wr_addr);
    end
    if (rst_clk_n && dly_wr_en && dly_wr_addr[6:4] != delay_last_written) begin
      assert (!delay_held[dly_wr_addr[6:4]])
      else $error("ispr: delay SRAM slot %0d written again before it was read", dly_wr_addr[6:4]);
    end
  end

  // forward transform and quantizer
  logic                            fwd_valid;
  piece_t                          fwd_ctl;
  logic [BEAT_BITS-1:0]            fwd_beat;
  logic [LANES-1:0][COEF_BITS-1:0] fwd_data;
  logic                            lvl_valid;
  piece_t                          lvl_ctl;
  logic [BEAT_BITS-1:0]            lvl_beat;
  logic [LANES-1:0][COEF_BITS-1:0] lvl_data;

  ispr_fdst u_fdst (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .stall    (stall),
    .scan_en  (scan_en),
    .in_valid (rsd_valid),
    .in_ctl   (rsd_ctl),
    .in_beat  (rsd_beat),
    .in_data  (rsd_data),
    .out_valid(fwd_valid),
    .out_ctl  (fwd_ctl),
    .out_beat (fwd_beat),
    .out_data (fwd_data)
  );

  ispr_quant u_quant (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .stall    (stall),
    .scan_en  (scan_en),
    .in_valid (fwd_valid),
    .in_ctl   (fwd_ctl),
    .in_beat  (fwd_beat),
    .in_data  (fwd_data),
    .out_valid(lvl_valid),
    .out_ctl  (lvl_ctl),
    .out_beat (lvl_beat),
    .out_data (lvl_data)
  );

  // dequantizer and inverse transform
  logic                            dqc_valid;
  piece_t                          dqc_ctl;
  logic [BEAT_BITS-1:0]            dqc_beat;
  logic [LANES-1:0][COEF_BITS-1:0] dqc_data;
  logic                            irs_valid;
  piece_t                          irs_ctl;
  logic [BEAT_BITS-1:0]            irs_beat;
  logic [LANES-1:0][COEF_BITS-1:0] irs_data;

  ispr_dequant u_dequant (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .stall    (stall),
    .scan_en  (scan_en),
    .in_valid (lvl_valid),
    .in_ctl   (lvl_ctl),
    .in_beat  (lvl_beat),
    .in_data  (lvl_data),
    .out_valid(dqc_valid),
    .out_ctl  (dqc_ctl),
    .out_beat (dqc_beat),
    .out_data (dqc_data)
  );

  ispr_idst u_idst (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .stall    (stall),
    .scan_en  (scan_en),
    .in_valid (dqc_valid),
    .in_ctl   (dqc_ctl),
    .in_beat  (dqc_beat),
    .in_data  (dqc_data),
    .out_valid(irs_valid),
    .out_ctl  (irs_ctl),
    .out_beat (irs_beat),
    .out_data (irs_data)
  );

  // reconstruction and result port
  logic                out_valid;
  logic [RES_BITS-1:0] out_data;

  ispr_recon u_recon (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .stall      (stall),
    .scan_en    (scan_en),
    .irs_valid  (irs_valid),
    .irs_ctl    (irs_ctl),
    .irs_beat   (irs_beat),
    .irs_data   (irs_data),
    .lvl_valid  (lvl_valid),
    .lvl_ctl    (lvl_ctl),
    .lvl_beat   (lvl_beat),
    .lvl_data   (lvl_data),
    .dly_rd_en  (dly_rd_en),
    .dly_rd_addr(dly_rd_addr),
    .dly_pred_q (dly_pred_q),
    .dly_src_q  (dly_src_q),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .wb_valid   (wb_valid),
    .wb_word    (wb_word),
    .wb_data    (wb_data),
    .wb_ready   (wb_ready),
    .wb_done    (wb_done),
    .wb_ctx     (wb_ctx)
  );

  ispr_result u_result (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .scan_en  (scan_en),
    .in_valid (out_valid),
    .in_data  (out_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .stall    (stall)
  );

endmodule
