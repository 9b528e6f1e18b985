// ============================================================================
// tb_apb.sv : APB registers and grid write crossing testbench
// ============================================================================

`timescale 1ns/1ps

module tb_apb;

  real clk_half  = 0.4545;
  real pclk_half = 2.5;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real pclk_ns;
    if ($value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_half = pclk_ns / 2.0;
  end

  always #(clk_half) clk = ~clk;

  initial begin
    #0.123;
    forever #(pclk_half) pclk = ~pclk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst_core_n;
  logic rst_apb_n;

  pme_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_core_n)
  );

  pme_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (rst_apb_n)
  );

  // ==========================================================================
  // Core model
  // ==========================================================================

  logic        core_ready;
  logic        core_idle;
  logic        idle_setting = 1'b1;
  logic [31:0] batch_count;
  logic [31:0] batch_start = 32'hffff_fff0;
  int          clear_count;

  logic        grid_wr_en;
  logic [2:0]  grid_wr_tile;
  logic [1:0]  grid_wr_addr;
  logic [31:0] grid_wr_data;
  logic [31:0] grid [8][4];
  int          strobes = 0;
  logic [31:0] strobe_data [$];

  always @(posedge clk) begin
    if (!rst_core_n) begin
      clear_count <= 0;
      core_ready  <= 1'b0;
      batch_count <= batch_start;
    end else begin
      if (clear_count < 128)
        clear_count <= clear_count + 1;
      else
        core_ready <= 1'b1;
      if (core_ready && ($urandom_range(1, 20) == 1))
        batch_count <= batch_count + 1;
    end
    core_idle <= idle_setting;
  end

  // Tile grid registers, reset to 1.0 with the core. A strobe that meets the
  // reset is still counted, because the tiles' reset comes a cycle later.
  always @(posedge clk) begin
    if (grid_wr_en) begin
      strobe_data.push_back(grid_wr_data);
      strobes++;
    end
    if (!rst_core_n) begin
      for (int tile = 0; tile < 8; tile++)
        for (int word = 0; word < 4; word++)
          grid[tile][word] = 32'h3f80_0000;
    end else if (grid_wr_en) begin
      grid[grid_wr_tile][grid_wr_addr] = grid_wr_data;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  pme_apb_regs u_regs (
    .pclk         (pclk),
    .rst_apb_n    (rst_apb_n),
    .scan_en      (1'b0),
    .apb_paddr    (paddr),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_pwdata   (pwdata),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .core_ready   (core_ready),
    .core_idle    (core_idle),
    .batch_count  (batch_count),
    .grid_wr_en   (grid_wr_en),
    .grid_wr_tile (grid_wr_tile),
    .grid_wr_addr (grid_wr_addr),
    .grid_wr_data (grid_wr_data)
  );

  int errors = 0;

  // pready stays low after every edge that sees the APB reset
  logic apb_reset_seen = 1'b0;

  always @(posedge pclk) begin
    if (apb_reset_seen && (pready !== 1'b0)) begin
      $display("ERROR %0t: pready high during APB reset", $time);
      errors++;
    end
    apb_reset_seen = !rst_apb_n;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Signals change at the falling edge of pclk, away from the DUT's edge.
  logic        abandon = 1'b0;
  logic [31:0] grid_at_done;
  int          transfer_cycles;

  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output logic error, output logic done);
    done            = 1'b0;
    error           = 1'b0;
    read_data       = 'x;
    transfer_cycles = 1;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    while (!done && !abandon && (transfer_cycles < 5000)) begin
      @(negedge pclk);
      transfer_cycles++;
      if (pready === 1'b1) begin
        read_data   = prdata;
        error       = pslverr;
        done        = 1'b1;
        grid_at_done = grid[address[6:4]][address[3:2]];
      end
    end
    if (!done && !abandon) begin
      $display("ERROR %0t: transfer to %h never ended", $time, address);
      errors++;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = 'x;
    pwdata  = 'x;
  endtask

  // Register access with an expected response
  task automatic expect_read(input logic [11:0] address, input logic [31:0] want,
                             input logic want_error);
    logic [31:0] value;
    logic        error;
    logic        done;
    apb_transfer(1'b0, address, 32'd0, value, error, done);
    if ((error !== want_error) || (value !== (want_error ? 32'd0 : want))) begin
      $display("ERROR %0t: read %h gave %h err %b, want %h err %b", $time, address, value,
               error, want, want_error);
      errors++;
    end
  endtask

  // want: 0 OKAY, 1 PSLVERR, 2 either, checked against the grid
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input int want);
    logic [31:0] value;
    logic        error;
    logic        done;
    logic        want_error;
    int          strobes_before;
    strobes_before = strobes;
    apb_transfer(1'b1, address, data, value, error, done);
    want_error = (want == 2) ? error : 1'(want);
    if ((error !== want_error) || (value !== 32'd0)) begin
      $display("ERROR %0t: write %h gave err %b data %h, want err %b", $time, address, error,
               value, want_error);
      errors++;
    end
    if (!want_error && (grid[address[6:4]][address[3:2]] !== data)) begin
      $display("ERROR %0t: grid write %h not performed", $time, address);
      errors++;
    end
    if (want_error && (strobes != strobes_before)) begin
      $display("ERROR %0t: refused write %h strobed the grid", $time, address);
      errors++;
    end
  endtask

  task automatic expect_batches();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    logic        error;
    logic        done;
    low = batch_count;
    apb_transfer(1'b0, 12'h008, 32'd0, value, error, done);
    high = batch_count;
    if (error || ((value - low) > (high - low))) begin
      $display("ERROR %0t: BATCHES gave %h err %b, count went %h to %h", $time, value, error,
               low, high);
      errors++;
    end
  endtask

  // ==========================================================================
  // Reset pulses at their minimum lengths
  // ==========================================================================

  real core_reset_ns;
  real apb_reset_ns;

  task automatic core_reset();
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    #(apb_reset_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    logic        error;
    logic        done;
    value = 32'd0;
    while (value[0] !== 1'b1)
      apb_transfer(1'b0, 12'h004, 32'd0, value, error, done);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] next_data = 32'h4a00_0001;
  int          write_length;
  int          read_length;
  int          outcome_ok [2];
  int          outcome_error [2];

  // A write started in the first cycle after a core reset ends with PSLVERR
  // when the clear outlasts it, and may end either way otherwise.
  function automatic int first_write_outcome();
    return (128.0 * 2.0 * clk_half > (write_length + 2) * 2.0 * pclk_half) ? 1 : 2;
  endfunction

  function automatic logic [31:0] fresh_data();
    next_data = next_data + 32'h0001_0003;
    return next_data;
  endfunction

  function automatic logic [11:0] grid_address(int tile, int word);
    return 12'h100 + 12'(16 * tile) + 12'(4 * word);
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] address;
    logic        error;
    logic        done;
    int          performed;

    // The core reset covers 32 cycles of clk and four pclk cycles beyond its
    // synchronizer and distribution (25 ns at a 5 ns pclk).
    core_reset_ns = 4.0 * 2.0 * pclk_half + 4.0 * 2.0 * clk_half;
    if (core_reset_ns < 25.0)
      core_reset_ns = 25.0;
    if (core_reset_ns < 32.0 * 2.0 * clk_half)
      core_reset_ns = 32.0 * 2.0 * clk_half;
    apb_reset_ns  = (4.0 * 2.0 * pclk_half > 12.0 * 2.0 * clk_half) ? 4.0 * 2.0 * pclk_half
                                                                   : 12.0 * 2.0 * clk_half;
    $display("pclk %0.3f ns, clk %0.3f ns, core reset %0.2f ns, APB reset %0.2f ns",
             2.0 * pclk_half, 2.0 * clk_half, core_reset_ns, apb_reset_ns);

    psel    = 1'b0;
    penable = 1'b0;
    #(core_reset_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    expect_read(12'h000, 32'h504d_4501, 1'b0);
    // Write length until it is measured below
    write_length = 12;
    expect_write(grid_address(0, 0), fresh_data(), first_write_outcome());
    wait_ready();
    expect_read(12'h004, 32'h0000_0003, 1'b0);
    idle_setting = 1'b0;
    repeat (10) @(negedge pclk);
    expect_read(12'h004, 32'h0000_0001, 1'b0);
    expect_write(grid_address(3, 2), fresh_data(), 1);
    idle_setting = 1'b1;
    repeat (10) @(negedge pclk);

    for (int tile = 0; tile < 8; tile++)
      for (int word = 0; word < 4; word++)
        expect_write(grid_address(tile, word), fresh_data(), 0);
    expect_write(grid_address(7, 3), fresh_data(), 0);
    write_length = transfer_cycles;
    for (int trial = 0; trial < 40; trial++)
      expect_batches();
    read_length = transfer_cycles;
    $display("write takes %0d pclk cycles, BATCHES read %0d", write_length, read_length);

    expect_read(12'h00c, 32'd0, 1'b1);
    expect_read(12'h001, 32'd0, 1'b1);
    expect_read(12'h0fc, 32'd0, 1'b1);
    expect_read(12'h180, 32'd0, 1'b1);
    expect_read(12'h200, 32'd0, 1'b1);
    expect_read(12'hffc, 32'd0, 1'b1);
    expect_read(12'h100, 32'd0, 1'b1);
    expect_read(12'h17c, 32'd0, 1'b1);
    expect_write(12'h000, fresh_data(), 1);
    expect_write(12'h004, fresh_data(), 1);
    expect_write(12'h008, fresh_data(), 1);
    expect_write(12'h102, fresh_data(), 1);
    expect_write(12'h180, fresh_data(), 1);
    expect_write(12'h0f0, fresh_data(), 1);
    // Grid words 0 and 31 with one more address bit set: bit 0, and each of
    // bits 9 to 11 of the region's decode (bit 7 is 12'h180 above, bit 8
    // leads to the ID register)
    expect_write(12'h101, fresh_data(), 1);
    expect_write(12'h300, fresh_data(), 1);
    expect_write(12'h500, fresh_data(), 1);
    expect_write(12'h900, fresh_data(), 1);
    expect_write(12'h97c, fresh_data(), 1);
    expect_read(12'h900, 32'd0, 1'b1);
    $display("register map checked, %0d grid strobes", strobes);

    // ------------------------------------------------------------------------
    // Core reset in every pclk cycle of a write and of a BATCHES read
    // ------------------------------------------------------------------------

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= ((kind == 0) ? write_length : read_length) + 1; offset++) begin
        data         = fresh_data();
        address      = grid_address($urandom_range(0, 7), $urandom_range(0, 3));
        strobe_data.delete();
        fork
          begin
            apb_transfer(1'(kind == 0), (kind == 0) ? address : 12'h008, data, value, error, done);
            if ((kind == 0) && !error && !(data inside {strobe_data})) begin
              $display("ERROR %0t: write ended OKAY but not performed (offset %0d)", $time, offset);
              errors++;
            end
            if ((kind == 0) && error && (grid_at_done === data)) begin
              $display("ERROR %0t: write ended with PSLVERR but performed (offset %0d)", $time,
                       offset);
              errors++;
            end
            if ((kind == 1) && error && (value !== 32'd0)) begin
              $display("ERROR %0t: failed BATCHES read returned %h", $time, value);
              errors++;
            end
            strobe_data.delete();
          end
          begin
            repeat (offset) @(negedge pclk);
            #($urandom_range(0, 1000) * 0.001 * 2.0 * pclk_half);
            core_reset();
          end
        join
        if (error)
          outcome_error[kind]++;
        else
          outcome_ok[kind]++;

        // Access in the first cycle after the reset, then after the clear
        expect_write(grid_address(1, 1), fresh_data(), first_write_outcome());
        wait_ready();
        expect_write(grid_address(2, 2), fresh_data(), 0);
        expect_batches();
        foreach (strobe_data[index]) begin
          if (strobe_data[index] === data) begin
            $display("ERROR %0t: write performed after it ended (offset %0d)", $time, offset);
            errors++;
          end
        end
      end
      $display("core reset during %s: %0d ended OKAY, %0d with PSLVERR",
               (kind == 0) ? "writes" : "BATCHES reads", outcome_ok[kind], outcome_error[kind]);
    end

    // ------------------------------------------------------------------------
    // APB reset in every pclk cycle of a write
    // ------------------------------------------------------------------------

    performed = 0;
    for (int offset = 0; offset <= write_length + 1; offset++) begin
      data    = fresh_data();
      address = grid_address($urandom_range(0, 7), $urandom_range(0, 3));
      strobe_data.delete();
      fork
        apb_transfer(1'b1, address, data, value, error, done);
        begin
          repeat (offset) @(negedge pclk);
          #($urandom_range(0, 1000) * 0.001 * 2.0 * pclk_half);
          abandon = 1'b1;
          apb_reset();
          abandon = 1'b0;
        end
      join

      // Access in the first cycle after the reset
      expect_write(grid_address(5, 1), fresh_data(), 0);
      expect_batches();
      repeat (20) @(negedge pclk);
      foreach (strobe_data[index]) begin
        if (strobe_data[index] === data)
          performed++;
      end
      if (strobe_data.size() > 2) begin
        $display("ERROR %0t: %0d grid strobes for two writes", $time, strobe_data.size());
        errors++;
      end
      foreach (strobe_data[index]) begin
        if ((strobe_data[index] !== data) && (grid[5][1] !== strobe_data[index])) begin
          $display("ERROR %0t: grid strobe with foreign data %h", $time, strobe_data[index]);
          errors++;
        end
      end
    end
    $display("APB reset during writes: %0d of %0d cut short writes performed", performed,
             write_length + 2);

    // ------------------------------------------------------------------------
    // Both resets together
    // ------------------------------------------------------------------------

    data    = fresh_data();
    fork
      apb_transfer(1'b1, grid_address(4, 0), data, value, error, done);
      begin
        repeat (2) @(negedge pclk);
        abandon = 1'b1;
        fork
          apb_reset();
          core_reset();
        join
        abandon = 1'b0;
      end
    join
    expect_read(12'h000, 32'h504d_4501, 1'b0);
    expect_write(grid_address(4, 0), fresh_data(), first_write_outcome());
    wait_ready();
    expect_write(grid_address(4, 0), fresh_data(), 0);
    expect_batches();

    $display("grid strobes in all: %0d", strobes);
    if (errors == 0)
      $display("PASS tb_apb");
    else
      $display("FAIL tb_apb: %0d errors", errors);
    $finish;
  end

endmodule
