// ============================================================================
// vsw_cfg.sv   AXI4-Lite register slave in the cfg_clk domain
// ============================================================================

module vsw_cfg
  import vsw_pkg::*;
(
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              scan_en,

  // AXI4-Lite write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,

  // AXI4-Lite read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  output logic              irq,

  // To the core domain
  output logic [1:0]        cfg_bin_size,
  output logic              cfg_start_toggle,
  output logic              cfg_clear_done_toggle,
  output logic              cfg_clear_error_toggle,
  output logic              cfg_in_reset,
  output logic              cfg_ptr_toggle,
  output logic              cfg_ptr_write,
  output logic [BIN_W-1:0]  cfg_ptr_bin,
  output logic              cfg_ptr_upper,
  output logic [31:0]       cfg_ptr_wdata,
  output logic [3:0]        cfg_ptr_wstrb,

  // From the core domain
  input  logic              core_busy,
  input  logic              core_done,
  input  logic              core_error,
  input  logic [31:0]       core_prim_count,
  input  logic [31:0]       core_line_count,
  input  logic              core_out_of_reset,
  input  logic              core_start_copy,
  input  logic              core_ptr_ack_toggle,
  input  logic [31:0]       core_ptr_rdata,
  input  logic              core_ptr_error
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE        = 32'h5653_5701;
  localparam logic [9:0]  ID_WORD         = 10'h000;
  localparam logic [9:0]  CONFIG_WORD     = 10'h001;
  localparam logic [9:0]  COMMAND_WORD    = 10'h002;
  localparam logic [9:0]  STATUS_WORD     = 10'h003;
  localparam logic [9:0]  PRIM_COUNT_WORD = 10'h004;
  localparam logic [9:0]  LINE_COUNT_WORD = 10'h005;
  localparam logic [1:0]  TABLE_PAGE      = 2'b10;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ACCEPT,
    PHASE_TABLE,
    PHASE_RESPOND
  } phase_t;

  // --------------------------------------------------------------------------
  // Reset pipeline
  // --------------------------------------------------------------------------

  logic  reset_stage1;
  logic  reset_stage2;
  logic  access_reset;
  logic  port_open;

  always_ff @(posedge cfg_clk) begin
    reset_stage1 <= cfg_rst_n;
    reset_stage2 <= reset_stage1;
  end

  // The access state, the ready flops and the response valids are cleared
  // from the edge at which cfg_rst_n is first sampled low, so that an access
  // whose handshake falls on that edge gets no response.
  assign access_reset = !(cfg_rst_n && reset_stage1);
  assign cfg_in_reset = !(reset_stage1 && reset_stage2);
  assign port_open    = reset_stage1 && reset_stage2 && core_out_of_reset;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // Address and data are held from acceptance until the response is
  // formed, and serve as the table request fields while it is pending.
  // Address bits 1:0 are not decoded.

  phase_t       write_phase;
  phase_t       read_phase;
  logic         aw_valid_q;
  logic         w_valid_q;
  logic         ar_valid_q;
  logic         write_capture;
  logic         read_capture;
  logic         write_port_clk;
  logic         read_port_clk;
  logic [9:0]   write_word;
  logic [31:0]  write_data;
  logic [3:0]   write_strb;
  logic [9:0]   read_word;

  always_ff @(posedge cfg_clk) begin
    aw_valid_q <= s_axil_awvalid;
    w_valid_q  <= s_axil_wvalid;
    ar_valid_q <= s_axil_arvalid;
  end

  assign write_capture = (write_phase == PHASE_IDLE) || (write_phase == PHASE_RESPOND);
  assign read_capture  = (read_phase == PHASE_IDLE) || (read_phase == PHASE_RESPOND);

  vsw_clock_gate u_write_port_gate (
    .clk         (cfg_clk),
    .enable      (write_capture),
    .test_enable (scan_en),
    .gated_clk   (write_port_clk)
  );

  always_ff @(posedge write_port_clk) begin
    write_word <= s_axil_awaddr[11:2];
    write_data <= s_axil_wdata;
    write_strb <= s_axil_wstrb;
  end

  vsw_clock_gate u_read_port_gate (
    .clk         (cfg_clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_port_clk)
  );

  always_ff @(posedge read_port_clk) begin
    read_word <= s_axil_araddr[11:2];
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic  write_config;
  logic  write_command;
  logic  write_table;
  logic  read_table;
  logic  start_pending;
  logic  pass_active;
  logic  table_acked;
  logic  write_issue;
  logic  read_issue;

  assign write_config  = (write_word == CONFIG_WORD);
  assign write_command = (write_word == COMMAND_WORD);
  // The window holds NUM_BINS entries; the rest of its page is unmapped
  assign write_table   = (write_word[9:8] == TABLE_PAGE) && (8'(write_word[7:1]) < 8'(NUM_BINS));
  assign read_table    = (read_word[9:8] == TABLE_PAGE) && (8'(read_word[7:1]) < 8'(NUM_BINS));

  assign start_pending = (cfg_start_toggle != core_start_copy);
  assign pass_active   = core_busy || start_pending;
  assign table_acked   = (core_ptr_ack_toggle == cfg_ptr_toggle);

  // --------------------------------------------------------------------------
  // Table window ownership
  // --------------------------------------------------------------------------

  // One table request is in flight at a time. The write takes the window
  // first when both ask in the same cycle, and the other waits unaccepted.

  logic  write_holds_table;
  logic  read_holds_table;
  logic  write_start;
  logic  read_start;

  assign write_holds_table = write_table && ((write_phase == PHASE_ACCEPT) || (write_phase == PHASE_TABLE));
  assign read_holds_table  = read_table && ((read_phase == PHASE_ACCEPT) || (read_phase == PHASE_TABLE));

  assign write_start = (write_phase == PHASE_IDLE) && port_open && aw_valid_q && w_valid_q
                       && !(write_table && read_holds_table);
  assign read_start  = (read_phase == PHASE_IDLE) && port_open && ar_valid_q
                       && !(read_table && (write_holds_table || (write_start && write_table)));

  assign cfg_ptr_write = write_holds_table;
  assign cfg_ptr_bin   = write_holds_table ? write_word[7:1] : read_word[7:1];
  assign cfg_ptr_upper = write_holds_table ? write_word[0] : read_word[0];
  assign cfg_ptr_wdata = write_data;
  assign cfg_ptr_wstrb = write_strb;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic  command_start;
  logic  command_refused;
  logic  write_error;
  logic  write_respond;
  logic  write_ready;
  logic  irq_enable;

  assign command_start   = write_command && write_strb[0] && write_data[0];
  assign command_refused = command_start && pass_active;

  always_comb begin
    if (write_table) begin
      write_error = pass_active;
    end else if (write_config) begin
      write_error = 1'b0;
    end else if (write_command) begin
      write_error = command_refused;
    end else begin
      write_error = 1'b1;
    end
  end

  assign write_issue   = (write_phase == PHASE_ACCEPT) && write_table && !pass_active;
  assign write_respond = ((write_phase == PHASE_ACCEPT) && !write_issue)
                         || ((write_phase == PHASE_TABLE) && table_acked);

  // The master is reset with cfg_rst_n, so an access in flight then has no
  // master left, and a phase that ran on would raise its response during or
  // after the reset.
  always_ff @(posedge cfg_clk) begin
    if (access_reset) begin
      write_phase <= PHASE_IDLE;
    end else begin
      case (write_phase)
        PHASE_IDLE: begin
          if (write_start) begin
            write_phase <= PHASE_ACCEPT;
          end
        end
        PHASE_ACCEPT: begin
          if (write_issue) begin
            write_phase <= PHASE_TABLE;
          end else begin
            write_phase <= PHASE_RESPOND;
          end
        end
        PHASE_TABLE: begin
          if (table_acked) begin
            write_phase <= PHASE_RESPOND;
          end
        end
        default: begin
          if (s_axil_bready) begin
            write_phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // The response valid drops on the raw ready, because a captured ready
  // would show the response for one cycle too many.
  always_ff @(posedge cfg_clk) begin
    if (access_reset) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= write_start;
      if (write_respond) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  always_ff @(posedge cfg_clk) begin
    if (!reset_stage2) begin
      s_axil_bresp <= 2'b00;
    end else if (write_phase == PHASE_TABLE) begin
      s_axil_bresp <= {core_ptr_error, 1'b0};
    end else if (write_phase == PHASE_ACCEPT) begin
      s_axil_bresp <= {write_error, 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Registers and commands
  // --------------------------------------------------------------------------

  logic  write_accept;

  assign write_accept = (write_phase == PHASE_ACCEPT);

  always_ff @(posedge cfg_clk) begin
    if (!reset_stage2) begin
      cfg_bin_size           <= 2'd1;
      irq_enable             <= 1'b0;
      cfg_start_toggle       <= 1'b0;
      cfg_clear_done_toggle  <= 1'b0;
      cfg_clear_error_toggle <= 1'b0;
      cfg_ptr_toggle         <= 1'b0;
      irq                    <= 1'b0;
    end else begin
      if (write_accept && write_config && write_strb[0]) begin
        cfg_bin_size <= write_data[1:0];
      end
      if (write_accept && write_config && write_strb[1]) begin
        irq_enable <= write_data[8];
      end

      if (write_accept && write_command && write_strb[0] && !command_refused) begin
        cfg_start_toggle       <= cfg_start_toggle ^ write_data[0];
        cfg_clear_done_toggle  <= cfg_clear_done_toggle ^ write_data[1];
        cfg_clear_error_toggle <= cfg_clear_error_toggle ^ write_data[2];
      end

      if (write_issue || read_issue) begin
        cfg_ptr_toggle <= !cfg_ptr_toggle;
      end

      irq <= core_done && irq_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic         read_respond;
  logic         read_ready;
  logic         read_error;
  logic         rdata_clk;
  logic [31:0]  register_value;
  logic         register_hit;

  always_comb begin
    register_hit = 1'b1;
    case (read_word)
      ID_WORD:         register_value = ID_VALUE;
      CONFIG_WORD:     register_value = {23'd0, irq_enable, 6'd0, cfg_bin_size};
      COMMAND_WORD:    register_value = 32'd0;
      STATUS_WORD:     register_value = {29'd0, core_error, core_done, pass_active};
      PRIM_COUNT_WORD: register_value = core_prim_count;
      LINE_COUNT_WORD: register_value = core_line_count;
      default: begin
        register_value = 32'd0;
        register_hit   = 1'b0;
      end
    endcase
  end

  assign read_issue   = (read_phase == PHASE_ACCEPT) && read_table && !pass_active;
  assign read_respond = ((read_phase == PHASE_ACCEPT) && !read_issue)
                        || ((read_phase == PHASE_TABLE) && table_acked);

  always_ff @(posedge cfg_clk) begin
    if (access_reset) begin
      read_phase <= PHASE_IDLE;
    end else begin
      case (read_phase)
        PHASE_IDLE: begin
          if (read_start) begin
            read_phase <= PHASE_ACCEPT;
          end
        end
        PHASE_ACCEPT: begin
          if (read_issue) begin
            read_phase <= PHASE_TABLE;
          end else begin
            read_phase <= PHASE_RESPOND;
          end
        end
        PHASE_TABLE: begin
          if (table_acked) begin
            read_phase <= PHASE_RESPOND;
          end
        end
        default: begin
          if (s_axil_rready) begin
            read_phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (access_reset) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready <= read_start;
      if (read_respond) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;

  always_ff @(posedge cfg_clk) begin
    if (!reset_stage2) begin
      read_error <= 1'b0;
    end else if (read_phase == PHASE_TABLE) begin
      read_error <= core_ptr_error;
    end else if (read_phase == PHASE_ACCEPT) begin
      read_error <= !register_hit;
    end
  end

  assign s_axil_rresp = {read_error, 1'b0};

  vsw_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (read_respond),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_phase != PHASE_TABLE) begin
      s_axil_rdata <= register_value;
    end else if (core_ptr_error) begin
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_rdata <= core_ptr_rdata;
    end
  end

endmodule
