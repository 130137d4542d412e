// ============================================================================
// vsw_link_in.sv   Primitive link port, flow control and pass sequence
// ============================================================================

module vsw_link_in
  import vsw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_first_n,
  input  logic                 rst_core_n,
  input  logic                 core_out_of_reset,
  input  logic                 scan_en,

  input  logic                 prim_valid,
  output logic                 prim_ready,
  input  logic [PRIM_W-1:0]    prim_data,

  input  logic [NUM_TILES-1:0] tile_space_ok,
  input  logic [NUM_TILES-1:0] tile_empty,

  output logic                 link_valid,
  output logic [PRIM_W-1:0]    link_data,

  input  logic                 start_pulse,
  output logic                 pass_busy,
  output logic                 pass_complete,
  output logic                 prim_accept,
  output logic                 final_sweep,
  input  logic                 merge_idle,
  input  logic                 wcb_idle,
  input  logic                 axi_idle
);

  localparam int QUIET_W = $clog2(WINDOW + 1);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_RUN,
    PASS_HOLD,
    PASS_FLUSH,
    PASS_DRAIN
  } pass_state_t;

  pass_state_t          state;
  logic                 transfer;
  logic                 end_transfer;
  logic                 port_valid;
  logic [PRIM_W-1:0]    port_data;
  logic                 port_clk;
  logic [NUM_TILES-1:0] space_ok_q;
  logic [NUM_TILES-1:0] empty_q;
  logic                 space_ok;
  logic                 tiles_empty;
  logic [QUIET_W-1:0]   quiet_count;
  logic                 quiet;
  logic                 quiet_restart;
  logic                 hold_release;
  logic                 flush_done;
  logic                 release_end;
  logic                 drain_idle;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  assign transfer     = prim_valid & prim_ready;
  assign end_transfer = transfer & prim_data[PASS_END_BIT];

  // The data register loads whenever the link is open, so it holds a pass_end
  // transfer for as long as prim_ready stays low after it
  vsw_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (prim_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= prim_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  assign prim_accept = port_valid & ~port_data[PASS_END_BIT];
  assign link_valid  = prim_accept | release_end;
  assign link_data   = port_data;

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      space_ok_q <= '0;
      empty_q    <= '0;
    end else begin
      space_ok_q <= tile_space_ok;
      empty_q    <= tile_empty;
    end
  end

  assign space_ok    = &space_ok_q;
  assign tiles_empty = &empty_q;

  // Drop ready right after a pass_end transfer, before the state has moved
  always_ff @(posedge clk) begin
    if (!rst_first_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= (state == PASS_RUN) & space_ok & core_out_of_reset & ~end_transfer;
    end
  end

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------

  assign quiet         = (quiet_count >= QUIET_W'(WINDOW));
  assign hold_release  = (state == PASS_HOLD) & quiet & tiles_empty;
  assign flush_done    = (state == PASS_FLUSH) & quiet & tiles_empty & merge_idle;
  assign quiet_restart = start_pulse | prim_accept | hold_release;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      quiet_count <= '0;
    end else if (quiet_restart) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // The buffer marks the swept lines one cycle after final_sweep, so its idle
  // flag is ignored while the pulse is high
  assign drain_idle = wcb_idle & axi_idle & ~final_sweep;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state         <= PASS_IDLE;
      release_end   <= 1'b0;
      final_sweep   <= 1'b0;
      pass_complete <= 1'b0;
    end else begin
      release_end   <= hold_release;
      final_sweep   <= flush_done;
      pass_complete <= 1'b0;
      case (state)
        PASS_IDLE: begin
          if (start_pulse) begin
            state <= PASS_RUN;
          end
        end
        PASS_RUN: begin
          if (end_transfer) begin
            state <= PASS_HOLD;
          end
        end
        PASS_HOLD: begin
          if (hold_release) begin
            state <= PASS_FLUSH;
          end
        end
        PASS_FLUSH: begin
          if (flush_done) begin
            state <= PASS_DRAIN;
          end
        end
        default: begin
          if (drain_idle) begin
            state         <= PASS_IDLE;
            pass_complete <= 1'b1;
          end
        end
      endcase
    end
  end

  assign pass_busy = (state != PASS_IDLE) | pass_complete;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic end_transfer_seen;

  always_ff @(posedge clk) begin
    end_transfer_seen <= end_transfer;
    if (rst_core_n) begin
      transfer_only_in_run: assert (!transfer || state == PASS_RUN);
      closed_after_pass_end: assert (!(end_transfer_seen && prim_ready));
    end
  end
`endif

endmodule
