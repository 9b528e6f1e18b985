// ============================================================================
// pme_axis_egress.sv : result FIFO and stream output registers
// ============================================================================

module pme_axis_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic         res_last,
  input  logic [73:0]  res_data,
  output logic [4:0]   free,
  output logic [127:0] m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  input  logic         m_axis_res_tready,
  output logic         empty
);

  localparam int DEPTH = 8;

  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [3:0]  count;
  logic        pop;
  logic        out_valid;
  logic        out_last;
  logic [73:0] out_data;
  logic        out_load;
  logic        skid_valid;
  logic        skid_last;
  logic [73:0] skid_data;
  logic        transfer_q;

  // ==========================================================================
  // FIFO entries
  // ==========================================================================

  logic [DEPTH-1:0][73:0] entry_data;
  logic [DEPTH-1:0]       entry_last;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;

    assign entry_write = res_valid & (wr_ptr == 3'(entry));

    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [73:0] data_q;
    logic        last_q;

    always_ff @(posedge entry_clk) begin
      data_q <= res_data;
      last_q <= res_last;
    end

    assign entry_data[entry] = data_q;
    assign entry_last[entry] = last_q;
  end

  // ==========================================================================
  // Pointers and free count
  // ==========================================================================

  // The FIFO pops whenever the skid entry is empty, so m_axis_res_tready
  // reaches only the output and skid registers. The head goes to the output
  // register if that loads, and to the skid entry otherwise.
  assign pop = (count != 4'd0) & !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      count  <= 4'd0;
    end else begin
      if (res_valid)
        wr_ptr <= wr_ptr + 3'd1;
      if (pop)
        rd_ptr <= rd_ptr + 3'd1;
      if (res_valid && !pop)
        count <= count + 4'd1;
      else if (pop && !res_valid)
        count <= count - 4'd1;
    end
  end

  // The free count covers the FIFO, the skid entry and the output register.
  // A beat taken at the port returns its credit one cycle later, from a
  // register, so the port stays out of the reduction's issue logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      free       <= 5'(DEPTH + 2);
    end else begin
      transfer_q <= out_valid & m_axis_res_tready;
      if (res_valid && !transfer_q)
        free <= free - 5'd1;
      else if (!res_valid && transfer_q)
        free <= free + 5'd1;
    end
  end

  assign empty = (count == 4'd0) & !skid_valid & !out_valid;

  // ==========================================================================
  // Skid entry
  // ==========================================================================

  logic skid_clk;

  pme_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= entry_data[rd_ptr];
    skid_last <= entry_last[rd_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= !m_axis_res_tready;
    else
      skid_valid <= pop & !out_load;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // A plain load enable is used here, because tready is an input port and
  // must not reach a clock gate.
  // out_valid takes the port reset, one cycle ahead of the logic's, so that no
  // transfer completes at the edge that first resets the FIFO behind it.
  assign out_load = !out_valid | m_axis_res_tready;

  always_ff @(posedge clk) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= skid_valid | pop;
  end

  always_ff @(posedge clk) begin
    if (out_load && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
    end else if (out_load && pop) begin
      out_data <= entry_data[rd_ptr];
      out_last <= entry_last[rd_ptr];
    end
  end

  assign m_axis_res_tdata  = {54'd0, out_data};
  assign m_axis_res_tvalid = out_valid;
  assign m_axis_res_tlast  = out_valid & out_last;

endmodule
