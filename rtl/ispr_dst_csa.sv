// Carry-save reduction of ROWS addends to TARGET rows with the same sum (mod 2^WIDTH)
module ispr_dst_csa #(
  parameter int ROWS = 3,
  parameter int TARGET = 2,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]   rows,
  output logic [TARGET-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > TARGET)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = COUNT - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < TARGET; row++) begin : g_out
    if (row < rows_after(LEVELS)) begin : g_row
      assign reduced[row] = level_rows[LEVELS][row];
    end else begin : g_zero
      assign reduced[row] = '0;
    end
  end

endmodule
