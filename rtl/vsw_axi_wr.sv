// ============================================================================
// vsw_axi_wr.sv   AXI4 write master for drained buffer lines
// ============================================================================

module vsw_axi_wr
  import vsw_pkg::*;
(
  input  logic                 clk,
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
  localparam int QUEUE_DEPTH = 3;
  localparam int LEAD_LIMIT  = 3;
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
  // Ready inputs
  // --------------------------------------------------------------------------

  // A raw ready input only chooses between holding and advancing its own
  // channel's output register, and the flags that record the load and the
  // handshake. Every other register follows those flags one cycle later,
  // which keeps the 455 ps input budget off the queues and the clock gates.

  logic  w_advance;
  logic  aw_advance;

  assign w_advance  = !m_axi_wvalid || m_axi_wready;
  assign aw_advance = !m_axi_awvalid || m_axi_awready;

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  // Two buffers alternate, so one line can arrive while the other is still
  // being sent and the beats run back to back.

  logic                    line_accept;
  logic                    fill_index;
  logic [1:0]              buffer_full;
  logic [1:0]              buffer_full_next;
  logic [1:0]              read_index;
  logic                    w_taken;
  logic [BIN_W-1:0]        line_bin_q;

  assign line_accept = line_valid && line_ready;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic                 buffer_clk;
    logic [LINE_W-1:0]    data;
    logic [LINE_W/8-1:0]  strb;

    vsw_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (line_accept && (fill_index == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data <= line_data;
      strb <= line_strb;
    end

    // A buffer is free once the load of its second beat has been recorded
    assign buffer_full_next[index] = (line_accept && (fill_index == 1'(index)))
                                     || (buffer_full[index] && !(w_taken && (read_index == {1'(index), 1'b1})));
  end

  always_ff @(posedge clk) begin
    if (line_accept) begin
      line_bin_q <= line_bin;
    end
  end

  // --------------------------------------------------------------------------
  // Write data channel
  // --------------------------------------------------------------------------

  // read_index is the next beat as of the last recorded load, and w_taken
  // says that the output register took one more beat at the last edge.

  logic [1:0]              beat_index;
  logic                    beat_ready;
  logic [LINE_W-1:0]       beat_line_data;
  logic [LINE_W/8-1:0]     beat_line_strb;
  logic [BEAT_W-1:0]       beat_data;
  logic [BEAT_STRB_W-1:0]  beat_strb;
  logic                    w_clk;

  assign beat_index = read_index + 2'(w_taken);
  assign beat_ready = buffer_full[beat_index[1]];

  assign beat_line_data = beat_index[1] ? g_buffer[1].data : g_buffer[0].data;
  assign beat_line_strb = beat_index[1] ? g_buffer[1].strb : g_buffer[0].strb;
  assign beat_data      = beat_index[0] ? beat_line_data[LINE_W-1:BEAT_W] : beat_line_data[BEAT_W-1:0];
  assign beat_strb      = beat_index[0] ? beat_line_strb[LINE_W/8-1:BEAT_STRB_W]
                                        : beat_line_strb[BEAT_STRB_W-1:0];

  vsw_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (beat_ready),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (w_advance) begin
      m_axi_wdata <= beat_data;
      m_axi_wstrb <= beat_strb;
      m_axi_wlast <= beat_index[0];
    end
  end

  // The write valids are low from the first reset stage until the core is
  // out of reset, so that they load only from the buffers, beat index and
  // address queue as the second stage has cleared them.
  always_ff @(posedge clk) begin
    if (!core_out_of_reset) begin
      m_axi_wvalid <= 1'b0;
    end else if (w_advance) begin
      m_axi_wvalid <= beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      w_taken     <= 1'b0;
      read_index  <= 2'd0;
      fill_index  <= 1'b0;
      buffer_full <= 2'b00;
    end else begin
      w_taken     <= w_advance && beat_ready;
      read_index  <= beat_index;
      buffer_full <= buffer_full_next;
      if (line_accept) begin
        fill_index <= !fill_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointer table request
  // --------------------------------------------------------------------------

  // The bin stays in its register for the read and the write cycle of the
  // table update. line_ready is low in the cycle after a line, because it
  // still looks at the buffer that the line has just filled.

  assign ptr_line_bin = line_bin_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ptr_line_valid <= 1'b0;
    end else begin
      ptr_line_valid <= line_accept;
    end
  end

  // --------------------------------------------------------------------------
  // Lines ahead of their address
  // --------------------------------------------------------------------------

  // A line counts from its acceptance until its AW handshake has been
  // recorded, so the write data never leads the accepted addresses by more
  // than LEAD_LIMIT lines. Every queued address belongs to a counted line,
  // which bounds the queue to the same depth.

  logic [1:0]              lines_ahead;
  logic [1:0]              lines_ahead_next;
  logic                    aw_accepted;

  always_comb begin
    lines_ahead_next = lines_ahead;
    if (line_accept && !aw_accepted) begin
      lines_ahead_next = lines_ahead + 2'd1;
    end else if (aw_accepted && !line_accept) begin
      lines_ahead_next = lines_ahead - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      lines_ahead <= 2'd0;
      line_ready  <= 1'b0;
    end else begin
      lines_ahead <= lines_ahead_next;
      line_ready  <= !buffer_full_next[fill_index] && (lines_ahead_next != 2'(LEAD_LIMIT));
    end
  end

  // --------------------------------------------------------------------------
  // Address queue
  // --------------------------------------------------------------------------

  // Every table address is pushed. An address that finds the queue empty
  // can go to the AW register in the same cycle, and it is then popped one
  // cycle later like any other, when aw_taken records the load.

  logic [1:0]              queue_count;
  logic [1:0]              queue_write_slot;
  logic [1:0]              queue_read_slot;
  logic [39:5]             queue_head;
  logic                    aw_taken;
  logic                    open_full;
  logic                    address_ready;
  logic [39:5]             address_next;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic         entry_clk;
    logic [39:5]  entry;

    vsw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ptr_addr_valid && (queue_write_slot == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= ptr_addr;
    end
  end

  always_comb begin
    case (queue_read_slot)
      2'd0:    queue_head = g_queue[0].entry;
      2'd1:    queue_head = g_queue[1].entry;
      default: queue_head = g_queue[2].entry;
    endcase
  end

  assign address_ready = !aw_taken && ((queue_count != 2'd0) || ptr_addr_valid) && !open_full;
  assign address_next  = (queue_count == 2'd0) ? ptr_addr : queue_head;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      queue_count      <= 2'd0;
      queue_write_slot <= 2'd0;
      queue_read_slot  <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(ptr_addr_valid) - 2'(aw_taken);
      if (ptr_addr_valid) begin
        queue_write_slot <= next_slot(queue_write_slot);
      end
      if (aw_taken) begin
        queue_read_slot <= next_slot(queue_read_slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write address channel
  // --------------------------------------------------------------------------

  // aw_taken blocks the cycle after a load, which leaves one address every
  // two cycles, the rate of the lines.

  logic [39:5]             awaddr_q;
  logic                    aw_clk;

  vsw_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (address_ready),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (aw_advance) begin
      awaddr_q <= address_next;
    end
  end

  assign m_axi_awaddr = {awaddr_q, 5'd0};

  always_ff @(posedge clk) begin
    if (!core_out_of_reset) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_advance) begin
      m_axi_awvalid <= address_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      aw_taken    <= 1'b0;
      aw_accepted <= 1'b0;
    end else begin
      aw_taken    <= aw_advance && address_ready;
      aw_accepted <= m_axi_awvalid && m_axi_awready;
    end
  end

  // --------------------------------------------------------------------------
  // Write response channel
  // --------------------------------------------------------------------------

  logic [3:0]              b_id_q;
  logic [1:0]              b_resp_q;
  logic                    b_valid_q;
  logic [OPEN_W-1:0]       open_bursts;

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

  // A burst counts as open from its AW register load, which no other load
  // follows before aw_taken has counted it, until its response leaves the
  // port register. A slot that the response frees is reused in that cycle.
  assign open_full = open_bursts[OPEN_W-1] && !b_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      open_bursts <= '0;
    end else begin
      open_bursts <= open_bursts + OPEN_W'(aw_taken) - OPEN_W'(b_valid_q);
    end
  end

  assign line_done   = b_valid_q;
  assign error_event = b_valid_q && ((b_resp_q != 2'b00) || (b_id_q != 4'd0));

  // A line is counted ahead until its AW handshake is recorded, and its
  // burst is open from the cycle after its load, so these two counts alone
  // show an idle master.
  assign axi_idle = (lines_ahead == 2'd0) && (open_bursts == '0);

endmodule
