// ============================================================================
// vsw_oq.sv   Slot queues, bank requests and word output
// ============================================================================

module vsw_oq
  import vsw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [TILE_BIN_COLS-1:0]             slice_rst_n,
  input  logic                                 scan_en,
  input  logic [BINS_PER_TILE-1:0]             push,
  input  logic [BINS_PER_TILE-1:0][WORD_W-1:0] push_word,
  input  logic [BINS_PER_TILE-1:0][2:0]        push_position,
  output logic [NUM_BANKS-1:0]                 wo_req,
  input  logic [NUM_BANKS-1:0]                 wo_grant,
  output logic                                 wo_valid,
  output logic [1:0]                           wo_bank,
  output logic [LOCAL_BIN_W-1:0]               wo_bin,
  output logic [2:0]                           wo_pos,
  output logic [WORD_W-1:0]                    wo_data,
  input  logic                                 wo_read_valid,
  input  logic [LOCAL_BIN_W-1:0]               wo_read_bin,
  output logic                                 wo_space_ok,
  output logic                                 wo_empty
);

  // --------------------------------------------------------------------------
  // Slot queues
  // --------------------------------------------------------------------------

  logic [BINS_PER_TILE-1:0]             head_valid;
  logic [BINS_PER_TILE-1:0][WORD_W-1:0] head_word;
  logic [BINS_PER_TILE-1:0][2:0]        head_position;
  logic [BINS_PER_TILE-1:0]             space_ok;
  logic [BINS_PER_TILE-1:0]             pop;

  for (genvar l = 0; l < BINS_PER_TILE; l++) begin : g_bin
    vsw_slot_queue u_queue (
      .clk           (clk),
      .rst_n         (slice_rst_n[l % TILE_BIN_COLS]),
      .scan_en       (scan_en),
      .push          (push[l]),
      .push_word     (push_word[l]),
      .push_position (push_position[l]),
      .pop           (pop[l]),
      .head_valid    (head_valid[l]),
      .head_word     (head_word[l]),
      .head_position (head_position[l]),
      .space_ok      (space_ok[l])
    );
  end

  // --------------------------------------------------------------------------
  // Bank requests, cycle 7
  // --------------------------------------------------------------------------

  // A bin may request while its head word is queued, its line is not held
  // and no earlier request of it is still waiting for its grant.
  logic [BINS_PER_TILE-1:0]                line_hold;
  logic [BINS_PER_TILE-1:0][1:0]           wait_count;
  logic [BINS_PER_TILE-1:0]                eligible;
  logic [NUM_BANKS-1:0][BINS_PER_TILE-1:0] bank_request;

  for (genvar l = 0; l < BINS_PER_TILE; l++) begin : g_request
    logic [1:0] head_bank;

    assign eligible[l] = head_valid[l] & ~line_hold[l] & (wait_count[l] == 2'd0);
    assign head_bank   = head_position[l][2:1] + 2'(l);

    for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank_match
      assign bank_request[k][l] = eligible[l] & (head_bank == 2'(k));
    end
  end

  logic [NUM_BANKS-1:0]                    bank_found;
  logic [NUM_BANKS-1:0][BINS_PER_TILE-1:0] bank_chosen;
  logic [NUM_BANKS-1:0][LOCAL_BIN_W-1:0]   bank_bin;
  logic [NUM_BANKS-1:0][LOCAL_BIN_W-1:0]   first_bin;

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    vsw_bank_arbiter u_arbiter (
      .request    (bank_request[k]),
      .first      (first_bin[k]),
      .found      (bank_found[k]),
      .chosen     (bank_chosen[k]),
      .chosen_bin (bank_bin[k])
    );
  end

  logic [BINS_PER_TILE-1:0] requested;

  always_comb begin
    requested = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      requested = requested | bank_chosen[k];
    end
  end

  // Request pipeline to the grant two cycles later
  logic [NUM_BANKS-1:0]                  request_valid_d1;
  logic [NUM_BANKS-1:0]                  request_valid_d2;
  logic [NUM_BANKS-1:0][LOCAL_BIN_W-1:0] request_bin;
  logic [NUM_BANKS-1:0][LOCAL_BIN_W-1:0] request_bin_d1;
  logic [NUM_BANKS-1:0][LOCAL_BIN_W-1:0] request_bin_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wo_req           <= '0;
      request_valid_d1 <= '0;
      request_valid_d2 <= '0;
      first_bin        <= '0;
    end else begin
      wo_req           <= bank_found;
      request_valid_d1 <= wo_req;
      request_valid_d2 <= request_valid_d1;
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (bank_found[k]) begin
          first_bin[k] <= bank_bin[k] + LOCAL_BIN_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    request_bin    <= bank_bin;
    request_bin_d1 <= request_bin;
    request_bin_d2 <= request_bin_d1;
  end

  // A bin may request again once the grant for its last request has acted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else begin
      for (int l = 0; l < BINS_PER_TILE; l++) begin
        if (requested[l]) begin
          wait_count[l] <= 2'd3;
        end else if (wait_count[l] != 2'd0) begin
          wait_count[l] <= wait_count[l] - 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant and word output, cycle 10
  // --------------------------------------------------------------------------

  // The grant comes straight from the top's grant register and selects the
  // word ahead of the output register.
  logic [NUM_BANKS-1:0]   granted;
  logic                   grant_any;
  logic [1:0]             grant_bank;
  logic [LOCAL_BIN_W-1:0] grant_bin;
  logic [WORD_W-1:0]      grant_word;
  logic [2:0]             grant_position;

  assign granted   = wo_grant & request_valid_d2;
  assign grant_any = granted != '0;

  always_comb begin
    grant_bank = '0;
    grant_bin  = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      grant_bank = grant_bank | (2'(k) & {2{granted[k]}});
      grant_bin  = grant_bin | (request_bin_d2[k] & {LOCAL_BIN_W{granted[k]}});
    end
  end

  always_comb begin
    grant_word     = '0;
    grant_position = '0;
    for (int l = 0; l < BINS_PER_TILE; l++) begin
      pop[l]         = grant_any & (grant_bin == LOCAL_BIN_W'(l));
      grant_word     = grant_word | (head_word[l] & {WORD_W{pop[l]}});
      grant_position = grant_position | (head_position[l] & {3{pop[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wo_valid <= 1'b0;
    end else begin
      wo_valid <= grant_any;
    end
  end

  logic output_clk;

  vsw_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wo_bank <= grant_bank;
    wo_bin  <= grant_bin;
    wo_pos  <= grant_position;
    wo_data <= grant_word;
  end

  // --------------------------------------------------------------------------
  // Line hold
  // --------------------------------------------------------------------------

  // A bin that sent position 7 waits until the top reports that line read
  logic                   read_valid_q;
  logic [LOCAL_BIN_W-1:0] read_bin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= wo_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bin_q <= wo_read_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_hold <= '0;
    end else begin
      for (int l = 0; l < BINS_PER_TILE; l++) begin
        if (pop[l] && head_position[l] == 3'd7) begin
          line_hold[l] <= 1'b1;
        end else if (read_valid_q && read_bin_q == LOCAL_BIN_W'(l)) begin
          line_hold[l] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wo_space_ok <= 1'b0;
      wo_empty    <= 1'b0;
    end else begin
      wo_space_ok <= &space_ok;
      wo_empty    <= (head_valid == '0) & ~wo_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      grant_after_request: assert ((wo_grant & ~request_valid_d2) == '0);
      grant_one_bank: assert ((wo_grant & (wo_grant - 1'b1)) == '0);
    end
  end
`endif

endmodule
