// ============================================================================
// pme_scatter_add.sv : scatter-add lane with its accumulator bank
// ============================================================================

module pme_scatter_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        loss_valid,
  input  logic        loss_last,
  input  logic        loss_point,
  input  logic [5:0]  loss_account,
  input  logic [31:0] loss_value,

  input  logic        resume,
  output logic        last_taken,
  output logic        loss_taken,
  output logic        busy,
  output logic        skid_full,

  input  logic        read_en,
  input  logic [6:0]  read_addr,
  input  logic        clear_en,
  input  logic [6:0]  clear_addr,
  output logic [63:0] read_data
);

  localparam logic [63:0] SUM_MAX = 64'h7fff_ffff_ffff_ffff;
  localparam logic [63:0] SUM_MIN = 64'h8000_0000_0000_0000;

  // --------------------------------------------------------------------------
  // Tile output take
  // --------------------------------------------------------------------------

  // A tile output held by the stall is still on its pins one cycle later, so
  // an output is taken only in the cycle after the tile advanced.
  logic advanced;
  logic take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      advanced <= 1'b0;
    else
      advanced <= !stall;
  end

  assign take       = loss_valid & advanced;
  assign loss_taken = take;

  // --------------------------------------------------------------------------
  // Batch-end hold and skid entry
  // --------------------------------------------------------------------------

  logic hold;
  logic skid_valid;
  logic skid_load;
  logic skid_issue;
  logic input_load;

  assign skid_load  = take & hold;
  assign skid_issue = resume & skid_valid;
  assign input_load = (take & !hold) | skid_issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= 1'b0;
    else if (resume)
      hold <= 1'b0;
    else if (take & !hold & loss_last)
      hold <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (skid_load)
      skid_valid <= 1'b1;
    else if (skid_issue)
      skid_valid <= 1'b0;
  end

  logic        skid_clk;
  logic        skid_point;
  logic [5:0]  skid_account;
  logic [31:0] skid_value;

  pme_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_point   <= loss_point;
    skid_account <= loss_account;
    skid_value   <= loss_value;
  end

  assign skid_full = skid_valid;

  // --------------------------------------------------------------------------
  // Input register s0
  // --------------------------------------------------------------------------

  logic        s0_valid;
  logic        s0_clk;
  logic        s0_last;
  logic [6:0]  s0_addr;
  logic [31:0] s0_value;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s0_valid <= 1'b0;
    else
      s0_valid <= input_load;
  end

  pme_clock_gate u_gate_s0 (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  // The skid entry follows a point 1 loss, so it never carries the last flag.
  always_ff @(posedge s0_clk) begin
    if (skid_issue) begin
      s0_last  <= 1'b0;
      s0_addr  <= {skid_point, skid_account};
      s0_value <= skid_value;
    end else begin
      s0_last  <= loss_last;
      s0_addr  <= {loss_point, loss_account};
      s0_value <= loss_value;
    end
  end

  assign last_taken = s0_valid & s0_last;

  // --------------------------------------------------------------------------
  // Conversion to Q47.16
  // --------------------------------------------------------------------------

  logic        convert_valid;
  logic [63:0] convert_value;

  pme_fp_to_fixed u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (1'b1),
    .in_valid  (s0_valid),
    .a         (s0_value),
    .out_valid (convert_valid),
    .y         (convert_value)
  );

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic sum_valid;
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      sum_valid    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      s1_valid     <= s0_valid;
      s2_valid     <= s1_valid;
      s3_valid     <= s2_valid;
      sum_valid    <= s3_valid;
      read_pending <= read_en;
    end
  end

  assign busy = s0_valid | s1_valid | s2_valid | s3_valid | sum_valid;

  // --------------------------------------------------------------------------
  // Forward selects
  // --------------------------------------------------------------------------

  // Each select is decided one cycle before the stage that uses it. An update
  // on the same entry 3 or 4 cycles earlier replaces the bank data as it is
  // registered, 2 cycles earlier the first read register, 1 cycle earlier the
  // second. Offset 4 is the read that meets the commit of that entry.
  logic [6:0]  s1_addr;
  logic [6:0]  s2_addr;
  logic [6:0]  s3_addr;
  logic [6:0]  sum_addr;
  logic        s3_hit_s0;
  logic        sum_hit_s0;
  logic        select_q1_sum;
  logic        select_q1_fwd;
  logic        select_q2_sum;
  logic        select_add_sum;

  assign s3_hit_s0  = s3_valid & (s3_addr == s0_addr);
  assign sum_hit_s0 = sum_valid & (sum_addr == s0_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q1_sum  <= 1'b0;
      select_q1_fwd  <= 1'b0;
      select_q2_sum  <= 1'b0;
      select_add_sum <= 1'b0;
    end else begin
      select_q1_sum  <= s0_valid & s3_hit_s0;
      select_q1_fwd  <= s0_valid & sum_hit_s0 & !s3_hit_s0;
      select_q2_sum  <= s1_valid & s3_valid & (s3_addr == s1_addr);
      select_add_sum <= s2_valid & s3_valid & (s3_addr == s2_addr);
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator bank
  // --------------------------------------------------------------------------

  logic        bank_rd_en;
  logic [6:0]  bank_rd_addr;
  logic [63:0] bank_rd_data;
  logic        bank_wr_en;
  logic [6:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic [63:0] sum_value;

  assign bank_rd_en   = s0_valid | read_en;
  assign bank_rd_addr = read_en ? read_addr : s0_addr;
  assign bank_wr_en   = sum_valid | clear_en;
  assign bank_wr_addr = clear_en ? clear_addr : sum_addr;
  assign bank_wr_data = clear_en ? 64'd0 : sum_value;

  pme_regfile_128x64 u_bank (
    .clk     (clk),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data)
  );

  // --------------------------------------------------------------------------
  // Stage s1
  // --------------------------------------------------------------------------

  logic s1_clk;

  pme_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_addr <= s0_addr;
  end

  // --------------------------------------------------------------------------
  // Stage s2, first read register
  // --------------------------------------------------------------------------

  logic        s2_clk;
  logic [63:0] read_q1;
  logic [63:0] fwd_value;

  pme_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid | read_pending),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_addr <= s1_addr;
    if (select_q1_sum)
      read_q1 <= sum_value;
    else if (select_q1_fwd)
      read_q1 <= fwd_value;
    else
      read_q1 <= bank_rd_data;
  end

  assign read_data = read_q1;

  // --------------------------------------------------------------------------
  // Stage s3, second read register
  // --------------------------------------------------------------------------

  logic        s3_clk;
  logic [63:0] read_q2;

  pme_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_addr <= s2_addr;
    read_q2 <= select_q2_sum ? sum_value : read_q1;
  end

  // --------------------------------------------------------------------------
  // Saturating add into the sum register
  // --------------------------------------------------------------------------

  // Both bases are added in parallel and the forward select picks the sum
  // after the adders, so that it drives its 64 multiplexers at the end of the
  // loop and not in front of the adder.
  logic [63:0] loop_raw;
  logic        loop_overflow;
  logic [63:0] loop_result;
  logic [63:0] read_raw;
  logic        read_overflow;
  logic [63:0] read_result;
  logic [63:0] add_result;

  assign loop_raw      = sum_value + convert_value;
  assign loop_overflow = (sum_value[63] == convert_value[63]) & (loop_raw[63] != sum_value[63]);
  assign loop_result   = loop_overflow ? (sum_value[63] ? SUM_MIN : SUM_MAX) : loop_raw;

  assign read_raw      = read_q2 + convert_value;
  assign read_overflow = (read_q2[63] == convert_value[63]) & (read_raw[63] != read_q2[63]);
  assign read_result   = read_overflow ? (read_q2[63] ? SUM_MIN : SUM_MAX) : read_raw;

  assign add_result = select_add_sum ? loop_result : read_result;

  logic sum_clk;

  pme_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_addr  <= s3_addr;
    sum_value <= add_result;
  end

  // --------------------------------------------------------------------------
  // Committed sum, kept one cycle for offset 4
  // --------------------------------------------------------------------------

  logic fwd_clk;

  pme_clock_gate u_gate_fwd (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_value <= sum_value;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start after the first reset, because every register is
  // undefined before it. The flag feeds nothing else, so synthesis drops it.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(skid_load && (skid_valid || loss_last)))
        else $error("pme_scatter_add: loss after batch end does not fit the skid entry");
      assert (convert_valid == s3_valid)
        else $error("pme_scatter_add: conversion out of step with the lane");
    end
  end

endmodule
