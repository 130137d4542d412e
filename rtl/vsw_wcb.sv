// ============================================================================
// vsw_wcb.sv   Write-combining buffer banks and line state
// ============================================================================

module vsw_wcb
  import vsw_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_core_n,

  input  logic [NUM_BANKS-1:0]               write_valid,
  input  logic [NUM_BANKS-1:0][BIN_W-1:0]    write_bin,
  input  logic [NUM_BANKS-1:0][2:0]          write_pos,
  input  logic [NUM_BANKS-1:0][WORD_W-1:0]   write_data,

  input  logic                               final_sweep,

  input  logic                               read_enable,
  input  logic [BIN_W-1:0]                   read_row,
  output logic [NUM_BANKS-1:0][2*WORD_W-1:0] read_data,

  output logic [NUM_BINS-1:0]                line_pending,
  output logic [NUM_BINS-1:0][7:0]           line_mask,
  output logic                               write_busy
);

  localparam int LINE_WORDS = 8;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0][2*WORD_W-1:0] bank_data;
  logic [NUM_BANKS-1:0][2*WORD_W-1:0] bank_mask;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_write
    assign bank_data[bank] = {write_data[bank], write_data[bank]};
    assign bank_mask[bank] = {{WORD_W{write_pos[bank][0]}}, {WORD_W{~write_pos[bank][0]}}};
  end

  vsw_wcb_ram u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[0]),
    .write_enable (write_valid[0]),
    .write_row    (write_bin[0]),
    .write_data   (bank_data[0]),
    .write_mask   (bank_mask[0])
  );

  vsw_wcb_ram u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[1]),
    .write_enable (write_valid[1]),
    .write_row    (write_bin[1]),
    .write_data   (bank_data[1]),
    .write_mask   (bank_mask[1])
  );

  vsw_wcb_ram u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[2]),
    .write_enable (write_valid[2]),
    .write_row    (write_bin[2]),
    .write_data   (bank_data[2]),
    .write_mask   (bank_mask[2])
  );

  vsw_wcb_ram u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[3]),
    .write_enable (write_valid[3]),
    .write_row    (write_bin[3]),
    .write_data   (bank_data[3]),
    .write_mask   (bank_mask[3])
  );

  assign write_busy = |write_valid;

  // --------------------------------------------------------------------------
  // Line state per bin
  // --------------------------------------------------------------------------

  // Positions 2k and 2k + 1 of bin b live in bank (k + b) mod 4, so each
  // position bit of a bin is written from exactly one bank
  logic [NUM_BANKS-1:0]               line_end;
  logic [NUM_BANKS-1:0][NUM_BINS-1:0] bin_hit;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_decode
    assign line_end[bank] = (write_pos[bank] == 3'(LINE_WORDS - 1));
    for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_bin
      assign bin_hit[bank][bin] = write_valid[bank] & (write_bin[bank] == BIN_W'(bin));
    end
  end

  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_bin
    localparam int LAST_BANK = (LINE_WORDS / 2 - 1 + bin) % NUM_BANKS;

    logic [LINE_WORDS-1:0] written;
    logic                  complete;
    logic                  drained;

    for (genvar pair = 0; pair < LINE_WORDS / 2; pair++) begin : g_pair
      localparam int BANK = (pair + bin) % NUM_BANKS;
      assign written[2*pair]     = bin_hit[BANK][bin] & ~write_pos[BANK][0];
      assign written[2*pair + 1] = bin_hit[BANK][bin] & write_pos[BANK][0];
    end

    assign complete = bin_hit[LAST_BANK][bin] & line_end[LAST_BANK];
    assign drained  = read_enable & (read_row == BIN_W'(bin));

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        line_mask[bin]    <= '0;
        line_pending[bin] <= 1'b0;
      end else if (drained) begin
        line_mask[bin]    <= '0;
        line_pending[bin] <= 1'b0;
      end else begin
        line_mask[bin]    <= line_mask[bin] | written;
        line_pending[bin] <= line_pending[bin] | complete | (final_sweep & |line_mask[bin]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic [NUM_BINS-1:0][2:0] expected_pos;

  always_ff @(posedge clk) begin
    if (!rst_core_n || final_sweep) begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        expected_pos[bin] <= 3'(bin % LINE_WORDS);
      end
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (write_valid[bank]) begin
          words_in_line_order: assert (write_pos[bank] == expected_pos[write_bin[bank]]);
          expected_pos[write_bin[bank]] <= write_pos[bank] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (write_valid[bank]) begin
          bank_matches_position: assert (2'(2'(write_pos[bank] >> 1) + 2'(write_bin[bank])) == 2'(bank));
          no_read_of_written_row: assert (!(read_enable && write_bin[bank] == read_row));
          no_write_to_pending_line: assert (!line_pending[write_bin[bank]]);
        end
      end
    end
  end
`endif

endmodule
