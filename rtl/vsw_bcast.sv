// ============================================================================
// vsw_bcast.sv   Broadcast register of the primitive to the tiles
// ============================================================================

module vsw_bcast
  import vsw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_core_n,
  input  logic                              scan_en,

  input  logic                              link_valid,
  input  logic [PRIM_W-1:0]                 link_data,

  output logic [NUM_TILES-1:0]              bc_valid,
  output logic [NUM_TILES-1:0][PRIM_W-1:0]  bc_data
);

  // The data register has one copy per column of tiles (k, k + 4), placed
  // in the spine between the two tiles that face each other, while a single
  // valid flop drives all eight
  localparam int COPIES = 4;

  logic                          valid_q;
  logic [COPIES-1:0][PRIM_W-1:0] copy_data;
  logic [COPIES-1:0]             copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy

    logic [PRIM_W-1:0] data_q;

    vsw_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_valid),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[copy])
    );

    always_ff @(posedge copy_clk[copy]) begin
      data_q <= link_data;
    end

    assign copy_data[copy] = data_q;

  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    assign bc_valid[tile] = valid_q;
    assign bc_data[tile]  = copy_data[tile % COPIES];
  end

endmodule
