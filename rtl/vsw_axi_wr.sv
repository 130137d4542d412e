// ============================================================================
// vsw_axi_wr.sv   AXI4 write master for drained buffer lines
// ============================================================================

module vsw_axi_wr
  import vsw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_first_n,
  input  logic                 rst_core_n,
  input  logic                 core_out_of_reset,
  input  logic                 scan_en,

  // Line stream from the drain
  input  logic                 line_valid,
  output logic                 line_ready,
  input  logic [BIN_W-1:0]     line_bin,
  input  logic [LINE_W-1:0]    line_data,
  input  logic [LINE_W/8-1:0]  line_strb,

  // Pointer table update
  output logic                 ptr_line_valid,
  output logic [BIN_W-1:0]     ptr_line_bin,
  input  logic                 ptr_addr_valid,
  input  logic [39:5]          ptr_addr,

  // AXI4 write address channel
  output logic [3:0]           m_axi_awid,
  output logic [39:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic [3:0]           m_axi_awcache,
  output logic [2:0]           m_axi_awprot,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,

  // AXI4 write data channel
  output logic [LINE_W/2-1:0]  m_axi_wdata,
  output logic [LINE_W/16-1:0] m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,

  // AXI4 write response channel
  input  logic [3:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,

  // Pass status
  output logic                 axi_idle,
  output logic                 line_done,
  output logic                 error_event
);

  localparam int BEAT_W      = LINE_W / 2;
  localparam int BEAT_STRB_W = BEAT_W / 8;
  localparam int ADDR_DEPTH  = 2;
  localparam int OPEN_W      = 7;

  // --------------------------------------------------------------------------
  // Fixed burst attributes
  // --------------------------------------------------------------------------

  assign m_axi_awid    = 4'd0;
  assign m_axi_awlen   = 8'd1;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'd0;

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  logic                    line_accept;
  logic                    line_held;
  logic                    line_held_next;
  logic                    line_clk;
  logic [BIN_W-1:0]        line_bin_q;
  logic [LINE_W-1:0]       line_data_q;
  logic [LINE_W/8-1:0]     line_strb_q;

  assign line_accept = line_valid && line_ready;

  vsw_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_accept),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_bin_q  <= line_bin;
    line_data_q <= line_data;
    line_strb_q <= line_strb;
  end

  // --------------------------------------------------------------------------
  // Write data channel
  // --------------------------------------------------------------------------

  // Beat 1 of a line waits in the upper register, which frees the line
  // buffer one beat early so that the next line can arrive in time for
  // back-to-back beats.

  logic                    upper_held;
  logic                    upper_held_next;
  logic                    upper_clk;
  logic [BEAT_W-1:0]       upper_data;
  logic [BEAT_STRB_W-1:0]  upper_strb;
  logic                    w_free;
  logic                    w_load_lower;
  logic                    w_load_upper;
  logic                    w_load;
  logic                    w_clk;

  assign w_free       = !m_axi_wvalid || m_axi_wready;
  assign w_load_upper = w_free && upper_held;
  assign w_load_lower = w_free && !upper_held && line_held;
  assign w_load       = w_load_upper || w_load_lower;

  assign line_held_next  = line_accept || (line_held && !w_load_lower);
  assign upper_held_next = w_load_lower || (upper_held && !w_load_upper);

  vsw_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (w_load_lower),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_data <= line_data_q[LINE_W-1:BEAT_W];
    upper_strb <= line_strb_q[LINE_W/8-1:BEAT_STRB_W];
  end

  vsw_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (upper_held) begin
      m_axi_wdata <= upper_data;
      m_axi_wstrb <= upper_strb;
    end else begin
      m_axi_wdata <= line_data_q[BEAT_W-1:0];
      m_axi_wstrb <= line_strb_q[BEAT_STRB_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_first_n) begin
      m_axi_wvalid <= 1'b0;
    end else if (w_free) begin
      m_axi_wvalid <= upper_held || line_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      line_held   <= 1'b0;
      upper_held  <= 1'b0;
      m_axi_wlast <= 1'b0;
    end else begin
      line_held  <= line_held_next;
      upper_held <= upper_held_next;
      if (w_load) begin
        m_axi_wlast <= upper_held;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointer table request
  // --------------------------------------------------------------------------

  // The bin stays in the line buffer for the read and the write cycle of
  // the table update, because the next line cannot arrive sooner.

  assign ptr_line_bin = line_bin_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ptr_line_valid <= 1'b0;
    end else begin
      ptr_line_valid <= line_accept;
    end
  end

  // --------------------------------------------------------------------------
  // Address queue
  // --------------------------------------------------------------------------

  // Lines whose address has not reached the AW register are counted from
  // acceptance, so the two queue entries can never overflow. The count
  // also bounds how far W runs ahead of AW.

  logic [1:0]              addr_owed;
  logic [1:0]              addr_owed_next;
  logic [1:0]              queue_count;
  logic                    queue_write_index;
  logic                    queue_read_index;
  logic                    queue_empty;
  logic                    queue_push;
  logic                    queue_pop;
  logic [39:5]             queue_entry0;
  logic [39:5]             queue_entry1;
  logic                    queue_clk0;
  logic                    queue_clk1;
  logic                    aw_free;
  logic                    aw_candidate;
  logic                    aw_load;
  logic                    aw_clk;
  logic [OPEN_W-1:0]       open_bursts;
  logic                    open_full;
  logic                    b_valid_q;

  assign queue_empty  = (queue_count == 2'd0);
  assign open_full    = open_bursts[OPEN_W-1] && !b_valid_q;
  assign aw_free      = !m_axi_awvalid || m_axi_awready;
  assign aw_candidate = !queue_empty || ptr_addr_valid;
  assign aw_load      = aw_free && aw_candidate && !open_full;
  assign queue_pop    = aw_load && !queue_empty;
  assign queue_push   = ptr_addr_valid && !(aw_load && queue_empty);

  always_comb begin
    addr_owed_next = addr_owed;
    if (line_accept && !aw_load) begin
      addr_owed_next = addr_owed + 2'd1;
    end else if (aw_load && !line_accept) begin
      addr_owed_next = addr_owed - 2'd1;
    end
  end

  vsw_clock_gate u_queue_gate0 (
    .clk         (clk),
    .enable      (queue_push && !queue_write_index),
    .test_enable (scan_en),
    .gated_clk   (queue_clk0)
  );

  vsw_clock_gate u_queue_gate1 (
    .clk         (clk),
    .enable      (queue_push && queue_write_index),
    .test_enable (scan_en),
    .gated_clk   (queue_clk1)
  );

  always_ff @(posedge queue_clk0) begin
    queue_entry0 <= ptr_addr;
  end

  always_ff @(posedge queue_clk1) begin
    queue_entry1 <= ptr_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      addr_owed         <= 2'd0;
      queue_count       <= 2'd0;
      queue_write_index <= 1'b0;
      queue_read_index  <= 1'b0;
      line_ready        <= 1'b0;
    end else begin
      addr_owed   <= addr_owed_next;
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      line_ready  <= !line_held_next && (addr_owed_next != 2'(ADDR_DEPTH));
      if (queue_push) begin
        queue_write_index <= !queue_write_index;
      end
      if (queue_pop) begin
        queue_read_index <= !queue_read_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write address channel
  // --------------------------------------------------------------------------

  logic [39:5]             awaddr_q;

  vsw_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (queue_empty) begin
      awaddr_q <= ptr_addr;
    end else if (queue_read_index) begin
      awaddr_q <= queue_entry1;
    end else begin
      awaddr_q <= queue_entry0;
    end
  end

  assign m_axi_awaddr = {awaddr_q, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_first_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_free) begin
      m_axi_awvalid <= aw_load;
    end
  end

  // --------------------------------------------------------------------------
  // Write response channel
  // --------------------------------------------------------------------------

  logic [3:0]              b_id_q;
  logic [1:0]              b_resp_q;

  always_ff @(posedge clk) begin
    m_axi_bready <= core_out_of_reset;
    b_id_q       <= m_axi_bid;
    b_resp_q     <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid && m_axi_bready;
    end
  end

  // A burst counts as open from its AW register load until its response
  // leaves the port register. A slot that the response frees is reused in
  // the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      open_bursts <= '0;
    end else begin
      open_bursts <= open_bursts + OPEN_W'(aw_load) - OPEN_W'(b_valid_q);
    end
  end

  assign line_done   = b_valid_q;
  assign error_event = b_valid_q && ((b_resp_q != 2'b00) || (b_id_q != 4'd0));

  // Every line in the write path holds either an owed address or an open
  // burst, so these two counts alone show an idle master.
  assign axi_idle = (addr_owed == 2'd0) && (open_bursts == '0);

endmodule
