// ============================================================================
// vsw_rotation_check.sv   Rotating order of a tile's bank requests
// ============================================================================

module vsw_rotation_check
  import vsw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [TILE_W-1:0]        tile_index,
  input  logic [BINS_PER_TILE-1:0] word_added,
  input  logic [NUM_BANKS-1:0]     wo_req,
  input  logic [NUM_BANKS-1:0]     wo_grant,
  input  logic                     wo_valid,
  input  logic [1:0]               wo_bank,
  input  logic [LOCAL_BIN_W-1:0]   wo_bin,
  input  logic [2:0]               wo_pos,
  input  logic                     wo_read_valid,
  input  logic [LOCAL_BIN_W-1:0]   wo_read_bin,
  output logic                     idle,
  output int                       choices,
  output int                       contested
);

  // --------------------------------------------------------------------------
  // Request state of every bin, kept from the tile's ports
  // --------------------------------------------------------------------------

  // The ports name a request's bin only when it is granted, so the model takes
  // each bank's bin from its own rotating choice and checks it at the grant.
  // A wrong choice then also shows as a request on the wrong bank or cycle.

  int         queued   [BINS_PER_TILE];
  logic [2:0] position [BINS_PER_TILE];
  logic       held     [BINS_PER_TILE];
  int         waiting  [BINS_PER_TILE];
  int         last_bin [NUM_BANKS];

  // Requests of the last three cycles, as this model chose them
  logic [NUM_BANKS-1:0]   request_now;
  logic [NUM_BANKS-1:0]   request_d1;
  logic [NUM_BANKS-1:0]   request_d2;
  int                     bin_now [NUM_BANKS];
  int                     bin_d1  [NUM_BANKS];
  int                     bin_d2  [NUM_BANKS];

  // Granted word due at the output in the next cycle
  logic                   word_due;
  logic [1:0]             due_bank;
  int                     due_bin;
  logic [2:0]             due_position;

  logic                   read_q;
  int                     read_bin_q;
  logic                   checking;

  always_comb begin
    idle = 1'b1;
    for (int l = 0; l < BINS_PER_TILE; l++) begin
      if (queued[l] != 0 || held[l]) begin
        idle = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    logic [BINS_PER_TILE-1:0] eligible [NUM_BANKS];
    logic [NUM_BANKS-1:0]     found;
    int                       chosen [NUM_BANKS];
    logic [BINS_PER_TILE-1:0] popped;
    int                       grants;
    int                       new_choices;
    int                       new_contested;

    if (!rst_n) begin
      for (int l = 0; l < BINS_PER_TILE; l++) begin
        queued[l]   <= 0;
        position[l] <= 3'(int'(tile_index) * BINS_PER_TILE + l);
        held[l]     <= 1'b0;
        waiting[l]  <= 0;
      end
      for (int k = 0; k < NUM_BANKS; k++) begin
        last_bin[k] <= BINS_PER_TILE - 1;
      end
      request_now <= '0;
      request_d1  <= '0;
      request_d2  <= '0;
      word_due    <= 1'b0;
      read_q      <= 1'b0;
      checking    <= 1'b0;
      choices     <= 0;
      contested   <= 0;
    end else begin
      checking <= 1'b1;

      // Requests and the granted word against the model
      if (checking) begin
        for (int k = 0; k < NUM_BANKS; k++) begin
          rotation_request: assert (wo_req[k] == request_now[k])
            else $error("%m: bank %0d request %b, expected %b", k, wo_req[k], request_now[k]);
        end
        rotation_word: assert (wo_valid == word_due)
          else $error("%m: wo_valid %b, expected %b", wo_valid, word_due);
        if (wo_valid && word_due) begin
          rotation_order: assert (wo_bank == due_bank && int'(wo_bin) == due_bin && wo_pos == due_position)
            else $error("%m: bank %0d granted bin %0d position %0d, the rotating order gives bank %0d bin %0d position %0d",
                        wo_bank, wo_bin, wo_pos, due_bank, due_bin, due_position);
        end
      end

      // Grant of the request made two cycles ago
      popped   = '0;
      grants   = 0;
      word_due <= 1'b0;
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (wo_grant[k]) begin
          rotation_grant: assert (request_d2[k])
            else $error("%m: grant on bank %0d without a request", k);
        end
        if (wo_grant[k] && request_d2[k]) begin
          grants++;
          popped[bin_d2[k]] = 1'b1;
          word_due          <= 1'b1;
          due_bank          <= 2'(k);
          due_bin           <= bin_d2[k];
          due_position      <= position[bin_d2[k]];
        end
      end
      rotation_one_grant: assert (grants <= 1)
        else $error("%m: %0d banks granted in one cycle", grants);

      // Bins eligible on each bank
      for (int k = 0; k < NUM_BANKS; k++) begin
        eligible[k] = '0;
      end
      for (int l = 0; l < BINS_PER_TILE; l++) begin
        if (queued[l] != 0 && !held[l] && waiting[l] == 0) begin
          eligible[(int'(position[l][2:1]) + l) % NUM_BANKS][l] = 1'b1;
        end
      end

      // Rotating choice after the last bin requested on the bank
      new_choices   = choices;
      new_contested = contested;
      for (int k = 0; k < NUM_BANKS; k++) begin
        found[k]  = 1'b0;
        chosen[k] = 0;
        for (int step = 1; step <= BINS_PER_TILE; step++) begin
          int bin;
          bin = (last_bin[k] + step) % BINS_PER_TILE;
          if (eligible[k][bin] && !found[k]) begin
            found[k]  = 1'b1;
            chosen[k] = bin;
          end
        end
        if (found[k]) begin
          last_bin[k] <= chosen[k];
          new_choices++;
        end
        if ($countones(eligible[k]) > 1) begin
          new_contested++;
        end
      end
      choices   <= new_choices;
      contested <= new_contested;

      request_now <= found;
      request_d1  <= request_now;
      request_d2  <= request_d1;
      for (int k = 0; k < NUM_BANKS; k++) begin
        bin_now[k] <= chosen[k];
        bin_d1[k]  <= bin_now[k];
        bin_d2[k]  <= bin_d1[k];
      end

      // Waits, words and line hold of each bin
      for (int l = 0; l < BINS_PER_TILE; l++) begin
        logic requested;
        requested = 1'b0;
        for (int k = 0; k < NUM_BANKS; k++) begin
          if (found[k] && chosen[k] == l) begin
            requested = 1'b1;
          end
        end
        if (requested) begin
          waiting[l] <= 3;
        end else if (waiting[l] != 0) begin
          waiting[l] <= waiting[l] - 1;
        end

        queued[l] <= queued[l] + int'(word_added[l]) - int'(popped[l]);
        if (popped[l]) begin
          position[l] <= position[l] + 3'd1;
        end
        if (popped[l] && position[l] == 3'd7) begin
          held[l] <= 1'b1;
        end else if (read_q && read_bin_q == l) begin
          held[l] <= 1'b0;
        end
      end

      // The line read reaches the hold one cycle after the port
      read_q     <= wo_read_valid;
      read_bin_q <= int'(wo_read_bin);
    end
  end

endmodule
