// Four-state replay of a cycle file written by the Verilator harness (+dump=)
module tb_dst_replay;
  import ispr_pkg::*;

  parameter bit FORWARD = 1'b1;
  localparam int IN_BITS = FORWARD ? RESID_BITS : COEF_BITS;

  logic                            clk;
  logic                            rst_n;
  logic                            stall;
  logic                            in_valid;
  piece_t                          in_ctl;
  logic [BEAT_BITS-1:0]            in_beat;
  logic [LANES-1:0][IN_BITS-1:0]   in_data;
  logic                            out_valid;
  piece_t                          out_ctl;
  logic [BEAT_BITS-1:0]            out_beat;
  logic [LANES-1:0][COEF_BITS-1:0] out_data;

  if (FORWARD) begin : g_unit
    ispr_fdst u_dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .stall    (stall),
      .scan_en  (1'b0),
      .in_valid (in_valid),
      .in_ctl   (in_ctl),
      .in_beat  (in_beat),
      .in_data  (in_data),
      .out_valid(out_valid),
      .out_ctl  (out_ctl),
      .out_beat (out_beat),
      .out_data (out_data)
    );
  end else begin : g_unit
    ispr_idst u_dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .stall    (stall),
      .scan_en  (1'b0),
      .in_valid (in_valid),
      .in_ctl   (in_ctl),
      .in_beat  (in_beat),
      .in_data  (in_data),
      .out_valid(out_valid),
      .out_ctl  (out_ctl),
      .out_beat (out_beat),
      .out_data (out_data)
    );
  end

  initial begin
    string path;
    int file;
    int fields;
    int cycles;
    int checked;
    int errors;
    int unknown;
    int stall_value;
    int valid_value;
    longint unsigned ctl_value;
    int beat_value;
    longint unsigned data_value;
    int check;
    int expect_valid;
    int expect_beat;
    longint unsigned expect_ctl;
    longint unsigned expect_data;
    logic bad;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "tb_dst_replay: no +vectors= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "tb_dst_replay: cannot open %s", path);

    clk = 1'b0;
    rst_n = 1'b0;
    stall = 1'b0;
    in_valid = 1'b0;
    in_ctl = '0;
    in_beat = '0;
    in_data = '0;

    // reset with stall toggling, as the harness does
    for (int i = 0; i < 6; i++) begin
      stall = 1'(i % 2);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    rst_n = 1'b1;

    cycles = 0;
    checked = 0;
    errors = 0;
    unknown = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %h %h %h %d %d %h %h %h\n", stall_value, valid_value, ctl_value, beat_value,
                       data_value, check, expect_valid, expect_beat, expect_ctl, expect_data);
      if (fields != 10)
        break;
      stall = 1'(stall_value);
      in_valid = 1'(valid_value);
      in_ctl = piece_t'(ctl_value);
      in_beat = BEAT_BITS'(beat_value);
      in_data = (LANES*IN_BITS)'(data_value);
      #1;
      if (check != 0) begin
        bad = 1'b0;
        if ($isunknown(out_valid)) begin
          unknown++;
          bad = 1'b1;
        end else if (out_valid != 1'(expect_valid)) begin
          errors++;
          bad = 1'b1;
        end else if (out_valid) begin
          if ($isunknown(out_data) || $isunknown(out_ctl) || $isunknown(out_beat)) begin
            unknown++;
            bad = 1'b1;
          end else if (out_data != (LANES*COEF_BITS)'(expect_data) || out_ctl != piece_t'(expect_ctl) ||
                       out_beat != BEAT_BITS'(expect_beat)) begin
            errors++;
            bad = 1'b1;
          end
          checked++;
        end
        if (bad && errors + unknown < 5)
          $display("cycle %0d: out_valid %b beat %0d data %h, expected %0d %0d %h", cycles, out_valid, out_beat,
                   out_data, expect_valid, expect_beat, expect_data);
      end
      clk = 1'b1;
      #1 clk = 1'b0;
      cycles++;
    end
    $fclose(file);
    $display("replay %s: %0d cycles, %0d beats checked, %0d mismatches, %0d unknown", FORWARD ? "fdst" : "idst",
             cycles, checked, errors, unknown);
    if (errors == 0 && unknown == 0 && checked > 0)
      $display("PASS replay");
    else
      $display("FAIL replay");
    $finish;
  end

endmodule
