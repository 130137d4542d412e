// ============================================================================
// vsw_merge.sv   Bank allocation and merge of the tiles' words
// ============================================================================

module vsw_merge
  import vsw_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_core_n,
  input  logic                                       scan_en,

  input  logic [NUM_TILES-1:0][NUM_BANKS-1:0]        tile_request,
  output logic [NUM_TILES-1:0][NUM_BANKS-1:0]        tile_grant,

  input  logic [NUM_TILES-1:0]                       word_valid,
  input  logic [NUM_TILES-1:0][1:0]                  word_bank,
  input  logic [NUM_TILES-1:0][LOCAL_BIN_W-1:0]      word_bin,
  input  logic [NUM_TILES-1:0][2:0]                  word_pos,
  input  logic [NUM_TILES-1:0][WORD_W-1:0]           word_data,

  output logic [NUM_BANKS-1:0]                       write_valid,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]            write_bin,
  output logic [NUM_BANKS-1:0][2:0]                  write_pos,
  output logic [NUM_BANKS-1:0][WORD_W-1:0]           write_data,

  output logic                                       merge_idle
);

  localparam int POS_W = 3;

  // --------------------------------------------------------------------------
  // Rotating priority pickers
  // --------------------------------------------------------------------------

  // The priority is kept as a mask of the requesters at or after the
  // pointer, so no compare against a pointer sits in the allocation path
  function automatic logic [NUM_TILES-1:0] pick_tile(
    input logic [NUM_TILES-1:0] bits,
    input logic [NUM_TILES-1:0] priority_mask
  );
    logic [NUM_TILES-1:0] preferred;
    logic [NUM_TILES-1:0] first_preferred;
    logic [NUM_TILES-1:0] first_any;
    logic                 seen_preferred;
    logic                 seen_any;
    preferred      = bits & priority_mask;
    seen_preferred = 1'b0;
    seen_any       = 1'b0;
    for (int i = 0; i < NUM_TILES; i++) begin
      first_preferred[i] = preferred[i] & ~seen_preferred;
      first_any[i]       = bits[i] & ~seen_any;
      seen_preferred     = seen_preferred | preferred[i];
      seen_any           = seen_any | bits[i];
    end
    return seen_preferred ? first_preferred : first_any;
  endfunction

  function automatic logic [NUM_BANKS-1:0] pick_bank(
    input logic [NUM_BANKS-1:0] bits,
    input logic [NUM_BANKS-1:0] priority_mask
  );
    logic [NUM_BANKS-1:0] preferred;
    logic [NUM_BANKS-1:0] first_preferred;
    logic [NUM_BANKS-1:0] first_any;
    logic                 seen_preferred;
    logic                 seen_any;
    preferred      = bits & priority_mask;
    seen_preferred = 1'b0;
    seen_any       = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      first_preferred[i] = preferred[i] & ~seen_preferred;
      first_any[i]       = bits[i] & ~seen_any;
      seen_preferred     = seen_preferred | preferred[i];
      seen_any           = seen_any | bits[i];
    end
    return seen_preferred ? first_preferred : first_any;
  endfunction

  // --------------------------------------------------------------------------
  // Request register and allocation
  // --------------------------------------------------------------------------

  // Two rounds of offer and accept per cycle. The second round offers the
  // banks left over to the tiles left over, so that a tile with a backlog
  // is not held to its fair share. Priorities move only past an offer
  // accepted in the first round, which keeps them apart under steady load.
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] request_q;
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] bank_requests;
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] offer;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] offers_to_tile;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] accept;
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] bank_accepted;
  logic [NUM_BANKS-1:0]                bank_matched;
  logic [NUM_TILES-1:0]                tile_matched;
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] second_requests;
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] second_offer;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] second_offers_to_tile;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] second_accept;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] allocation;
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] bank_priority;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] tile_priority;
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] bank_priority_next;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] tile_priority_next;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      request_q <= '0;
    end else begin
      request_q <= tile_request;
    end
  end

  // First round
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_offer
    for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
      assign bank_requests[bank][tile]  = request_q[tile][bank];
      assign offers_to_tile[tile][bank] = offer[bank][tile];
      assign bank_accepted[bank][tile]  = accept[tile][bank];
    end
    assign offer[bank]        = pick_tile(bank_requests[bank], bank_priority[bank]);
    assign bank_matched[bank] = |bank_accepted[bank];
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_accept
    assign accept[tile]       = pick_bank(offers_to_tile[tile], tile_priority[tile]);
    assign tile_matched[tile] = |accept[tile];
  end

  // Second round
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_second_offer
    for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
      assign second_requests[bank][tile]       = request_q[tile][bank] & ~bank_matched[bank] & ~tile_matched[tile];
      assign second_offers_to_tile[tile][bank] = second_offer[bank][tile];
    end
    assign second_offer[bank] = pick_tile(second_requests[bank], bank_priority[bank]);
  end

  // A tile takes the lowest leftover offer, because a rotating choice here
  // would lengthen the allocation path and gains nothing in fairness
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_second_accept
    assign second_accept[tile] = pick_bank(second_offers_to_tile[tile], '0);
    assign allocation[tile]    = accept[tile] | second_accept[tile];
  end

  // Next priority starts just past the accepted winner
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_next
    assign bank_priority_next[bank][0] = 1'b0;
    for (genvar tile = 1; tile < NUM_TILES; tile++) begin : g_tile
      assign bank_priority_next[bank][tile] = |bank_accepted[bank][tile-1:0];
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile_next
    assign tile_priority_next[tile][0] = 1'b0;
    for (genvar bank = 1; bank < NUM_BANKS; bank++) begin : g_bank
      assign tile_priority_next[tile][bank] = |accept[tile][bank-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bank_priority <= '1;
      tile_priority <= '1;
      tile_grant    <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_matched[bank]) begin
          bank_priority[bank] <= bank_priority_next[bank];
        end
      end
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (tile_matched[tile]) begin
          tile_priority[tile] <= tile_priority_next[tile];
        end
      end
      tile_grant <= allocation;
    end
  end

  // --------------------------------------------------------------------------
  // Merge register
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                merge_enable;
  logic [NUM_BANKS-1:0]                merge_clk;
  logic [NUM_BANKS-1:0][BIN_W-1:0]     merge_bin;
  logic [NUM_BANKS-1:0][POS_W-1:0]     merge_pos;
  logic [NUM_BANKS-1:0][WORD_W-1:0]    merge_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_source

    logic [NUM_TILES-1:0] source;
    logic [BIN_W-1:0]     selected_bin;
    logic [POS_W-1:0]     selected_pos;
    logic [WORD_W-1:0]    selected_data;

    for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
      assign source[tile] = word_valid[tile] & (word_bank[tile] == 2'(bank));
    end

    always_comb begin
      selected_bin  = '0;
      selected_pos  = '0;
      selected_data = '0;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (source[tile]) begin
          selected_bin  = selected_bin | (BIN_W'(tile * BINS_PER_TILE) + BIN_W'(word_bin[tile]));
          selected_pos  = selected_pos | word_pos[tile];
          selected_data = selected_data | word_data[tile];
        end
      end
    end

    assign merge_enable[bank] = |source;
    assign merge_bin[bank]    = selected_bin;
    assign merge_pos[bank]    = selected_pos;
    assign merge_data[bank]   = selected_data;

  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= merge_enable;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_merge

    logic [BIN_W-1:0]  bin_q;
    logic [POS_W-1:0]  pos_q;
    logic [WORD_W-1:0] data_q;

    vsw_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (merge_clk[bank])
    );

    always_ff @(posedge merge_clk[bank]) begin
      bin_q  <= merge_bin[bank];
      pos_q  <= merge_pos[bank];
      data_q <= merge_data[bank];
    end

    assign write_bin[bank]  = bin_q;
    assign write_pos[bank]  = pos_q;
    assign write_data[bank] = data_q;

  end

  assign merge_idle = ~|{request_q, tile_grant, word_valid, write_valid};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic [NUM_BANKS-1:0][NUM_TILES-1:0] grant_by_bank;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0] grant_seen;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_grant_by_bank
    for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
      assign grant_by_bank[bank][tile] = tile_grant[tile][bank];
    end
  end

  always_ff @(posedge clk) begin
    grant_seen <= tile_grant;
    if (rst_core_n) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_to_one_tile: assert ((grant_by_bank[bank] & (grant_by_bank[bank] - 1'b1)) == '0);
      end
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        tile_to_one_bank: assert ((tile_grant[tile] & (tile_grant[tile] - 1'b1)) == '0);
        word_follows_grant: assert (!word_valid[tile] || grant_seen[tile] == (NUM_BANKS'(1) << word_bank[tile]));
      end
    end
  end
`endif

endmodule
