// ============================================================================
// vsw_latency_tb.sv   Word latency measurement on the top level
// ============================================================================

module vsw_latency_tb;
  import vsw_pkg::*;

  localparam logic [11:0] REG_COMMAND    = 12'h008;
  localparam int          QUIET_CYCLES   = 32;
  localparam int          WRITE_TIMEOUT  = 64;
  localparam int          READY_TIMEOUT  = 256;
  localparam int          WATCHDOG       = 40000;
  localparam int          TARGETS        = 8;
  localparam int          ESCAPE_RUN     = 254;


  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles on every clk rising edge, so its rising edges fall on
  // every second one
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #5;
    clk     = 1'b1;
    cfg_clk = ~cfg_clk;
    #5;
    clk     = 1'b0;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                rst_n          = 1'b0;
  logic                cfg_rst_n      = 1'b0;
  logic                prim_valid     = 1'b0;
  logic                prim_ready;
  logic [PRIM_W-1:0]   prim_data      = '0;
  logic [3:0]          m_axi_awid;
  logic [39:0]         m_axi_awaddr;
  logic [7:0]          m_axi_awlen;
  logic [2:0]          m_axi_awsize;
  logic [1:0]          m_axi_awburst;
  logic [3:0]          m_axi_awcache;
  logic [2:0]          m_axi_awprot;
  logic                m_axi_awvalid;
  logic [127:0]        m_axi_wdata;
  logic [15:0]         m_axi_wstrb;
  logic                m_axi_wlast;
  logic                m_axi_wvalid;
  logic                m_axi_bvalid   = 1'b0;
  logic                m_axi_bready;
  logic [11:0]         s_axil_awaddr  = '0;
  logic                s_axil_awvalid = 1'b0;
  logic                s_axil_awready;
  logic [31:0]         s_axil_wdata   = '0;
  logic [3:0]          s_axil_wstrb   = '0;
  logic                s_axil_wvalid  = 1'b0;
  logic                s_axil_wready;
  logic [1:0]          s_axil_bresp;
  logic                s_axil_bvalid;
  logic [11:0]         s_axil_araddr  = '0;
  logic                s_axil_arvalid = 1'b0;
  logic                s_axil_arready;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;
  logic                s_axil_rvalid;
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
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'b00),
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
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  task automatic error(input string text);
    $display("LATENCY ERROR %s", text);
    errors++;
  endtask

  initial begin : watchdog
    #(10 * WATCHDOG);
    $display("LATENCY ERROR watchdog after %0d cycles", WATCHDOG);
    $finish;
  end

  // ==========================================================================
  // Fabric port
  // ==========================================================================

  // Address and data are always taken, and a response follows each burst
  // whose address and last beat have both arrived
  int addresses = 0;
  int last_beats = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (m_axi_awvalid === 1'b1) begin
      addresses <= addresses + 1;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1) begin
      last_beats <= last_beats + 1;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      responses <= responses + 1;
    end
  end

  always @(negedge clk) begin
    m_axi_bvalid <= (responses < addresses) && (responses < last_beats);
  end

  // ==========================================================================
  // Buffer write monitor
  // ==========================================================================

  // Sampled between edges, so a write seen here is taken at the next edge
  logic [NUM_BANKS-1:0]            bank_write;
  logic [NUM_BANKS-1:0][BIN_W-1:0] bank_row;

  assign bank_write[0] = dut.u_wcb.u_bank0.write_enable;
  assign bank_write[1] = dut.u_wcb.u_bank1.write_enable;
  assign bank_write[2] = dut.u_wcb.u_bank2.write_enable;
  assign bank_write[3] = dut.u_wcb.u_bank3.write_enable;
  assign bank_row[0]   = dut.u_wcb.u_bank0.write_row;
  assign bank_row[1]   = dut.u_wcb.u_bank1.write_row;
  assign bank_row[2]   = dut.u_wcb.u_bank2.write_row;
  assign bank_row[3]   = dut.u_wcb.u_bank3.write_row;

  bit     monitor_on = 0;
  int     writes     = 0;
  longint write_edge;
  int     write_bank;
  int     write_row;

  always @(negedge clk) begin
    if (monitor_on) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_write[bank] === 1'bx || bank_write[bank] === 1'bz) begin
          error($sformatf("write enable of bank %0d unknown at cycle %0d", bank, cycle));
        end else if (bank_write[bank]) begin
          writes     = writes + 1;
          write_edge = cycle + 1;
          write_bank = bank;
          write_row  = int'(bank_row[bank]);
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite write
  // ==========================================================================

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;

    address_done = 0;
    data_done    = 0;
    waited       = 0;
    @(posedge cfg_clk);
    @(negedge clk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    while (!(address_done && data_done) && waited < READY_TIMEOUT) begin
      @(posedge cfg_clk);
      address_done = address_done || s_axil_awready;
      data_done    = data_done || s_axil_wready;
      waited++;
      @(negedge clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid  = !data_done;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    if (!(address_done && data_done)) begin
      error($sformatf("AXI4-Lite write to 0x%03h not accepted", address));
      return;
    end

    waited = 0;
    while (waited < READY_TIMEOUT) begin
      @(posedge cfg_clk);
      if (s_axil_bvalid) begin
        break;
      end
      waited++;
    end
    if (waited == READY_TIMEOUT) begin
      error($sformatf("AXI4-Lite write to 0x%03h got no response", address));
    end else if (s_axil_bresp != 2'b00) begin
      error($sformatf("AXI4-Lite write to 0x%03h answered with 0b%02b", address, s_axil_bresp));
    end
  endtask

  // ==========================================================================
  // Primitive link
  // ==========================================================================

  // A primitive that covers exactly one bin, with every edge disabled
  function automatic logic [PRIM_W-1:0] single_bin_primitive(input int bin);
    int tile;
    int local_bin;
    int column;
    int row;
    logic [PRIM_W-1:0] fields;

    tile      = bin / BINS_PER_TILE;
    local_bin = bin % BINS_PER_TILE;
    column    = tile * TILE_BIN_COLS + local_bin % TILE_BIN_COLS;
    row       = local_bin / TILE_BIN_COLS;
    fields    = '0;
    fields[X_MIN_LSB +: 5] = 5'(column);
    fields[X_MAX_LSB +: 5] = 5'(column);
    fields[Y_MIN_LSB +: 3] = 3'(row);
    fields[Y_MAX_LSB +: 3] = 3'(row);
    return fields;
  endfunction

  // Returns the edge at which the transfer takes place
  task automatic send_primitive(input logic [PRIM_W-1:0] fields, output longint handshake_edge);
    int waited;

    waited = 0;
    @(negedge clk);
    prim_valid = 1'b1;
    prim_data  = fields;
    while (prim_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == READY_TIMEOUT) begin
      error("prim_ready stays low");
    end
    handshake_edge = cycle + 1;
    @(negedge clk);
    prim_valid = 1'b0;
    prim_data  = '0;
  endtask

  // ==========================================================================
  // Coding state of every bin
  // ==========================================================================

  int run_count  [NUM_BINS];
  int fill       [NUM_BINS];
  int word_count [NUM_BINS];

  function automatic int code_length(input int value);
    int magnitude;
    int length;

    magnitude = value + 1;
    length    = 1;
    while (magnitude > 1) begin
      magnitude = magnitude >> 1;
      length    = length + 2;
    end
    return length;
  endfunction

  function automatic bit hit_completes(input int bin);
    return fill[bin] + code_length(run_count[bin]) >= WORD_W;
  endfunction

  // Advances every bin by one primitive that covers only the given bin, and
  // returns the number of words that complete in other bins
  function automatic int advance(input int hit_bin);
    int length;
    int others;

    others = 0;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      length = 0;
      if (bin == hit_bin) begin
        length         = code_length(run_count[bin]);
        run_count[bin] = 0;
      end else if (run_count[bin] == ESCAPE_RUN) begin
        length         = code_length(ESCAPE_RUN + 1);
        run_count[bin] = 0;
      end else begin
        run_count[bin]++;
      end
      if (length > 0) begin
        if (fill[bin] + length >= WORD_W) begin
          word_count[bin]++;
          if (bin != hit_bin) begin
            others++;
          end
        end
        fill[bin] = (fill[bin] + length) % WORD_W;
      end
    end
    return others;
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  int worst    = 0;
  int measured = 0;

  task automatic measure(input int bin);
    longint handshake_edge;
    longint unused_edge;
    int     writes_before;
    int     position;
    int     bank;
    int     latency;
    int     waited;

    // Fill the partial word up to the last hit
    while (!hit_completes(bin)) begin
      send_primitive(single_bin_primitive(bin), unused_edge);
      if (advance(bin) != 0) begin
        error("a word completes outside the measured bin");
      end
    end

    // The completing hit enters an empty pipeline
    repeat (QUIET_CYCLES) @(negedge clk);
    position      = (word_count[bin] + bin) % 8;
    bank          = ((position >> 1) + bin) % NUM_BANKS;
    writes_before = writes;
    send_primitive(single_bin_primitive(bin), handshake_edge);
    if (advance(bin) != 0) begin
      error("a word completes outside the measured bin");
    end

    waited = 0;
    while (writes == writes_before && waited < WRITE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (writes == writes_before) begin
      error($sformatf("bin %0d: no buffer write within %0d cycles", bin, WRITE_TIMEOUT));
      return;
    end

    latency = int'(write_edge - handshake_edge);
    if (write_row != bin || write_bank != bank) begin
      error($sformatf("bin %0d: write went to bank %0d row %0d, expected bank %0d row %0d",
                      bin, write_bank, write_row, bank, bin));
    end

    // Nothing else may reach the banks around the measured word
    repeat (QUIET_CYCLES) @(negedge clk);
    if (writes != writes_before + 1) begin
      error($sformatf("bin %0d: %0d buffer writes where one was expected", bin, writes - writes_before));
    end

    $display("LATENCY tile %0d bin %0d local %0d bank %0d position %0d cycles %0d",
             bin / BINS_PER_TILE, bin, bin % BINS_PER_TILE, bank, position, latency);
    measured++;
    if (latency > worst) begin
      worst = latency;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int waited;

  initial begin : sequence_main
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      run_count[bin]  = 0;
      fill[bin]       = 0;
      word_count[bin] = 0;
    end

    // Both resets, then the pass opens
    repeat (16) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    monitor_on = 1;
    lite_write(REG_COMMAND, 32'h1);

    waited = 0;
    while (prim_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (prim_ready !== 1'b1) begin
      error("the link did not open after START");
    end

    // One bin in each tile, local bins 0, 5, 10, 3, 8, 1, 6 and 11, so that
    // the first words land in every bank and two at line position 7
    if (errors == 0) begin
      for (int target = 0; target < TARGETS; target++) begin
        measure(target * BINS_PER_TILE + (5 * target) % BINS_PER_TILE);
      end
    end

    $display("LATENCY worst %0d over %0d words", worst, measured);
    $display("LATENCY END errors %0d", errors);
    $finish;
  end

endmodule
