// ============================================================================
// vsw_axi_wr_tb.sv   Write master testbench for rate and order
// ============================================================================

module vsw_axi_wr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vsw_pkg::*;

  localparam int MAX_OPEN        = 64;
  localparam int MAX_LEAD        = 3;
  localparam int FULL_RATE_TRIP  = 2 * MAX_OPEN;
  localparam int SLOT_OVERHEAD   = 2;
  localparam int WARM_BEATS      = 512;
  localparam int WINDOW_BEATS    = 2048;
  localparam int TAIL_LINES      = 128;
  localparam int MAX_LINES       = 4096;
  localparam int RESET_AT_LINE   = 700;
  localparam int RESET_CYCLES    = 6;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MAX_FAILURES    = 20;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                 clk               = 1'b0;
  logic                 rst_n             = 1'b0;
  logic                 rst_first_n       = 1'b0;
  logic                 rst_core_n        = 1'b0;
  logic                 core_out_of_reset;

  logic                 line_valid        = 1'b0;
  logic                 line_ready;
  logic [BIN_W-1:0]     line_bin          = '0;
  logic [LINE_W-1:0]    line_data         = '0;
  logic [LINE_W/8-1:0]  line_strb         = '0;

  logic                 ptr_line_valid;
  logic [BIN_W-1:0]     ptr_line_bin;
  logic                 ptr_addr_valid    = 1'b0;
  logic [39:5]          ptr_addr          = '0;

  logic [3:0]           m_axi_awid;
  logic [39:0]          m_axi_awaddr;
  logic [7:0]           m_axi_awlen;
  logic [2:0]           m_axi_awsize;
  logic [1:0]           m_axi_awburst;
  logic [3:0]           m_axi_awcache;
  logic [2:0]           m_axi_awprot;
  logic                 m_axi_awvalid;
  logic                 m_axi_awready     = 1'b0;
  logic [LINE_W/2-1:0]  m_axi_wdata;
  logic [LINE_W/16-1:0] m_axi_wstrb;
  logic                 m_axi_wlast;
  logic                 m_axi_wvalid;
  logic                 m_axi_wready      = 1'b0;
  logic [3:0]           m_axi_bid         = '0;
  logic [1:0]           m_axi_bresp       = OKAY;
  logic                 m_axi_bvalid      = 1'b0;
  logic                 m_axi_bready;

  logic                 axi_idle;
  logic                 line_done;
  logic                 error_event;

  // Reset pipeline as in the top
  always @(posedge clk) begin
    rst_first_n <= rst_n;
    rst_core_n  <= rst_first_n;
  end

  assign core_out_of_reset = rst_first_n & rst_core_n;

  vsw_axi_wr dut (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .core_out_of_reset (core_out_of_reset),
    .scan_en           (1'b0),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_bin          (line_bin),
    .line_data         (line_data),
    .line_strb         (line_strb),
    .ptr_line_valid    (ptr_line_valid),
    .ptr_line_bin      (ptr_line_bin),
    .ptr_addr_valid    (ptr_addr_valid),
    .ptr_addr          (ptr_addr),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .axi_idle          (axi_idle),
    .line_done         (line_done),
    .error_event       (error_event)
  );

  // ==========================================================================
  // Clock, failures and watchdog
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

  // Index of the current rising edge as seen by processes sampling on it
  longint cycle    = 0;
  int     failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    failures++;
  endfunction

  always @(negedge clk) begin
    if (cycle > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      $finish;
    end
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int trip_min    = FULL_RATE_TRIP;
  int trip_max    = FULL_RATE_TRIP;
  bit stalls      = 1'b0;
  bit errors      = 1'b0;
  bit mid_reset   = 1'b0;
  bit rate_judged = 1'b0;
  int line_total  = 0;

  // ==========================================================================
  // Pointer table model
  // ==========================================================================

  // The entry is read in the cycle of the request and written in the next,
  // and the address follows one cycle later, as the table does. The address
  // is random in every other cycle, so that a load without ptr_addr_valid
  // shows as a wrong awaddr.
  logic [39:5]      table_base  [NUM_BINS];
  int               table_count [NUM_BINS];
  logic             table_read  = 1'b0;
  logic [BIN_W-1:0] table_bin   = '0;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      table_read     <= 1'b0;
      ptr_addr_valid <= 1'b0;
    end else begin
      table_read     <= ptr_line_valid;
      table_bin      <= ptr_line_bin;
      ptr_addr_valid <= table_read;
      if (table_read) begin
        ptr_addr               <= table_base[table_bin] + 35'(table_count[table_bin]);
        table_count[table_bin] <= table_count[table_bin] + 1;
      end else begin
        ptr_addr <= {$urandom, $urandom};
      end
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Lines are numbered in their order of acceptance
  logic [LINE_W-1:0]   sent_data [MAX_LINES];
  logic [LINE_W/8-1:0] sent_strb [MAX_LINES];
  logic [39:5]         sent_addr [MAX_LINES];
  int                  sent_bin  [MAX_LINES];
  longint              aw_edge   [MAX_LINES];
  longint              last_edge [MAX_LINES];
  int                  trip      [MAX_LINES];
  int                  issued    [NUM_BINS];

  int offered     = 0;
  int accepted    = 0;
  int ptr_count   = 0;
  int aw_count    = 0;
  int w_count     = 0;
  int w_beat      = 0;
  int b_count     = 0;
  int responses   = 0;
  int bad_sent    = 0;
  int done_count  = 0;
  int error_count = 0;
  int next_bin    = 0;

  longint beats        = 0;
  longint window_start = -1;
  longint window_end   = -1;
  longint last_b_edge  = 0;
  int     stretched    = 0;
  int     max_open     = 0;
  int     max_lead     = 0;
  int     reset_edges  = 0;

  // State of the last edge
  logic                 was_out_of_reset = 1'b0;
  logic                 b_taken          = 1'b0;
  logic                 b_taken_bad      = 1'b0;
  logic                 ptr_held         = 1'b0;
  logic [BIN_W-1:0]     ptr_held_bin     = '0;
  logic                 aw_waiting       = 1'b0;
  logic [39:0]          aw_held_addr     = '0;
  logic                 w_waiting        = 1'b0;
  logic [LINE_W/2-1:0]  w_held_data      = '0;
  logic [LINE_W/16-1:0] w_held_strb      = '0;
  logic                 w_held_last      = 1'b0;

  // ==========================================================================
  // Line source
  // ==========================================================================

  function automatic logic [LINE_W/8-1:0] random_strobes();
    logic [7:0]          positions;
    logic [LINE_W/8-1:0] strobes;
    case ($urandom_range(3))
      0:       positions = 8'hff;
      1:       positions = 8'hff << $urandom_range(7);
      2:       positions = 8'hff >> $urandom_range(8);
      default: positions = 8'($urandom);
    endcase
    for (int p = 0; p < 8; p++) begin
      strobes[4*p +: 4] = {4{positions[p]}};
    end
    return strobes;
  endfunction

  // Bins rotate as the drain serves them under full load. The stall run
  // repeats a bin often, so that one bin's lines follow each other.
  task automatic offer_line();
    int bin;
    if (stalls) begin
      bin = ($urandom_range(3) == 0) ? int'(line_bin) : int'($urandom_range(NUM_BINS - 1));
    end else begin
      bin      = next_bin;
      next_bin = (next_bin + 1) % NUM_BINS;
    end
    line_valid <= 1'b1;
    line_bin   <= BIN_W'(bin);
    for (int i = 0; i < LINE_W / 32; i++) begin
      line_data[32*i +: 32] <= $urandom;
    end
    line_strb <= random_strobes();
    offered++;
  endtask

  // A new line is offered in the cycle after each accepted one, so the
  // master is never starved unless the run asks for gaps
  task automatic drive_source();
    if (!rst_core_n) begin
      line_valid <= 1'b0;
      return;
    end
    if (line_valid && line_ready) begin
      sent_data[accepted] = line_data;
      sent_strb[accepted] = line_strb;
      sent_bin[accepted]  = int'(line_bin);
      sent_addr[accepted] = table_base[line_bin] + 35'(issued[line_bin]);
      last_edge[accepted] = -1;
      issued[line_bin]++;
      accepted++;
      line_valid <= 1'b0;
    end
    if ((!line_valid || line_ready) && offered < line_total && (!stalls || $urandom_range(3) != 0)) begin
      offer_line();
    end
  endtask

  // ==========================================================================
  // AXI4 slave
  // ==========================================================================

  // The round trip of a burst counts the cycles from the rising edge of its
  // AW handshake to the rising edge of its B handshake. A response is held
  // back further only where AXI4 requires it, behind the burst's last W beat
  // and behind the previous response of the single ID.
  function automatic longint response_due(input int burst);
    longint due;
    due = aw_edge[burst] + longint'(trip[burst]);
    if (last_edge[burst] + 1 > due) begin
      due = last_edge[burst] + 1;
    end
    if (last_b_edge + 1 > due) begin
      due = last_b_edge + 1;
    end
    return due;
  endfunction

  task automatic drive_slave();
    longint due;
    logic   bad;

    if (!rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_bvalid  <= 1'b0;
      return;
    end
    m_axi_awready <= !stalls || $urandom_range(3) != 0;
    m_axi_wready  <= !stalls || $urandom_range(3) != 0;

    // Response of the oldest open burst, with random fields while idle
    if (!m_axi_bvalid || m_axi_bready) begin
      m_axi_bvalid <= 1'b0;
      m_axi_bid    <= 4'($urandom);
      m_axi_bresp  <= 2'($urandom);
      if (responses < aw_count && last_edge[responses] >= 0) begin
        due = response_due(responses);
        if (due <= cycle + 1) begin
          if (due > aw_edge[responses] + longint'(trip[responses])) begin
            stretched++;
          end
          bad           = errors && $urandom_range(15) == 0;
          m_axi_bvalid <= 1'b1;
          m_axi_bid    <= 4'd0;
          m_axi_bresp  <= OKAY;
          if (bad) begin
            case ($urandom_range(2))
              0:       m_axi_bresp <= SLVERR;
              1:       m_axi_bresp <= DECERR;
              default: m_axi_bid   <= 4'($urandom_range(15, 1));
            endcase
            bad_sent++;
          end
          last_b_edge = cycle + 1;
          responses++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every check reads the ports as they stood before this edge, and the
  // counts as they stood after the last one
  task automatic check_ports();
    int line;

    // Outputs held low in reset
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 3 && (m_axi_awvalid || m_axi_wvalid || m_axi_bready || line_ready || ptr_line_valid)) begin
      fail($sformatf("in reset: awvalid %b wvalid %b bready %b line_ready %b ptr_line_valid %b", m_axi_awvalid,
                     m_axi_wvalid, m_axi_bready, line_ready, ptr_line_valid));
    end
    if (!rst_n || !core_out_of_reset) begin
      b_taken = 1'b0;
      return;
    end

    // BREADY high outside reset
    if (was_out_of_reset && !m_axi_bready) begin
      fail("bready low outside reset");
    end

    // Presented transfers held until their handshake
    if (aw_waiting && (!m_axi_awvalid || m_axi_awaddr != aw_held_addr)) begin
      fail("AW transfer changed or dropped before its handshake");
    end
    if (w_waiting && (!m_axi_wvalid || m_axi_wdata != w_held_data || m_axi_wstrb != w_held_strb
                      || m_axi_wlast != w_held_last)) begin
      fail("W beat changed or dropped before its handshake");
    end

    // Idle only when every accepted line is answered
    if (axi_idle && accepted != b_count) begin
      fail($sformatf("axi_idle with %0d lines accepted and %0d answered", accepted, b_count));
    end

    // Line done and error one cycle after each B handshake
    if (line_done != b_taken) begin
      fail($sformatf("line_done %b in the cycle after B handshake %b", line_done, b_taken));
    end
    if (error_event != (b_taken && b_taken_bad)) begin
      fail($sformatf("error_event %b, expected %b", error_event, b_taken && b_taken_bad));
    end
    done_count  += int'(line_done);
    error_count += int'(error_event);

    // One table request per line, in order, each for two cycles of the port
    if (ptr_held && ptr_line_bin != ptr_held_bin) begin
      fail("pointer table bin changed in the write cycle");
    end
    if (ptr_held && ptr_line_valid) begin
      fail("pointer table request in the write cycle of the last one");
    end
    if (ptr_line_valid) begin
      if (ptr_count >= accepted) begin
        fail("pointer table request without an accepted line");
      end else if (int'(ptr_line_bin) != sent_bin[ptr_count]) begin
        fail($sformatf("line %0d: pointer table request for bin %0d, the line is of bin %0d", ptr_count,
                       ptr_line_bin, sent_bin[ptr_count]));
      end
      ptr_count++;
    end

    // Write address channel
    if (m_axi_awvalid && m_axi_awready) begin
      if (aw_count >= accepted) begin
        fail("AW transfer without an accepted line");
      end else begin
        if (m_axi_awaddr != {sent_addr[aw_count], 5'd0}) begin
          fail($sformatf("line %0d: awaddr %h, expected %h", aw_count, m_axi_awaddr, {sent_addr[aw_count], 5'd0}));
        end
        if (m_axi_awid != 4'd0 || m_axi_awlen != 8'd1 || m_axi_awsize != 3'd4 || m_axi_awburst != 2'b01
            || m_axi_awcache != 4'b0011 || m_axi_awprot != 3'd0) begin
          fail($sformatf("line %0d: id %0d len %0d size %0d burst %0d cache %b prot %0d", aw_count, m_axi_awid,
                         m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot));
        end
        aw_edge[aw_count] = cycle;
        trip[aw_count]    = $urandom_range(trip_max, trip_min);
      end
      aw_count++;
    end

    // Write data in the order of the AW transfers
    if (m_axi_wvalid && m_axi_wready) begin
      line = w_count;
      if (line >= accepted) begin
        fail("W beat without an accepted line");
      end else begin
        if (m_axi_wdata != sent_data[line][w_beat*128 +: 128] || m_axi_wstrb != sent_strb[line][w_beat*16 +: 16]) begin
          fail($sformatf("line %0d beat %0d: data or strobes differ from the line", line, w_beat));
        end
        if (m_axi_wlast != (w_beat == 1)) begin
          fail($sformatf("line %0d beat %0d: wlast %b", line, w_beat, m_axi_wlast));
        end
        if (w_beat == 1) begin
          last_edge[line] = cycle;
        end
      end
      w_count += w_beat;
      w_beat   = 1 - w_beat;
      beats++;
      if (beats == longint'(WARM_BEATS)) begin
        window_start = cycle;
      end
      if (beats == longint'(WARM_BEATS + WINDOW_BEATS)) begin
        window_end = cycle;
      end
    end
    if (w_count + w_beat - aw_count > MAX_LEAD) begin
      fail($sformatf("write data %0d lines ahead of the accepted addresses", w_count + w_beat - aw_count));
    end
    if (w_count + w_beat - aw_count > max_lead) begin
      max_lead = w_count + w_beat - aw_count;
    end

    // Responses and open bursts
    b_taken     = m_axi_bvalid && m_axi_bready;
    b_taken_bad = m_axi_bresp != OKAY || m_axi_bid != 4'd0;
    if (b_taken) begin
      if (b_count >= aw_count) begin
        fail("B response without an open burst");
      end
      b_count++;
    end
    if (aw_count - b_count > MAX_OPEN) begin
      fail($sformatf("%0d bursts open on the bus", aw_count - b_count));
    end
    if (aw_count - b_count > max_open) begin
      max_open = aw_count - b_count;
    end
  endtask

  always @(posedge clk) begin
    check_ports();
    drive_source();
    drive_slave();

    was_out_of_reset = core_out_of_reset;
    ptr_held         = ptr_line_valid;
    ptr_held_bin     = ptr_line_bin;
    aw_waiting       = m_axi_awvalid && !m_axi_awready;
    aw_held_addr     = m_axi_awaddr;
    w_waiting        = m_axi_wvalid && !m_axi_wready;
    w_held_data      = m_axi_wdata;
    w_held_strb      = m_axi_wstrb;
    w_held_last      = m_axi_wlast;
  end
  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Lines and bursts in flight are abandoned, and the table keeps its counts
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    offered   = accepted;
    ptr_count = accepted;
    aw_count  = accepted;
    w_count   = accepted;
    w_beat    = 0;
    b_count     = accepted;
    responses   = accepted;
    done_count  = accepted;
    error_count = bad_sent;
    for (int b = 0; b < NUM_BINS; b++) begin
      issued[b] = table_count[b];
    end
    rst_n = 1'b1;
  endtask

  initial begin : sequencer
    int     seed;
    longint measured_cycles;
    longint expected_cycles;
    real    rate;
    real    expected_rate;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("trip=%d", trip_min)) begin
      trip_max = trip_min;
    end
    void'($value$plusargs("trip_max=%d", trip_max));
    stalls      = $test$plusargs("stalls");
    errors      = $test$plusargs("errors");
    mid_reset   = $test$plusargs("reset");
    rate_judged = !stalls && trip_max == trip_min;
    line_total  = (WARM_BEATS + WINDOW_BEATS) / 2 + TAIL_LINES;
    if (trip_min < 1 || trip_max < trip_min) begin
      fail($sformatf("round trip of %0d to %0d cycles", trip_min, trip_max));
    end

    // Line-aligned bases and counts at random
    for (int b = 0; b < NUM_BINS; b++) begin
      table_base[b]  = {$urandom, $urandom};
      table_count[b] = $urandom_range(1 << 20);
      issued[b]      = table_count[b];
    end

    // Reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Core reset with bursts open
    if (mid_reset) begin
      while (accepted < RESET_AT_LINE) begin
        @(negedge clk);
      end
      if (aw_count - b_count < 8) begin
        fail($sformatf("only %0d bursts open when the core reset starts", aw_count - b_count));
      end
      apply_reset();
      line_total = accepted + line_total;
    end

    // Every line answered, then idle
    while (accepted < line_total || b_count < accepted || !axi_idle) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (!axi_idle || ptr_count != accepted || aw_count != accepted || w_count != accepted || w_beat != 0
        || b_count != accepted) begin
      fail($sformatf("at the end %0d lines accepted, %0d table requests, %0d AW, %0d W, %0d B, axi_idle %b", accepted,
                     ptr_count, aw_count, w_count, b_count, axi_idle));
    end
    if (done_count != b_count || error_count != bad_sent) begin
      fail($sformatf("%0d line_done and %0d error_event for %0d responses, %0d of them bad", done_count,
                     error_count, b_count, bad_sent));
    end

    // Rate over the window
    measured_cycles = window_end - window_start;
    rate            = real'(WINDOW_BEATS) / real'(measured_cycles);
    $display("round trip %0d to %0d cycles: %0d beats in %0d cycles, %0.4f beats per cycle", trip_min, trip_max,
             WINDOW_BEATS, measured_cycles, rate);
    $display("%0d lines, at most %0d bursts open, data at most %0d lines ahead, %0d responses held behind W or B",
             accepted, max_open, max_lead, stretched);
    if (rate_judged) begin
      if (stretched != 0) begin
        fail($sformatf("%0d responses came later than the round trip", stretched));
      end

      // One beat per cycle up to 128 cycles, as the architecture plan asks
      // (missed at 128, axi_round_trip in the pending list). Above that a
      // burst holds its slot for its round trip plus two cycles, so 128 beats
      // take T + 2 cycles (interface specification, section 4.3).
      expected_cycles = (trip_min <= FULL_RATE_TRIP) ? longint'(WINDOW_BEATS)
                                                     : longint'(WINDOW_BEATS / FULL_RATE_TRIP)
                                                       * longint'(trip_min + SLOT_OVERHEAD);
      expected_rate   = real'(WINDOW_BEATS) / real'(expected_cycles);
      if (measured_cycles > expected_cycles + 1 || measured_cycles < expected_cycles - 1) begin
        fail($sformatf("%0.4f beats per cycle at a round trip of %0d cycles, %0.4f required", rate, trip_min,
                       expected_rate));
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
