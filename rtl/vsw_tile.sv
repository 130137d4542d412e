// ============================================================================
// vsw_tile.sv   Hardened tile: edge test, encoders, output queue
// ============================================================================

module vsw_tile
  import vsw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  input  logic [TILE_W-1:0]      tile_index,
  input  logic [1:0]             cfg_bin_size,
  input  logic                   bc_valid,
  input  logic [PRIM_W-1:0]      bc_data,
  output logic [NUM_BANKS-1:0]   wo_req,
  input  logic [NUM_BANKS-1:0]   wo_grant,
  output logic                   wo_valid,
  output logic [1:0]             wo_bank,
  output logic [LOCAL_BIN_W-1:0] wo_bin,
  output logic [2:0]             wo_pos,
  output logic [WORD_W-1:0]      wo_data,
  input  logic                   wo_read_valid,
  input  logic [LOCAL_BIN_W-1:0] wo_read_bin,
  output logic                   wo_space_ok,
  output logic                   wo_empty
);

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // Input, configuration and reset registers
  // --------------------------------------------------------------------------

  logic                     common_rst_n;
  logic [TILE_BIN_COLS-1:0] slice_rst_n;
  logic [TILE_W-1:0]        tile_position;
  logic [2:0][4:0]          edge_tile_base;
  logic [2:0][1:0]          edge_bin_size;
  logic                     in_valid;
  logic [PRIM_W-1:0]        in_data;

  vsw_tile_in u_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (tile_index),
    .cfg_bin_size   (cfg_bin_size),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .common_rst_n   (common_rst_n),
    .slice_rst_n    (slice_rst_n),
    .tile_position  (tile_position),
    .edge_tile_base (edge_tile_base),
    .edge_bin_size  (edge_bin_size),
    .in_valid       (in_valid),
    .in_data        (in_data)
  );

  // --------------------------------------------------------------------------
  // Edge test, cycles 3 to 5
  // --------------------------------------------------------------------------

  logic [TILE_BIN_COLS-1:0] slice_accepted;
  logic [TILE_BIN_COLS-1:0] slice_flush;
  logic [BINS_PER_TILE-1:0] visible;

  vsw_edge u_edge (
    .clk            (clk),
    .rst_n          (common_rst_n),
    .scan_en        (scan_en),
    .edge_tile_base (edge_tile_base),
    .edge_bin_size  (edge_bin_size),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .slice_accepted (slice_accepted),
    .slice_flush    (slice_flush),
    .visible        (visible)
  );

  // --------------------------------------------------------------------------
  // Encoders, cycle 6
  // --------------------------------------------------------------------------

  logic [BINS_PER_TILE-1:0]             push;
  logic [BINS_PER_TILE-1:0][WORD_W-1:0] push_word;
  logic [BINS_PER_TILE-1:0][2:0]        push_position;

  for (genvar l = 0; l < BINS_PER_TILE; l++) begin : g_bin
    localparam int COLUMN = l % TILE_BIN_COLS;

    // A stream starts at line position b mod 8, with b the global bin number
    logic [2:0] start_position;

    assign start_position = 3'(int'(tile_position) * BINS_PER_TILE + l);

    vsw_enc u_enc (
      .clk            (clk),
      .rst_n          (slice_rst_n[COLUMN]),
      .scan_en        (scan_en),
      .start_position (start_position),
      .accepted       (slice_accepted[COLUMN]),
      .flush          (slice_flush[COLUMN]),
      .visible        (visible[l]),
      .push           (push[l]),
      .push_word      (push_word[l]),
      .push_position  (push_position[l])
    );
  end

  // --------------------------------------------------------------------------
  // Output queue, cycles 7 to 10
  // --------------------------------------------------------------------------

  vsw_oq u_oq (
    .clk           (clk),
    .rst_n         (common_rst_n),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_word     (push_word),
    .push_position (push_position),
    .wo_req        (wo_req),
    .wo_grant      (wo_grant),
    .wo_valid      (wo_valid),
    .wo_bank       (wo_bank),
    .wo_bin        (wo_bin),
    .wo_pos        (wo_pos),
    .wo_data       (wo_data),
    .wo_read_valid (wo_read_valid),
    .wo_read_bin   (wo_read_bin),
    .wo_space_ok   (wo_space_ok),
    .wo_empty      (wo_empty)
  );

endmodule
