// ============================================================================
// vsw_tb.sv   Shelduck-VSW top-level testbench
// ============================================================================

module vsw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vsw_pkg::*;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================

  localparam int     MAX_ENTRIES     = 16384;
  localparam int     MAX_LINES       = 16384;
  localparam int     MAX_META        = 64;
  localparam int     MAX_PASSES      = 16;
  localparam int     ENTRY_W         = 212;
  localparam int     LINE_ENTRY_W    = 336;
  localparam int     LINES_PER_BIN   = 128;
  localparam int     WATCHDOG_CYCLES = 200000;
  localparam int     DONE_TIMEOUT    = 60000;
  localparam int     LITE_TIMEOUT    = 2000;
  localparam int     STEADY_SKIP     = 200;
  localparam int     MAX_FAILURES    = 20;
  localparam int     WORD_SPACING    = 11;
  localparam int     DRAIN_AHEAD     = 6;
  localparam int     DRAIN_RUN       = NUM_BINS - 1;
  localparam longint NEVER           = 64'h7fff_ffff_ffff_ffff;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_COMMAND    = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00c;
  localparam logic [11:0] REG_PRIM_COUNT = 12'h010;
  localparam logic [11:0] REG_LINE_COUNT = 12'h014;
  localparam logic [11:0] REG_PTR        = 12'h800;
  localparam logic [31:0] ID_VALUE       = 32'h5653_5701;
  localparam logic [31:0] CONFIG_RESET   = 32'h0000_0001;
  localparam logic [31:0] TABLE_PATTERN  = 32'h5ac3_961e;

  localparam logic [31:0] CMD_START       = 32'h1;
  localparam logic [31:0] CMD_CLEAR_DONE  = 32'h2;
  localparam logic [31:0] CMD_CLEAR_ERROR = 32'h4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         prim_valid    = 1'b0;
  logic         prim_ready;
  logic [207:0] prim_data     = '0;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic         irq;

  logic         scan_en        = 1'b0;
  logic [16:0]  scan_in        = '0;
  logic [16:0]  scan_out;

  vsw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // After a reset of one edge the fabric leaves reset one edge later than the design. The write
  // valids can rise at the reset edge itself, or hold their power-up state, and they fall only
  // after e + 1, which a fabric already out of reset would take for a withdrawn valid.
  bit   fabric_hold = 0;
  logic fabric_rst_n;

  assign fabric_rst_n = rst_n && !fabric_hold;

  vsw_tb_axi_mem u_fabric (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles on every clk rising edge, so its rising edges fall on every second one
  real period_ns = 0.909;
  int  period_ps = 909;
  int  high_ps   = 454;
  int  low_ps    = 455;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    #1.0;
    forever begin
      clk     = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_ps / 1000.0);
      clk     = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  // Index of the current clk rising edge as seen by processes sampling on it
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================

  int failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    failures++;
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  always @(negedge clk) begin
    if (cycle > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      $finish;
    end
    if (failures + u_fabric.failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures + u_fabric.failures);
      $finish;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  string test_name = "";
  string case_name = "";
  string case_dir  = "";
  string case_files [3] = '{"meta.hex", "prims.hex", "lines.hex"};

  logic [ENTRY_W-1:0]      prim_mem [MAX_ENTRIES];
  logic [LINE_ENTRY_W-1:0] line_mem [MAX_LINES];
  logic [31:0]             meta_mem [MAX_META];

  int entry_count = 0;
  int line_total  = 0;
  int pass_count  = 0;
  int entry_pass     [MAX_ENTRIES];
  int pass_first     [MAX_PASSES];
  int pass_prims     [MAX_PASSES];
  int pass_bin_size  [MAX_PASSES];
  int pass_lines     [MAX_PASSES];
  longint pass_code_bits [MAX_PASSES];
  int reset_pass  = -1;
  int reset_after = 0;
  int expect_first   [MAX_PASSES][NUM_BINS];
  int expect_lines   [MAX_PASSES][NUM_BINS];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    string      path;
    int         pass;
    int         bin;
    int         line;
    int         last_pass;
    int         last_bin;
    int         last_line;
    logic [7:0] file_pass;
    logic [7:0] file_bin;

    case_dir = {"tests/cases/", case_name, "/"};
    foreach (meta_mem[i]) begin
      meta_mem[i] = '0;
    end
    foreach (entry_pass[i]) begin
      entry_pass[i] = -1;
    end
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_first[p]     = 0;
      pass_prims[p]     = 0;
      pass_bin_size[p]  = 0;
      pass_lines[p]     = 0;
      pass_code_bits[p] = 0;
      for (int b = 0; b < NUM_BINS; b++) begin
        expect_first[p][b] = 0;
        expect_lines[p][b] = 0;
      end
    end

    foreach (case_files[i]) begin
      path = {case_dir, case_files[i]};
      if (!file_exists(path)) begin
        fail($sformatf("case file %s not found", path));
        $finish;
      end
    end
    $readmemh({case_dir, "meta.hex"}, meta_mem);
    entry_count = int'(meta_mem[0]);
    line_total  = int'(meta_mem[1]);
    pass_count  = int'(meta_mem[2]);
    if (entry_count < 1 || entry_count > MAX_ENTRIES || line_total > MAX_LINES || pass_count < 1 ||
        pass_count > MAX_PASSES) begin
      fail($sformatf("case %s: meta.hex out of range (%0d transfers, %0d lines, %0d passes)", case_name,
                     entry_count, line_total, pass_count));
      $finish;
    end
    $readmemh({case_dir, "prims.hex"}, prim_mem, 0, entry_count - 1);
    if (line_total > 0) begin
      $readmemh({case_dir, "lines.hex"}, line_mem, 0, line_total - 1);
    end

    // Passes from the pass_end transfers
    pass = 0;
    pass_first[0] = 0;
    for (int e = 0; e < entry_count; e++) begin
      if (pass >= pass_count) begin
        fail($sformatf("case %s: prims.hex holds more passes than meta.hex states", case_name));
        $finish;
      end
      entry_pass[e] = pass;
      if (prim_mem[e][207]) begin
        pass_prims[pass]     = e - pass_first[pass];
        pass++;
        if (pass < MAX_PASSES) begin
          pass_first[pass] = e + 1;
        end
      end
    end
    if (pass != pass_count || !prim_mem[entry_count - 1][207]) begin
      fail($sformatf("case %s: prims.hex holds %0d complete passes, meta.hex states %0d", case_name, pass,
                     pass_count));
      $finish;
    end
    for (int p = 0; p < pass_count; p++) begin
      if (pass_prims[p] != int'(meta_mem[4 + p])) begin
        fail($sformatf("case %s: pass %0d holds %0d primitives, meta.hex states %0d", case_name, p,
                       pass_prims[p], meta_mem[4 + p]));
      end
      pass_bin_size[p]  = int'(meta_mem[4 + pass_count + p][1:0]);
      pass_code_bits[p] = longint'(meta_mem[4 + 3 * pass_count + p]);
    end
    reset_pass  = int'(meta_mem[4 + 4 * pass_count]);
    reset_after = int'(meta_mem[5 + 4 * pass_count]);

    // Expected lines, by pass, then bin, then line
    last_pass = -1;
    last_bin  = -1;
    last_line = -1;
    for (int i = 0; i < line_total; i++) begin
      file_pass = line_mem[i][319:312];
      file_bin  = line_mem[i][311:304];
      line      = int'(line_mem[i][303:288]);
      pass      = int'(file_pass);
      bin       = int'(file_bin);
      if (pass >= pass_count || bin >= NUM_BINS || line >= LINES_PER_BIN) begin
        fail($sformatf("case %s: lines.hex entry %0d (pass %0d bin %0d line %0d) out of range", case_name, i,
                       pass, bin, line));
        $finish;
      end
      if (pass != last_pass || bin != last_bin) begin
        if (pass < last_pass || (pass == last_pass && bin <= last_bin) || line != 0) begin
          fail($sformatf("case %s: lines.hex entry %0d out of order (pass %0d bin %0d line %0d)", case_name, i,
                         pass, bin, line));
          $finish;
        end
        expect_first[pass][bin] = i;
      end else if (line != last_line + 1) begin
        fail($sformatf("case %s: lines.hex entry %0d out of order (pass %0d bin %0d line %0d)", case_name, i,
                       pass, bin, line));
        $finish;
      end
      expect_lines[pass][bin]++;
      pass_lines[pass]++;
      last_pass = pass;
      last_bin  = bin;
      last_line = line;
    end

    for (int p = 0; p < pass_count; p++) begin
      if (pass_lines[p] != int'(meta_mem[4 + 2 * pass_count + p])) begin
        fail($sformatf("case %s: pass %0d has %0d lines in lines.hex, meta.hex states %0d", case_name, p,
                       pass_lines[p], meta_mem[4 + 2 * pass_count + p]));
      end
    end
    $display("bench: case %s, %0d transfers, %0d passes, %0d expected lines", case_name, entry_count, pass_count,
             line_total);
  endtask

  // ==========================================================================
  // Primitive link driver
  // ==========================================================================

  // The driver walks prims.hex with its gaps and wraps to the first transfer after the last pass,
  // so a transfer is always offered after every pass_end.
  int     link_next          = 0;
  int     link_gap           = 0;
  bit     link_gap_loaded    = 0;
  bit     link_offering      = 0;
  bit     link_fired         = 0;
  bit     link_restart       = 0;
  int     link_restart_entry = 0;
  longint link_from          = NEVER;
  longint link_until         = NEVER;

  always @(negedge clk) begin
    if (link_fired) begin
      link_fired      = 0;
      link_next       = (link_next + 1 < entry_count) ? link_next + 1 : 0;
      link_offering   = 0;
      link_gap_loaded = 0;
    end
    if (link_restart) begin
      link_restart    = 0;
      link_next       = link_restart_entry;
      link_offering   = 0;
      link_gap_loaded = 1;
      link_gap        = 0;
    end

    if (cycle < link_from || cycle >= link_until) begin
      link_offering = 0;
    end else if (!link_offering && entry_count > 0) begin
      if (!link_gap_loaded) begin
        link_gap        = int'(prim_mem[link_next][211:208]);
        link_gap_loaded = 1;
      end
      if (link_gap == 0) begin
        link_offering = 1;
      end else begin
        link_gap--;
      end
    end

    prim_valid = link_offering;
    if (link_offering) begin
      prim_data = prim_mem[link_next][207:0];
    end else begin
      prim_data = 208'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  end

  // ==========================================================================
  // Primitive link monitor
  // ==========================================================================

  int     pass_current     = -1;
  longint pass_start_cycle = NEVER;
  bit     pass_end_taken   = 0;
  int     accepted         = 0;
  longint steady_begin     = -1;
  longint last_prim_cycle  = -1;
  longint link_stalls      = 0;
  longint first_stall      = -1;
  longint beats_begin      = 0;
  longint beats_end        = 0;

  // prim_ready may still be high at the edge after the one that samples rst_n low
  longint last_reset_edge = -10;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_reset_edge = cycle;
    end
    if (steady_begin >= 0 && !pass_end_taken && prim_valid && !prim_ready && rst_n) begin
      link_stalls++;
      if (first_stall < 0) begin
        first_stall = cycle;
      end
    end
    if (rst_n && prim_ready && cycle > last_reset_edge + 1 && (pass_start_cycle == NEVER || pass_end_taken)) begin
      fail($sformatf("prim_ready high while the link must be closed (%s)",
                     pass_end_taken ? "after the pass_end transfer" : "no START since the last pass or reset"));
    end
    if (prim_valid && prim_ready) begin
      link_fired = 1;
      if (!rst_n) begin
        fail("primitive transfer while rst_n is low");
      end
      if (entry_pass[link_next] != pass_current || pass_start_cycle == NEVER || pass_end_taken ||
          cycle <= pass_start_cycle) begin
        fail($sformatf("transfer %0d (pass %0d) accepted while the bench runs pass %0d with %s", link_next,
                       entry_pass[link_next], pass_current,
                       pass_end_taken ? "its pass_end already taken" : "no START written"));
      end
      if (prim_data[207]) begin
        pass_end_taken = 1;
      end else begin
        accepted++;
        if (accepted == STEADY_SKIP) begin
          steady_begin = cycle;
          beats_begin  = u_fabric.w_beats;
        end
        last_prim_cycle = cycle;
        beats_end       = u_fabric.w_beats;
      end
    end
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // Port valids may lag the reset input by the first reset stage, so they are checked from
  // the third sampled reset edge on.
  int core_reset_cycles = 0;
  int core_run_cycles   = 0;
  int cfg_reset_cycles  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
    end
    if (core_reset_cycles >= 3 && prim_ready) begin
      fail("prim_ready high during core reset");
    end
    if (core_run_cycles >= 5 && !m_axi_bready) begin
      fail("m_axi_bready low out of reset");
    end
  end

  // After a core reset the write channels stay idle until a START, from the second edge on
  longint write_closed_from     = NEVER;
  longint write_closed_reset    = 0;
  bit     write_closed_reported = 0;
  bit     write_valids_sampled  = 0;
  longint first_write_cycle     = NEVER;
  longint write_lead            = NEVER;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_closed_from     = cycle + 2;
      write_closed_reset    = cycle;
      write_closed_reported = 0;
    end
    if (cycle >= write_closed_from && (m_axi_awvalid || m_axi_wvalid) && !write_closed_reported) begin
      fail($sformatf("m_axi_awvalid %b (address 0x%010h) m_axi_wvalid %b (wlast %b) at edge e + %0d of the core reset sampled at cycle %0d, with no START since",
                     m_axi_awvalid, m_axi_awaddr, m_axi_wvalid, m_axi_wlast, cycle - write_closed_reset,
                     write_closed_reset));
      write_closed_reported = 1;
    end
    if ((m_axi_awvalid || m_axi_wvalid) && pass_start_cycle != NEVER && first_write_cycle == NEVER) begin
      first_write_cycle = cycle;
      write_lead        = cycle - pass_start_cycle;
    end
    write_valids_sampled = m_axi_awvalid || m_axi_wvalid;
  end

  // ==========================================================================
  // AXI4-Lite slave monitor
  // ==========================================================================

  bit          lite_write_open = 0;
  bit          lite_read_open  = 0;
  bit          lite_reset_seen = 0;
  bit          lite_b_waiting  = 0;
  bit          lite_r_waiting  = 0;
  logic [1:0]  lite_b_saved    = '0;
  logic [33:0] lite_r_saved    = '0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_cycles++;
    end else begin
      cfg_reset_cycles = 0;
    end
    if (cfg_reset_cycles >= 3 &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      fail($sformatf("AXI4-Lite outputs active during cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    if (lite_reset_seen && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      fail($sformatf("AXI4-Lite outputs in the cfg_clk cycle after an edge that sampled cfg_rst_n low: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    lite_reset_seen = !cfg_rst_n;
    if (cfg_reset_cycles >= 5 && irq) begin
      fail("irq high during cfg reset");
    end
    if (core_reset_cycles >= 6 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("AXI4-Lite port ready while the core is in reset");
    end
    if (cfg_rst_n) begin
      if (lite_b_waiting && (!s_axil_bvalid || s_axil_bresp != lite_b_saved)) begin
        fail("AXI4-Lite write response withdrawn or changed before bready");
      end
      if (lite_r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != lite_r_saved)) begin
        fail("AXI4-Lite read data withdrawn or changed before rready");
      end
      if (s_axil_bvalid && !lite_write_open) begin
        fail("AXI4-Lite bvalid without an open write");
      end
      if (s_axil_rvalid && !lite_read_open) begin
        fail("AXI4-Lite rvalid without an open read");
      end
    end
    lite_b_waiting = cfg_rst_n && s_axil_bvalid && !s_axil_bready;
    lite_b_saved   = s_axil_bresp;
    lite_r_waiting = cfg_rst_n && s_axil_rvalid && !s_axil_rready;
    lite_r_saved   = {s_axil_rresp, s_axil_rdata};
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Phase 0 drives right after a cfg_clk rising edge, phase 1 one clk cycle later.
  int lite_phase       = 0;
  int lite_ready_delay = 0;
  int lite_order       = 0;
  int lite_writes      = 0;

  realtime lite_point_time = -1.0;

  task automatic lite_point();
    @(negedge clk);
    while (cfg_clk != (lite_phase == 0)) begin
      @(negedge clk);
    end
    lite_point_time = $realtime;
  endtask

  // An access that follows another without delay starts on the point where the last one ended
  task automatic lite_begin();
    if ($realtime != lite_point_time) begin
      lite_point();
    end
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    int address_lag;
    int data_lag;
    int order;
    int waited;

    order = (lite_order == 3) ? lite_writes % 3 : lite_order;
    lite_writes++;
    address_lag  = (order == 2) ? 2 : 0;
    data_lag     = (order == 1) ? 2 : 0;
    address_done = 0;
    data_done    = 0;
    waited       = 0;
    response     = 2'bxx;

    lite_begin();
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = strobe;
    s_axil_bready = (lite_ready_delay == 0);
    while (!(address_done && data_done)) begin
      if (!address_done && address_lag == 0) begin
        s_axil_awvalid = 1'b1;
      end
      if (!data_done && data_lag == 0) begin
        s_axil_wvalid = 1'b1;
      end
      address_lag = (address_lag > 0) ? address_lag - 1 : 0;
      data_lag    = (data_lag > 0) ? data_lag - 1 : 0;
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
      end
      if (address_done && data_done) begin
        lite_write_open = 1;
        if (address == REG_COMMAND && strobe[0] && data[0] && pass_start_cycle == NEVER) begin
          pass_start_cycle  = cycle;
          first_write_cycle = NEVER;
          write_closed_from = NEVER;
        end
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to 0x%03h not accepted (awready/wready never seen)", address));
        break;
      end
      lite_point();
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 12'($urandom);
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = $urandom;
        s_axil_wstrb  = 4'($urandom);
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;

    if (lite_ready_delay > 0) begin
      repeat ($urandom_range(lite_ready_delay)) lite_point();
      s_axil_bready = 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        break;
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to 0x%03h got no response", address));
        break;
      end
    end
    lite_point();
    s_axil_bready   = 1'b0;
    lite_write_open = 0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    data     = 'x;
    response = 2'bxx;
    waited   = 0;
    lite_begin();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = (lite_ready_delay == 0);
    forever begin
      @(posedge cfg_clk);
      if (s_axil_arvalid && s_axil_arready) begin
        lite_read_open = 1;
        break;
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of 0x%03h not accepted", address));
        break;
      end
    end
    lite_point();
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 12'($urandom);

    if (lite_ready_delay > 0) begin
      repeat ($urandom_range(lite_ready_delay)) lite_point();
      s_axil_rready = 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid && s_axil_rready) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of 0x%03h got no data", address));
        break;
      end
    end
    lite_point();
    s_axil_rready  = 1'b0;
    lite_read_open = 0;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected, input string what);
    logic [1:0] response;
    lite_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("%s: write 0x%08h (strobe %b) to 0x%03h gave %s, expected %s", what, data, strobe, address,
                     response_name(response), response_name(expected)));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                            input string what);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    if (response !== expected_response || data !== expected) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h %s, expected 0x%08h %s", what, address, data,
                     response_name(response), expected, response_name(expected_response)));
    end
  endtask

  task automatic read_masked(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    if (response !== OKAY || (data & mask) !== expected) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h %s, expected 0x%08h under mask 0x%08h", what, address, data,
                     response_name(response), expected, mask));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%03h gave %s", address, response_name(response)));
    end
  endtask

  // Waits up to eight cfg_clk cycles for irq to reach a level
  task automatic expect_irq(input logic level, input string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (irq !== level) begin
      fail($sformatf("%s: irq %b, expected %b", what, irq, level));
    end
  endtask

  // ==========================================================================
  // Pointer table and fabric windows
  // ==========================================================================

  function automatic logic [11:0] ptr_base_address(input int bin);
    return REG_PTR + 12'(8 * bin);
  endfunction

  function automatic logic [11:0] ptr_ctrl_address(input int bin);
    return REG_PTR + 12'(8 * bin + 4);
  endfunction

  // A table read that meets a START or a core reset is either served with the entry or
  // refused with SLVERR and read data 0, whichever reached the core first.
  task automatic read_served_or_refused(input logic [11:0] address, input logic [31:0] expected, input string what,
                                        output logic [1:0] response);
    logic [31:0] data;
    lite_read(address, data, response);
    if (!(response === OKAY && data === expected) && !(response === SLVERR && data === 32'h0)) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h %s, expected 0x%08h OKAY or 0x00000000 SLVERR", what, address,
                     data, response_name(response), expected));
    end
    $display("bench: %s: %s", what, response_name(response));
  endtask

  // Every bin's stream gets its own 8 KB window, placed by a permutation and offset in its
  // low bits, in a region that moves over the 40-bit address space from pass to pass.
  function automatic logic [39:0] region_base(input int region);
    case (region % 8)
      0:       return 40'h21_8000_0000;
      1:       return 40'hf6_4000_0000;
      2:       return 40'h8b_2000_0000;
      3:       return 40'hc4_a000_0000;
      4:       return 40'h57_6000_0000;
      5:       return 40'he9_e000_0000;
      6:       return 40'h3d_0000_0000;
      default: return 40'hfe_8000_0000;
    endcase
  endfunction

  function automatic int window_slot(input int bin, input int region);
    return (bin * 37 + region * 11) % NUM_BINS;
  endfunction

  function automatic logic [39:0] stream_window(input int bin, input int region);
    int offset;
    offset = (bin % 3) * 'h400 + (bin % 8) * 'h20;
    return region_base(region) + 40'(window_slot(bin, region)) * 40'h2000 + 40'(offset);
  endfunction

  // One bin in three starts just below a carry of the 24-bit line count, so that the pass
  // carries into that bit (the highest ends at 0xFFFFFF), one in three at a scattered
  // count and the rest at a small one. The base is set back by the count, so that the
  // stream still starts in the bin's window.
  function automatic int first_count(input int bin, input int region, input int lines);
    int          carry_bit;
    logic [31:0] scattered;
    case (bin % 3)
      0: begin
        carry_bit = 1 + (bin / 3 + 7 * region) % 24;
        if (carry_bit == 24) begin
          return 'hff_ffff - lines;
        end
        return (1 << carry_bit) - ((lines >= 2) ? 2 : 1);
      end
      1: begin
        scattered = 32'(bin * 40503 + region * 9973) * 32'h9e37_79b1;
        return (int'(scattered[31:8]) > 'hff_ffff - lines) ? 'hff_ffff - lines : int'(scattered[31:8]);
      end
      default: begin
        return (bin + 3 * region) % 5;
      end
    endcase
  endfunction

  logic [39:0] table_base  [NUM_BINS];
  int          table_first [NUM_BINS];
  int          table_lines [NUM_BINS];

  // Later passes may continue from the counts, so the lines of all of them are left room
  task automatic program_table(input int region, input int pass);
    logic [39:0] base;
    logic [23:0] count;
    int          lines;

    u_fabric.window_open = 0;
    for (int b = 0; b < NUM_BINS; b++) begin
      lines = 0;
      for (int p = pass; p < pass_count; p++) begin
        lines += expect_lines[p][b];
      end
      count = 24'(first_count(b, region, lines));
      base  = stream_window(b, region) - {11'd0, count, 5'd0};
      write_check(ptr_base_address(b), {base[31:5], 5'b0}, 4'hf, OKAY, $sformatf("PTR_BASE(%0d)", b));
      write_check(ptr_ctrl_address(b), {count, base[39:32]}, 4'hf, OKAY, $sformatf("PTR_CTRL(%0d)", b));
      table_base[b]  = base;
      table_first[b] = int'(count);
      u_fabric.slot_bin[window_slot(b, region)] = b;
    end
    u_fabric.region_base = region_base(region);
    open_window();
  endtask

  // The next pass appends to every stream from the line counts the last pass left
  task automatic continue_table();
    for (int b = 0; b < NUM_BINS; b++) begin
      table_first[b] = table_first[b] + table_lines[b];
    end
    open_window();
  endtask

  task automatic open_window();
    for (int b = 0; b < NUM_BINS; b++) begin
      u_fabric.bin_base[b]        = table_base[b];
      u_fabric.bin_first_count[b] = table_first[b];
      table_lines[b]              = 0;
    end
    u_fabric.clear_storage();
    u_fabric.window_open = 1;
  endtask

  task automatic fabric_profile(input int aw_percent, input int w_percent, input int period, input int length,
                                input int delay_min, input int delay_max, input int error_chance);
    u_fabric.aw_ready_percent = aw_percent;
    u_fabric.w_ready_percent  = w_percent;
    u_fabric.stall_period     = period;
    u_fabric.stall_length     = length;
    u_fabric.b_delay_min      = delay_min;
    u_fabric.b_delay_max      = delay_max;
    u_fabric.error_percent    = error_chance;
  endtask

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic [31:0] config_value = CONFIG_RESET;
  int          error_mark   = 0;

  function automatic logic [31:0] config_word(input int bin_size, input bit irq_enable);
    return {23'd0, irq_enable, 6'd0, 2'(bin_size)};
  endfunction

  task automatic write_config(input logic [31:0] value);
    write_check(REG_CONFIG, value, 4'hf, OKAY, "CONFIG");
    config_value = value & 32'h0000_0103;
  endtask

  task automatic open_pass(input int pass);
    pass_current     = pass;
    pass_start_cycle = NEVER;
    pass_end_taken   = 0;
    accepted         = 0;
    steady_begin     = -1;
    last_prim_cycle  = -1;
    link_stalls      = 0;
    first_stall      = -1;
  endtask

  task automatic start_pass(input int pass, input logic [31:0] command);
    open_pass(pass);
    write_check(REG_COMMAND, command, 4'hf, OKAY, "START");
  endtask

  // START and a read of the bin's PTR_CTRL are driven at the same point
  task automatic start_beside_read(input int pass, input logic [31:0] command, input int bin);
    logic [39:0] base;
    logic [1:0]  response;
    base = table_base[bin];
    open_pass(pass);
    fork
      write_check(REG_COMMAND, command, 4'hf, OKAY, "START beside a table read");
      read_served_or_refused(ptr_ctrl_address(bin), {24'(table_first[bin]), base[39:32]},
                             $sformatf("PTR_CTRL(%0d) read beside START", bin), response);
    join
  endtask

  task automatic wait_done(input bit use_irq, output logic [31:0] status);
    longint limit;
    bit     busy_reported;

    limit         = cycle + longint'(DONE_TIMEOUT);
    busy_reported = 0;
    status        = '0;
    if (use_irq) begin
      repeat (16) @(negedge clk);
      while (!irq && cycle < limit) begin
        @(negedge clk);
      end
      if (!irq) begin
        fail($sformatf("no irq within %0d cycles", DONE_TIMEOUT));
      end
      read_register(REG_STATUS, status);
      if (irq && !status[1]) begin
        fail($sformatf("irq high with STATUS 0x%08h", status));
      end
    end
    while (!status[1]) begin
      repeat (48) @(negedge clk);
      read_register(REG_STATUS, status);
      if (!status[1] && !status[0] && !busy_reported) begin
        fail($sformatf("STATUS 0x%08h: BUSY clear before DONE", status));
        busy_reported = 1;
      end
      if (cycle > limit) begin
        fail($sformatf("no DONE within %0d cycles: %0d of %0d primitives accepted, pass_end %s, %0d bursts, %0d outstanding",
                       DONE_TIMEOUT, accepted, pass_prims[pass_current], pass_end_taken ? "taken" : "not taken",
                       u_fabric.bursts, u_fabric.outstanding));
        break;
      end
    end
    if (status[1] && !u_fabric.quiet()) begin
      fail($sformatf("DONE with %0d bursts still waiting for their response", u_fabric.outstanding));
    end
    if (status[1] && status[0]) begin
      fail($sformatf("STATUS 0x%08h: BUSY still set with DONE", status));
    end
    pass_start_cycle = NEVER;
  endtask

  // ==========================================================================
  // Pass checks
  // ==========================================================================

  bit     check_bases   = 0;
  longint window_bits   = 0;
  longint decoded_bits  = 0;
  int     streams_bad   = 0;

  task automatic check_pass(input int pass);
    logic [31:0]  value;
    logic [39:0]  base;
    logic [255:0] expected_data;
    logic [255:0] seen_data;
    logic [31:0]  expected_strb;
    logic [31:0]  seen_strb;
    logic [LINE_ENTRY_W-1:0] entry;
    int           index;
    int           count;
    int           bad_before;
    bit           error_expected;

    bad_before     = failures + u_fabric.failures;
    error_expected = (u_fabric.error_responses - error_mark) > 0;

    read_check(REG_STATUS, {29'd0, error_expected, 2'b10}, OKAY, $sformatf("pass %0d STATUS", pass));
    read_check(REG_PRIM_COUNT, 32'(pass_prims[pass]), OKAY, $sformatf("pass %0d PRIM_COUNT", pass));
    read_check(REG_LINE_COUNT, 32'(pass_lines[pass]), OKAY, $sformatf("pass %0d LINE_COUNT", pass));
    if (accepted != pass_prims[pass]) begin
      fail($sformatf("pass %0d: %0d primitives accepted on the link, expected %0d", pass, accepted, pass_prims[pass]));
    end

    for (int b = 0; b < NUM_BINS; b++) begin
      base  = table_base[b];
      count = expect_lines[pass][b];
      table_lines[b] = count;
      read_register(ptr_ctrl_address(b), value);
      if (value[7:0] != base[39:32]) begin
        fail($sformatf("bin %0d: PTR_CTRL base[39:32] 0x%02h, programmed 0x%02h", b, value[7:0], base[39:32]));
      end
      if (int'(value[31:8]) != table_first[b] + count) begin
        fail($sformatf("bin %0d: line count %0d in PTR_CTRL, expected %0d (%0d before the pass + %0d lines)", b,
                       value[31:8], table_first[b] + count, table_first[b], count));
      end
      if (check_bases && b % 8 == pass % 8) begin
        read_check(ptr_base_address(b), {base[31:5], 5'b0}, OKAY, $sformatf("bin %0d PTR_BASE", b));
      end
      if (u_fabric.bin_lines[b] != count) begin
        fail($sformatf("bin %0d: %0d lines reached the fabric, expected %0d", b, u_fabric.bin_lines[b], count));
      end
      for (int i = 0; i < count; i++) begin
        entry         = line_mem[expect_first[pass][b] + i];
        expected_strb = entry[287:256];
        expected_data = entry[255:0];
        index         = b * LINES_PER_BIN + i;
        seen_strb     = u_fabric.line_strb[index];
        seen_data     = u_fabric.line_data[index];
        if (u_fabric.line_writes[index] == 0) begin
          fail($sformatf("bin %0d line %0d never written (expected strobe 0x%08h)", b, i, expected_strb));
        end else if (seen_strb != expected_strb || seen_data != expected_data) begin
          for (int p = 0; p < 8; p++) begin
            if (seen_strb[4*p +: 4] != expected_strb[4*p +: 4] || seen_data[32*p +: 32] != expected_data[32*p +: 32]) begin
              fail($sformatf("bin %0d line %0d position %0d, burst completed in cycle %0d: seen 0x%08h strobe %h, expected 0x%08h strobe %h",
                             b, i, p, u_fabric.line_cycle[index], seen_data[32*p +: 32], seen_strb[4*p +: 4],
                             expected_data[32*p +: 32], expected_strb[4*p +: 4]));
              break;
            end
          end
        end
      end
    end

    if (failures + u_fabric.failures == bad_before) begin
      window_bits  = 0;
      decoded_bits = 0;
      for (int b = 0; b < NUM_BINS; b++) begin
        decode_bin(pass, b);
      end
      if (decoded_bits != pass_code_bits[pass]) begin
        fail($sformatf("pass %0d: streams decode to %0d code bits without flush, meta.hex states %0d", pass,
                       decoded_bits, pass_code_bits[pass]));
      end
    end else begin
      streams_bad++;
    end
    $display("bench: pass %0d checked, %0d primitives, %0d lines, %0d bursts in total, at most %0d outstanding",
             pass, pass_prims[pass], pass_lines[pass], u_fabric.bursts, u_fabric.max_outstanding);
  endtask

  // ==========================================================================
  // Stream decoding against the edge test
  // ==========================================================================

  function automatic bit bin_visible(input logic [207:0] prim, input int gx, input int gy, input int shift);
    bit     visible;
    longint a;
    longint b;
    longint c;
    longint x;
    longint y;
    longint e;

    visible = gx >= int'(prim[190:186]) && gx <= int'(prim[195:191]) &&
              gy >= int'(prim[198:196]) && gy <= int'(prim[201:199]);
    for (int k = 0; k < 3; k++) begin
      if (prim[203 + k]) begin
        a = longint'($signed(prim[62*k +: 16]));
        b = longint'($signed(prim[62*k + 16 +: 16]));
        c = longint'($signed(prim[62*k + 32 +: 30]));
        if (prim[206]) begin
          a = -a;
          b = -b;
          c = -c;
        end
        x = longint'(gx) + ((a > 0) ? 64'sd1 : 64'sd0);
        y = longint'(gy) + ((b > 0) ? 64'sd1 : 64'sd0);
        x = x << shift;
        y = y << shift;
        e = a * x + b * y + c;
        if (!(e > 0 || (e == 0 && prim[202]))) begin
          visible = 0;
        end
      end
    end
    return visible;
  endfunction

  function automatic bit stream_bit(input int bin, input longint position);
    int          slot;
    logic [31:0] word;
    slot = int'(position / 32) + bin % 8;
    word = u_fabric.line_data[bin * LINES_PER_BIN + slot / 8][32 * (slot % 8) +: 32];
    return word[31 - int'(position % 32)];
  endfunction

  function automatic bit stream_word_written(input int bin, input int word);
    int slot;
    slot = word + bin % 8;
    if (slot / 8 >= LINES_PER_BIN) begin
      return 0;
    end
    return u_fabric.line_strb[bin * LINES_PER_BIN + slot / 8][4 * (slot % 8)];
  endfunction

  // Reads the bin's codes back, compares every visibility bit with the edge test, checks the
  // spacing of completed words and the zero padding, and adds up the coded bits of the
  // primitives in the steady window.
  function automatic void decode_bin(input int pass, input int bin);
    int     shift;
    int     count;
    int     first;
    int     tile;
    int     local_bin;
    int     gx;
    int     gy;
    int     words;
    int     prim;
    int     zeros;
    int     value;
    int     length;
    int     hit;
    int     emit;
    longint last_completion;
    longint position;
    longint code_start;
    longint available;

    shift     = 3 + pass_bin_size[pass];
    count     = pass_prims[pass];
    first     = pass_first[pass];
    tile      = bin / BINS_PER_TILE;
    local_bin = bin % BINS_PER_TILE;
    gy        = local_bin / TILE_BIN_COLS;
    gx        = tile * TILE_BIN_COLS + local_bin % TILE_BIN_COLS;

    words = 0;
    while (stream_word_written(bin, words)) begin
      words++;
    end
    available       = 32 * longint'(words);
    position        = 0;
    prim            = 0;
    last_completion = -1000;

    while (prim < count) begin
      code_start = position;
      zeros  = 0;
      while (position < available && !stream_bit(bin, position)) begin
        zeros++;
        position++;
      end
      if (position + longint'(zeros) >= available || zeros > 8) begin
        fail($sformatf("bin %0d: stream of %0d words ends or breaks at bit %0d after %0d of %0d primitives", bin, words,
                       code_start, prim, count));
        return;
      end
      value = 0;
      for (int i = 0; i <= zeros; i++) begin
        value = (value << 1) | int'(stream_bit(bin, position));
        position++;
      end
      value  = value - 1;
      length = 2 * zeros + 1;

      if (value == 255) begin
        if (prim + 255 > count) begin
          fail($sformatf("bin %0d: escape at primitive %0d runs past the pass (%0d primitives)", bin, prim, count));
          return;
        end
        for (int i = prim; i < prim + 255; i++) begin
          if (bin_visible(prim_mem[first + i][207:0], gx, gy, shift)) begin
            fail($sformatf("bin %0d (column %0d row %0d): stream says primitive %0d is not visible, the edge test says it is",
                           bin, gx, gy, i));
            return;
          end
        end
        emit = prim + 254;
        prim = prim + 255;
      end else if (value > 255) begin
        fail($sformatf("bin %0d: code value %0d at bit %0d", bin, value, code_start));
        return;
      end else begin
        hit = prim + value;
        if (hit > count) begin
          fail($sformatf("bin %0d: code at bit %0d runs past the pass (%0d primitives)", bin, code_start, count));
          return;
        end
        for (int i = prim; i < hit; i++) begin
          if (bin_visible(prim_mem[first + i][207:0], gx, gy, shift)) begin
            fail($sformatf("bin %0d (column %0d row %0d): stream says primitive %0d is not visible, the edge test says it is",
                           bin, gx, gy, i));
            return;
          end
        end
        if (hit < count && !bin_visible(prim_mem[first + hit][207:0], gx, gy, shift)) begin
          fail($sformatf("bin %0d (column %0d row %0d): stream says primitive %0d is visible, the edge test says it is not",
                         bin, gx, gy, hit));
          return;
        end
        emit = hit;
        prim = hit + 1;
      end

      if (emit < count) begin
        if (position / 32 > code_start / 32) begin
          if (longint'(emit) - last_completion < longint'(WORD_SPACING)) begin
            fail($sformatf("bin %0d completes words at primitives %0d and %0d, fewer than %0d apart", bin,
                           last_completion, emit, WORD_SPACING));
          end
          last_completion = longint'(emit);
        end
        decoded_bits += longint'(length);
        if (emit >= STEADY_SKIP) begin
          window_bits += longint'(length);
        end
      end
    end

    if ((position + 31) / 32 != longint'(words)) begin
      fail($sformatf("bin %0d: %0d stream words written, its %0d code bits fill %0d", bin, words, position,
                     (position + 31) / 32));
    end
    for (longint i = position; i < available; i++) begin
      if (stream_bit(bin, i)) begin
        fail($sformatf("bin %0d: padding bit %0d of the last word is set", bin, i));
        break;
      end
    end
  endfunction

  // ==========================================================================
  // Drain order
  // ==========================================================================

  // The drain takes the lowest-numbered bin above the last one it took that has a line
  // waiting, and wraps to the lowest. While every bin has a line waiting, bursts therefore
  // follow consecutive bins. Up to DRAIN_AHEAD bursts after the release carry lines taken
  // before the last line was complete.
  function automatic void check_drain_order(input int mark);
    int    count;
    int    start;
    string seen;

    count = u_fabric.aw_bins.size() - mark;
    start = -1;
    for (int i0 = 0; i0 <= DRAIN_AHEAD && start < 0; i0++) begin
      start = i0;
      for (int i = i0; i < i0 + DRAIN_RUN; i++) begin
        if (i + 1 >= count || u_fabric.aw_bins[mark + i + 1] != (u_fabric.aw_bins[mark + i] + 1) % NUM_BINS) begin
          start = -1;
          break;
        end
      end
    end
    if (start < 0) begin
      seen = "";
      for (int i = 0; i < count && i < 32; i++) begin
        seen = {seen, $sformatf(" %0d", u_fabric.aw_bins[mark + i])};
      end
      fail($sformatf("bursts after the release do not take %0d consecutive bins within the first %0d: bins%s",
                     DRAIN_RUN + 1, DRAIN_AHEAD + DRAIN_RUN + 1, seen));
    end else begin
      $display("bench: drain order: %0d consecutive bins from burst %0d after the release", DRAIN_RUN + 1, start);
    end
  endfunction

  // ==========================================================================
  // Steady window
  // ==========================================================================

  longint steady_prims  = 0;
  longint steady_cycles = 0;

  task automatic measure_window(input int pass);
    steady_prims  = 0;
    steady_cycles = 0;
    if (steady_begin < 0 || last_prim_cycle <= steady_begin) begin
      fail($sformatf("pass %0d: no steady window (%0d primitives accepted)", pass, accepted));
      return;
    end
    steady_prims  = longint'(accepted) - longint'(STEADY_SKIP);
    steady_cycles = last_prim_cycle - steady_begin;
  endtask

  function automatic string window_text();
    string stalls;
    stalls = (link_stalls == 0) ? "no stall cycles" :
             $sformatf("%0d stall cycles from cycle %0d on", link_stalls, first_stall);
    return $sformatf("%0d primitives in %0d cycles, %s, AXI W beats %0.3f per cycle", steady_prims, steady_cycles,
                     stalls, real'(beats_end - beats_begin) / real'(steady_cycles > 0 ? steady_cycles : 1));
  endfunction

  task automatic check_rate(input int pass);
    measure_window(pass);
    if (steady_cycles > 0) begin
      $display("bench: steady window of pass %0d: %s, %0.4f coded bits per bin", pass, window_text(),
               real'(window_bits) / (real'(NUM_BINS) * real'(steady_prims)));
      if (steady_prims < steady_cycles) begin
        fail($sformatf("pass %0d: accepted rate %0.4f primitives per cycle over the steady window, below 1.0 (%s)",
                       pass, real'(steady_prims) / real'(steady_cycles), window_text()));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_start();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    while (cfg_clk != 1'b0) begin
      @(negedge clk);
    end

    // Both resets end on the next rising edge, which is a cfg_clk edge
    $asserton;
    rst_n      = 1'b1;
    cfg_rst_n  = 1'b1;
    link_from  = cycle + 1;
    lite_phase = 0;
    read_check(REG_ID, ID_VALUE, OKAY, "ID right after reset");
  endtask

  // Starts the reset in the cfg_clk phase that makes it end on a cfg_clk edge after hold
  // cycles, and withdraws the link one cycle ahead so that prim_valid is already low on the
  // first reset edge.
  task automatic core_reset(input int hold, input int restart_entry);
    while (cfg_clk == 1'(hold % 2)) begin
      @(negedge clk);
    end
    link_until = cycle + 1;
    @(negedge clk);
    rst_n = 1'b0;
    u_fabric.hold_second_beat = 0;
    u_fabric.window_open      = 0;
    open_pass(-1);
    repeat (hold) @(negedge clk);
    while (cfg_clk != 1'b0) begin
      @(negedge clk);
    end
    rst_n              = 1'b1;
    link_restart_entry = restart_entry;
    link_restart       = 1;
    link_until         = NEVER;
    link_from          = cycle + 1;
    error_mark         = u_fabric.error_responses;
  endtask

  // Both resets are low from power-up and sampled low at the first clk edge only, which is also
  // the first cfg_clk edge. The design's assertions are held off until the core reset has
  // reached every stage.
  task automatic reset_power_on();
    rst_n       = 1'b0;
    cfg_rst_n   = 1'b0;
    fabric_hold = 1;
    @(negedge clk);
    rst_n      = 1'b1;
    cfg_rst_n  = 1'b1;
    link_from  = cycle + 1;
    lite_phase = 0;
    @(negedge clk);
    fabric_hold = 0;
    @(negedge clk);
    $asserton;
    read_check(REG_ID, ID_VALUE, OKAY, "ID right after the power-on reset");
  endtask

  // rst_n is sampled low at the next clk edge alone. The link is withdrawn at once, so that
  // prim_valid is low at that edge and the next.
  task automatic core_pulse(input int restart_entry);
    rst_n       = 1'b0;
    fabric_hold = 1;
    link_until  = cycle;
    prim_valid  = 1'b0;
    u_fabric.hold_second_beat = 0;
    u_fabric.window_open      = 0;
    open_pass(-1);
    @(negedge clk);
    rst_n              = 1'b1;
    link_restart_entry = restart_entry;
    link_restart       = 1;
    link_until         = NEVER;
    link_from          = cycle + 1;
    error_mark         = u_fabric.error_responses;
    @(negedge clk);
    fabric_hold = 0;
  endtask

  task automatic cfg_reset(input int hold);
    while (cfg_clk != 1'b0) begin
      @(negedge clk);
    end
    cfg_rst_n = 1'b0;
    repeat (2 * hold) @(negedge clk);
    cfg_rst_n    = 1'b1;
    config_value = CONFIG_RESET;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic plain_pass(input int pass, input int region, input bit irq_enable, input bit reprogram);
    logic [31:0] status;
    if (reprogram) begin
      program_table(region, pass);
    end else begin
      continue_table();
    end
    write_config(config_word(pass_bin_size[pass], irq_enable));
    start_pass(pass, CMD_START);
    wait_done(irq_enable, status);
    check_pass(pass);
  endtask

  task automatic run_workload();
    fabric_profile(100, 100, 0, 0, 16, 48, 0);
    plain_pass(0, 0, 0, 1);
    measure_window(0);
    $display("bench: steady window: %s", window_text());
    if (steady_cycles > 0 && streams_bad == 0) begin
      $display("FIGURE prims_per_cycle %0.4f", real'(steady_prims) / real'(steady_cycles));
      $display("FIGURE coded_bits_per_bin %0.4f", real'(window_bits) / (real'(NUM_BINS) * real'(steady_prims)));
    end
  endtask

  task automatic run_full_rate();
    fabric_profile(100, 100, 0, 0, 16, 48, 0);
    for (int p = 0; p < pass_count; p++) begin
      plain_pass(p, p, 0, 1);
      check_rate(p);
    end
  endtask

  task automatic run_sequence(input bit irq_enable, input bit reprogram);
    for (int p = 0; p < pass_count; p++) begin
      plain_pass(p, p, irq_enable, reprogram || p == 0);
    end
  endtask

  // Drains lines for the round-robin check. The fabric takes nothing from START until the
  // link has been refused for 64 cycles, when every bin has a line waiting in the case's
  // last pass.
  task automatic held_pass(input int pass, input int region);
    logic [31:0] status;
    longint      limit;
    int          mark;

    program_table(region, pass);
    write_config(config_word(pass_bin_size[pass], 0));
    u_fabric.hold_all = 1;
    start_pass(pass, CMD_START);
    limit = cycle + longint'(DONE_TIMEOUT);
    while (!(accepted > 0 && cycle - last_prim_cycle >= 64) && cycle < limit) begin
      @(negedge clk);
    end
    mark = u_fabric.aw_bins.size();
    $display("bench: fabric released at cycle %0d, %0d primitives accepted, %0d bursts before", cycle, accepted, mark);

    // Responses then lag long enough for the write master to reach its limit of open bursts
    u_fabric.max_outstanding = 0;
    u_fabric.b_delay_min     = 250;
    u_fabric.b_delay_max     = 300;
    u_fabric.hold_all        = 0;
    wait_done(0, status);
    check_pass(pass);
    check_drain_order(mark);
    if (u_fabric.max_outstanding < 64) begin
      fail($sformatf("pass %0d: at most %0d bursts were open, the limit of 64 was not reached", pass,
                     u_fabric.max_outstanding));
    end
  endtask

  task automatic run_axi_stress();
    fabric_profile(60, 55, 600, 150, 0, 128, 4);
    for (int p = 0; p < pass_count; p++) begin
      u_fabric.forced_errors     = (p == 0 || p == pass_count - 1) ? 1 : 0;
      u_fabric.forced_bid_errors = (p == 0) ? 1 : 0;
      if (p == pass_count - 1) begin
        held_pass(p, p);
      end else begin
        plain_pass(p, p, 0, p == 0);
      end
      if (u_fabric.error_responses - error_mark > 0) begin
        read_check(REG_STATUS, 32'h6, OKAY, "ERROR read twice");
        write_check(REG_COMMAND, CMD_CLEAR_DONE, 4'hf, OKAY, "CLEAR_DONE");
        read_check(REG_STATUS, 32'h4, OKAY, "ERROR after CLEAR_DONE");
        write_check(REG_COMMAND, CMD_CLEAR_ERROR, 4'hf, OKAY, "CLEAR_ERROR");
        error_mark = u_fabric.error_responses;
        read_check(REG_STATUS, 32'h0, OKAY, "STATUS after CLEAR_ERROR");
      end else begin
        fail($sformatf("pass %0d: no error response was delivered", p));
      end
    end
    $display("bench: %0d error responses delivered", u_fabric.error_responses);
  endtask

  // Every pass but the last is cut by a core reset, which falls among misses after every bin
  // has coded part of a word. For all but the last cut the fabric holds the second beat of
  // the first burst from START, so lines wait and slot queues fill, and the reset lasts ten
  // cycles and is followed at once by a primitive and a register read. The last cut, just
  // before the checked pass, lasts one cycle and meets a primitive in the encoders. The port
  // valids fall only after the second reset edge, so it waits for the write channels to go
  // idle.
  task automatic run_core_reset();
    longint      limit;
    int          last;
    int          hold;
    int          bursts_mark;
    logic [1:0]  response;

    fabric_profile(100, 70, 0, 0, 20, 40, 0);
    if (reset_pass != 0) begin
      fail($sformatf("case %s: the reset must cut pass 0, meta.hex names pass %0d", case_name, reset_pass));
    end
    last = pass_count - 1;

    // Table read cut by a core reset before the first pass. The reset is asserted on the
    // read's acceptance, ahead of the core's access to the entry.
    write_check(ptr_ctrl_address(9), TABLE_PATTERN, 4'hf, OKAY, "PTR_CTRL(9)");
    fork
      read_served_or_refused(ptr_ctrl_address(9), TABLE_PATTERN, "PTR_CTRL(9) read cut by a core reset", response);
      begin
        @(posedge cfg_clk iff (s_axil_arvalid && s_axil_arready));
        core_reset(10, 0);
      end
    join
    read_check(ptr_ctrl_address(9), TABLE_PATTERN, OKAY, "PTR_CTRL(9) kept over a core reset");
    read_check(REG_STATUS, 32'h0, OKAY, "STATUS after the table read's core reset");

    for (int cut = 0; cut < last; cut++) begin
      hold = (cut == last - 1) ? 1 : 10;
      program_table(cut, cut);
      write_config(config_word(pass_bin_size[cut], 0));
      u_fabric.hold_second_beat = (hold > 1);
      start_pass(cut, CMD_START);
      limit = cycle + longint'(DONE_TIMEOUT);
      while (accepted < reset_after && !pass_end_taken && cycle < limit) begin
        @(negedge clk);
      end
      while (hold == 1 && (m_axi_awvalid || m_axi_wvalid || !u_fabric.quiet()) && !pass_end_taken &&
             cycle < limit) begin
        @(negedge clk);
      end
      if (accepted < reset_after || pass_end_taken) begin
        fail($sformatf("pass %0d: the link passed the reset point (%0d primitives accepted, pass_end %s)", cut,
                       accepted, pass_end_taken ? "taken" : "not taken"));
      end
      if (hold > 1 && !u_fabric.second_beat_held) begin
        fail("no burst reached its second beat before the core reset");
      end
      $display("bench: core reset of %0d cycles at cycle %0d, %0d primitives accepted, %0d bursts outstanding",
               hold, cycle, accepted, u_fabric.outstanding);
      core_reset(hold, pass_first[cut + 1]);

      // An access this close to a one-cycle reset has no defined effect on the core
      bursts_mark = u_fabric.bursts;
      if (hold == 1) begin
        repeat (8) @(negedge clk);
      end
      read_check(REG_STATUS, 32'h0, OKAY, "STATUS right after core reset");
      read_check(REG_CONFIG, config_value, OKAY, "CONFIG kept over core reset");
      read_check(REG_PRIM_COUNT, 32'h0, OKAY, "PRIM_COUNT after core reset");
      read_check(REG_LINE_COUNT, 32'h0, OKAY, "LINE_COUNT after core reset");
      repeat (200) @(negedge clk);
      read_check(REG_STATUS, 32'h0, OKAY, "STATUS 200 cycles after core reset");
      if (accepted != 0 || u_fabric.bursts != bursts_mark) begin
        fail($sformatf("after core reset without START: %0d primitives accepted, %0d bursts", accepted,
                       u_fabric.bursts - bursts_mark));
      end
    end

    // Full pass after the resets
    open_pass(last);
    plain_pass(last, 1, 0, 1);
  endtask

  // One-cycle core resets cut the case's pass before its first line reaches the write channels,
  // while lines are written and after pass_end. Each edge is chosen with both write valids low
  // in the two cycles before it, and a full pass on a new table follows each cut.
  localparam int CUT_EARLY = 0;
  localparam int CUT_LINES = 1;
  localparam int CUT_DRAIN = 2;

  task automatic cut_pass(input int pass, input int region, input int kind);
    longint limit;
    longint earliest;
    longint latest;
    longint target;
    int     bursts_mark;
    bit     found;
    string  what;

    // Responses lag for the cut after pass_end, so that the write master holds its limit of open
    // bursts and both write valids are low while the tiles still flush their last words
    program_table(region, pass);
    write_config(config_word(pass_bin_size[pass], 0));
    if (kind == CUT_DRAIN) begin
      fabric_profile(100, 100, 0, 0, 300, 320, 0);
    end
    bursts_mark = u_fabric.bursts;
    start_pass(pass, CMD_START);
    limit = cycle + longint'(DONE_TIMEOUT);
    found = 0;

    // Cut point
    case (kind)
      CUT_EARLY: begin
        what     = "before the first line";
        earliest = pass_start_cycle + 20;
        latest   = pass_start_cycle + 60;
        target   = (write_lead - 2 < 60) ? pass_start_cycle + write_lead - 2 : latest;
        if (target < earliest) begin
          fail($sformatf("the first write valid rose %0d cycles after START, too early for a cut 20 cycles after it",
                         write_lead));
        end
        while (cycle < target) begin
          @(negedge clk);
        end
        found = first_write_cycle == NEVER && !write_valids_sampled && !m_axi_awvalid && !m_axi_wvalid;
      end
      CUT_LINES: begin
        what     = "while lines are written";
        earliest = pass_start_cycle + 150;
        latest   = pass_start_cycle + 300;
        while (cycle < earliest) begin
          @(negedge clk);
        end
        while (!found && cycle <= latest) begin
          found = u_fabric.bursts > bursts_mark && !write_valids_sampled && !m_axi_awvalid && !m_axi_wvalid;
          if (!found) begin
            @(negedge clk);
          end
        end
      end
      default: begin
        what = "after pass_end";
        while (!pass_end_taken && cycle < limit) begin
          @(negedge clk);
        end
        while (!found && cycle < limit) begin
          found = !write_valids_sampled && !m_axi_awvalid && !m_axi_wvalid;
          if (!found) begin
            @(negedge clk);
          end
        end
      end
    endcase
    if (!found) begin
      fail($sformatf("no edge for a one-cycle core reset %s with both write valids low in the two cycles before it",
                     what));
      return;
    end

    // Reset, then a full pass on a new table
    $display("bench: one-cycle core reset %s at cycle %0d, %0d cycles after START, %0d primitives accepted, %0d bursts",
             what, cycle, cycle - pass_start_cycle, accepted, u_fabric.bursts - bursts_mark);
    core_pulse(pass_first[pass]);
    fabric_profile(100, 100, 0, 0, 16, 48, 0);
    read_check(REG_STATUS, 32'h0, OKAY, "STATUS right after a one-cycle core reset");
    read_check(REG_PRIM_COUNT, 32'h0, OKAY, "PRIM_COUNT after a one-cycle core reset");
    read_check(REG_LINE_COUNT, 32'h0, OKAY, "LINE_COUNT after a one-cycle core reset");
    repeat (100) @(negedge clk);

    open_pass(pass);
    plain_pass(pass, region + 1, 0, 1);
  endtask

  task automatic run_reset_pulse();
    fabric_profile(100, 100, 0, 0, 16, 48, 0);
    plain_pass(0, 0, 0, 1);
    $display("bench: first write valid %0d cycles after START", write_lead);
    cut_pass(0, 1, CUT_EARLY);
    cut_pass(0, 3, CUT_LINES);
    cut_pass(0, 5, CUT_DRAIN);
  endtask

  // A one-cycle core reset at a clk edge e that is also a cfg_clk edge, with an AXI4-Lite access
  // presented from two cfg_clk cycles before e and held until its handshake, which the slave
  // places on e + 2, the first cfg_clk edge after e. The core is out of reset only after that
  // edge, so the access must not act on the core: a START is discarded and answered OKAY, and a
  // pointer-table access ends with SLVERR and read data 0, a write leaving the entry at its old
  // or its new value.
  localparam int ACCEPT_START       = 0;
  localparam int ACCEPT_TABLE_WRITE = 1;
  localparam int ACCEPT_TABLE_READ  = 2;

  task automatic accept_cut(input int kind);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    longint      reset_edge;
    longint      handshake;
    int          ready_cycles;
    string       what;

    case (kind)
      ACCEPT_START: begin
        what    = "START";
        address = REG_COMMAND;
      end
      ACCEPT_TABLE_WRITE: begin
        what      = "PTR_CTRL(5) write";
        address   = ptr_ctrl_address(5);
        old_value = {24'(table_first[5]), table_base[5][39:32]};
        new_value = old_value ^ 32'h0055_5500;
      end
      default: begin
        what    = "PTR_BASE(5) read";
        address = ptr_base_address(5);
      end
    endcase
    reset_edge = NEVER;
    handshake  = NEVER;
    data       = 'x;

    fork
      begin : master
        if (kind == ACCEPT_TABLE_READ) begin
          lite_read(address, data, response);
        end else begin
          lite_write(address, (kind == ACCEPT_START) ? CMD_START : new_value, 4'hf, response);
        end
      end
      begin : reset_source
        // X, the first cfg_clk edge that samples the valids; e = X + 2
        if (kind == ACCEPT_TABLE_READ) begin
          @(posedge cfg_clk iff s_axil_arvalid);
        end else begin
          @(posedge cfg_clk iff (s_axil_awvalid && s_axil_wvalid));
        end
        @(negedge clk);
        @(negedge clk);
        reset_edge = cycle + 1;
        core_pulse(pass_first[0]);
        // At a rising edge cycle still counts the edges before it
        @(posedge cfg_clk);
        if (kind == ACCEPT_TABLE_READ ? (s_axil_arvalid && s_axil_arready)
                                      : (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)) begin
          handshake = cycle + 1;
        end
      end
    join

    // The START's handshake marks a pass in the bench's own records; none may follow
    open_pass(-1);
    $display("bench: %s accepted at cycle %0d after a one-cycle core reset at cycle %0d", what, handshake,
             reset_edge);
    if (handshake == NEVER || handshake != reset_edge + 2) begin
      fail($sformatf("%s: the handshake did not fall on e + 2, the first cfg_clk edge after the reset edge e",
                     what));
    end
    case (kind)
      ACCEPT_START: begin
        if (response !== OKAY) begin
          fail($sformatf("START accepted at e + 2: response %s, expected OKAY", response_name(response)));
        end
      end
      ACCEPT_TABLE_WRITE: begin
        if (response !== SLVERR) begin
          fail($sformatf("%s accepted at e + 2: response %s, expected SLVERR", what, response_name(response)));
        end
        lite_read(address, data, response);
        if (response !== OKAY || (data !== old_value && data !== new_value)) begin
          fail($sformatf("%s accepted at e + 2: entry reads 0x%08h %s, expected 0x%08h or 0x%08h OKAY", what,
                         data, response_name(response), old_value, new_value));
        end
        if (data === new_value) begin
          write_check(address, old_value, 4'hf, OKAY, "PTR_CTRL(5) restored");
        end
      end
      default: begin
        if (response !== SLVERR || data !== 32'h0) begin
          fail($sformatf("%s accepted at e + 2: 0x%08h %s, expected 0x00000000 SLVERR", what, data,
                         response_name(response)));
        end
      end
    endcase

    // No pass: STATUS 0 and prim_ready low until the next START
    ready_cycles = 0;
    fork
      read_check(REG_STATUS, 32'h0, OKAY, $sformatf("STATUS after a %s accepted at e + 2", what));
      repeat (200) begin
        @(posedge clk);
        ready_cycles += prim_ready;
      end
    join
    if (ready_cycles != 0) begin
      fail($sformatf("prim_ready high in %0d of 200 cycles after a %s accepted at e + 2", ready_cycles, what));
    end
    read_check(REG_STATUS, 32'h0, OKAY, $sformatf("STATUS 200 cycles after a %s accepted at e + 2", what));
  endtask

  task automatic run_reset_accept();
    fabric_profile(100, 100, 0, 0, 16, 48, 0);
    lite_order = 0;
    program_table(0, 0);
    write_config(config_word(pass_bin_size[0], 0));
    accept_cut(ACCEPT_START);
    accept_cut(ACCEPT_TABLE_WRITE);
    accept_cut(ACCEPT_TABLE_READ);

    // The block runs a full pass on a new table after the three cuts
    open_pass(0);
    plain_pass(0, 1, 0, 1);
  endtask

  task automatic run_cfg_reset();
    logic [31:0] status;
    longint      limit;
    int          cut;

    fabric_profile(100, 100, 0, 0, 10, 30, 0);
    cut = 0;
    if (reset_pass != 0) begin
      fail($sformatf("case %s: the reset must cut pass 0, meta.hex names pass %0d", case_name, reset_pass));
    end
    u_fabric.forced_errors = 1;
    program_table(0, cut);
    write_config(config_word(pass_bin_size[cut], 1));

    // Every command toggle is left at one before the reset
    write_check(REG_COMMAND, CMD_CLEAR_ERROR, 4'hf, OKAY, "CLEAR_ERROR");
    write_check(REG_COMMAND, CMD_CLEAR_DONE, 4'hf, OKAY, "CLEAR_DONE");
    start_pass(cut, CMD_START);

    limit = cycle + longint'(DONE_TIMEOUT);
    while ((accepted < reset_after || u_fabric.error_responses == error_mark) && !pass_end_taken &&
           cycle < limit) begin
      @(negedge clk);
    end
    if (u_fabric.error_responses == error_mark) begin
      fail("no error response before the cfg reset");
    end
    $display("bench: cfg reset at cycle %0d, %0d primitives accepted", cycle, accepted);
    cfg_reset(4);

    // First cycle after the reset
    lite_phase = 0;
    read_check(REG_CONFIG, CONFIG_RESET, OKAY, "CONFIG right after cfg reset");
    wait_done(0, status);
    check_pass(cut);
    expect_irq(1'b0, "irq with IRQ_EN cleared by the cfg reset");

    // No command may follow from the reset
    repeat (300) @(negedge clk);
    read_check(REG_STATUS, 32'h6, OKAY, "STATUS 300 cycles after DONE");
    read_check(REG_PRIM_COUNT, 32'(pass_prims[cut]), OKAY, "PRIM_COUNT 300 cycles after DONE");
    if (irq) begin
      fail("irq high with IRQ_EN at its reset value");
    end

    // Accesses cut by a configuration reset
    lite_cut(0, 1, 0);
    lite_cut(0, 2, 0);
    lite_cut(1, 1, 0);
    lite_cut(1, 2, 0);
    lite_cut(0, 1, 1);
    lite_cut(1, 1, 1);
  endtask

  // A CONFIG write or an ID read whose handshake falls on the cfg_clk edge that first samples
  // cfg_rst_n low, or whose response is shown at that edge with bready or rready low. The
  // master is reset with cfg_rst_n, so it drops the access at that edge and expects no response.
  task automatic lite_cut(input bit read, input int hold, input bit shown);
    string what;
    string access;
    string moment;
    int    waited;
    bit    ready;

    access = "CONFIG write";
    moment = "taken at the reset edge";
    if (read) begin
      access = "ID read";
    end
    if (shown) begin
      moment = "with its response shown";
    end
    what = $sformatf("%s %s, cfg_rst_n low for %0d cycles", access, moment, hold);
    if (hold == 1) begin
      what = $sformatf("%s %s, cfg_rst_n low for one cycle", access, moment);
    end
    write_config(config_word(2, 0));

    // Access
    lite_begin();
    if (read) begin
      s_axil_araddr  = REG_ID;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = !shown;
    end else begin
      s_axil_awaddr  = REG_CONFIG;
      s_axil_wdata   = config_word(3, 0);
      s_axil_wstrb   = 4'hf;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      s_axil_bready  = !shown;
    end

    // Ready seen, so the handshake falls on the next cfg_clk edge
    waited = 0;
    ready  = 0;
    while (!ready && waited < LITE_TIMEOUT) begin
      @(negedge clk);
      ready = read ? s_axil_arready : (s_axil_awready && s_axil_wready);
      waited++;
    end
    if (!ready) begin
      fail($sformatf("%s: the access was never accepted", what));
    end else if (shown) begin
      @(posedge cfg_clk);
      lite_write_open = !read;
      lite_read_open  = read;
      @(negedge clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
      waited = 0;
      while (!(read ? s_axil_rvalid : s_axil_bvalid) && waited < LITE_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
    end

    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    if (shown && !(read ? s_axil_rvalid : s_axil_bvalid)) begin
      fail($sformatf("%s: no response shown at the reset edge", what));
    end
    if (!shown && !(read ? (s_axil_arvalid && s_axil_arready)
                         : (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready))) begin
      fail($sformatf("%s: the handshake did not fall on the reset edge", what));
    end

    @(negedge clk);
    s_axil_awvalid  = 1'b0;
    s_axil_wvalid   = 1'b0;
    s_axil_arvalid  = 1'b0;
    lite_write_open = 0;
    lite_read_open  = 0;
    repeat (hold - 1) begin
      @(posedge cfg_clk);
      @(negedge clk);
    end
    cfg_rst_n     = 1'b1;
    config_value  = CONFIG_RESET;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    $display("bench: %s", what);

    // First cycle after the reset. A late response to the abandoned access meets no open access
    // of its kind and is reported by the slave monitor.
    lite_phase = 0;
    if (read) begin
      write_config(config_word(1, 0));
      read_check(REG_CONFIG, config_value, OKAY, $sformatf("CONFIG after the %s", what));
    end else begin
      read_check(REG_CONFIG, CONFIG_RESET, OKAY, $sformatf("CONFIG after the %s", what));
    end
  endtask

  task automatic register_sweep(input logic [31:0] status_value, input logic [31:0] prims_value,
                                input logic [31:0] lines_value);
    int          sample_bins [4];
    logic [11:0] unmapped [6];

    read_check(REG_ID, ID_VALUE, OKAY, "ID");
    write_check(REG_ID, 32'hffff_ffff, 4'hf, SLVERR, "ID is read-only");
    read_check(REG_ID, ID_VALUE, OKAY, "ID after write");

    read_check(REG_CONFIG, config_value, OKAY, "CONFIG");
    write_check(REG_CONFIG, 32'hffff_ffff, 4'hf, OKAY, "CONFIG");
    read_check(REG_CONFIG, 32'h0000_0103, OKAY, "CONFIG all ones");
    write_check(REG_CONFIG, 32'h0000_0000, 4'b0010, OKAY, "CONFIG byte 1");
    read_check(REG_CONFIG, 32'h0000_0003, OKAY, "CONFIG after byte 1");
    write_check(REG_CONFIG, 32'hffff_fe02, 4'b0001, OKAY, "CONFIG byte 0");
    read_check(REG_CONFIG, 32'h0000_0002, OKAY, "CONFIG after byte 0");
    write_check(REG_CONFIG, 32'hffff_ffff, 4'b1100, OKAY, "CONFIG bytes 2 and 3");
    read_check(REG_CONFIG, 32'h0000_0002, OKAY, "CONFIG after bytes 2 and 3");
    config_value = 32'h0000_0002;

    read_check(REG_COMMAND, 32'h0, OKAY, "COMMAND");
    write_check(REG_COMMAND, CMD_START, 4'b1110, OKAY, "START under a cleared strobe");

    read_check(REG_STATUS, status_value, OKAY, "STATUS");
    write_check(REG_STATUS, 32'hffff_ffff, 4'hf, SLVERR, "STATUS is read-only");
    read_check(REG_PRIM_COUNT, prims_value, OKAY, "PRIM_COUNT");
    write_check(REG_PRIM_COUNT, 32'hffff_ffff, 4'hf, SLVERR, "PRIM_COUNT is read-only");
    read_check(REG_LINE_COUNT, lines_value, OKAY, "LINE_COUNT");
    write_check(REG_LINE_COUNT, 32'hffff_ffff, 4'hf, SLVERR, "LINE_COUNT is read-only");
    read_check(REG_STATUS, status_value, OKAY, "STATUS after writes");
    read_check(REG_PRIM_COUNT, prims_value, OKAY, "PRIM_COUNT after write");
    read_check(REG_LINE_COUNT, lines_value, OKAY, "LINE_COUNT after write");

    unmapped = '{12'h018, 12'h01c, 12'h100, 12'h7fc, REG_PTR + 12'(8 * NUM_BINS), 12'hffc};
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'h0, SLVERR, "unmapped");
      write_check(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR, "unmapped");
    end
    read_check(REG_CONFIG, config_value, OKAY, "CONFIG after unmapped writes");

    sample_bins = '{0, 1, NUM_BINS / 2 + 3, NUM_BINS - 1};
    foreach (sample_bins[i]) begin
      write_check(ptr_base_address(sample_bins[i]), 32'hffff_ffff, 4'hf, OKAY, "PTR_BASE");
      write_check(ptr_ctrl_address(sample_bins[i]), 32'ha5c3_961e, 4'hf, OKAY, "PTR_CTRL");
      read_check(ptr_base_address(sample_bins[i]), 32'hffff_ffe0, OKAY, "PTR_BASE all ones");
      read_check(ptr_ctrl_address(sample_bins[i]), 32'ha5c3_961e, OKAY, "PTR_CTRL pattern");
      write_check(ptr_base_address(sample_bins[i]), 32'h1234_5678, 4'b0101, OKAY, "PTR_BASE bytes 0 and 2");
      write_check(ptr_ctrl_address(sample_bins[i]), 32'h0000_0000, 4'b1000, OKAY, "PTR_CTRL byte 3");
      read_check(ptr_base_address(sample_bins[i]), 32'hff34_ff60, OKAY, "PTR_BASE after bytes 0 and 2");
      read_check(ptr_ctrl_address(sample_bins[i]), 32'h00c3_961e, OKAY, "PTR_CTRL after byte 3");
    end
    write_check(ptr_ctrl_address(1), 32'h0000_0000, 4'hf, OKAY, "PTR_CTRL(1)");
    read_check(ptr_ctrl_address(0), 32'h00c3_961e, OKAY, "PTR_CTRL(0) beside a write of bin 1");
    read_check(ptr_base_address(0), 32'hff34_ff60, OKAY, "PTR_BASE(0) beside a write of bin 1");
  endtask

  // The second phase drives AXI4-Lite one clk cycle later and shifts every response of the fabric
  // by one cycle, so that commands and status events meet both cfg_clk phases.
  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] prims_value;
    logic [31:0] lines_value;
    logic [39:0] base;
    int          pass;

    prims_value = 0;
    lines_value = 0;
    for (int phase = 0; phase < 2; phase++) begin
      pass             = phase % pass_count;
      lite_phase       = phase;
      lite_ready_delay = (phase == 1) ? 3 : 0;
      lite_order       = (phase == 1) ? 3 : 0;
      fabric_profile(100, 100, 0, 0, 6 + phase, 6 + phase, 0);
      $display("bench: register phase %0d", phase);

      register_sweep(32'h0, prims_value, lines_value);

      program_table(phase, pass);
      write_config(config_word(pass_bin_size[pass], phase == 1));
      u_fabric.forced_errors = 1;
      start_beside_read(pass, (phase == 1) ? (CMD_START | CMD_CLEAR_DONE) : CMD_START, 9);

      // While the pass runs
      write_check(REG_COMMAND, CMD_START, 4'hf, SLVERR, "START while busy");
      write_config(config_word((pass_bin_size[pass] + 1) % 4, phase == 1));
      read_masked(REG_STATUS, 32'hffff_fffb, 32'h1, "STATUS while busy");
      write_check(ptr_base_address(5), 32'h0000_0020, 4'hf, SLVERR, "PTR_BASE write during a pass");
      read_check(ptr_base_address(5), 32'h0, SLVERR, "PTR_BASE read during a pass");
      write_check(ptr_ctrl_address(9), 32'h0000_0000, 4'hf, SLVERR, "PTR_CTRL write during a pass");
      read_check(ptr_ctrl_address(9), 32'h0, SLVERR, "PTR_CTRL read during a pass");
      read_check(REG_ID, ID_VALUE, OKAY, "ID during a pass");
      write_check(REG_COMMAND, CMD_CLEAR_DONE, 4'hf, OKAY, "CLEAR_DONE during a pass");

      wait_done(phase == 1, status);
      check_pass(pass);
      base = table_base[5];
      read_check(ptr_base_address(5), {base[31:5], 5'b0}, OKAY, "PTR_BASE(5) after the refused write");
      prims_value = 32'(pass_prims[pass]);
      lines_value = 32'(pass_lines[pass]);

      // Interrupt and sticky bits
      if (phase == 0) begin
        expect_irq(1'b0, "irq with IRQ_EN clear");
        write_config(config_word(pass_bin_size[pass], 1));
        expect_irq(1'b1, "irq after IRQ_EN set");
        write_check(REG_COMMAND, CMD_CLEAR_DONE, 4'hf, OKAY, "CLEAR_DONE");
        expect_irq(1'b0, "irq after CLEAR_DONE");
        read_check(REG_STATUS, 32'h4, OKAY, "STATUS after CLEAR_DONE");
        write_check(REG_COMMAND, CMD_CLEAR_ERROR, 4'hf, OKAY, "CLEAR_ERROR");
        read_check(REG_STATUS, 32'h0, OKAY, "STATUS after CLEAR_ERROR");
      end else begin
        expect_irq(1'b1, "irq with DONE and IRQ_EN");
        write_check(REG_COMMAND, CMD_CLEAR_DONE | CMD_CLEAR_ERROR, 4'hf, OKAY, "CLEAR_DONE and CLEAR_ERROR");
        expect_irq(1'b0, "irq after CLEAR_DONE");
        read_check(REG_STATUS, 32'h0, OKAY, "STATUS after both clears");
      end
      error_mark = u_fabric.error_responses;
      write_config(config_word(pass_bin_size[pass], 0));
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // The reset pipeline's own flops start unknown, so the design's
    // assertions are held off until the first reset has been applied
    $assertoff;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    load_case();
    if (test_name == "reset_pulse") begin
      reset_power_on();
    end else begin
      reset_start();
    end

    case (test_name)
      "workload":     run_workload();
      "virus":        run_full_rate();
      "lockstep":     run_full_rate();
      "pass_end":     begin
                        fabric_profile(85, 85, 0, 0, 0, 24, 0);
                        run_sequence(0, 0);
                      end
      "dense":        begin
                        fabric_profile(100, 100, 0, 0, 4, 64, 0);
                        run_sequence(0, 1);
                      end
      "axi_stress":   run_axi_stress();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "reset_pulse":  run_reset_pulse();
      "reset_accept": run_reset_accept();
      "registers":    run_registers();
      "back_to_back": begin
                        fabric_profile(100, 85, 0, 0, 0, 64, 0);
                        check_bases = 1;
                        run_sequence(1, 1);
                      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(negedge clk);
    $display("FIGURE cycles %0d", cycle);
    if (failures + u_fabric.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures + u_fabric.failures);
    end
    $finish;
  end

endmodule
