// ============================================================================
// pme_apb_regs.sv : APB registers and grid write crossing
// ============================================================================

module pme_apb_regs (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        core_ready,
  input  logic        core_idle,
  input  logic [31:0] batch_count,
  output logic        grid_wr_en,
  output logic [2:0]  grid_wr_tile,
  output logic [1:0]  grid_wr_addr,
  output logic [31:0] grid_wr_data
);

  localparam logic [31:0] ID_VALUE = 32'h504D_4501;

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] HANDSHAKE = 2'd1;
  localparam logic [1:0] RESPOND   = 2'd2;

  // Request and acknowledge
  logic        req;
  logic        req_write;
  logic [2:0]  req_tile;
  logic [1:0]  req_word;
  logic [31:0] req_data;
  logic        ack;
  logic        resp_err;
  logic [31:0] resp_data;

  // ==========================================================================
  // APB domain: synchronizers
  // ==========================================================================

  logic ready_sync;
  logic idle_sync;
  logic ack_sync;
  logic idle_q;

  pme_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  pme_sync u_idle_sync (
    .clk (pclk),
    .d   (idle_q),
    .q   (idle_sync)
  );

  pme_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ==========================================================================
  // APB domain: address decode
  // ==========================================================================

  logic access;
  logic hit_id;
  logic hit_status;
  logic hit_batches;
  logic hit_grid;

  assign access      = apb_psel & apb_penable;
  assign hit_id      = (apb_paddr == 12'h000);
  assign hit_status  = (apb_paddr == 12'h004);
  assign hit_batches = (apb_paddr == 12'h008);
  assign hit_grid    = (apb_paddr[11:7] == 5'b00010) & (apb_paddr[1:0] == 2'b00);

  // ==========================================================================
  // APB domain: transfer control
  // ==========================================================================

  logic [1:0]  state;
  logic        err_q;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      state <= IDLE;
      req   <= 1'b0;
      err_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access) begin
            state <= RESPOND;
            err_q <= 1'b1;
            if (!apb_pwrite && hit_id) begin
              err_q <= 1'b0;
            end else if (!apb_pwrite && hit_status) begin
              err_q <= 1'b0;
            end else if ((!apb_pwrite && hit_batches) || (apb_pwrite && hit_grid)) begin
              state <= HANDSHAKE;
            end
          end
        end

        // The synchronizers keep running through an APB reset, so their view
        // of the core is current when the first transfer after it arrives. An
        // acknowledge raised for a request cut short by that reset has reached
        // ack_sync by then, given the minimum reset length.
        HANDSHAKE: begin
          if (!ready_sync) begin
            req   <= 1'b0;
            err_q <= 1'b1;
            state <= RESPOND;
          end else if (!req && !ack_sync) begin
            req <= 1'b1;
          end else if (req && ack_sync) begin
            req   <= 1'b0;
            err_q <= resp_err;
            state <= RESPOND;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if ((state == IDLE) && access) begin
      if (hit_id)
        prdata_q <= ID_VALUE;
      else if (hit_status)
        prdata_q <= {30'd0, idle_sync, ready_sync};
      else
        prdata_q <= 32'd0;
    end else if ((state == HANDSHAKE) && req && ack_sync && !req_write) begin
      prdata_q <= resp_data;
    end
  end

  // Request data, held from the decode until the next transfer. It has no
  // reset, so a request cut short by an APB reset keeps its own data.
  always_ff @(posedge pclk) begin
    if ((state == IDLE) && access) begin
      req_write <= apb_pwrite;
      req_tile  <= apb_paddr[6:4];
      req_word  <= apb_paddr[3:2];
      req_data  <= apb_pwdata;
    end
  end

  assign apb_pready  = (state == RESPOND);
  assign apb_pslverr = (state == RESPOND) & err_q;
  assign apb_prdata  = ((state == RESPOND) && !err_q) ? prdata_q : 32'd0;

  // ==========================================================================
  // Core domain: request handling
  // ==========================================================================

  logic req_sync;
  logic armed;
  logic action;
  logic write_ok;
  logic action_clk;

  pme_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // After a core reset the request is ignored until it has been seen low.
  assign action   = req_sync & armed & !ack;
  assign write_ok = core_ready & core_idle;

  // core_idle is an AND of registers in several units, so it is registered
  // once more before its synchronizer, which must see a glitch-free level.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      armed      <= 1'b0;
      ack        <= 1'b0;
      grid_wr_en <= 1'b0;
      idle_q     <= 1'b0;
    end else begin
      idle_q     <= core_idle;
      grid_wr_en <= action & req_write & write_ok;
      if (!req_sync)
        armed <= 1'b1;
      if (action)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;
    end
  end

  pme_clock_gate u_action_gate (
    .clk         (clk),
    .enable      (action),
    .test_enable (scan_en),
    .gated_clk   (action_clk)
  );

  always_ff @(posedge action_clk) begin
    resp_err     <= !core_ready | (req_write & !core_idle);
    resp_data    <= batch_count;
    grid_wr_tile <= req_tile;
    grid_wr_addr <= req_word;
    grid_wr_data <= req_data;
  end

endmodule
