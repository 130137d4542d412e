// ============================================================================
// vsw_edge_terms.sv   Column and row terms of one edge
// ============================================================================

module vsw_edge_terms
  import vsw_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                in_valid,
  input  logic                                stage3_valid,
  input  logic [15:0]                         coeff_a,
  input  logic [15:0]                         coeff_b,
  input  logic [29:0]                         coeff_c,
  input  logic                                negate,
  input  logic [4:0]                          tile_base,
  input  logic [1:0]                          bin_size,
  output logic [TILE_BIN_COLS-1:0][SUM_W-1:0] column_term,
  output logic [TILE_ROWS-1:0][SUM_W-1:0]     row_term
);

  // Exact widths: A and B shifted by up to 6, multiples up to 4, base up to 31
  localparam int SHIFTED_W  = 22;
  localparam int MULTIPLE_W = SHIFTED_W + 2;
  localparam int COLUMN_W   = SHIFTED_W + 5;
  localparam int ROW_W      = 31;

  // --------------------------------------------------------------------------
  // Stage 3: corner steps, multiples and column base
  // --------------------------------------------------------------------------

  // The raw A, B and C are kept. With negate the corner steps follow the
  // negated signs, and the sign test downstream reads the sum inverted, so no
  // 17-bit negation is needed. The bin-size shift is applied to A and B before
  // they are multiplied, which keeps it off the adders of stage 4.
  logic                  step_x;
  logic                  step_y;
  logic [SHIFTED_W-1:0]  a_shifted;
  logic [SHIFTED_W-1:0]  b_shifted;

  assign step_x    = negate ? coeff_a[15] : (~coeff_a[15] & (coeff_a != 16'd0));
  assign step_y    = negate ? coeff_b[15] : (~coeff_b[15] & (coeff_b != 16'd0));
  assign a_shifted = {{3{coeff_a[15]}}, coeff_a, 3'b0} << bin_size;
  assign b_shifted = {{3{coeff_b[15]}}, coeff_b, 3'b0} << bin_size;

  // Zero to four times the shifted A and B
  logic [MULTIPLE_W-1:0]      a_single;
  logic [MULTIPLE_W-1:0]      b_single;
  logic [4:0][MULTIPLE_W-1:0] a_multiple;
  logic [4:0][MULTIPLE_W-1:0] b_multiple;

  assign a_single      = {{2{a_shifted[SHIFTED_W-1]}}, a_shifted};
  assign b_single      = {{2{b_shifted[SHIFTED_W-1]}}, b_shifted};
  assign a_multiple[0] = '0;
  assign a_multiple[1] = a_single;
  assign a_multiple[2] = {a_single[MULTIPLE_W-2:0], 1'b0};
  assign a_multiple[3] = a_single + {a_single[MULTIPLE_W-2:0], 1'b0};
  assign a_multiple[4] = {a_single[MULTIPLE_W-3:0], 2'b0};
  assign b_multiple[0] = '0;
  assign b_multiple[1] = b_single;
  assign b_multiple[2] = {b_single[MULTIPLE_W-2:0], 1'b0};
  assign b_multiple[3] = b_single + {b_single[MULTIPLE_W-2:0], 1'b0};
  assign b_multiple[4] = {b_single[MULTIPLE_W-3:0], 2'b0};

  // Multiple of A for column c and of B for row r at the corner
  logic [TILE_BIN_COLS-1:0][MULTIPLE_W-1:0] column_multiple;
  logic [TILE_ROWS-1:0][MULTIPLE_W-1:0]     row_multiple;

  for (genvar c = 0; c < TILE_BIN_COLS; c++) begin : g_column_multiple
    assign column_multiple[c] = step_x ? a_multiple[c + 1] : a_multiple[c];
  end

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row_multiple
    assign row_multiple[r] = step_y ? b_multiple[r + 1] : b_multiple[r];
  end

  // Shifted A times the tile's first column, three carry-save rows and one adder
  logic [4:0][COLUMN_W-1:0] product_row;
  logic [COLUMN_W-1:0]      sum_1;
  logic [COLUMN_W-1:0]      carry_1;
  logic [COLUMN_W-1:0]      sum_2;
  logic [COLUMN_W-1:0]      carry_2;
  logic [COLUMN_W-1:0]      sum_3;
  logic [COLUMN_W-1:0]      carry_3;
  logic [COLUMN_W-1:0]      a_base;

  for (genvar i = 0; i < 5; i++) begin : g_product_row
    assign product_row[i] = tile_base[i] ? ({{(COLUMN_W - SHIFTED_W){a_shifted[SHIFTED_W-1]}}, a_shifted} << i) : '0;
  end

  assign sum_1   = product_row[0] ^ product_row[1] ^ product_row[2];
  assign carry_1 = ((product_row[0] & product_row[1]) | (product_row[0] & product_row[2]) |
                    (product_row[1] & product_row[2])) << 1;
  assign sum_2   = sum_1 ^ carry_1 ^ product_row[3];
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & product_row[3]) | (carry_1 & product_row[3])) << 1;
  assign sum_3   = sum_2 ^ carry_2 ^ product_row[4];
  assign carry_3 = ((sum_2 & carry_2) | (sum_2 & product_row[4]) | (carry_2 & product_row[4])) << 1;
  assign a_base  = sum_3 + carry_3;

  // Stage 3 registers
  logic [TILE_BIN_COLS-1:0][MULTIPLE_W-1:0] column_multiple_s3;
  logic [TILE_ROWS-1:0][MULTIPLE_W-1:0]     row_multiple_s3;
  logic [COLUMN_W-1:0]                      a_base_s3;
  logic [29:0]                              c_s3;
  logic                                     stage3_clk;

  vsw_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    column_multiple_s3 <= column_multiple;
    row_multiple_s3    <= row_multiple;
    a_base_s3          <= a_base;
    c_s3               <= coeff_c;
  end

  // --------------------------------------------------------------------------
  // Stage 4: column and row terms at the corner
  // --------------------------------------------------------------------------

  logic [TILE_BIN_COLS-1:0][COLUMN_W-1:0] column_next;
  logic [TILE_ROWS-1:0][ROW_W-1:0]        row_next;
  logic [TILE_BIN_COLS-1:0][COLUMN_W-1:0] column_s4;
  logic [TILE_ROWS-1:0][ROW_W-1:0]        row_s4;

  // Column c: (A << s) * (tile_base + c + step)
  for (genvar c = 0; c < TILE_BIN_COLS; c++) begin : g_column_term
    assign column_next[c] = a_base_s3 + {{(COLUMN_W - MULTIPLE_W){column_multiple_s3[c][MULTIPLE_W-1]}},
                                         column_multiple_s3[c]};
  end

  // Row r: (B << s) * (r + step) + C
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row_term
    assign row_next[r] = {{(ROW_W - MULTIPLE_W){row_multiple_s3[r][MULTIPLE_W-1]}}, row_multiple_s3[r]} +
                         {c_s3[29], c_s3};
  end

  logic stage4_clk;

  vsw_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    column_s4 <= column_next;
    row_s4    <= row_next;
  end

  // Terms widened to the sum width
  for (genvar c = 0; c < TILE_BIN_COLS; c++) begin : g_column
    assign column_term[c] = {{(SUM_W - COLUMN_W){column_s4[c][COLUMN_W-1]}}, column_s4[c]};
  end

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    assign row_term[r] = {{(SUM_W - ROW_W){row_s4[r][ROW_W-1]}}, row_s4[r]};
  end

endmodule
