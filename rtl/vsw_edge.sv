// ============================================================================
// vsw_edge.sv   Edge and box test of every bin in the tile
// ============================================================================

module vsw_edge
  import vsw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0][4:0]          edge_tile_base,
  input  logic [2:0][1:0]          edge_bin_size,
  input  logic                     in_valid,
  input  logic [PRIM_W-1:0]        in_data,
  output logic [TILE_BIN_COLS-1:0] slice_accepted,
  output logic [TILE_BIN_COLS-1:0] slice_flush,
  output logic [BINS_PER_TILE-1:0] visible
);

  // --------------------------------------------------------------------------
  // Primitive fields
  // --------------------------------------------------------------------------

  logic [4:0] x_min;
  logic [4:0] x_max;
  logic [2:0] y_min;
  logic [2:0] y_max;
  logic       inclusive;
  logic [2:0] edge_enable;
  logic       negate;
  logic       pass_end;

  assign x_min       = in_data[X_MIN_LSB +: 5];
  assign x_max       = in_data[X_MAX_LSB +: 5];
  assign y_min       = in_data[Y_MIN_LSB +: 3];
  assign y_max       = in_data[Y_MAX_LSB +: 3];
  assign inclusive   = in_data[INCLUSIVE_BIT];
  assign edge_enable = in_data[EDGE_EN_LSB +: 3];
  assign negate      = in_data[NEGATE_BIT];
  assign pass_end    = in_data[PASS_END_BIT];

  // --------------------------------------------------------------------------
  // Transfer valid through stages 3 to 5
  // --------------------------------------------------------------------------

  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage3_valid <= in_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Edge terms
  // --------------------------------------------------------------------------

  logic [2:0][TILE_BIN_COLS-1:0][SUM_W-1:0] column_term;
  logic [2:0][TILE_ROWS-1:0][SUM_W-1:0]     row_term;

  for (genvar k = 0; k < 3; k++) begin : g_edge
    vsw_edge_terms u_terms (
      .clk          (clk),
      .scan_en      (scan_en),
      .in_valid     (in_valid),
      .stage3_valid (stage3_valid),
      .coeff_a      (in_data[k * EDGE_W + A_LSB +: 16]),
      .coeff_b      (in_data[k * EDGE_W + B_LSB +: 16]),
      .coeff_c      (in_data[k * EDGE_W + C_LSB +: 30]),
      .negate       (negate),
      .tile_base    (edge_tile_base[k]),
      .bin_size     (edge_bin_size[k]),
      .column_term  (column_term[k]),
      .row_term     (row_term[k])
    );
  end

  // --------------------------------------------------------------------------
  // Box and flags, stages 3 and 4
  // --------------------------------------------------------------------------

  logic [TILE_BIN_COLS-1:0] column_in_box;
  logic [TILE_ROWS-1:0]     row_in_box;

  always_comb begin
    for (int c = 0; c < TILE_BIN_COLS; c++) begin
      logic [4:0] column;
      column           = edge_tile_base[0] + 5'(c);
      column_in_box[c] = (x_min <= column) && (column <= x_max);
    end
    for (int r = 0; r < TILE_ROWS; r++) begin
      row_in_box[r] = (y_min <= 3'(r)) && (3'(r) <= y_max);
    end
  end

  logic [TILE_BIN_COLS-1:0] column_in_box_s3;
  logic [TILE_ROWS-1:0]     row_in_box_s3;
  logic                     inclusive_s3;
  logic [2:0]               edge_enable_s3;
  logic                     negate_s3;
  logic                     pass_end_s3;
  logic                     flags3_clk;

  vsw_clock_gate u_flags3_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (flags3_clk)
  );

  always_ff @(posedge flags3_clk) begin
    column_in_box_s3 <= column_in_box;
    row_in_box_s3    <= row_in_box;
    inclusive_s3     <= inclusive;
    edge_enable_s3   <= edge_enable;
    negate_s3        <= negate;
    pass_end_s3      <= pass_end;
  end

  logic [TILE_BIN_COLS-1:0] column_in_box_s4;
  logic [TILE_ROWS-1:0]     row_in_box_s4;
  logic                     inclusive_s4;
  logic [2:0]               edge_enable_s4;
  logic                     negate_s4;
  logic                     pass_end_s4;
  logic                     flags4_clk;

  vsw_clock_gate u_flags4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (flags4_clk)
  );

  always_ff @(posedge flags4_clk) begin
    column_in_box_s4 <= column_in_box_s3;
    row_in_box_s4    <= row_in_box_s3;
    inclusive_s4     <= inclusive_s3;
    edge_enable_s4   <= edge_enable_s3;
    negate_s4        <= negate_s3;
    pass_end_s4      <= pass_end_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: per-bin sums, sign test and box
  // --------------------------------------------------------------------------

  // A bin passes an edge when the sum is zero with inclusive set, or when its
  // sign matches negate: S > 0 for a plain edge, S < 0 for a negated one.
  logic [BINS_PER_TILE-1:0] visible_next;

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    for (genvar c = 0; c < TILE_BIN_COLS; c++) begin : g_column
      logic [2:0] edge_pass;

      for (genvar k = 0; k < 3; k++) begin : g_test
        logic [SUM_W-1:0] edge_sum;

        assign edge_sum     = column_term[k][c] + row_term[k][r];
        assign edge_pass[k] = ~edge_enable_s4[k] |
                              ((edge_sum == '0) ? inclusive_s4 : (edge_sum[SUM_W-1] == negate_s4));
      end

      assign visible_next[r * TILE_BIN_COLS + c] = column_in_box_s4[c] & row_in_box_s4[r] & (&edge_pass);
    end
  end

  logic stage5_clk;

  vsw_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    visible <= visible_next;
  end

  // Primitive and flush strobes for the encoders, one copy per column slice.
  // The copies are kept in synthesis because they start the encoder loop.
  for (genvar c = 0; c < TILE_BIN_COLS; c++) begin : g_slice
    logic accepted_copy;
    logic flush_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_copy <= 1'b0;
        flush_copy    <= 1'b0;
      end else begin
        accepted_copy <= stage4_valid & ~pass_end_s4;
        flush_copy    <= stage4_valid & pass_end_s4;
      end
    end

    assign slice_accepted[c] = accepted_copy;
    assign slice_flush[c]    = flush_copy;
  end

endmodule
