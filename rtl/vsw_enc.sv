// ============================================================================
// vsw_enc.sv   Per-bin run-length encoder
// ============================================================================

module vsw_enc
  import vsw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        start_position,
  input  logic              accepted,
  input  logic              flush,
  input  logic              visible,
  output logic              push,
  output logic [WORD_W-1:0] push_word,
  output logic [2:0]        push_position
);

  // Escape value 255 as a 17-bit code: eight zeros, then 1 0000 0000
  localparam logic [16:0] ESCAPE_CODE   = 17'h00100;
  localparam logic [4:0]  ESCAPE_LENGTH = 5'd17;
  localparam logic [16:0] FIRST_CODE    = 17'h10000;
  localparam logic [16:0] ORDER_UP_CODE = 17'h08000;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // The next hit's code is held twice: as its value and order, which the run
  // counter advances, and left aligned, so that emitting it needs only a shift
  // by the fill position while the fill adder runs beside it. The run count
  // compares that select the code are registered flags for the same reason.
  logic              flush_pending;
  logic              run_empty;
  logic              run_full;
  logic [7:0]        code_value;
  logic [2:0]        code_order;
  logic [16:0]       code_aligned;
  logic [4:0]        fill;
  logic [WORD_W-1:0] partial;
  logic [2:0]        position;

  logic              state_clk;
  logic              state_enable;

  assign state_enable = accepted | flush | flush_pending | ~rst_n;

  vsw_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // --------------------------------------------------------------------------
  // Code select
  // --------------------------------------------------------------------------

  logic hit;
  logic escape;

  assign hit    = (accepted & visible) | (flush & ~run_empty);
  assign escape = accepted & ~visible & run_full;

  // --------------------------------------------------------------------------
  // Run counter and next code
  // --------------------------------------------------------------------------

  logic        run_restart;
  logic [7:0]  value_increment;
  logic        order_up;
  logic [16:0] aligned_increment;
  logic [16:0] aligned_order_up;

  assign run_restart       = ~accepted | visible | run_full;
  assign value_increment   = code_value + 8'd1;
  assign order_up          = (code_value & value_increment) == 8'd0;
  assign aligned_increment = 17'({value_increment, 16'b0} >> {code_order, 1'b0});
  assign aligned_order_up  = ORDER_UP_CODE >> code_order;

  // --------------------------------------------------------------------------
  // Packing loop
  // --------------------------------------------------------------------------

  logic [16:0]       emit_code;
  logic [4:0]        emit_length;
  logic [47:0]       placed;
  logic [47:0]       window;
  logic [5:0]        fill_sum;
  logic              word_done;

  always_comb begin
    emit_code   = '0;
    emit_length = '0;
    if (hit) begin
      emit_code   = code_aligned;
      emit_length = {1'b0, code_order, 1'b1};
    end else if (escape) begin
      emit_code   = ESCAPE_CODE;
      emit_length = ESCAPE_LENGTH;
    end
  end

  assign placed    = {emit_code, 31'b0} >> fill;
  assign window    = {partial, 16'b0} | placed;
  assign fill_sum  = {1'b0, fill} + {1'b0, emit_length};
  assign word_done = fill_sum[5];

  // Completed word, or the zero padded last word in the second flush cycle
  assign push          = word_done | (flush_pending & (fill != 5'd0));
  assign push_word     = window[47:16];
  assign push_position = position;

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      run_empty     <= 1'b1;
      run_full      <= 1'b0;
      code_value    <= 8'd1;
      code_order    <= 3'd0;
      code_aligned  <= FIRST_CODE;
      fill          <= '0;
      partial       <= '0;
      position      <= start_position;
    end else begin
      flush_pending <= flush;

      if (run_restart) begin
        run_empty    <= 1'b1;
        run_full     <= 1'b0;
        code_value   <= 8'd1;
        code_order   <= 3'd0;
        code_aligned <= FIRST_CODE;
      end else begin
        run_empty  <= 1'b0;
        run_full   <= code_value == 8'd254;
        code_value <= value_increment;
        if (order_up) begin
          code_order   <= code_order + 3'd1;
          code_aligned <= aligned_order_up;
        end else begin
          code_aligned <= aligned_increment;
        end
      end

      if (word_done | flush_pending) begin
        partial <= {window[15:0], 16'b0};
      end else begin
        partial <= window[47:16];
      end

      if (flush_pending) begin
        fill     <= '0;
        position <= start_position;
      end else begin
        fill     <= fill_sum[4:0];
        position <= position + {2'b0, push};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic [3:0] accepted_since_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || flush_pending) begin
      accepted_since_word <= 4'd15;
    end else if (accepted) begin
      if (word_done) begin
        accepted_since_word <= 4'd0;
      end else if (accepted_since_word != 4'd15) begin
        accepted_since_word <= accepted_since_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      word_spacing: assert (!(accepted && word_done) || accepted_since_word >= 4'd10);
      flush_alone: assert (!(flush_pending && (accepted || flush)));
    end
  end
`endif

endmodule
