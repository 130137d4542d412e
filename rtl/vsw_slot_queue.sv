// ============================================================================
// vsw_slot_queue.sv   One bin's queue of completed words
// ============================================================================

module vsw_slot_queue
  import vsw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [WORD_W-1:0] push_word,
  input  logic [2:0]        push_position,
  input  logic              pop,
  output logic              head_valid,
  output logic [WORD_W-1:0] head_word,
  output logic [2:0]        head_position,
  output logic              space_ok
);

  localparam int ENTRY_W = WORD_W + 3;
  localparam int COUNT_W = $clog2(SLOT_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  logic [SLOT_DEPTH-1:0] write_select;
  logic [SLOT_DEPTH-1:0] read_select;
  logic [COUNT_W-1:0]    count;
  logic                  control_clk;

  vsw_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (push | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_select <= SLOT_DEPTH'(1);
      read_select  <= SLOT_DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[SLOT_DEPTH-2:0], write_select[SLOT_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[SLOT_DEPTH-2:0], read_select[SLOT_DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  assign head_valid = count != '0;
  assign space_ok   = count <= COUNT_W'(SLOT_DEPTH - RESERVE);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Each entry has its own clock gate, which loads it on a push to it and
  // leaves out a hold multiplexer per bit.
  logic [SLOT_DEPTH-1:0][ENTRY_W-1:0] entry;

  for (genvar i = 0; i < SLOT_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    vsw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_position, push_word};
    end

    assign entry[i] = stored;
  end

  // Head read
  always_comb begin
    logic [ENTRY_W-1:0] head;
    head = '0;
    for (int i = 0; i < SLOT_DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_W{read_select[i]}});
    end
    head_position = head[ENTRY_W-1 -: 3];
    head_word     = head[WORD_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slot_not_full: assert (!(push && count == COUNT_W'(SLOT_DEPTH)));
      slot_not_empty: assert (!(pop && count == '0));
    end
  end
`endif

endmodule
