// ============================================================================
// vsw_cfg_cmd.sv   Core-domain commands, status and table hand-off
// ============================================================================

module vsw_cfg_cmd
  import vsw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              core_out_of_reset,

  // From the configuration domain
  input  logic [1:0]        cfg_bin_size,
  input  logic              cfg_start_toggle,
  input  logic              cfg_clear_done_toggle,
  input  logic              cfg_clear_error_toggle,
  input  logic              cfg_in_reset,
  input  logic              cfg_ptr_toggle,
  input  logic              cfg_ptr_write,
  input  logic [BIN_W-1:0]  cfg_ptr_bin,
  input  logic              cfg_ptr_upper,
  input  logic [31:0]       cfg_ptr_wdata,
  input  logic [3:0]        cfg_ptr_wstrb,

  // To the configuration domain
  output logic              core_busy,
  output logic              core_done,
  output logic              core_error,
  output logic [31:0]       core_prim_count,
  output logic [31:0]       core_line_count,
  output logic              core_start_copy,
  output logic              core_ptr_ack_toggle,
  output logic [31:0]       core_ptr_rdata,
  output logic              core_ptr_error,

  // Pointer table window
  output logic              ptr_sw_valid,
  output logic              ptr_sw_write,
  output logic [BIN_W-1:0]  ptr_sw_bin,
  output logic              ptr_sw_upper,
  output logic [31:0]       ptr_sw_wdata,
  output logic [3:0]        ptr_sw_wstrb,
  input  logic              ptr_sw_done,
  input  logic [31:0]       ptr_sw_rdata,

  // Pass control
  output logic              start_pulse,
  output logic [1:0]        pass_bin_size,
  input  logic              pass_busy,
  input  logic              pass_complete,
  input  logic              prim_accept,

  // Write master events
  input  logic              line_done,
  input  logic              error_event
);

  // --------------------------------------------------------------------------
  // Command toggles
  // --------------------------------------------------------------------------

  // The copies follow the toggles in every cycle, so a command acts once.
  // While either domain is in reset, and for one cycle after either reset,
  // a change is absorbed without acting, so a reset of one domain alone
  // never creates a command. The cycle after the core reset covers an
  // access that the configuration side accepts at the first cfg_clk edge
  // after the core reset edge, whose toggle change is first seen here one
  // cycle after core_out_of_reset rises.

  logic  cfg_reset_seen;
  logic  core_reset_seen;
  logic  command_block;
  logic  start_copy;
  logic  clear_done_copy;
  logic  clear_error_copy;
  logic  ptr_copy;
  logic  start_request;
  logic  clear_done_request;
  logic  clear_error_request;
  logic  ptr_request;

  always_ff @(posedge clk) begin
    cfg_reset_seen   <= cfg_in_reset;
    core_reset_seen  <= !core_out_of_reset;
    start_copy       <= cfg_start_toggle;
    clear_done_copy  <= cfg_clear_done_toggle;
    clear_error_copy <= cfg_clear_error_toggle;
    ptr_copy         <= cfg_ptr_toggle;
  end

  assign command_block       = !core_out_of_reset || core_reset_seen || cfg_in_reset || cfg_reset_seen;
  assign start_request       = !command_block && (cfg_start_toggle != start_copy);
  assign clear_done_request  = !command_block && (cfg_clear_done_toggle != clear_done_copy);
  assign clear_error_request = !command_block && (cfg_clear_error_toggle != clear_error_copy);
  assign ptr_request         = !command_block && (cfg_ptr_toggle != ptr_copy);

  assign core_start_copy = start_copy;

  // --------------------------------------------------------------------------
  // Pass start
  // --------------------------------------------------------------------------

  logic  pass_running;
  logic  pass_active;

  always_ff @(posedge clk) begin
    start_pulse <= start_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pass_running  <= 1'b0;
      pass_bin_size <= 2'd1;
    end else if (start_request) begin
      pass_running  <= 1'b1;
      pass_bin_size <= cfg_bin_size;
    end else if (pass_complete) begin
      pass_running  <= 1'b0;
    end
  end

  assign core_busy   = pass_running || pass_busy;
  assign pass_active = core_busy || start_request;

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  // An event in the same cycle as its clear command is kept
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_done       <= 1'b0;
      core_error      <= 1'b0;
      core_prim_count <= '0;
      core_line_count <= '0;
    end else begin
      if (pass_complete) begin
        core_done <= 1'b1;
      end else if (start_request || clear_done_request) begin
        core_done <= 1'b0;
      end

      if (error_event) begin
        core_error <= 1'b1;
      end else if (clear_error_request) begin
        core_error <= 1'b0;
      end

      if (start_request) begin
        core_prim_count <= '0;
      end else if (prim_accept) begin
        core_prim_count <= core_prim_count + 32'd1;
      end

      if (start_request) begin
        core_line_count <= '0;
      end else if (line_done) begin
        core_line_count <= core_line_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointer table hand-off
  // --------------------------------------------------------------------------

  // A request that meets a pass, or a START in the same cycle, is answered
  // at once with an error. While commands are blocked the acknowledge
  // follows the request toggle with an error, which ends a configuration
  // access that a core reset has cut off.

  logic  table_wait;

  assign ptr_sw_write   = cfg_ptr_write;
  assign ptr_sw_bin     = cfg_ptr_bin;
  assign ptr_sw_upper   = cfg_ptr_upper;
  assign ptr_sw_wdata   = cfg_ptr_wdata;
  assign ptr_sw_wstrb   = cfg_ptr_wstrb;
  assign core_ptr_rdata = ptr_sw_rdata;

  always_ff @(posedge clk) begin
    ptr_sw_valid <= ptr_request && !pass_active;
  end

  always_ff @(posedge clk) begin
    if (command_block) begin
      table_wait          <= 1'b0;
      core_ptr_ack_toggle <= cfg_ptr_toggle;
      core_ptr_error      <= 1'b1;
    end else if (ptr_request && pass_active) begin
      core_ptr_ack_toggle <= cfg_ptr_toggle;
      core_ptr_error      <= 1'b1;
    end else if (ptr_request) begin
      table_wait <= 1'b1;
    end else if (table_wait && ptr_sw_done) begin
      table_wait          <= 1'b0;
      core_ptr_ack_toggle <= ptr_copy;
      core_ptr_error      <= 1'b0;
    end
  end

endmodule
