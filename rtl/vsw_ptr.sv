// ============================================================================
// vsw_ptr.sv   Pointer table and its software window
// ============================================================================

module vsw_ptr
  import vsw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              scan_en,

  // Line update from the write master
  input  logic              ptr_line_valid,
  input  logic [BIN_W-1:0]  ptr_line_bin,
  output logic              ptr_addr_valid,
  output logic [39:5]       ptr_addr,

  // Software window
  input  logic              ptr_sw_valid,
  input  logic              ptr_sw_write,
  input  logic [BIN_W-1:0]  ptr_sw_bin,
  input  logic              ptr_sw_upper,
  input  logic [31:0]       ptr_sw_wdata,
  input  logic [3:0]        ptr_sw_wstrb,
  output logic              ptr_sw_done,
  output logic [31:0]       ptr_sw_rdata
);

  localparam int BASE_W     = 35;
  localparam int COUNT_W    = 24;
  localparam int ENTRY_W    = 64;
  localparam int SPARE_W    = ENTRY_W - BASE_W - COUNT_W;
  localparam int BASE_LOW_W = 27;

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------

  // Bits 63:59 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_W-1:0]  ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BASE_W-1:0]   entry_base;
  logic [COUNT_W-1:0]  entry_count;

  assign entry_base  = ram_read_data[BASE_W-1:0];
  assign entry_count = ram_read_data[BASE_W+COUNT_W-1:BASE_W];

  // --------------------------------------------------------------------------
  // Line update
  // --------------------------------------------------------------------------

  // The count is read in the first cycle and written back incremented in
  // the second, straight from the SRAM output, so the next line's read in
  // the third cycle always sees it.

  logic                line_write;
  logic [ENTRY_W-1:0]  line_entry;
  logic                addr_clk;

  assign line_entry = {SPARE_W'(0), entry_count + COUNT_W'(1), entry_base};

  vsw_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (line_write),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    ptr_addr <= entry_base + BASE_W'(entry_count);
  end

  // --------------------------------------------------------------------------
  // Software window
  // --------------------------------------------------------------------------

  // PTR_BASE shows base[31:5] in bits 31:5, PTR_CTRL shows the count in
  // bits 31:8 and base[39:32] in bits 7:0.

  logic                sw_pending;
  logic                sw_active;
  logic                sw_start;
  logic                sw_write;
  logic                sw_complete;
  logic [31:0]         sw_view;
  logic [31:0]         sw_merged;
  logic [ENTRY_W-1:0]  sw_entry;
  logic                rdata_clk;

  assign sw_view = ptr_sw_upper ? {entry_count, entry_base[BASE_W-1:BASE_LOW_W]}
                                : {entry_base[BASE_LOW_W-1:0], 5'd0};

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_merge
    assign sw_merged[8*byte_index+:8] = ptr_sw_wstrb[byte_index] ? ptr_sw_wdata[8*byte_index+:8]
                                                                 : sw_view[8*byte_index+:8];
  end

  assign sw_entry = ptr_sw_upper ? {SPARE_W'(0), sw_merged, entry_base[BASE_LOW_W-1:0]}
                                 : {SPARE_W'(0), entry_count, entry_base[BASE_W-1:BASE_LOW_W], sw_merged[31:5]};

  // The line path has priority. A software write that meets a line read
  // gives up its cycle and starts again from its own read.
  assign sw_start    = sw_pending && !sw_active && !ptr_line_valid && !line_write;
  assign sw_write    = sw_active && ptr_sw_write && !ptr_line_valid;
  assign sw_complete = sw_active && !(ptr_sw_write && ptr_line_valid);

  vsw_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (sw_complete),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ptr_sw_rdata <= sw_view;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      line_write     <= 1'b0;
      ptr_addr_valid <= 1'b0;
      sw_pending     <= 1'b0;
      sw_active      <= 1'b0;
      ptr_sw_done    <= 1'b0;
    end else begin
      line_write     <= ptr_line_valid;
      ptr_addr_valid <= line_write;
      sw_pending     <= ptr_sw_valid || (sw_pending && !sw_complete);
      sw_active      <= sw_start;
      ptr_sw_done    <= sw_complete;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  logic                ram_enable;
  logic                ram_write_enable;
  logic [BIN_W-1:0]    ram_row;
  logic [ENTRY_W-1:0]  ram_write_data;

  assign ram_enable       = ptr_line_valid || line_write || sw_start || sw_write;
  assign ram_write_enable = line_write || sw_write;
  assign ram_row          = (ptr_line_valid || line_write) ? ptr_line_bin : ptr_sw_bin;
  assign ram_write_data   = line_write ? line_entry : sw_entry;

  vsw_ptr_ram u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .row          (ram_row),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

endmodule
