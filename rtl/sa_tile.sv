// Hardened tile of 8 x 3 processing elements. Activations enter from the west and
// hop east one element per cycle, each element choosing between its west neighbour
// and the element two columns west (col_bypass) so that a retired column can be
// skipped. Weights, flags and the drain chain run north to south. Every column has
// its own clock gate, which col_enable opens and scan_en forces open.

module sa_tile (
  input  logic        clk,
  input  logic        rst_n,

  // West
  input  logic [63:0] act_in,
  input  logic [63:0] act_skip_in,

  // East
  output logic [63:0] act_out,
  output logic [63:0] act_skip_out,

  // North
  input  logic [23:0] wgt_in,
  input  logic [8:0]  wgt_ctl_in,
  input  logic [71:0] sum_in,
  input  logic [2:0]  drain_shift,
  input  logic [2:0]  col_bypass,
  input  logic [2:0]  col_enable,

  // South
  output logic [23:0] wgt_out,
  output logic [8:0]  wgt_ctl_out,
  output logic [71:0] sum_out,

  // Test
  // The scan chains are stitched after synthesis, so scan_in and test_mode have no
  // load in RTL and scan_out is driven low until then.
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int ROWS = 8;
  localparam int COLUMNS = 3;

  logic [COLUMNS-1:0] column_clk;

  // Positions 0 and 1 of a row's activation line are the west tile's middle and last
  // columns, and positions 2 to 4 are this tile's own columns.
  logic [7:0]  act_line [ROWS][COLUMNS+2];
  logic [7:0]  wgt_line [ROWS+1][COLUMNS];
  logic [2:0]  ctl_line [ROWS+1][COLUMNS];
  logic [23:0] sum_line [ROWS+1][COLUMNS];

  // Column clock gates
  for (genvar c = 0; c < COLUMNS; c++) begin : g_gate
    sa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (col_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[c])
    );
  end

  // North and south edges
  for (genvar c = 0; c < COLUMNS; c++) begin : g_edge
    assign wgt_line[0][c] = wgt_in[8*c +: 8];
    assign ctl_line[0][c] = wgt_ctl_in[3*c +: 3];
    assign sum_line[0][c] = sum_in[24*c +: 24];
    assign wgt_out[8*c +: 8] = wgt_line[ROWS][c];
    assign wgt_ctl_out[3*c +: 3] = ctl_line[ROWS][c];
    assign sum_out[24*c +: 24] = sum_line[ROWS][c];
  end

  // Element array
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign act_line[r][0] = act_skip_in[8*r +: 8];
    assign act_line[r][1] = act_in[8*r +: 8];

    for (genvar c = 0; c < COLUMNS; c++) begin : g_col
      logic [7:0] act_select;

      assign act_select = col_bypass[c] ? act_line[r][c] : act_line[r][c+1];

      sa_pe u_pe (
        .clk         (column_clk[c]),
        .rst_n       (rst_n),
        .act_in      (act_select),
        .wgt_in      (wgt_line[r][c]),
        .ctl_in      (ctl_line[r][c]),
        .drain_shift (drain_shift[c]),
        .sum_in      (sum_line[r][c]),
        .act_out     (act_line[r][c+2]),
        .wgt_out     (wgt_line[r+1][c]),
        .ctl_out     (ctl_line[r+1][c]),
        .sum_out     (sum_line[r+1][c])
      );
    end

    assign act_out[8*r +: 8] = act_line[r][COLUMNS+1];
    assign act_skip_out[8*r +: 8] = act_line[r][COLUMNS];
  end

  assign scan_out = 4'd0;

endmodule
