// ============================================================================
// vsw_tile_tb.sv   Tile testbench for the bank request order
// ============================================================================

module vsw_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vsw_pkg::*;

  localparam int PRIMITIVES      = 3000;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int WORD_STAGES     = 4;
  localparam int LONGEST_RUN     = 200;
  localparam int MIN_CONTESTED   = 100;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   clk           = 1'b0;
  logic                   rst_n         = 1'b0;
  logic [TILE_W-1:0]      tile_index    = '0;
  logic                   bc_valid      = 1'b0;
  logic [PRIM_W-1:0]      bc_data       = '0;
  logic [NUM_BANKS-1:0]   wo_req;
  logic [NUM_BANKS-1:0]   wo_grant      = '0;
  logic                   wo_valid;
  logic [1:0]             wo_bank;
  logic [LOCAL_BIN_W-1:0] wo_bin;
  logic [2:0]             wo_pos;
  logic [WORD_W-1:0]      wo_data;
  logic                   wo_read_valid = 1'b0;
  logic [LOCAL_BIN_W-1:0] wo_read_bin   = '0;
  logic                   wo_space_ok;
  logic                   wo_empty;
  logic [3:0]             scan_out;

  vsw_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .tile_index    (tile_index),
    .cfg_bin_size  (2'd0),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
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

  // Words that enter the slot queues, WORD_STAGES cycles after their primitive
  logic [BINS_PER_TILE-1:0] word_stage [WORD_STAGES];
  logic                     idle;
  int                       choices;
  int                       contested;

  vsw_rotation_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_index    (tile_index),
    .word_added    (word_stage[WORD_STAGES-1]),
    .wo_req        (wo_req),
    .wo_grant      (wo_grant),
    .wo_valid      (wo_valid),
    .wo_bank       (wo_bank),
    .wo_bin        (wo_bin),
    .wo_pos        (wo_pos),
    .wo_read_valid (wo_read_valid),
    .wo_read_bin   (wo_read_bin),
    .idle          (idle),
    .choices       (choices),
    .contested     (contested)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 0.909;
  int  period_ps = 909;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    #1.0;
    forever begin
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog, run still going after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // ==========================================================================
  // Encoder model
  // ==========================================================================

  // Every primitive has its edges disabled, so a bin sees it exactly when the
  // bin lies in the box. A hit after v misses costs 2 * floor(log2(v + 1)) + 1
  // bits, and a word completes when the fill reaches 32.
  int run_length [BINS_PER_TILE];
  int fill       [BINS_PER_TILE];

  function automatic int code_length(input int misses);
    int order;
    order = 0;
    while ((2 << order) <= misses + 1) begin
      order++;
    end
    return 2 * order + 1;
  endfunction

  function automatic logic [BINS_PER_TILE-1:0] encode(input logic [BINS_PER_TILE-1:0] visible);
    logic [BINS_PER_TILE-1:0] completed;
    completed = '0;
    for (int l = 0; l < BINS_PER_TILE; l++) begin
      if (visible[l]) begin
        fill[l]       = fill[l] + code_length(run_length[l]);
        run_length[l] = 0;
        if (fill[l] >= WORD_W) begin
          fill[l]      = fill[l] - WORD_W;
          completed[l] = 1'b1;
        end
      end else begin
        run_length[l]++;
        if (run_length[l] > LONGEST_RUN) begin
          $error("bin %0d missed %0d primitives in a row, beyond the bench's model", l, run_length[l]);
        end
      end
    end
    return completed;
  endfunction

  // ==========================================================================
  // Primitives
  // ==========================================================================

  logic [BINS_PER_TILE-1:0] completed_now = '0;

  always @(posedge clk) begin
    word_stage[0] <= completed_now;
    for (int i = 1; i < WORD_STAGES; i++) begin
      word_stage[i] <= word_stage[i-1];
    end
  end

  // Boxes around the tile's three columns and four rows, a quarter of them
  // covering every bin so that no run grows long
  task automatic send_primitive();
    int                       column_first;
    int                       x_min;
    int                       x_max;
    int                       y_min;
    int                       y_max;
    logic [BINS_PER_TILE-1:0] visible;

    column_first = int'(tile_index) * TILE_BIN_COLS;
    if ($urandom_range(3) == 0) begin
      x_min = column_first;
      x_max = column_first + TILE_BIN_COLS - 1;
      y_min = 0;
      y_max = TILE_ROWS - 1;
    end else begin
      x_min = column_first + $urandom_range(TILE_BIN_COLS) - 1;
      x_min = (x_min < 0) ? 0 : x_min;
      x_max = x_min + $urandom_range(TILE_BIN_COLS);
      y_min = $urandom_range(TILE_ROWS - 1);
      y_max = y_min + $urandom_range(TILE_ROWS - 1);
    end

    for (int l = 0; l < BINS_PER_TILE; l++) begin
      visible[l] = (x_min <= column_first + l % TILE_BIN_COLS) && (column_first + l % TILE_BIN_COLS <= x_max) &&
                   (y_min <= l / TILE_BIN_COLS) && (l / TILE_BIN_COLS <= y_max);
    end

    bc_data                  = '0;
    bc_data[X_MIN_LSB +: 5]  = 5'(x_min);
    bc_data[X_MAX_LSB +: 5]  = 5'(x_max);
    bc_data[Y_MIN_LSB +: 3]  = 3'(y_min);
    bc_data[Y_MAX_LSB +: 3]  = 3'(y_max);
    bc_valid                 = 1'b1;
    completed_now            = encode(visible);
  endtask

  // ==========================================================================
  // Grants and line reads
  // ==========================================================================

  // At most one bank per cycle, granted two cycles after its request, and
  // about half of the requests dropped so that bins request again
  logic [NUM_BANKS-1:0] request_d1 = '0;
  logic [NUM_BANKS-1:0] request_d2 = '0;
  int                   read_queue [$];
  int                   read_delay [$];

  always @(posedge clk) begin
    request_d1 <= wo_req;
    request_d2 <= request_d1;
    if (wo_valid && wo_pos == 3'd7) begin
      read_queue.push_back(int'(wo_bin));
      read_delay.push_back(cycle + 2 + $urandom_range(30));
    end
  end

  always @(negedge clk) begin
    logic [NUM_BANKS-1:0] candidates;
    int                   pick;

    wo_grant      = '0;
    wo_read_valid = 1'b0;
    if (rst_n) begin
      candidates = request_d2;
      if (candidates != '0 && $urandom_range(1) != 0) begin
        pick = $urandom_range(NUM_BANKS - 1);
        while (!candidates[pick]) begin
          pick = (pick + 1) % NUM_BANKS;
        end
        wo_grant[pick] = 1'b1;
      end
      if (read_queue.size() != 0 && cycle >= read_delay[0]) begin
        wo_read_valid = 1'b1;
        wo_read_bin   = LOCAL_BIN_W'(read_queue.pop_front());
        void'(read_delay.pop_front());
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  initial begin : sequencer
    int tile;
    int seed;
    int sent;

    if (!$value$plusargs("tile=%d", tile)) begin
      tile = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    tile_index = TILE_W'(tile);
    for (int l = 0; l < BINS_PER_TILE; l++) begin
      run_length[l] = 0;
      fill[l]       = 0;
    end
    for (int i = 0; i < WORD_STAGES; i++) begin
      word_stage[i] = '0;
    end

    // Reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Primitives at full rate while every slot queue has room, with some gaps
    sent = 0;
    while (sent < PRIMITIVES) begin
      @(negedge clk);
      bc_valid      = 1'b0;
      completed_now = '0;
      if (wo_space_ok && $urandom_range(7) != 0) begin
        send_primitive();
        sent++;
      end
    end
    @(negedge clk);
    bc_valid      = 1'b0;
    completed_now = '0;

    // Drain
    repeat (WORD_STAGES + 2) @(negedge clk);
    while (!idle || !wo_empty) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);

    $display("tile %0d: %0d requests, %0d bank cycles with two or more eligible bins", tile, choices, contested);
    if (contested < MIN_CONTESTED) begin
      $display("BENCH FAIL: only %0d bank cycles with two or more eligible bins, at least %0d needed", contested,
               MIN_CONTESTED);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
