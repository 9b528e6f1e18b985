// ============================================================================
// tb_egress.sv : result FIFO and output stream testbench
// ============================================================================

`timescale 1ns/1ps

module tb_egress;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_n = 1'b0;
  logic rst_core_n;

  pme_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_core_n)
  );

  // Logic reset one cycle after the port reset, as at the top
  logic rst_logic_n;

  always_ff @(posedge clk) begin
    rst_logic_n <= rst_core_n;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         res_valid;
  logic         res_last;
  logic [73:0]  res_data;
  logic [4:0]   free;
  logic [127:0] tdata;
  logic         tvalid;
  logic         tlast;
  logic         tready;
  logic         empty;

  pme_axis_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_logic_n),
    .rst_port_n        (rst_core_n),
    .scan_en           (1'b0),
    .res_valid         (res_valid),
    .res_last          (res_last),
    .res_data          (res_data),
    .free              (free),
    .m_axis_res_tdata  (tdata),
    .m_axis_res_tvalid (tvalid),
    .m_axis_res_tlast  (tlast),
    .m_axis_res_tready (tready),
    .empty             (empty)
  );

  // ==========================================================================
  // Producer and consumer
  // ==========================================================================

  typedef struct {
    logic [73:0] data;
    logic        last;
  } result_t;

  int      errors = 0;
  int      push_percent = 50;
  int      ready_percent = 50;
  logic    producer_on = 1'b0;
  int      pushed = 0;
  int      received = 0;
  int      occupancy = 0;
  int      max_occupancy = 0;
  result_t expected [$];

  // Pushes only while free shows room for this one and the one in flight
  always @(posedge clk) begin
    result_t entry;
    if (res_valid && rst_logic_n && rst_n) begin
      entry.data = res_data;
      entry.last = res_last;
      expected.push_back(entry);
      pushed++;
    end
    if (producer_on && rst_logic_n && ((free - 5'(res_valid)) > 0) && ($urandom_range(1, 100) <= push_percent)) begin
      res_valid <= 1'b1;
      res_data  <= {10'($urandom), 32'($urandom), 32'(pushed + 1)};
      res_last  <= 1'($urandom_range(0, 1));
    end else begin
      res_valid <= 1'b0;
      res_data  <= 'x;
      res_last  <= 'x;
    end
    tready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  logic         last_transfer = 1'b0;

  always @(posedge clk) begin
    result_t want;

    // Results around a reset are not checked
    if (!rst_logic_n || !rst_n) begin
      held_valid    = 1'b0;
      occupancy     = 0;
      last_transfer = 1'b0;
    end else begin
      // Output stable while not taken
      if (held_valid && (!tvalid || (tdata !== held_data) || (tlast !== held_last))) begin
        $display("ERROR %0t: output changed before it was taken", $time);
        errors++;
      end

      // A beat taken at the port returns its credit one edge later
      if ((free !== 5'(10 - occupancy - int'(last_transfer))) || (empty !== (occupancy == 0))) begin
        $display("ERROR %0t: free %0d empty %b with %0d results held", $time, free, empty, occupancy);
        errors++;
      end

      if (tvalid && tready) begin
        if (expected.size() == 0) begin
          $display("ERROR %0t: result with none expected", $time);
          errors++;
        end else begin
          want = expected.pop_front();
          if ((tdata !== {54'd0, want.data}) || (tlast !== want.last)) begin
            $display("ERROR %0t: result %0d got %h last %b, want %h last %b", $time, received,
                     tdata, tlast, want.data, want.last);
            errors++;
          end
        end
        received++;
      end

      occupancy = occupancy + (res_valid ? 1 : 0) - ((tvalid && tready) ? 1 : 0);
      if (occupancy > max_occupancy)
        max_occupancy = occupancy;
      last_transfer = tvalid && tready;
      held_valid = tvalid && !tready;
      held_data  = tdata;
      held_last  = tlast;
    end
  end

  // ==========================================================================
  // Reset window
  // ==========================================================================

  // Edge k is the k-th rising edge of clk after rst_n changed. The values
  // checked at edge k are those just before it, which decide a transfer at k.
  int   reset_edge = 0;
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== rst_seen)
      reset_edge = 1;
    else
      reset_edge++;
    rst_seen = rst_n;
    if (!rst_n && (reset_edge >= 4) && (tvalid !== 1'b0)) begin
      $display("ERROR %0t: tvalid high at core reset edge %0d", $time, reset_edge);
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_phase(string label, int cycles, int push, int ready);
    int start_count = received;
    push_percent  = push;
    ready_percent = ready;
    repeat (cycles) @(posedge clk);
    $display("%-28s %6d results out, %0d held, most held %0d", label, received - start_count,
             occupancy, max_occupancy);
  endtask

  initial begin
    res_valid = 1'b0;
    tready    = 1'b0;
    repeat (40) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    producer_on = 1'b1;

    run_phase("random tready", 5000, 50, 50);
    run_phase("tready high", 2000, 100, 100);
    run_phase("tready low for 3000 cycles", 3000, 100, 0);
    if (occupancy != 10) begin
      $display("ERROR: %0d results held with tready low, want 10", occupancy);
      errors++;
    end
    run_phase("sparse tready", 5000, 100, 5);
    run_phase("tready low for 1000 cycles", 1000, 30, 0);
    run_phase("random tready", 5000, 70, 60);

    // Reset with results held
    run_phase("tready low before reset", 200, 100, 0);
    #0.1 rst_n = 1'b0;
    repeat (32) @(posedge clk);
    expected.delete();
    #0.1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    run_phase("random tready after reset", 5000, 50, 50);

    producer_on = 1'b0;
    run_phase("drain", 2000, 0, 100);
    if (expected.size() != 0) begin
      $display("ERROR: %0d results never left", expected.size());
      errors++;
    end

    $display("results checked: %0d", received);
    if (errors == 0)
      $display("PASS tb_egress");
    else
      $display("FAIL tb_egress: %0d errors", errors);
    $finish;
  end

endmodule
