// ============================================================================
// pme_stall_ctrl.sv : batch-end stall, reduction start and idle status
// ============================================================================

module pme_stall_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       batch_last,
  input  logic       lanes_busy,
  input  logic       skids_full,
  input  logic       reduction_busy,
  input  logic       reduction_done,
  output logic       stall,
  output logic [3:0] stall_column,
  output logic       reduction_start,
  output logic       resume,

  input  logic       feed_valid,
  input  logic       loss_taken,
  input  logic       ingress_valid,
  input  logic       buffer_empty,
  input  logic       feeder_busy,
  input  logic       egress_empty,
  output logic       core_idle
);

  typedef enum logic [1:0] {
    RUN    = 2'd0,
    DRAIN  = 2'd1,
    REDUCE = 2'd2,
    RESUME = 2'd3
  } state_t;

  // --------------------------------------------------------------------------
  // Stall sequence
  // --------------------------------------------------------------------------

  state_t state;
  state_t state_next;
  logic   stall_next;
  logic   start_next;
  logic   resume_next;

  always_comb begin
    state_next  = state;
    stall_next  = stall;
    start_next  = 1'b0;
    resume_next = 1'b0;
    case (state)
      RUN: begin
        if (batch_last) begin
          stall_next = 1'b1;
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!lanes_busy) begin
          start_next = 1'b1;
          state_next = REDUCE;
        end
      end
      REDUCE: begin
        if (reduction_done) begin
          resume_next = 1'b1;
          state_next  = RESUME;
        end
      end
      RESUME: begin
        if (!resume && !skids_full) begin
          stall_next = 1'b0;
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= RUN;
      stall           <= 1'b0;
      reduction_start <= 1'b0;
      resume          <= 1'b0;
    end else begin
      state           <= state_next;
      stall           <= stall_next;
      reduction_start <= start_next;
      resume          <= resume_next;
    end
  end

  // One stall copy per tile column, placed beside that column's stall pins.
  // The copies load the same next state, so all of them equal stall in every
  // cycle. The flow keeps them apart, because synthesis would merge them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stall_column <= 4'd0;
    else
      stall_column <= {4{stall_next}};
  end

  // --------------------------------------------------------------------------
  // Losses in flight in the tiles
  // --------------------------------------------------------------------------

  // Counted in losses of tile 0: two for each position its input register
  // takes, one less for each loss its lane takes.
  logic [6:0] tile_losses;
  logic [6:0] losses_entering;

  assign losses_entering = (feed_valid && !stall) ? 7'd2 : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_losses <= 7'd0;
    else
      tile_losses <= tile_losses + losses_entering - {6'd0, loss_taken};
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  // Each group of units registers its own status, and core_idle is the AND
  // of those registers, so it has the timing of a single register without a
  // wire across the die in front of it.
  logic front_idle;
  logic control_idle;
  logic result_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_idle   <= 1'b0;
      control_idle <= 1'b0;
      result_idle  <= 1'b0;
    end else begin
      front_idle   <= !ingress_valid & buffer_empty & !feeder_busy;
      control_idle <= (tile_losses == 7'd0) & !lanes_busy & !skids_full & !stall;
      result_idle  <= !reduction_busy & egress_empty;
    end
  end

  assign core_idle = front_idle & control_idle & result_idle;

endmodule
