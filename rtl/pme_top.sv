// ============================================================================
// pme_top.sv : portfolio margin engine top level
// ============================================================================

module pme_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_pos_tdata,
  input  logic         s_axis_pos_tvalid,
  input  logic         s_axis_pos_tlast,
  output logic         s_axis_pos_tready,

  output logic [127:0] m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  input  logic         m_axis_res_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_apb_n;

  pme_sync u_sync_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_core_n)
  );

  pme_sync u_sync_apb_reset (
    .clk (pclk),
    .d   (presetn),
    .q   (rst_apb_n)
  );

  // The synchronized reset stops the stream ports at once, and the logic
  // behind them follows one cycle later from a register per unit group. Each
  // copy sits among its own loads, so none drives more than a quarter of the
  // spine. The flow keeps the copies apart, because synthesis would merge
  // them.
  logic       rst_front_n;
  logic       rst_control_n;
  logic       rst_result_n;
  logic       rst_crossing_n;
  logic [3:0] rst_column_n;

  always_ff @(posedge clk) begin
    rst_front_n    <= rst_core_n;
    rst_control_n  <= rst_core_n;
    rst_result_n   <= rst_core_n;
    rst_crossing_n <= rst_core_n;
    rst_column_n   <= {4{rst_core_n}};
  end

  // One tile reset register per tile column, placed between its two tiles
  logic [3:0] tile_rst_n;

  for (genvar column = 0; column < 4; column++) begin : g_tile_reset
    (* keep *) logic column_rst_n;

    always_ff @(posedge clk) begin
      column_rst_n <= rst_column_n[column];
    end

    assign tile_rst_n[column] = column_rst_n;
  end

  // ==========================================================================
  // Position stream, buffers and feeder
  // ==========================================================================

  logic         core_ready;
  logic         wr_valid;
  logic         wr_last;
  logic [255:0] wr_data;
  logic         wr_ready;
  logic         rd_req;
  logic         rd_avail;
  logic         rd_last;
  logic [230:0] rd_data;
  logic         buffer_empty;
  logic         stall;
  logic [3:0]   stall_column;

  pme_axis_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_front_n),
    .rst_port_n        (rst_core_n),
    .scan_en           (scan_en),
    .accept_en         (core_ready),
    .s_axis_pos_tdata  (s_axis_pos_tdata),
    .s_axis_pos_tvalid (s_axis_pos_tvalid),
    .s_axis_pos_tlast  (s_axis_pos_tlast),
    .s_axis_pos_tready (s_axis_pos_tready),
    .wr_valid          (wr_valid),
    .wr_last           (wr_last),
    .wr_data           (wr_data),
    .wr_ready          (wr_ready)
  );

  pme_pos_buffer u_buffer (
    .clk      (clk),
    .rst_n    (rst_front_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_last  (wr_last),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_req   (rd_req),
    .rd_avail (rd_avail),
    .rd_last  (rd_last),
    .rd_data  (rd_data),
    .empty    (buffer_empty)
  );

  logic [3:0]         col_valid;
  logic [3:0]         col_last;
  logic [3:0][230:0]  col_data;
  logic               feeder_busy;

  pme_feeder u_feeder (
    .clk       (clk),
    .rst_n     (rst_front_n),
    .scan_en   (scan_en),
    .stall     (stall),
    .rd_avail  (rd_avail),
    .rd_last   (rd_last),
    .rd_req    (rd_req),
    .rd_data   (rd_data),
    .col_valid (col_valid),
    .col_last  (col_last),
    .col_data  (col_data),
    .busy      (feeder_busy)
  );

  // ==========================================================================
  // Grid write strobes
  // ==========================================================================

  logic        grid_wr_en;
  logic [2:0]  grid_wr_tile;
  logic [1:0]  grid_wr_addr;
  logic [31:0] grid_wr_data;
  logic [7:0]  tile_grid_en;
  logic [1:0]  tile_grid_addr;
  logic [31:0] tile_grid_data;
  logic        grid_clk;

  always_ff @(posedge clk) begin
    if (!rst_crossing_n)
      tile_grid_en <= 8'd0;
    else
      tile_grid_en <= grid_wr_en ? (8'd1 << grid_wr_tile) : 8'd0;
  end

  pme_clock_gate u_gate_grid (
    .clk         (clk),
    .enable      (grid_wr_en),
    .test_enable (scan_en),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    tile_grid_addr <= grid_wr_addr;
    tile_grid_data <= grid_wr_data;
  end

  // One more register per tile column, placed between its two tiles, so that
  // the long run from the APB block ends at a register and the tile ports get
  // the same short budget as the broadcast. keep stops synthesis from merging
  // the four copies.
  logic [7:0]       column_grid_en;
  logic [3:0][1:0]  column_grid_addr;
  logic [3:0][31:0] column_grid_data;

  for (genvar column = 0; column < 4; column++) begin : g_grid_column
    (* keep *) logic        upper_en;
    (* keep *) logic        lower_en;
    (* keep *) logic [1:0]  addr;
    (* keep *) logic [31:0] data;
    logic                   column_clk;

    always_ff @(posedge clk) begin
      if (!rst_column_n[column]) begin
        upper_en <= 1'b0;
        lower_en <= 1'b0;
      end else begin
        upper_en <= tile_grid_en[column];
        lower_en <= tile_grid_en[column + 4];
      end
    end

    pme_clock_gate u_gate_column (
      .clk         (clk),
      .enable      (tile_grid_en[column] | tile_grid_en[column + 4]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      addr <= tile_grid_addr;
      data <= tile_grid_data;
    end

    assign column_grid_en[column]     = upper_en;
    assign column_grid_en[column + 4] = lower_en;
    assign column_grid_addr[column]   = addr;
    assign column_grid_data[column]   = data;
  end

  // ==========================================================================
  // Pricing tiles, upper row 0 to 3, lower row 4 to 7
  // ==========================================================================

  logic [7:0]       loss_valid;
  logic [7:0]       loss_last;
  logic [7:0]       loss_point;
  logic [7:0][5:0]  loss_account;
  logic [7:0][31:0] loss_value;

  pme_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .pos_valid    (col_valid[0]),
    .pos_last     (col_last[0]),
    .pos_data     (col_data[0]),
    .stall        (stall_column[0]),
    .grid_wr_en   (column_grid_en[0]),
    .grid_wr_addr (column_grid_addr[0]),
    .grid_wr_data (column_grid_data[0]),
    .loss_valid   (loss_valid[0]),
    .loss_last    (loss_last[0]),
    .loss_point   (loss_point[0]),
    .loss_account (loss_account[0]),
    .loss_value   (loss_value[0])
  );

  pme_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .pos_valid    (col_valid[1]),
    .pos_last     (col_last[1]),
    .pos_data     (col_data[1]),
    .stall        (stall_column[1]),
    .grid_wr_en   (column_grid_en[1]),
    .grid_wr_addr (column_grid_addr[1]),
    .grid_wr_data (column_grid_data[1]),
    .loss_valid   (loss_valid[1]),
    .loss_last    (loss_last[1]),
    .loss_point   (loss_point[1]),
    .loss_account (loss_account[1]),
    .loss_value   (loss_value[1])
  );

  pme_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .pos_valid    (col_valid[2]),
    .pos_last     (col_last[2]),
    .pos_data     (col_data[2]),
    .stall        (stall_column[2]),
    .grid_wr_en   (column_grid_en[2]),
    .grid_wr_addr (column_grid_addr[2]),
    .grid_wr_data (column_grid_data[2]),
    .loss_valid   (loss_valid[2]),
    .loss_last    (loss_last[2]),
    .loss_point   (loss_point[2]),
    .loss_account (loss_account[2]),
    .loss_value   (loss_value[2])
  );

  pme_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .pos_valid    (col_valid[3]),
    .pos_last     (col_last[3]),
    .pos_data     (col_data[3]),
    .stall        (stall_column[3]),
    .grid_wr_en   (column_grid_en[3]),
    .grid_wr_addr (column_grid_addr[3]),
    .grid_wr_data (column_grid_data[3]),
    .loss_valid   (loss_valid[3]),
    .loss_last    (loss_last[3]),
    .loss_point   (loss_point[3]),
    .loss_account (loss_account[3]),
    .loss_value   (loss_value[3])
  );

  pme_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .pos_valid    (col_valid[0]),
    .pos_last     (col_last[0]),
    .pos_data     (col_data[0]),
    .stall        (stall_column[0]),
    .grid_wr_en   (column_grid_en[4]),
    .grid_wr_addr (column_grid_addr[0]),
    .grid_wr_data (column_grid_data[0]),
    .loss_valid   (loss_valid[4]),
    .loss_last    (loss_last[4]),
    .loss_point   (loss_point[4]),
    .loss_account (loss_account[4]),
    .loss_value   (loss_value[4])
  );

  pme_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .pos_valid    (col_valid[1]),
    .pos_last     (col_last[1]),
    .pos_data     (col_data[1]),
    .stall        (stall_column[1]),
    .grid_wr_en   (column_grid_en[5]),
    .grid_wr_addr (column_grid_addr[1]),
    .grid_wr_data (column_grid_data[1]),
    .loss_valid   (loss_valid[5]),
    .loss_last    (loss_last[5]),
    .loss_point   (loss_point[5]),
    .loss_account (loss_account[5]),
    .loss_value   (loss_value[5])
  );

  pme_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .pos_valid    (col_valid[2]),
    .pos_last     (col_last[2]),
    .pos_data     (col_data[2]),
    .stall        (stall_column[2]),
    .grid_wr_en   (column_grid_en[6]),
    .grid_wr_addr (column_grid_addr[2]),
    .grid_wr_data (column_grid_data[2]),
    .loss_valid   (loss_valid[6]),
    .loss_last    (loss_last[6]),
    .loss_point   (loss_point[6]),
    .loss_account (loss_account[6]),
    .loss_value   (loss_value[6])
  );

  pme_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .pos_valid    (col_valid[3]),
    .pos_last     (col_last[3]),
    .pos_data     (col_data[3]),
    .stall        (stall_column[3]),
    .grid_wr_en   (column_grid_en[7]),
    .grid_wr_addr (column_grid_addr[3]),
    .grid_wr_data (column_grid_data[3]),
    .loss_valid   (loss_valid[7]),
    .loss_last    (loss_last[7]),
    .loss_point   (loss_point[7]),
    .loss_account (loss_account[7]),
    .loss_value   (loss_value[7])
  );

  // Top chains 32 to 39 are added at scan insertion
  assign scan_out[39:32] = 8'd0;

  // ==========================================================================
  // Scatter-add lanes
  // ==========================================================================

  logic             resume;
  logic [7:0]       lane_last;
  logic [7:0]       lane_taken;
  logic [7:0]       lane_busy;
  logic [7:0]       lane_skid;
  logic [7:0]       read_en;
  logic [7:0][6:0]  read_addr;
  logic [7:0]       clear_en;
  logic [7:0][6:0]  clear_addr;
  logic [7:0][63:0] read_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    pme_scatter_add u_lane (
      .clk          (clk),
      .rst_n        (rst_column_n[lane % 4]),
      .scan_en      (scan_en),
      .stall        (stall_column[lane % 4]),
      .loss_valid   (loss_valid[lane]),
      .loss_last    (loss_last[lane]),
      .loss_point   (loss_point[lane]),
      .loss_account (loss_account[lane]),
      .loss_value   (loss_value[lane]),
      .resume       (resume),
      .last_taken   (lane_last[lane]),
      .loss_taken   (lane_taken[lane]),
      .busy         (lane_busy[lane]),
      .skid_full    (lane_skid[lane]),
      .read_en      (read_en[lane]),
      .read_addr    (read_addr[lane]),
      .clear_en     (clear_en[lane]),
      .clear_addr   (clear_addr[lane]),
      .read_data    (read_data[lane])
    );
  end

  // ==========================================================================
  // Lane status for the stall control
  // ==========================================================================

  // The tiles run in lockstep, so the lanes of the two columns beside the stall
  // register tell the batch end for all eight, within the one cycle that the
  // stall allows. Busy and skid status may come a cycle late, so each column
  // gathers them into a register first, to avoid long wires into the stall
  // control.
  logic       batch_last;
  logic [3:0] column_busy;
  logic [3:0] column_skid;

  assign batch_last = lane_last[1] | lane_last[2] | lane_last[5] | lane_last[6];

  for (genvar column = 0; column < 4; column++) begin : g_lane_status
    always_ff @(posedge clk) begin
      if (!rst_column_n[column]) begin
        column_busy[column] <= 1'b0;
        column_skid[column] <= 1'b0;
      end else begin
        column_busy[column] <= lane_busy[column] | lane_busy[column + 4];
        column_skid[column] <= lane_skid[column] | lane_skid[column + 4];
      end
    end
  end

  // ==========================================================================
  // Stall control, reduction and result stream
  // ==========================================================================

  logic        reduction_start;
  logic        reduction_done;
  logic        reduction_busy;
  logic [4:0]  result_free;
  logic        res_valid;
  logic        res_last;
  logic [73:0] res_data;
  logic        egress_empty;
  logic [31:0] batch_count;
  logic        core_idle;

  pme_stall_ctrl u_stall_ctrl (
    .clk             (clk),
    .rst_n           (rst_control_n),
    .scan_en         (scan_en),
    .batch_last      (batch_last),
    .lanes_busy      (|column_busy),
    .skids_full      (|column_skid),
    .reduction_busy  (reduction_busy),
    .reduction_done  (reduction_done),
    .stall           (stall),
    .stall_column    (stall_column),
    .reduction_start (reduction_start),
    .resume          (resume),
    .feed_valid      (col_valid[0]),
    .loss_taken      (lane_taken[0]),
    .ingress_valid   (wr_valid),
    .buffer_empty    (buffer_empty),
    .feeder_busy     (feeder_busy),
    .egress_empty    (egress_empty),
    .core_idle       (core_idle)
  );

  pme_reduction u_reduction (
    .clk         (clk),
    .rst_n       (rst_result_n),
    .scan_en     (scan_en),
    .start       (reduction_start),
    .done        (reduction_done),
    .busy        (reduction_busy),
    .clear_done  (core_ready),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .clear_en    (clear_en),
    .clear_addr  (clear_addr),
    .read_data   (read_data),
    .free        (result_free),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .batch_count (batch_count)
  );

  pme_axis_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_result_n),
    .rst_port_n        (rst_core_n),
    .scan_en           (scan_en),
    .res_valid         (res_valid),
    .res_last          (res_last),
    .res_data          (res_data),
    .free              (result_free),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .empty             (egress_empty)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  pme_apb_regs u_apb_regs (
    .pclk         (pclk),
    .rst_apb_n    (rst_apb_n),
    .scan_en      (scan_en),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_core_n   (rst_crossing_n),
    .core_ready   (core_ready),
    .core_idle    (core_idle),
    .batch_count  (batch_count),
    .grid_wr_en   (grid_wr_en),
    .grid_wr_tile (grid_wr_tile),
    .grid_wr_addr (grid_wr_addr),
    .grid_wr_data (grid_wr_data)
  );

endmodule
