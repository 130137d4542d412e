// ============================================================================
// vsw_reset_tb.sv   Four-state reset simulation of the top level
// ============================================================================

module vsw_reset_tb;
  import vsw_pkg::*;

  localparam int          OUTPUTS        = 10;
  localparam int          RESET_CYCLES   = 16;
  localparam int          IDLE_CYCLES    = 64;
  localparam int          READY_TIMEOUT  = 64;
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [31:0] ID_VALUE       = 32'h5653_5701;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles on every clk rising edge, so its rising edges fall on
  // clk edges 1, 3, 5 and so on
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #5;
    clk     = 1'b1;
    cfg_clk = ~cfg_clk;
    #5;
    clk     = 1'b0;
  end

  // Number of clk rising edges so far, counted in the active region so that
  // a process waking between edges reads the edge just passed
  int edges = 0;

  always @(posedge clk) begin
    edges = edges + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Data and address inputs are unknown whenever their valid is low
  logic                rst_n          = 1'b0;
  logic                cfg_rst_n      = 1'b0;
  logic                prim_valid     = 1'b0;
  logic                prim_ready;
  logic [PRIM_W-1:0]   prim_data      = 'x;
  logic [3:0]          m_axi_awid;
  logic [39:0]         m_axi_awaddr;
  logic [7:0]          m_axi_awlen;
  logic [2:0]          m_axi_awsize;
  logic [1:0]          m_axi_awburst;
  logic [3:0]          m_axi_awcache;
  logic [2:0]          m_axi_awprot;
  logic                m_axi_awvalid;
  logic                m_axi_awready  = 1'b0;
  logic [127:0]        m_axi_wdata;
  logic [15:0]         m_axi_wstrb;
  logic                m_axi_wlast;
  logic                m_axi_wvalid;
  logic                m_axi_wready   = 1'b0;
  logic [3:0]          m_axi_bid      = 'x;
  logic [1:0]          m_axi_bresp    = 'x;
  logic                m_axi_bvalid   = 1'b0;
  logic                m_axi_bready;
  logic [11:0]         s_axil_awaddr  = 'x;
  logic                s_axil_awvalid = 1'b0;
  logic                s_axil_awready;
  logic [31:0]         s_axil_wdata   = 'x;
  logic [3:0]          s_axil_wstrb   = 'x;
  logic                s_axil_wvalid  = 1'b0;
  logic                s_axil_wready;
  logic [1:0]          s_axil_bresp;
  logic                s_axil_bvalid;
  logic                s_axil_bready  = 1'b1;
  logic [11:0]         s_axil_araddr  = 'x;
  logic                s_axil_arvalid = 1'b0;
  logic                s_axil_arready;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;
  logic                s_axil_rvalid;
  logic                s_axil_rready  = 1'b1;
  logic                irq;
  logic [16:0]         scan_out;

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
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [OUTPUTS-1:0] control;

  assign control = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    m_axi_bready, m_axi_wvalid, m_axi_awvalid, prim_ready};

  function automatic string output_name(input int index);
    case (index)
      0:       return "prim_ready";
      1:       return "m_axi_awvalid";
      2:       return "m_axi_wvalid";
      3:       return "m_axi_bready";
      4:       return "s_axil_awready";
      5:       return "s_axil_wready";
      6:       return "s_axil_bvalid";
      7:       return "s_axil_arready";
      8:       return "s_axil_rvalid";
      default: return "irq";
    endcase
  endfunction

  // The clk edge after which each output is cleared, counting the edge that
  // first samples a reset low as edge 1. The AXI4-Lite outputs are cleared
  // after the first cfg_clk edge (clk edge 1), irq after the third (clk
  // edge 5).
  function automatic int cleared_after(input int index);
    if (index <= 3) begin
      return 2;
    end else if (index <= 8) begin
      return 1;
    end
    return 5;
  endfunction

  // ==========================================================================
  // Checks between edges
  // ==========================================================================

  bit in_reset = 1;
  int unknown_before [OUTPUTS];
  int unknown_count  [OUTPUTS];
  int high_count     [OUTPUTS];
  int first_unknown  [OUTPUTS];
  int first_high     [OUTPUTS];
  int errors = 0;

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (edges < cleared_after(index)) begin
        if (control[index] === 1'bx) begin
          unknown_before[index]++;
        end
      end else begin
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = edges;
          end
          unknown_count[index]++;
        end else if (in_reset && control[index] !== 1'b0) begin
          if (high_count[index] == 0) begin
            first_high[index] = edges;
          end
          high_count[index]++;
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite read
  // ==========================================================================

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    data     = 'x;
    response = 'x;
    waited   = 0;
    @(posedge cfg_clk);
    @(negedge clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    while (waited < READY_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
      if (s_axil_arready === 1'b1) begin
        break;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    if (waited == READY_TIMEOUT) begin
      $display("RESET ERROR read of 0x%03h not accepted", address);
      errors++;
      return;
    end

    waited = 0;
    while (waited < READY_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
      if (s_axil_rvalid === 1'b1) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
    end
    if (waited == READY_TIMEOUT) begin
      $display("RESET ERROR read of 0x%03h got no data", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;

    lite_read(address, data, response);
    if (data !== expected || response !== 2'b00) begin
      $display("RESET ERROR read of 0x%03h gave 0x%08h response %b, expected 0x%08h", address, data, response, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int release_edge;

  initial begin : sequence_main
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index]  = 0;
      high_count[index]     = 0;
      first_unknown[index]  = 0;
      first_high[index]     = 0;
      unknown_before[index] = 0;
    end

    // Both resets end on a clk edge that is also a cfg_clk rising edge
    repeat (RESET_CYCLES) @(negedge clk);
    while (cfg_clk !== 1'b0) begin
      @(negedge clk);
    end
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    release_edge = edges + 1;
    @(negedge clk);
    in_reset      = 0;
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;

    // Idle, then register reads across the AXI4-Lite port
    repeat (IDLE_CYCLES) @(negedge clk);
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_STATUS, 32'h0);
    repeat (IDLE_CYCLES) @(negedge clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET output %s cleared_after %0d unknown_before %0d unknown %0d first_unknown %0d high_in_reset %0d first_high %0d",
               output_name(index), cleared_after(index), unknown_before[index], unknown_count[index],
               first_unknown[index], high_count[index], first_high[index]);
    end
    $display("RESET release_edge %0d last_edge %0d", release_edge, edges);
    $display("RESET END errors %0d", errors);
    $finish;
  end

endmodule
