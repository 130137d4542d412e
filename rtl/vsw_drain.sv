// ============================================================================
// vsw_drain.sv   Line drain from the buffer to the write master
// ============================================================================

module vsw_drain
  import vsw_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_core_n,
  input  logic                               scan_en,

  input  logic [NUM_BINS-1:0]                line_pending,
  input  logic [NUM_BINS-1:0][7:0]           line_mask,
  input  logic                               write_busy,

  output logic                               read_enable,
  output logic [BIN_W-1:0]                   read_row,
  input  logic [NUM_BANKS-1:0][2*WORD_W-1:0] read_data,

  output logic                               line_valid,
  input  logic                               line_ready,
  output logic [BIN_W-1:0]                   line_bin,
  output logic [LINE_W-1:0]                  line_data,
  output logic [LINE_W/8-1:0]                line_strb,

  output logic [NUM_TILES-1:0]               notify_valid,
  output logic [LOCAL_BIN_W-1:0]             notify_bin,

  output logic                               wcb_idle
);

  localparam int BIN_SLOTS  = 1 << BIN_W;
  localparam int LINE_WORDS = 8;

  // --------------------------------------------------------------------------
  // Lowest set bit of the pending bitmap
  // --------------------------------------------------------------------------

  // Balanced tree, so the depth grows with the log of the bin count
  function automatic logic [BIN_W:0] lowest_set(input logic [BIN_SLOTS-1:0] bits);
    logic [BIN_SLOTS-1:0]            found;
    logic [BIN_SLOTS-1:0][BIN_W-1:0] index;
    for (int i = 0; i < BIN_SLOTS; i++) begin
      found[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < BIN_W; level++) begin
      for (int i = 0; i < (BIN_SLOTS >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i + 1] | BIN_W'(1 << level));
        found[i] = found[2*i] | found[2*i + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  logic [BIN_SLOTS-1:0] candidates;
  logic [BIN_SLOTS-1:0] at_or_after;
  logic [BIN_W-1:0]     pick_pointer;
  logic                 pick_valid;
  logic [BIN_W-1:0]     pick_bin;
  logic                 found_after;
  logic [BIN_W-1:0]     index_after;
  logic                 found_any;
  logic [BIN_W-1:0]     index_any;
  logic [BIN_W-1:0]     next_pick;

  assign candidates = BIN_SLOTS'(line_pending);

  always_comb begin
    for (int i = 0; i < BIN_SLOTS; i++) begin
      at_or_after[i] = (BIN_W'(i) >= pick_pointer);
    end
  end

  assign {found_after, index_after} = lowest_set(candidates & at_or_after);
  assign {found_any, index_any}     = lowest_set(candidates);
  assign next_pick                  = found_after ? index_after : index_any;

  // A pick is made only while the pick register is empty, so the bitmap it
  // sees already has the last read bin cleared
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pick_valid   <= 1'b0;
      pick_pointer <= '0;
    end else if (read_enable) begin
      pick_valid   <= 1'b0;
    end else if (!pick_valid && found_any) begin
      pick_valid   <= 1'b1;
      pick_pointer <= next_pick + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      pick_bin <= next_pick;
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  logic                  read_in_flight;
  logic [LINE_WORDS-1:0] read_mask;

  assign read_enable = pick_valid & ~read_in_flight & (~line_valid | line_ready);
  assign read_row    = pick_bin;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= read_enable;
    end
  end

  // Loaded in every cycle but used only in the cycle after a read, when it
  // holds the mask as it was before the read cleared it
  always_ff @(posedge clk) begin
    read_mask <= line_mask[pick_bin];
  end

  // --------------------------------------------------------------------------
  // Line register
  // --------------------------------------------------------------------------

  // pick_bin still holds the bin being read while its data returns, because
  // the next pick loads no earlier than the edge that fills this register
  logic [1:0]          first_bank;
  logic [LINE_W-1:0]   ordered_data;
  logic [LINE_W/8-1:0] ordered_strb;
  logic                line_clk;

  assign first_bank = pick_bin[1:0];

  always_comb begin
    for (int pair = 0; pair < LINE_WORDS / 2; pair++) begin
      ordered_data[2*WORD_W*pair +: 2*WORD_W] = read_data[2'(pair + int'(first_bank))];
    end
    for (int word = 0; word < LINE_WORDS; word++) begin
      ordered_strb[4*word +: 4] = {4{read_mask[word]}};
    end
  end

  vsw_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (read_in_flight),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_bin  <= pick_bin;
    line_data <= ordered_data;
    line_strb <= ordered_strb;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      line_valid <= 1'b0;
    end else if (read_in_flight) begin
      line_valid <= 1'b1;
    end else if (line_ready) begin
      line_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Line-read notification
  // --------------------------------------------------------------------------

  logic [TILE_W-1:0] pick_tile;

  assign pick_tile = TILE_W'(pick_bin / BIN_W'(BINS_PER_TILE));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      notify_valid <= '0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        notify_valid[tile] <= read_enable & (pick_tile == TILE_W'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    notify_bin <= LOCAL_BIN_W'(pick_bin % BIN_W'(BINS_PER_TILE));
  end

  assign wcb_idle = ~|line_pending & ~pick_valid & ~read_in_flight & ~line_valid & ~write_busy;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      read_only_pending_line: assert (!read_enable || line_pending[pick_bin]);
      line_held_until_taken: assert (!(read_in_flight && line_valid && !line_ready));
    end
  end
`endif

endmodule
