// ============================================================================
// pme_tile.sv : Black-76 pricing tile for two grid points
// ============================================================================

module pme_tile
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         pos_valid,
  input  logic         pos_last,
  input  logic [230:0] pos_data,

  input  logic         stall,

  input  logic         grid_wr_en,
  input  logic [1:0]   grid_wr_addr,
  input  logic [31:0]  grid_wr_data,

  output logic         loss_valid,
  output logic         loss_last,
  output logic         loss_point,
  output logic [5:0]   loss_account,
  output logic [31:0]  loss_value
);

  localparam int STAGES = 19;

  function automatic logic [31:0] negate(input logic [31:0] value);
    negate = {~value[31], value[30:0]};
  endfunction

  // The scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic               advance;
  logic [1:0]         phase;
  logic [3:0]         at_phase;
  logic [STAGES-1:0]  stage_valid;
  logic               idle;

  assign advance  = ~stall;
  assign at_phase = 4'b0001 << phase;
  assign idle     = ~|stage_valid;

  // An idle tile takes a position in any phase and restarts its count from
  // it, so the tile follows the feeder without a shared reset phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (advance) begin
      if (pos_valid && idle) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Super-stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      if (at_phase[3] || idle) begin
        stage_valid[0] <= pos_valid;
      end
      if (at_phase[3]) begin
        stage_valid[STAGES-1:1] <= stage_valid[STAGES-2:0];
      end
    end
  end

  // Position only in phase 3 while busy
  // The checks start once rst_n has been low at four edges in a row, the
  // least that a core reset gives the tiles (ponteland-pme specification,
  // section 8), because every register is undefined before the first reset.
  // A shorter low is not taken as a reset: the tile's rst_n comes through
  // four top registers that have no reset, so before the core reset reaches
  // it, it can read low at one edge and high at the next while the feeder,
  // not yet reset either, offers positions at consecutive edges (gate-level
  // simulation of top run r8 from random start state 3). Only a known low
  // counts, since an unknown rst_n armed the checks in the four-state run of
  // the RTL top and they printed 144 errors. The count and the flag feed
  // nothing else, so synthesis drops them.
  logic [1:0] reset_edges  = 2'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= 2'd0;
    end else if (reset_edges == 2'd3) begin
      checks_armed <= 1'b1;
    end else begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && advance && pos_valid) begin
      assert (at_phase[3] || idle)
        else $error("pme_tile: position arrived in phase %0d with positions in flight", phase);
    end
  end

  // ==========================================================================
  // Operand select phase copies
  // ==========================================================================

  // Each operand select reads its own copy of the phase count, so that no
  // phase net drives the whole datapath (156 select loads missed setup by
  // 2.68 ps in run t4). A copy counts from its own value, which keeps
  // synthesis from merging it, and equals phase in every cycle.
  localparam int SELECTS = 18;

  logic [SELECTS-1:0][1:0] select_phase;
  logic [4:0][1:0]         mul_a_phase;
  logic [5:0][1:0]         mul_b_phase;
  logic [1:0][1:0]         add_a_phase;
  logic [1:0][1:0]         add_b_phase;
  logic [1:0]              log_phase;
  logic [1:0]              recip_phase;
  logic [1:0]              ncdf_phase;

  for (genvar copy = 0; copy < SELECTS; copy++) begin : g_select_phase
    logic [1:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else if (advance) begin
        if (pos_valid && idle) begin
          count <= 2'd0;
        end else begin
          count <= count + 2'd1;
        end
      end
    end

    assign select_phase[copy] = count;

    always @(posedge clk) begin
      if (checks_armed) begin
        assert (count == phase)
          else $error("pme_tile: select phase copy %0d is %0d, phase is %0d", copy, count, phase);
      end
    end
  end

  assign {ncdf_phase, recip_phase, log_phase, add_b_phase, add_a_phase, mul_b_phase, mul_a_phase} = select_phase;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic              input_clk;
  logic [STAGES-2:0] stage_clk;
  logic              fs0_clk;
  logic              invk_sigt_clk;
  logic              v0_clk;
  logic              v1_clk;
  logic              d10_clk;
  logic              disc_clk;
  logic              tf1_clk;
  logic              qf_clk;
  logic              loss_capture;
  logic              output_clk;

  // Input register
  pme_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (advance & (at_phase[3] | idle)),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // Phase 3 copies, one group per super-stage
  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_stage_gate
    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & at_phase[3] & stage_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Captures in phases 0 to 2
  pme_clock_gate u_fs0_gate       (.clk(clk), .enable(advance & at_phase[0] & stage_valid[3]),  .test_enable(scan_en), .gated_clk(fs0_clk));
  pme_clock_gate u_invk_sigt_gate (.clk(clk), .enable(advance & at_phase[2] & stage_valid[3]),  .test_enable(scan_en), .gated_clk(invk_sigt_clk));
  pme_clock_gate u_v0_gate        (.clk(clk), .enable(advance & at_phase[2] & stage_valid[4]),  .test_enable(scan_en), .gated_clk(v0_clk));
  pme_clock_gate u_v1_gate        (.clk(clk), .enable(advance & at_phase[1] & stage_valid[5]),  .test_enable(scan_en), .gated_clk(v1_clk));
  pme_clock_gate u_d10_gate       (.clk(clk), .enable(advance & at_phase[0] & stage_valid[9]),  .test_enable(scan_en), .gated_clk(d10_clk));
  pme_clock_gate u_disc_gate      (.clk(clk), .enable(advance & at_phase[1] & stage_valid[13]), .test_enable(scan_en), .gated_clk(disc_clk));
  pme_clock_gate u_tf1_gate       (.clk(clk), .enable(advance & at_phase[0] & stage_valid[14]), .test_enable(scan_en), .gated_clk(tf1_clk));
  pme_clock_gate u_qf_gate        (.clk(clk), .enable(advance & at_phase[2] & stage_valid[16]), .test_enable(scan_en), .gated_clk(qf_clk));

  // Loss output
  assign loss_capture = (at_phase[2] & stage_valid[17]) | (at_phase[1] & stage_valid[18]);

  pme_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance & loss_capture),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Grid registers
  // ==========================================================================

  // Words a_0, b_0, a_1, b_1. The enable comes from a port, so these
  // registers use a plain enable instead of a clock gate, and a write is
  // performed whatever the stall.
  logic [3:0][31:0] grid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid <= {4{FP_ONE}};
    end else if (grid_wr_en) begin
      grid[grid_wr_addr] <= grid_wr_data;
    end
  end

  // ==========================================================================
  // Position fields
  // ==========================================================================

  // Index k of a chain holds the field during super-stage k.
  logic [2:0][31:0]  forward;
  logic [13:0][31:0] strike;
  logic [2:0][31:0]  sigma;
  logic [0:0][31:0]  expiry;
  logic [0:0][31:0]  rate;
  logic [16:0][31:0] premium;
  logic [15:0][31:0] quantity;
  logic [14:0]       put;
  logic [18:0][5:0]  account;
  logic [18:0]       last;

  pme_tile_chain #(.WIDTH(32), .DEPTH(3))  u_forward  (.stage_clk({stage_clk[1:0], input_clk}),  .d(pos_data[31:0]),    .q(forward));
  pme_tile_chain #(.WIDTH(32), .DEPTH(14)) u_strike   (.stage_clk({stage_clk[12:0], input_clk}), .d(pos_data[63:32]),   .q(strike));
  pme_tile_chain #(.WIDTH(32), .DEPTH(3))  u_sigma    (.stage_clk({stage_clk[1:0], input_clk}),  .d(pos_data[95:64]),   .q(sigma));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_expiry   (.stage_clk(input_clk),                    .d(pos_data[127:96]),  .q(expiry));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_rate     (.stage_clk(input_clk),                    .d(pos_data[159:128]), .q(rate));
  pme_tile_chain #(.WIDTH(32), .DEPTH(17)) u_premium  (.stage_clk({stage_clk[15:0], input_clk}), .d(pos_data[191:160]), .q(premium));
  pme_tile_chain #(.WIDTH(32), .DEPTH(16)) u_quantity (.stage_clk({stage_clk[14:0], input_clk}), .d(pos_data[223:192]), .q(quantity));
  pme_tile_chain #(.WIDTH(1),  .DEPTH(15)) u_put      (.stage_clk({stage_clk[13:0], input_clk}), .d(pos_data[224]),     .q(put));
  pme_tile_chain #(.WIDTH(6),  .DEPTH(19)) u_account  (.stage_clk({stage_clk[17:0], input_clk}), .d(pos_data[230:225]), .q(account));
  pme_tile_chain #(.WIDTH(1),  .DEPTH(19)) u_last     (.stage_clk({stage_clk[17:0], input_clk}), .d(pos_last),          .q(last));

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [5:0]        mul_valid;
  logic [5:0][31:0]  mul_a;
  logic [5:0][31:0]  mul_b;
  logic [5:0][31:0]  mul_y;
  logic [1:0]        add_valid;
  logic [1:0][31:0]  add_a;
  logic [1:0][31:0]  add_b;
  logic [1:0][31:0]  add_y;
  logic              i2f_valid;
  logic [31:0]       i2f_y;
  logic              log_valid;
  logic [31:0]       log_a;
  logic [31:0]       log_y;
  logic              sqrt_valid;
  logic [31:0]       sqrt_y;
  logic              recip_valid;
  logic [31:0]       recip_a;
  logic [31:0]       recip_y;
  logic              exp_valid;
  logic [31:0]       exp_y;
  logic              ncdf_valid;
  logic [31:0]       ncdf_a;
  logic [31:0]       ncdf_y;
  logic [13:0]       unit_done;

  // Value registers, index j is the j-th register of the chain
  logic [8:0][31:0] rt;
  logic [0:0][31:0] invk;
  logic [0:0][31:0] sigt;
  logic [8:0][31:0] fs0;
  logic [9:0][31:0] fs1;
  logic [5:0][31:0] v0;
  logic [4:0][31:0] v1;
  logic [0:0][31:0] d10;
  logic [0:0][31:0] d11;
  logic [2:0][31:0] disc;
  logic [0:0][31:0] tf0;
  logic [0:0][31:0] tf1;
  logic [0:0][31:0] qf;

  for (genvar index = 0; index < 6; index++) begin : g_mul
    pme_fp_mul u_mul (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .advance   (advance),
      .in_valid  (mul_valid[index]),
      .a         (mul_a[index]),
      .b         (mul_b[index]),
      .out_valid (unit_done[index]),
      .y         (mul_y[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_add
    pme_fp_add u_add (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .advance   (advance),
      .in_valid  (add_valid[index]),
      .a         (add_a[index]),
      .b         (add_b[index]),
      .out_valid (unit_done[6+index]),
      .y         (add_y[index])
    );
  end

  pme_int_to_fp u_i2f (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (i2f_valid),
    .a         (quantity[15]),
    .out_valid (unit_done[8]),
    .y         (i2f_y)
  );

  pme_log u_log (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (log_valid),
    .a         (log_a),
    .out_valid (unit_done[9]),
    .y         (log_y)
  );

  pme_sqrt u_sqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (sqrt_valid),
    .a         (expiry[0]),
    .out_valid (unit_done[10]),
    .y         (sqrt_y)
  );

  pme_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (recip_valid),
    .a         (recip_a),
    .out_valid (unit_done[11]),
    .y         (recip_y)
  );

  pme_exp u_exp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (exp_valid),
    .a         (negate(rt[8])),
    .out_valid (unit_done[12]),
    .y         (exp_y)
  );

  pme_ncdf u_ncdf (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (ncdf_valid),
    .a         (ncdf_a),
    .out_valid (unit_done[13]),
    .y         (ncdf_y)
  );

  // ==========================================================================
  // Value chains
  // ==========================================================================

  pme_tile_chain #(.WIDTH(32), .DEPTH(9))  u_rt   (.stage_clk(stage_clk[9:1]),             .d(mul_y[0]), .q(rt));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_invk (.stage_clk(invk_sigt_clk),              .d(recip_y),  .q(invk));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_sigt (.stage_clk(invk_sigt_clk),              .d(mul_y[0]), .q(sigt));
  pme_tile_chain #(.WIDTH(32), .DEPTH(9))  u_fs0  (.stage_clk({stage_clk[10:3], fs0_clk}), .d(mul_y[0]), .q(fs0));
  pme_tile_chain #(.WIDTH(32), .DEPTH(10)) u_fs1  (.stage_clk(stage_clk[12:3]),            .d(mul_y[1]), .q(fs1));
  pme_tile_chain #(.WIDTH(32), .DEPTH(6))  u_v0   (.stage_clk({stage_clk[8:4], v0_clk}),   .d(mul_y[1]), .q(v0));
  pme_tile_chain #(.WIDTH(32), .DEPTH(5))  u_v1   (.stage_clk({stage_clk[8:5], v1_clk}),   .d(mul_y[0]), .q(v1));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_d10  (.stage_clk(d10_clk),                    .d(add_y[0]), .q(d10));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_d11  (.stage_clk(stage_clk[9]),               .d(add_y[0]), .q(d11));
  pme_tile_chain #(.WIDTH(32), .DEPTH(3))  u_disc (.stage_clk({stage_clk[14:13], disc_clk}), .d(exp_y),  .q(disc));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_tf0  (.stage_clk(stage_clk[12]),              .d(mul_y[4]), .q(tf0));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_tf1  (.stage_clk(tf1_clk),                    .d(mul_y[3]), .q(tf1));
  pme_tile_chain #(.WIDTH(32), .DEPTH(1))  u_qf   (.stage_clk(qf_clk),                     .d(i2f_y),    .q(qf));

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  // Multiplier 0: fs0, v1, sigt, rt
  assign mul_valid[0] = (at_phase[0] & stage_valid[2]) | (at_phase[1] & stage_valid[4])
                      | (at_phase[2] & stage_valid[2]) | (at_phase[3] & stage_valid[0]);

  always_comb begin
    case (mul_a_phase[0])
      2'd0:    mul_a[0] = forward[2];
      2'd1:    mul_a[0] = sigt[0];
      2'd2:    mul_a[0] = sigma[2];
      default: mul_a[0] = rate[0];
    endcase
  end

  always_comb begin
    case (mul_b_phase[0])
      2'd0:    mul_b[0] = grid[0];
      2'd1:    mul_b[0] = grid[3];
      2'd2:    mul_b[0] = sqrt_y;
      default: mul_b[0] = expiry[0];
    endcase
  end

  // Multiplier 1: hv0, m1, v0, fs1
  assign mul_valid[1] = (at_phase[0] & stage_valid[7]) | (at_phase[1] & stage_valid[4])
                      | (at_phase[2] & stage_valid[3]) | (at_phase[3] & stage_valid[2]);

  always_comb begin
    case (mul_a_phase[1])
      2'd0:    mul_a[1] = v0[3];
      2'd1:    mul_a[1] = fs1[0];
      2'd2:    mul_a[1] = mul_y[0];
      default: mul_a[1] = forward[2];
    endcase
  end

  always_comb begin
    case (mul_b_phase[1])
      2'd0:    mul_b[1] = FP_HALF;
      2'd1:    mul_b[1] = invk[0];
      2'd2:    mul_b[1] = grid[1];
      default: mul_b[1] = grid[2];
    endcase
  end

  // Multiplier 2: x0, m0, hv1
  assign mul_valid[2] = (at_phase[0] & stage_valid[7]) | (at_phase[2] & stage_valid[3])
                      | (at_phase[3] & stage_valid[7]);

  always_comb begin
    case (mul_a_phase[2])
      2'd0:    mul_a[2] = log_y;
      2'd2:    mul_a[2] = fs0[0];
      default: mul_a[2] = v1[2];
    endcase
  end

  always_comb begin
    case (mul_b_phase[2])
      2'd3:    mul_b[2] = FP_HALF;
      default: mul_b[2] = recip_y;
    endcase
  end

  // Multiplier 3: tf1, tk1, tk0, x1
  assign mul_valid[3] = (at_phase[0] & stage_valid[13]) | (at_phase[1] & stage_valid[13])
                      | (at_phase[2] & stage_valid[12]) | (at_phase[3] & stage_valid[7]);

  always_comb begin
    case (mul_a_phase[3])
      2'd0:    mul_a[3] = fs1[9];
      2'd1:    mul_a[3] = strike[13];
      2'd2:    mul_a[3] = strike[12];
      default: mul_a[3] = log_y;
    endcase
  end

  always_comb begin
    case (mul_b_phase[3])
      2'd3:    mul_b[3] = recip_y;
      default: mul_b[3] = ncdf_y;
    endcase
  end

  // Multiplier 4: price1, price0, tf0
  assign mul_valid[4] = (at_phase[1] & stage_valid[15]) | (at_phase[2] & stage_valid[14])
                      | (at_phase[3] & stage_valid[11]);

  always_comb begin
    case (mul_a_phase[4])
      2'd3:    mul_a[4] = fs0[8];
      default: mul_a[4] = add_y[0];
    endcase
  end

  always_comb begin
    case (mul_b_phase[4])
      2'd1:    mul_b[4] = disc[2];
      2'd2:    mul_b[4] = disc[1];
      default: mul_b[4] = ncdf_y;
    endcase
  end

  // Multiplier 5: loss1, loss0
  assign mul_valid[5] = (at_phase[1] & stage_valid[17]) | (at_phase[2] & stage_valid[16]);

  assign mul_a[5] = add_y[1];

  always_comb begin
    case (mul_b_phase[5])
      2'd1:    mul_b[5] = qf[0];
      default: mul_b[5] = i2f_y;
    endcase
  end

  // Adder 0: d10, u1, u0, d11
  assign add_valid[0] = (at_phase[0] & stage_valid[8]) | (at_phase[1] & stage_valid[14])
                      | (at_phase[2] & stage_valid[13]) | (at_phase[3] & stage_valid[8]);

  // A put takes tk - tf and a call tf - tk, with tk from multiplier 3.
  always_comb begin
    case (add_a_phase[0])
      2'd0:    add_a[0] = mul_y[2];
      2'd1:    add_a[0] = put[14] ? mul_y[3] : tf1[0];
      2'd2:    add_a[0] = put[13] ? mul_y[3] : tf0[0];
      default: add_a[0] = mul_y[3];
    endcase
  end

  always_comb begin
    case (add_b_phase[0])
      2'd0:    add_b[0] = mul_y[1];
      2'd1:    add_b[0] = negate(put[14] ? tf1[0] : mul_y[3]);
      2'd2:    add_b[0] = negate(put[13] ? tf0[0] : mul_y[3]);
      default: add_b[0] = mul_y[2];
    endcase
  end

  // Adder 1: d20, diff1, diff0, d21
  assign add_valid[1] = (at_phase[0] & stage_valid[9]) | (at_phase[1] & stage_valid[16])
                      | (at_phase[2] & stage_valid[15]) | (at_phase[3] & stage_valid[9]);

  always_comb begin
    case (add_a_phase[1])
      2'd1:    add_a[1] = premium[16];
      2'd2:    add_a[1] = premium[15];
      default: add_a[1] = add_y[0];
    endcase
  end

  always_comb begin
    case (add_b_phase[1])
      2'd0:    add_b[1] = negate(v0[5]);
      2'd3:    add_b[1] = negate(v1[4]);
      default: add_b[1] = negate(mul_y[4]);
    endcase
  end

  // Integer to FP32: qf
  assign i2f_valid = at_phase[3] & stage_valid[15];

  // Log: lnm1, lnm0
  assign log_valid = (at_phase[1] & stage_valid[5]) | (at_phase[2] & stage_valid[4]);

  always_comb begin
    case (log_phase)
      2'd1:    log_a = mul_y[1];
      default: log_a = mul_y[2];
    endcase
  end

  // Square root: sqt
  assign sqrt_valid = at_phase[0] & stage_valid[0];

  // Reciprocal: invk, iv1, iv0
  assign recip_valid = (at_phase[0] & stage_valid[1]) | (at_phase[1] & stage_valid[5])
                     | (at_phase[2] & stage_valid[4]);

  always_comb begin
    case (recip_phase)
      2'd0:    recip_a = strike[1];
      2'd1:    recip_a = mul_y[0];
      default: recip_a = mul_y[1];
    endcase
  end

  // Exponential: disc
  assign exp_valid = at_phase[3] & stage_valid[10];

  // Normal CDF: n20, n10, n11, n21
  assign ncdf_valid = (at_phase[0] & stage_valid[10]) | (at_phase[1] & stage_valid[9])
                    | (at_phase[2] & stage_valid[10]) | (at_phase[3] & stage_valid[10]);

  always_comb begin
    case (ncdf_phase)
      2'd0:    ncdf_a = {add_y[1][31] ^ put[10], add_y[1][30:0]};
      2'd1:    ncdf_a = {d10[0][31] ^ put[9], d10[0][30:0]};
      2'd2:    ncdf_a = {d11[0][31] ^ put[10], d11[0][30:0]};
      default: ncdf_a = {add_y[1][31] ^ put[10], add_y[1][30:0]};
    endcase
  end

  // ==========================================================================
  // Loss output
  // ==========================================================================

  // Point 0 is captured in phase 2 of super-stage 17, point 1 in phase 1 of
  // super-stage 18.
  // loss_last is control, so it is reset with loss_valid and never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
      loss_last  <= 1'b0;
    end else if (advance) begin
      loss_valid <= loss_capture;
      if (loss_capture) begin
        loss_last <= at_phase[1] & last[18];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    loss_value   <= mul_y[5];
    loss_point   <= at_phase[1];
    loss_account <= at_phase[1] ? account[18] : account[17];
  end

endmodule
