// Unit testbench of ispr_quant (INVERSE = 0) and ispr_dequant (INVERSE = 1)

module tb_scaling;
  import ispr_pkg::*;

  parameter bit INVERSE = 0;

  import "DPI-C" function int ispr_quant_value(input int qp, input int coef);
  import "DPI-C" function int ispr_dequant_value(input int qp, input int level);

  localparam int PIECES_PER_QP = 24;
  localparam int QP_COUNT = 76;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic scan_en = 1'b0;

  logic                            in_valid = 1'b0;
  piece_t                          in_ctl = '0;
  logic [BEAT_BITS-1:0]            in_beat = '0;
  logic [LANES-1:0][COEF_BITS-1:0] in_data = '0;
  logic                            out_valid;
  piece_t                          out_ctl;
  logic [BEAT_BITS-1:0]            out_beat;
  logic [LANES-1:0][COEF_BITS-1:0] out_data;

  int latency;

  if (INVERSE) begin : g_dut
    ispr_dequant dut (.*);
    assign latency = dut.LATENCY;
  end else begin : g_dut
    ispr_quant dut (.*);
    assign latency = dut.LATENCY;
  end

  always #0.5 clk = ~clk;

  // reference arithmetic
  function automatic int clip16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int reference(input int value, input int qp);
    int quant_scale[6] = '{26214, 23302, 20560, 18396, 16384, 14564};
    int level_scale[6] = '{40, 45, 51, 57, 64, 72};
    int per = qp / 6;
    int rem = qp % 6;
    longint magnitude;
    longint product;
    if (!INVERSE) begin
      magnitude = (value < 0) ? -longint'(value) : longint'(value);
      magnitude = (magnitude * quant_scale[rem] + (longint'(171) << (16 + per - 9))) >> (16 + per);
      return clip16((value < 0) ? -magnitude : magnitude);
    end
    product = longint'(value) * 16 * (longint'(level_scale[rem]) << per);
    return clip16((product + 128) >>> 8);
  endfunction

  // Values around the quantizer's rounding steps and the dequantizer's clip edge.
  function automatic int boundary_value(input int qp);
    int quant_scale[6] = '{26214, 23302, 20560, 18396, 16384, 14564};
    int level_scale[6] = '{40, 45, 51, 57, 64, 72};
    int per = qp / 6;
    int rem = qp % 6;
    longint level;
    longint value;
    if (!INVERSE) begin
      level = (longint'(32767) * quant_scale[rem] + (longint'(171) << (7 + per))) >> (16 + per);
      level = (level > 1) ? $urandom_range(1, int'(level)) : 1;
      value = ((level << (16 + per)) - (longint'(171) << (7 + per)) + quant_scale[rem] - 1) / quant_scale[rem];
      value = value + $signed($urandom_range(0, 2)) - 1;
    end else begin
      value = (longint'(32767) * 256) / (16 * (longint'(level_scale[rem]) << per));
      value = value + $signed($urandom_range(0, 4)) - 2;
    end
    if (value > 32767) begin
      value = 32767;
    end
    if (value < 0) begin
      value = 0;
    end
    return ($urandom_range(0, 1) != 0) ? -int'(value) : int'(value);
  endfunction

  function automatic int stimulus(input int qp);
    int choice = $urandom_range(0, 99);
    if (choice < 8) begin
      case ($urandom_range(0, 5))
        0: return 32767;
        1: return -32767;
        2: return -32768;
        3: return 0;
        4: return 1;
        default: return -1;
      endcase
    end
    if (choice < 40) begin
      return boundary_value(qp);
    end
    if (choice < 70) begin
      return $signed($urandom_range(0, 2047)) - 1024;
    end
    return $signed(16'($urandom()));
  endfunction

  // stream and checks
  typedef struct {
    int                              cycle;
    piece_t                          ctl;
    logic [BEAT_BITS-1:0]            beat;
    logic [LANES-1:0][COEF_BITS-1:0] data;
  } beat_record_t;

  beat_record_t expected[$];
  int  logical_cycle = 0;
  int  beats_sent = 0;
  int  beats_checked = 0;
  int  mismatches = 0;
  int  model_differences = 0;
  int  piece_count = 0;
  int  beat_index = 0;
  int  gap = 0;
  bit  sending_done = 0;
  int  seed = 1;
  int  stall_percent = 15;
  int  break_reference = 0;

  piece_t piece_ctl;

  task automatic new_piece();
    int qp;
    if (piece_count < PIECES_PER_QP * QP_COUNT) begin
      qp = piece_count / PIECES_PER_QP;
    end else begin
      qp = $urandom_range(0, QP_COUNT - 1);
    end
    piece_ctl = piece_t'(($bits(piece_t))'({$urandom(), $urandom()}));
    piece_ctl.qp = 7'(qp);
    piece_count++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("break=%d", break_reference));
    void'($urandom(seed));
    new_piece();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // output of the cycle that just ended
      if (!stall) begin
        if (out_valid) begin
          beat_record_t record;
          if (expected.size() == 0) begin
            $display("ERROR unexpected output beat at cycle %0d", logical_cycle);
            mismatches++;
          end else begin
            record = expected.pop_front();
            for (int lane = 0; lane < LANES; lane++) begin
              int want;
              int formula;
              if (INVERSE) begin
                want = ispr_dequant_value(int'(record.ctl.qp), $signed(record.data[lane]));
              end else begin
                want = ispr_quant_value(int'(record.ctl.qp), $signed(record.data[lane]));
              end
              formula = reference($signed(record.data[lane]), int'(record.ctl.qp));
              if (formula != want) begin
                if (model_differences < 10) begin
                  $display("NOTE model and formula differ: qp %0d in %0d model %0d formula %0d",
                           record.ctl.qp, $signed(record.data[lane]), want, formula);
                end
                model_differences++;
              end
              if (break_reference != 0) begin
                want = want + 1;
              end
              if ($signed(out_data[lane]) != want) begin
                if (mismatches < 10) begin
                  $display("ERROR qp %0d in %0d lane %0d: got %0d want %0d", record.ctl.qp,
                           $signed(record.data[lane]), lane, $signed(out_data[lane]), want);
                end
                mismatches++;
              end
            end
            if (out_ctl != record.ctl || out_beat != record.beat || logical_cycle - record.cycle != latency) begin
              if (mismatches < 10) begin
                $display("ERROR beat control or latency at cycle %0d", logical_cycle);
              end
              mismatches++;
            end
            beats_checked++;
          end
        end
        if (in_valid) begin
          expected.push_back('{logical_cycle, in_ctl, in_beat, in_data});
          beats_sent++;
        end
        logical_cycle++;
      end

      // next cycle's stimulus, held while stalled
      stall <= ($urandom_range(0, 99) < stall_percent);
      if (!stall) begin
        if (sending_done) begin
          in_valid <= 1'b0;
        end else if (gap > 0) begin
          in_valid <= 1'b0;
          gap--;
        end else begin
          logic [LANES-1:0][COEF_BITS-1:0] data;
          for (int lane = 0; lane < LANES; lane++) begin
            data[lane] = 16'(stimulus(int'(piece_ctl.qp)));
          end
          in_valid <= 1'b1;
          in_ctl <= piece_ctl;
          in_beat <= BEAT_BITS'(beat_index);
          in_data <= data;
          beat_index++;
          if (beat_index == PIECE_BEATS) begin
            beat_index = 0;
            gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 40) : 0;
            if (piece_count >= PIECES_PER_QP * QP_COUNT + 400) begin
              sending_done = 1;
            end else begin
              new_piece();
            end
          end
        end
      end
    end
  end

  initial begin
    wait (sending_done);
    repeat (200) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d beats never came out", expected.size());
      mismatches += expected.size();
    end
    $display("%s LANES=%0d: %0d pieces, %0d beats, %0d values checked against the model, %0d mismatches, %0d formula differences",
             string'(INVERSE ? "dequant" : "quant"), LANES, piece_count, beats_checked, beats_checked * LANES, mismatches,
             model_differences);
    if (mismatches == 0 && model_differences == 0 && beats_checked == beats_sent && beats_checked > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
