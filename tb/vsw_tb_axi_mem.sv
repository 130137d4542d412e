// ============================================================================
// vsw_tb_axi_mem.sv   AXI4 write fabric and line memory model
// ============================================================================

module vsw_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready
);

  timeunit 1ns;
  timeprecision 1ps;

  import vsw_pkg::*;

  localparam int LINES_PER_BIN = 128;
  localparam int WINDOW_SHIFT  = 13;
  localparam int MAX_OPEN      = 64;

  // ==========================================================================
  // Control, set by the testbench
  // ==========================================================================

  int          aw_ready_percent = 100;
  int          w_ready_percent  = 100;
  int          stall_period     = 0;
  int          stall_length     = 0;
  int          b_delay_min      = 0;
  int          b_delay_max      = 0;
  int          error_percent    = 0;
  int          forced_errors    = 0;
  int          forced_bid_errors = 0;
  bit          hold_second_beat = 0;
  bit          hold_all         = 0;

  // Address decoding of the bases the testbench programmed
  bit          window_open      = 0;
  logic [39:0] region_base      = '0;
  logic [39:0] bin_base        [NUM_BINS];
  int          bin_first_count [NUM_BINS];
  int          slot_bin        [NUM_BINS];

  // ==========================================================================
  // Results, read by the testbench
  // ==========================================================================

  logic [255:0] line_data   [NUM_BINS * LINES_PER_BIN];
  logic [31:0]  line_strb   [NUM_BINS * LINES_PER_BIN];
  int           line_writes [NUM_BINS * LINES_PER_BIN];
  longint       line_cycle  [NUM_BINS * LINES_PER_BIN];
  int           bin_lines   [NUM_BINS];
  int           aw_bins     [$];

  int     bursts            = 0;
  longint w_beats           = 0;
  longint w_stalls          = 0;
  longint aw_stalls         = 0;
  int     responses         = 0;
  int     error_responses   = 0;
  int     errors_scheduled  = 0;
  int     outstanding       = 0;
  int     max_outstanding   = 0;
  int     failures          = 0;
  bit     second_beat_held  = 0;
  longint cycle             = 0;

  // ==========================================================================
  // Internal state
  // ==========================================================================

  logic [39:0]  aw_queue     [$];
  logic [255:0] w_data_queue [$];
  logic [31:0]  w_strb_queue [$];
  longint       b_due_queue  [$];
  logic [1:0]   b_resp_queue [$];
  logic [3:0]   b_id_queue   [$];

  int           reset_cycles     = 0;
  int           w_beat           = 0;
  logic [127:0] beat0_data       = '0;
  logic [15:0]  beat0_strb       = '0;
  longint       last_due         = 0;
  bit           b_presenting     = 0;

  bit           aw_waiting       = 0;
  logic [39:0]  aw_saved_addr    = '0;
  bit           w_waiting        = 0;
  logic [127:0] w_saved_data     = '0;
  logic [15:0]  w_saved_strb     = '0;
  logic         w_saved_last     = 1'b0;

  logic         awready_next     = 1'b0;
  logic         wready_next      = 1'b0;
  logic         bvalid_next      = 1'b0;
  logic [1:0]   bresp_next       = 2'b00;
  logic [3:0]   bid_next         = 4'h0;
  logic         awready_q        = 1'b0;
  logic         wready_q         = 1'b0;
  logic         bvalid_q         = 1'b0;
  logic [1:0]   bresp_q          = 2'b00;
  logic [3:0]   bid_q            = 4'h0;

  // The fabric is reset with rst_n, so its outputs fall with the reset itself
  assign m_axi_awready = awready_q & rst_n;
  assign m_axi_wready  = wready_q & rst_n;
  assign m_axi_bvalid  = bvalid_q & rst_n;
  assign m_axi_bresp   = bresp_q;
  assign m_axi_bid     = bid_q;

  initial begin
    for (int b = 0; b < NUM_BINS; b++) begin
      bin_base[b]        = '0;
      bin_first_count[b] = 0;
      slot_bin[b]        = b;
    end
    clear_storage();
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL [%0.3f ns, cycle %0d] fabric: %s", $realtime, cycle, message);
    failures++;
  endfunction

  function automatic void clear_storage();
    for (int i = 0; i < NUM_BINS * LINES_PER_BIN; i++) begin
      line_data[i]   = '0;
      line_strb[i]   = '0;
      line_writes[i] = 0;
      line_cycle[i]  = 0;
    end
    for (int b = 0; b < NUM_BINS; b++) begin
      bin_lines[b] = 0;
    end
    aw_bins.delete();
  endfunction

  // Bin of the window an address falls in, or -1
  function automatic int window_bin(input logic [39:0] address);
    longint slot;
    if (!window_open || address < region_base) begin
      return -1;
    end
    slot = longint'(address - region_base) >>> WINDOW_SHIFT;
    return (slot < longint'(NUM_BINS)) ? slot_bin[int'(slot)] : -1;
  endfunction

  function automatic bit quiet();
    return outstanding == 0 && w_beat == 0 && aw_queue.size() == 0 && w_data_queue.size() == 0;
  endfunction

  // ==========================================================================
  // Burst completion
  // ==========================================================================

  function automatic void complete_burst(input logic [39:0] address, input logic [255:0] data,
                                         input logic [31:0] strobe);
    logic [39:0]  offset;
    logic [255:0] masked;
    longint       slot;
    longint       relative;
    longint       line;
    int           bin;
    int           index;
    longint       delay;
    logic [1:0]   response;
    logic [3:0]   id;

    bursts++;

    // Address decoding
    bin   = -1;
    index = -1;
    if (!window_open) begin
      fail($sformatf("burst to 0x%010h while no pass window is programmed", address));
    end else if (address < region_base) begin
      fail($sformatf("burst to 0x%010h below the programmed region 0x%010h", address, region_base));
    end else begin
      offset = address - region_base;
      slot   = longint'(offset) >>> WINDOW_SHIFT;
      if (slot >= longint'(NUM_BINS)) begin
        fail($sformatf("burst to 0x%010h above the programmed region", address));
      end else begin
        bin      = slot_bin[int'(slot)];
        relative = longint'(address) - longint'(bin_base[bin]);
        line     = (relative >>> 5) - longint'(bin_first_count[bin]);
        if (relative < 0 || line < 0 || line >= longint'(LINES_PER_BIN)) begin
          fail($sformatf("burst to 0x%010h is outside the stream of bin %0d (base 0x%010h, first count %0d)",
                         address, bin, bin_base[bin], bin_first_count[bin]));
          bin = -1;
        end else begin
          index = bin * LINES_PER_BIN + int'(line);
        end
      end
    end

    // Strobe rules: whole words only, never an empty line
    for (int p = 0; p < 8; p++) begin
      if (strobe[4*p +: 4] != 4'h0 && strobe[4*p +: 4] != 4'hf) begin
        fail($sformatf("burst to 0x%010h has a partial word strobe 0x%08h", address, strobe));
      end
    end
    if (strobe == '0) begin
      fail($sformatf("burst to 0x%010h has no strobe set", address));
    end

    // Store under the strobe
    for (int i = 0; i < 32; i++) begin
      masked[8*i +: 8] = strobe[i] ? data[8*i +: 8] : 8'h00;
    end
    if (index >= 0) begin
      if (line_writes[index] != 0) begin
        fail($sformatf("bin %0d line %0d written twice (address 0x%010h)", bin, index % LINES_PER_BIN, address));
      end else begin
        bin_lines[bin]++;
      end
      line_data[index]   = masked;
      line_strb[index]   = strobe;
      line_writes[index] = line_writes[index] + 1;
      line_cycle[index]  = cycle;
    end

    // Response, in order
    delay = longint'(b_delay_min);
    if (b_delay_max > b_delay_min) begin
      delay = longint'($urandom_range(b_delay_max, b_delay_min));
    end
    if (cycle + delay > last_due) begin
      last_due = cycle + delay;
    end
    response = 2'b00;
    id       = 4'h0;
    if (forced_errors > 0) begin
      forced_errors--;
      response = 2'b10;
    end else if (forced_bid_errors > 0) begin
      forced_bid_errors--;
      id = 4'h5;
    end else if (error_percent > 0 && $urandom_range(99) < error_percent) begin
      response = ($urandom_range(3) == 0) ? 2'b11 : 2'b10;
    end
    if (response != 2'b00 || id != 4'h0) begin
      errors_scheduled++;
    end
    b_due_queue.push_back(last_due);
    b_resp_queue.push_back(response);
    b_id_queue.push_back(id);
  endfunction

  // ==========================================================================
  // Sampling edge
  // ==========================================================================

  always @(posedge clk) begin
    logic         aw_fire;
    logic         w_fire;
    logic         b_fire;
    logic [255:0] line_bits;
    logic [31:0]  line_strobe;
    logic         stalled;

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 3 && (m_axi_awvalid || m_axi_wvalid || m_axi_bready)) begin
        fail($sformatf("awvalid %b wvalid %b bready %b during reset", m_axi_awvalid, m_axi_wvalid,
                       m_axi_bready));
      end
      aw_queue.delete();
      w_data_queue.delete();
      w_strb_queue.delete();
      b_due_queue.delete();
      b_resp_queue.delete();
      b_id_queue.delete();
      outstanding      = 0;
      w_beat           = 0;
      b_presenting     = 0;
      aw_waiting       = 0;
      w_waiting        = 0;
      second_beat_held = 0;
      last_due         = 0;
      awready_next     = 1'b0;
      wready_next      = 1'b0;
      bvalid_next      = 1'b0;
    end else begin
      reset_cycles = 0;

      // Tied fields
      if (m_axi_awid != 4'h0 || m_axi_awlen != 8'd1 || m_axi_awsize != 3'd4 || m_axi_awburst != 2'b01 ||
          m_axi_awcache != 4'b0011 || m_axi_awprot != 3'b000) begin
        fail($sformatf("AW fields id %0h len %0d size %0d burst %0d cache %0h prot %0h, expected 0 1 4 1 3 0",
                       m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot));
      end

      // Valid held and payload stable until ready
      if (aw_waiting && (!m_axi_awvalid || m_axi_awaddr != aw_saved_addr)) begin
        fail($sformatf("AW changed while waiting for awready: valid %b address 0x%010h, was 0x%010h",
                       m_axi_awvalid, m_axi_awaddr, aw_saved_addr));
      end
      if (w_waiting && (!m_axi_wvalid || m_axi_wdata != w_saved_data || m_axi_wstrb != w_saved_strb ||
                        m_axi_wlast != w_saved_last)) begin
        fail($sformatf("W changed while waiting for wready: valid %b strobe %04h last %b", m_axi_wvalid,
                       m_axi_wstrb, m_axi_wlast));
      end

      aw_fire = m_axi_awvalid && m_axi_awready;
      w_fire  = m_axi_wvalid && m_axi_wready;
      b_fire  = m_axi_bvalid && m_axi_bready;

      aw_waiting    = m_axi_awvalid && !m_axi_awready;
      aw_saved_addr = m_axi_awaddr;
      w_waiting     = m_axi_wvalid && !m_axi_wready;
      w_saved_data  = m_axi_wdata;
      w_saved_strb  = m_axi_wstrb;
      w_saved_last  = m_axi_wlast;

      // Address channel
      if (aw_fire) begin
        if (m_axi_awaddr[4:0] != 5'd0) begin
          fail($sformatf("AW address 0x%010h is not 32-byte aligned", m_axi_awaddr));
        end
        aw_queue.push_back(m_axi_awaddr);
        aw_bins.push_back(window_bin(m_axi_awaddr));
        outstanding++;
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
        if (outstanding > MAX_OPEN) begin
          fail($sformatf("%0d bursts open, at most %0d allowed", outstanding, MAX_OPEN));
        end
      end

      if (m_axi_awvalid && !m_axi_awready) begin
        aw_stalls++;
      end
      if (m_axi_wvalid && !m_axi_wready) begin
        w_stalls++;
      end

      // Data channel, two beats per line
      if (w_fire) begin
        w_beats++;
        if (w_beat == 0) begin
          if (m_axi_wlast) begin
            fail("wlast set on the first beat of a burst");
          end
          beat0_data = m_axi_wdata;
          beat0_strb = m_axi_wstrb;
          w_beat     = 1;
        end else begin
          if (!m_axi_wlast) begin
            fail("wlast clear on the second beat of a burst");
          end
          w_data_queue.push_back({m_axi_wdata, beat0_data});
          w_strb_queue.push_back({m_axi_wstrb, beat0_strb});
          w_beat = 0;
        end
      end
      second_beat_held = hold_second_beat && w_beat == 1 && m_axi_wvalid;

      // Pair addresses with data in order
      while (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        line_bits   = w_data_queue.pop_front();
        line_strobe = w_strb_queue.pop_front();
        complete_burst(aw_queue.pop_front(), line_bits, line_strobe);
      end

      // Response channel
      if (b_fire) begin
        if (m_axi_bresp != 2'b00 || m_axi_bid != 4'h0) begin
          error_responses++;
        end
        void'(b_due_queue.pop_front());
        void'(b_resp_queue.pop_front());
        void'(b_id_queue.pop_front());
        responses++;
        outstanding--;
        b_presenting = 0;
      end
      if (!b_presenting && b_due_queue.size() > 0 && b_due_queue[0] <= cycle) begin
        b_presenting = 1;
        bresp_next   = b_resp_queue[0];
        bid_next     = b_id_queue[0];
      end
      bvalid_next = b_presenting;

      // Ready patterns
      stalled = stall_period > 0 && (cycle % longint'(stall_period)) < longint'(stall_length);
      awready_next = !stalled && (aw_ready_percent >= 100 || $urandom_range(99) < aw_ready_percent);
      wready_next  = !stalled && (w_ready_percent >= 100 || $urandom_range(99) < w_ready_percent);
      if (hold_second_beat && w_beat == 1) begin
        wready_next = 1'b0;
      end
      if (hold_all) begin
        awready_next = 1'b0;
        wready_next  = 1'b0;
      end
    end

    cycle = cycle + 1;
  end

  // Outputs change half a cycle away from the sampling edge
  always @(negedge clk) begin
    awready_q = awready_next;
    wready_q  = wready_next;
    bvalid_q  = bvalid_next;
    if (bvalid_next) begin
      bresp_q = bresp_next;
      bid_q   = bid_next;
    end else begin
      bresp_q = 2'($urandom_range(3));
      bid_q   = 4'($urandom_range(15));
    end
  end

endmodule
