// ============================================================================
// vsw_top.sv   Visibility-stream writer top level
// ============================================================================

module vsw_top
  import vsw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                prim_valid,
  output logic                prim_ready,
  input  logic [PRIM_W-1:0]   prim_data,

  output logic [3:0]          m_axi_awid,
  output logic [39:0]         m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic [2:0]          m_axi_awsize,
  output logic [1:0]          m_axi_awburst,
  output logic [3:0]          m_axi_awcache,
  output logic [2:0]          m_axi_awprot,
  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [127:0]        m_axi_wdata,
  output logic [15:0]         m_axi_wstrb,
  output logic                m_axi_wlast,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  input  logic [3:0]          m_axi_bid,
  input  logic [1:0]          m_axi_bresp,
  input  logic                m_axi_bvalid,
  output logic                m_axi_bready,

  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic                irq,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]         scan_out
);

  // --------------------------------------------------------------------------
  // Core reset pipeline
  // --------------------------------------------------------------------------

  // The first stage clears the port valids and feeds the tiles, which
  // register it once more. The second resets the top's own logic at the same
  // edges as the tiles' stage resets the tiles, so that no part of the core
  // runs on state that another part has not yet reset.
  logic rst_first_n;
  logic rst_core_n;
  logic core_out_of_reset;

  always_ff @(posedge clk) begin
    rst_first_n <= rst_n;
    rst_core_n  <= rst_first_n;
  end

  assign core_out_of_reset = rst_first_n & rst_core_n;

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  logic                                       link_valid;
  logic [PRIM_W-1:0]                          link_data;
  logic [NUM_TILES-1:0]                       bc_valid;
  logic [NUM_TILES-1:0][PRIM_W-1:0]           bc_data;

  logic [NUM_TILES-1:0][NUM_BANKS-1:0]        tile_request;
  logic [NUM_TILES-1:0][NUM_BANKS-1:0]        tile_grant;
  logic [NUM_TILES-1:0]                       word_valid;
  logic [NUM_TILES-1:0][1:0]                  word_bank;
  logic [NUM_TILES-1:0][LOCAL_BIN_W-1:0]      word_bin;
  logic [NUM_TILES-1:0][2:0]                  word_pos;
  logic [NUM_TILES-1:0][WORD_W-1:0]           word_data;
  logic [NUM_TILES-1:0]                       notify_valid;
  logic [LOCAL_BIN_W-1:0]                     notify_bin;
  logic [NUM_TILES-1:0]                       tile_space_ok;
  logic [NUM_TILES-1:0]                       tile_empty;
  logic [NUM_TILES-1:0][3:0]                  tile_scan_in;
  logic [NUM_TILES-1:0][3:0]                  tile_scan_out;

  logic [NUM_BANKS-1:0]                       write_valid;
  logic [NUM_BANKS-1:0][BIN_W-1:0]            write_bin;
  logic [NUM_BANKS-1:0][2:0]                  write_pos;
  logic [NUM_BANKS-1:0][WORD_W-1:0]           write_data;
  logic                                       write_busy;
  logic                                       merge_idle;
  logic                                       read_enable;
  logic [BIN_W-1:0]                           read_row;
  logic [NUM_BANKS-1:0][2*WORD_W-1:0]         read_data;
  logic [NUM_BINS-1:0]                        line_pending;
  logic [NUM_BINS-1:0][7:0]                   line_mask;

  logic                                       line_valid;
  logic                                       line_ready;
  logic [BIN_W-1:0]                           line_bin;
  logic [LINE_W-1:0]                          line_data;
  logic [LINE_W/8-1:0]                        line_strb;

  logic                                       start_pulse;
  logic [1:0]                                 pass_bin_size;
  logic                                       pass_busy;
  logic                                       pass_complete;
  logic                                       prim_accept;
  logic                                       final_sweep;
  logic                                       wcb_idle;
  logic                                       axi_idle;
  logic                                       line_done;
  logic                                       error_event;

  // --------------------------------------------------------------------------
  // Primitive link and broadcast
  // --------------------------------------------------------------------------

  vsw_link_in u_link_in (
    .clk               (clk),
    .rst_first_n       (rst_first_n),
    .rst_core_n        (rst_core_n),
    .core_out_of_reset (core_out_of_reset),
    .scan_en           (scan_en),
    .prim_valid        (prim_valid),
    .prim_ready        (prim_ready),
    .prim_data         (prim_data),
    .tile_space_ok     (tile_space_ok),
    .tile_empty        (tile_empty),
    .link_valid        (link_valid),
    .link_data         (link_data),
    .start_pulse       (start_pulse),
    .pass_busy         (pass_busy),
    .pass_complete     (pass_complete),
    .prim_accept       (prim_accept),
    .final_sweep       (final_sweep),
    .merge_idle        (merge_idle),
    .wcb_idle          (wcb_idle),
    .axi_idle          (axi_idle)
  );

  vsw_bcast u_bcast (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_data  (link_data),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  // Top chain 2t runs through chains 0 and 1 of tile t, and chain 2t + 1
  // through chains 2 and 3. The top's own flops join each chain in layout.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_scan
    assign tile_scan_in[tile]   = {tile_scan_out[tile][2], scan_in[2*tile + 1],
                                    tile_scan_out[tile][0], scan_in[2*tile]};
    assign scan_out[2*tile]     = tile_scan_out[tile][1];
    assign scan_out[2*tile + 1] = tile_scan_out[tile][3];
  end

  // Chain 16 holds the cfg_clk flops, which are stitched in layout
  assign scan_out[16] = 1'b0;

  vsw_tile u_tile0 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0]),
    .scan_out      (tile_scan_out[0]),
    .tile_index    (3'd0),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[0]),
    .bc_data       (bc_data[0]),
    .wo_req        (tile_request[0]),
    .wo_grant      (tile_grant[0]),
    .wo_valid      (word_valid[0]),
    .wo_bank       (word_bank[0]),
    .wo_bin        (word_bin[0]),
    .wo_pos        (word_pos[0]),
    .wo_data       (word_data[0]),
    .wo_read_valid (notify_valid[0]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[0]),
    .wo_empty      (tile_empty[0])
  );

  vsw_tile u_tile1 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1]),
    .scan_out      (tile_scan_out[1]),
    .tile_index    (3'd1),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[1]),
    .bc_data       (bc_data[1]),
    .wo_req        (tile_request[1]),
    .wo_grant      (tile_grant[1]),
    .wo_valid      (word_valid[1]),
    .wo_bank       (word_bank[1]),
    .wo_bin        (word_bin[1]),
    .wo_pos        (word_pos[1]),
    .wo_data       (word_data[1]),
    .wo_read_valid (notify_valid[1]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[1]),
    .wo_empty      (tile_empty[1])
  );

  vsw_tile u_tile2 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[2]),
    .scan_out      (tile_scan_out[2]),
    .tile_index    (3'd2),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[2]),
    .bc_data       (bc_data[2]),
    .wo_req        (tile_request[2]),
    .wo_grant      (tile_grant[2]),
    .wo_valid      (word_valid[2]),
    .wo_bank       (word_bank[2]),
    .wo_bin        (word_bin[2]),
    .wo_pos        (word_pos[2]),
    .wo_data       (word_data[2]),
    .wo_read_valid (notify_valid[2]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[2]),
    .wo_empty      (tile_empty[2])
  );

  vsw_tile u_tile3 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3]),
    .scan_out      (tile_scan_out[3]),
    .tile_index    (3'd3),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[3]),
    .bc_data       (bc_data[3]),
    .wo_req        (tile_request[3]),
    .wo_grant      (tile_grant[3]),
    .wo_valid      (word_valid[3]),
    .wo_bank       (word_bank[3]),
    .wo_bin        (word_bin[3]),
    .wo_pos        (word_pos[3]),
    .wo_data       (word_data[3]),
    .wo_read_valid (notify_valid[3]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[3]),
    .wo_empty      (tile_empty[3])
  );

  vsw_tile u_tile4 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[4]),
    .scan_out      (tile_scan_out[4]),
    .tile_index    (3'd4),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[4]),
    .bc_data       (bc_data[4]),
    .wo_req        (tile_request[4]),
    .wo_grant      (tile_grant[4]),
    .wo_valid      (word_valid[4]),
    .wo_bank       (word_bank[4]),
    .wo_bin        (word_bin[4]),
    .wo_pos        (word_pos[4]),
    .wo_data       (word_data[4]),
    .wo_read_valid (notify_valid[4]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[4]),
    .wo_empty      (tile_empty[4])
  );

  vsw_tile u_tile5 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[5]),
    .scan_out      (tile_scan_out[5]),
    .tile_index    (3'd5),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[5]),
    .bc_data       (bc_data[5]),
    .wo_req        (tile_request[5]),
    .wo_grant      (tile_grant[5]),
    .wo_valid      (word_valid[5]),
    .wo_bank       (word_bank[5]),
    .wo_bin        (word_bin[5]),
    .wo_pos        (word_pos[5]),
    .wo_data       (word_data[5]),
    .wo_read_valid (notify_valid[5]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[5]),
    .wo_empty      (tile_empty[5])
  );

  vsw_tile u_tile6 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[6]),
    .scan_out      (tile_scan_out[6]),
    .tile_index    (3'd6),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[6]),
    .bc_data       (bc_data[6]),
    .wo_req        (tile_request[6]),
    .wo_grant      (tile_grant[6]),
    .wo_valid      (word_valid[6]),
    .wo_bank       (word_bank[6]),
    .wo_bin        (word_bin[6]),
    .wo_pos        (word_pos[6]),
    .wo_data       (word_data[6]),
    .wo_read_valid (notify_valid[6]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[6]),
    .wo_empty      (tile_empty[6])
  );

  vsw_tile u_tile7 (
    .clk           (clk),
    .rst_n         (rst_first_n),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[7]),
    .scan_out      (tile_scan_out[7]),
    .tile_index    (3'd7),
    .cfg_bin_size  (pass_bin_size),
    .bc_valid      (bc_valid[7]),
    .bc_data       (bc_data[7]),
    .wo_req        (tile_request[7]),
    .wo_grant      (tile_grant[7]),
    .wo_valid      (word_valid[7]),
    .wo_bank       (word_bank[7]),
    .wo_bin        (word_bin[7]),
    .wo_pos        (word_pos[7]),
    .wo_data       (word_data[7]),
    .wo_read_valid (notify_valid[7]),
    .wo_read_bin   (notify_bin),
    .wo_space_ok   (tile_space_ok[7]),
    .wo_empty      (tile_empty[7])
  );

  // --------------------------------------------------------------------------
  // Merge, buffer and drain
  // --------------------------------------------------------------------------

  vsw_merge u_merge (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .tile_request (tile_request),
    .tile_grant   (tile_grant),
    .word_valid   (word_valid),
    .word_bank    (word_bank),
    .word_bin     (word_bin),
    .word_pos     (word_pos),
    .word_data    (word_data),
    .write_valid  (write_valid),
    .write_bin    (write_bin),
    .write_pos    (write_pos),
    .write_data   (write_data),
    .merge_idle   (merge_idle)
  );

  vsw_wcb u_wcb (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .write_valid  (write_valid),
    .write_bin    (write_bin),
    .write_pos    (write_pos),
    .write_data   (write_data),
    .final_sweep  (final_sweep),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .line_pending (line_pending),
    .line_mask    (line_mask),
    .write_busy   (write_busy)
  );

  vsw_drain u_drain (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .line_pending (line_pending),
    .line_mask    (line_mask),
    .write_busy   (write_busy),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_bin     (line_bin),
    .line_data    (line_data),
    .line_strb    (line_strb),
    .notify_valid (notify_valid),
    .notify_bin   (notify_bin),
    .wcb_idle     (wcb_idle)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [1:0]                                 cfg_bin_size;
  logic                                       cfg_start_toggle;
  logic                                       cfg_clear_done_toggle;
  logic                                       cfg_clear_error_toggle;
  logic                                       cfg_in_reset;
  logic                                       cfg_ptr_toggle;
  logic                                       cfg_ptr_write;
  logic [BIN_W-1:0]                           cfg_ptr_bin;
  logic                                       cfg_ptr_upper;
  logic [31:0]                                cfg_ptr_wdata;
  logic [3:0]                                 cfg_ptr_wstrb;
  logic                                       core_busy;
  logic                                       core_done;
  logic                                       core_error;
  logic [31:0]                                core_prim_count;
  logic [31:0]                                core_line_count;
  logic                                       core_start_copy;
  logic                                       core_ptr_ack_toggle;
  logic [31:0]                                core_ptr_rdata;
  logic                                       core_ptr_error;
  logic                                       ptr_sw_valid;
  logic                                       ptr_sw_write;
  logic [BIN_W-1:0]                           ptr_sw_bin;
  logic                                       ptr_sw_upper;
  logic [31:0]                                ptr_sw_wdata;
  logic [3:0]                                 ptr_sw_wstrb;
  logic                                       ptr_sw_done;
  logic [31:0]                                ptr_sw_rdata;
  logic                                       ptr_line_valid;
  logic [BIN_W-1:0]                           ptr_line_bin;
  logic                                       ptr_addr_valid;
  logic [39:5]                                ptr_addr;

  vsw_cfg u_cfg (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n),
    .scan_en                (scan_en),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .irq                    (irq),
    .cfg_bin_size           (cfg_bin_size),
    .cfg_start_toggle       (cfg_start_toggle),
    .cfg_clear_done_toggle  (cfg_clear_done_toggle),
    .cfg_clear_error_toggle (cfg_clear_error_toggle),
    .cfg_in_reset           (cfg_in_reset),
    .cfg_ptr_toggle         (cfg_ptr_toggle),
    .cfg_ptr_write          (cfg_ptr_write),
    .cfg_ptr_bin            (cfg_ptr_bin),
    .cfg_ptr_upper          (cfg_ptr_upper),
    .cfg_ptr_wdata          (cfg_ptr_wdata),
    .cfg_ptr_wstrb          (cfg_ptr_wstrb),
    .core_busy              (core_busy),
    .core_done              (core_done),
    .core_error             (core_error),
    .core_prim_count        (core_prim_count),
    .core_line_count        (core_line_count),
    .core_out_of_reset      (core_out_of_reset),
    .core_start_copy        (core_start_copy),
    .core_ptr_ack_toggle    (core_ptr_ack_toggle),
    .core_ptr_rdata         (core_ptr_rdata),
    .core_ptr_error         (core_ptr_error)
  );

  vsw_cfg_cmd u_cfg_cmd (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .core_out_of_reset      (core_out_of_reset),
    .cfg_bin_size           (cfg_bin_size),
    .cfg_start_toggle       (cfg_start_toggle),
    .cfg_clear_done_toggle  (cfg_clear_done_toggle),
    .cfg_clear_error_toggle (cfg_clear_error_toggle),
    .cfg_in_reset           (cfg_in_reset),
    .cfg_ptr_toggle         (cfg_ptr_toggle),
    .cfg_ptr_write          (cfg_ptr_write),
    .cfg_ptr_bin            (cfg_ptr_bin),
    .cfg_ptr_upper          (cfg_ptr_upper),
    .cfg_ptr_wdata          (cfg_ptr_wdata),
    .cfg_ptr_wstrb          (cfg_ptr_wstrb),
    .core_busy              (core_busy),
    .core_done              (core_done),
    .core_error             (core_error),
    .core_prim_count        (core_prim_count),
    .core_line_count        (core_line_count),
    .core_start_copy        (core_start_copy),
    .core_ptr_ack_toggle    (core_ptr_ack_toggle),
    .core_ptr_rdata         (core_ptr_rdata),
    .core_ptr_error         (core_ptr_error),
    .ptr_sw_valid           (ptr_sw_valid),
    .ptr_sw_write           (ptr_sw_write),
    .ptr_sw_bin             (ptr_sw_bin),
    .ptr_sw_upper           (ptr_sw_upper),
    .ptr_sw_wdata           (ptr_sw_wdata),
    .ptr_sw_wstrb           (ptr_sw_wstrb),
    .ptr_sw_done            (ptr_sw_done),
    .ptr_sw_rdata           (ptr_sw_rdata),
    .start_pulse            (start_pulse),
    .pass_bin_size          (pass_bin_size),
    .pass_busy              (pass_busy),
    .pass_complete          (pass_complete),
    .prim_accept            (prim_accept),
    .line_done              (line_done),
    .error_event            (error_event)
  );

  vsw_ptr u_ptr (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .scan_en                (scan_en),
    .ptr_line_valid         (ptr_line_valid),
    .ptr_line_bin           (ptr_line_bin),
    .ptr_addr_valid         (ptr_addr_valid),
    .ptr_addr               (ptr_addr),
    .ptr_sw_valid           (ptr_sw_valid),
    .ptr_sw_write           (ptr_sw_write),
    .ptr_sw_bin             (ptr_sw_bin),
    .ptr_sw_upper           (ptr_sw_upper),
    .ptr_sw_wdata           (ptr_sw_wdata),
    .ptr_sw_wstrb           (ptr_sw_wstrb),
    .ptr_sw_done            (ptr_sw_done),
    .ptr_sw_rdata           (ptr_sw_rdata)
  );

  vsw_axi_wr u_axi_wr (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .core_out_of_reset      (core_out_of_reset),
    .scan_en                (scan_en),
    .line_valid             (line_valid),
    .line_ready             (line_ready),
    .line_bin               (line_bin),
    .line_data              (line_data),
    .line_strb              (line_strb),
    .ptr_line_valid         (ptr_line_valid),
    .ptr_line_bin           (ptr_line_bin),
    .ptr_addr_valid         (ptr_addr_valid),
    .ptr_addr               (ptr_addr),
    .m_axi_awid             (m_axi_awid),
    .m_axi_awaddr           (m_axi_awaddr),
    .m_axi_awlen            (m_axi_awlen),
    .m_axi_awsize           (m_axi_awsize),
    .m_axi_awburst          (m_axi_awburst),
    .m_axi_awcache          (m_axi_awcache),
    .m_axi_awprot           (m_axi_awprot),
    .m_axi_awvalid          (m_axi_awvalid),
    .m_axi_awready          (m_axi_awready),
    .m_axi_wdata            (m_axi_wdata),
    .m_axi_wstrb            (m_axi_wstrb),
    .m_axi_wlast            (m_axi_wlast),
    .m_axi_wvalid           (m_axi_wvalid),
    .m_axi_wready           (m_axi_wready),
    .m_axi_bid              (m_axi_bid),
    .m_axi_bresp            (m_axi_bresp),
    .m_axi_bvalid           (m_axi_bvalid),
    .m_axi_bready           (m_axi_bready),
    .axi_idle               (axi_idle),
    .line_done              (line_done),
    .error_event            (error_event)
  );

endmodule
