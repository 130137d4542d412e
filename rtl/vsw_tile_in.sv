// ============================================================================
// vsw_tile_in.sv   Tile input, configuration and reset registers
// ============================================================================

module vsw_tile_in
  import vsw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [TILE_W-1:0]        tile_index,
  input  logic [1:0]               cfg_bin_size,
  input  logic                     bc_valid,
  input  logic [PRIM_W-1:0]        bc_data,
  output logic                     common_rst_n,
  output logic [TILE_BIN_COLS-1:0] slice_rst_n,
  output logic [TILE_W-1:0]        tile_position,
  output logic [2:0][4:0]          edge_tile_base,
  output logic [2:0][1:0]          edge_bin_size,
  output logic                     in_valid,
  output logic [PRIM_W-1:0]        in_data
);

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------

  // One copy for the shared logic and one per column slice of encoders and
  // slot queues. The copies are kept in synthesis so that each reset net
  // stays inside its slice.
  logic common_reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    common_reset_q <= rst_n;
  end

  assign common_rst_n = common_reset_q;

  for (genvar c = 0; c < TILE_BIN_COLS; c++) begin : g_slice
    logic slice_reset_q;

    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_q <= rst_n;
    end

    assign slice_rst_n[c] = slice_reset_q;
  end

  // --------------------------------------------------------------------------
  // Static inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    tile_position <= tile_index;
  end

  // The first column and the bin size steer every multiplier of an edge, so
  // each edge gets its own kept copy.
  for (genvar k = 0; k < 3; k++) begin : g_edge
    logic [4:0] tile_base_copy;
    logic [1:0] bin_size_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      tile_base_copy <= 5'(tile_index * TILE_BIN_COLS);
      bin_size_copy  <= cfg_bin_size;
    end

    assign edge_tile_base[k] = tile_base_copy;
    assign edge_bin_size[k]  = bin_size_copy;
  end

  // --------------------------------------------------------------------------
  // Input register, cycle 2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= bc_data;
  end

endmodule
