// ============================================================================
// pme_tb.sv : self-checking top-level testbench of pme_top
// ============================================================================

module pme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_POSITIONS = 4096;
  localparam int MAX_BATCHES   = 256;
  localparam int MAX_RESULTS   = MAX_BATCHES * 64;
  localparam int MAX_SCHEDULE  = 256;
  localparam int SHOWN_ERRORS  = 8;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_BATCHES = 12'h008;
  localparam logic [11:0] ADDR_GRID    = 12'h100;
  localparam logic [31:0] ID_VALUE     = 32'h504D_4501;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;
  localparam logic [31:0] STATUS_IDLE  = 32'h0000_0002;

  localparam int  CORE_RESET_CYCLES = 32;
  localparam real CORE_RESET_NS     = 25.0;
  localparam int  APB_RESET_PCLKS   = 4;
  localparam int  APB_RESET_CYCLES  = 12;
  localparam int  FIRST_TAKE_EDGE   = 134;
  localparam int  APB_TIMEOUT       = 400;
  localparam real PCLK_PERIOD_NS    = 5.0;
  localparam real MIN_RATE          = 0.2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns;
  real  clk_high_ns;
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  // Edge times are noted before the clock moves, so that a process woken by
  // the edge already sees them.
  real  clk_rise_ns  = -1.0;
  real  clk_fall_ns  = -1.0;
  real  pclk_rise_ns = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk_rise_ns = $realtime;
      clk         = 1'b1;
      #(clk_high_ns);
      clk_fall_ns = $realtime;
      clk         = 1'b0;
    end
  end

  // pclk starts 1.3 ns late so that its edges drift against those of clk
  initial begin
    #1.3;
    forever begin
      pclk_rise_ns = $realtime;
      pclk         = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n             = 1'b0;
  logic [255:0] s_axis_pos_tdata  = '0;
  logic         s_axis_pos_tvalid = 1'b0;
  logic         s_axis_pos_tlast  = 1'b0;
  logic         s_axis_pos_tready;
  logic [127:0] m_axis_res_tdata;
  logic         m_axis_res_tvalid;
  logic         m_axis_res_tlast;
  logic         m_axis_res_tready = 1'b0;
  logic         presetn           = 1'b0;
  logic [11:0]  apb_paddr         = '0;
  logic         apb_psel          = 1'b0;
  logic         apb_penable       = 1'b0;
  logic         apb_pwrite        = 1'b0;
  logic [31:0]  apb_pwdata        = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en           = 1'b0;
  logic [39:0]  scan_in           = '0;
  logic [39:0]  scan_out;

  pme_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_pos_tdata  (s_axis_pos_tdata),
    .s_axis_pos_tvalid (s_axis_pos_tvalid),
    .s_axis_pos_tlast  (s_axis_pos_tlast),
    .s_axis_pos_tready (s_axis_pos_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Protocol checkers
  // ==========================================================================

  int pos_check_errors;
  int res_check_errors;
  int apb_check_errors;

  pme_tb_axis_check u_pos_check (
    .clk    (clk),
    .enable (rst_n),
    .label  ("position"),
    .tvalid (s_axis_pos_tvalid),
    .tready (s_axis_pos_tready),
    .tlast  (s_axis_pos_tlast),
    .tdata  (s_axis_pos_tdata),
    .errors (pos_check_errors)
  );

  pme_tb_axis_check u_res_check (
    .clk    (clk),
    .enable (rst_n),
    .label  ("result"),
    .tvalid (m_axis_res_tvalid),
    .tready (m_axis_res_tready),
    .tlast  (m_axis_res_tlast),
    .tdata  ({128'd0, m_axis_res_tdata}),
    .errors (res_check_errors)
  );

  pme_tb_apb_check u_apb_check (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pready  (apb_pready),
    .errors  (apb_check_errors)
  );

  // ==========================================================================
  // Drive timing
  // ==========================================================================

  // An input that moves in the time step of its clock's rising edge may be
  // taken before or after the edge, depending on the order of processes. The
  // change and the edge are both watched, because either can come first.
  real core_input_ns = -1.0;
  real core_race_ns  = -1.0;
  real apb_input_ns  = -1.0;
  real apb_race_ns   = -1.0;

  function automatic void core_race();
    if (core_race_ns != $realtime)
      fail("a clk-domain input moved on a rising edge of clk");
    core_race_ns = $realtime;
  endfunction

  function automatic void apb_race();
    if (apb_race_ns != $realtime)
      fail("an APB input moved on a rising edge of pclk");
    apb_race_ns = $realtime;
  endfunction

  always @(rst_n, s_axis_pos_tdata, s_axis_pos_tvalid, s_axis_pos_tlast, m_axis_res_tready) begin
    core_input_ns = $realtime;
    if (core_input_ns == clk_rise_ns)
      core_race();
  end

  always @(posedge clk) begin
    if (core_input_ns == $realtime)
      core_race();
  end

  always @(presetn, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata) begin
    apb_input_ns = $realtime;
    if (apb_input_ns == pclk_rise_ns)
      apb_race();
  end

  always @(posedge pclk) begin
    if (apb_input_ns == $realtime)
      apb_race();
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int          cycle        = 0;
  int          errors       = 0;
  int          mismatches   = 0;
  int          start_cycle  = 0;
  logic [31:0] random_state = 32'h2545_f491;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE at cycle %0d: %s", cycle, text);
  endfunction

  // xorshift32, so that a seed gives the same run on every simulator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Murmur3 finalizer, so that neighbouring seeds start far apart
  function automatic logic [31:0] mix_seed(input logic [31:0] seed);
    logic [31:0] value;
    value = seed * 32'h9e37_79b9 + 32'h2545_f491;
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value == 0 ? 32'h1 : value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // ==========================================================================
  // Test case data
  // ==========================================================================

  string        case_root = "tests/cases";
  string        case_name = "";
  logic [255:0] pos_mem     [MAX_POSITIONS];
  logic [15:0]  batch_mem   [MAX_BATCHES];
  logic [127:0] res_mem     [MAX_RESULTS];
  logic [31:0]  grid_mem    [32];
  int           batch_first [MAX_BATCHES];
  int           case_batches   = 0;
  int           case_positions = 0;

  function automatic int batch_length(input int batch);
    return int'(batch_mem[batch][15:4]);
  endfunction

  function automatic logic batch_tlast(input int batch);
    return batch_mem[batch][0];
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string dir;
    string files [4];
    dir      = {case_root, "/", name, "/"};
    files[0] = "pos.hex";
    files[1] = "batch.hex";
    files[2] = "res.hex";
    files[3] = "grid.hex";
    foreach (files[i]) begin
      if (!file_exists({dir, files[i]})) begin
        fail({"case file missing: ", dir, files[i]});
        return 1'b0;
      end
    end

    // Fill patterns show where a file ended early
    for (int b = 0; b < MAX_BATCHES; b++)
      batch_mem[b] = '0;
    for (int i = 0; i < MAX_RESULTS; i++)
      res_mem[i] = '1;
    for (int w = 0; w < 32; w++)
      grid_mem[w] = '1;
    $readmemh({dir, "pos.hex"}, pos_mem);
    $readmemh({dir, "batch.hex"}, batch_mem);
    $readmemh({dir, "res.hex"}, res_mem);
    $readmemh({dir, "grid.hex"}, grid_mem);

    case_name      = name;
    case_batches   = 0;
    case_positions = 0;
    while (case_batches < MAX_BATCHES && batch_length(case_batches) != 0) begin
      batch_first[case_batches] = case_positions;
      if (batch_length(case_batches) > 256 || (!batch_tlast(case_batches) && batch_length(case_batches) != 256))
        fail($sformatf("case %s batch %0d has a bad framing entry %h", name, case_batches, batch_mem[case_batches]));
      case_positions += batch_length(case_batches);
      case_batches++;
    end
    if (case_batches == 0 || case_positions > MAX_POSITIONS) begin
      fail($sformatf("case %s has %0d batches and %0d positions", name, case_batches, case_positions));
      return 1'b0;
    end
    if (res_mem[case_batches * 64 - 1] === '1) begin
      fail($sformatf("case %s: res.hex holds fewer than %0d lines", name, case_batches * 64));
      return 1'b0;
    end
    if (grid_mem[31] === '1) begin
      fail($sformatf("case %s: grid.hex holds fewer than 32 lines", name));
      return 1'b0;
    end
    $display("CASE %s: %0d batches, %0d positions", name, case_batches, case_positions);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Batch schedule
  // ==========================================================================

  // An entry sends one batch of the loaded case, optionally preceded by padding
  // positions. Padding is a copy of the batch's first position with q = 0, so its
  // losses convert to zero, the expected results stay those of the case, and the
  // account of the batch's first position is still touched first.
  int schedule_batch [MAX_SCHEDULE];
  int schedule_pad   [MAX_SCHEDULE];
  int schedule_length = 0;

  function automatic void schedule_clear();
    schedule_length = 0;
  endfunction

  function automatic void schedule_add(input int batch, input int pad);
    int room;
    room = batch_tlast(batch) ? 256 - batch_length(batch) : 0;
    schedule_batch[schedule_length] = batch;
    schedule_pad[schedule_length]   = pad < room ? pad : room;
    schedule_length++;
  endfunction

  function automatic void schedule_case();
    schedule_clear();
    for (int b = 0; b < case_batches; b++)
      schedule_add(b, 0);
  endfunction

  function automatic int schedule_positions(input int first, input int last);
    int total = 0;
    for (int entry = first; entry <= last; entry++)
      total += batch_length(schedule_batch[entry]) + schedule_pad[entry];
    return total;
  endfunction

  // ==========================================================================
  // Result stream
  // ==========================================================================

  int results_expected = 0;
  int results_received = 0;
  int batches_received = 0;
  int result_ready_mode    = 2;
  int result_ready_percent = 50;
  int batch_done_cycle [MAX_SCHEDULE];

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  function automatic void begin_results();
    results_expected = schedule_length * 64;
    results_received = 0;
    batches_received = 0;
  endfunction

  always @(negedge clk) begin
    case (result_ready_mode)
      READY_ALWAYS: m_axis_res_tready = 1'b1;
      READY_RANDOM: m_axis_res_tready = random_below(100) < result_ready_percent;
      default:      m_axis_res_tready = 1'b0;
    endcase
  end

  function automatic void show_mismatch(input int entry, input int account, input logic [127:0] expected);
    $display("MISMATCH batch %0d (case %s batch %0d) account %0d:", entry, case_name, schedule_batch[entry], account);
    $display("  expected margin %0d index %0d account %0d last %0b  (%h)", $signed(expected[63:0]), expected[73:70],
             expected[69:64], account == 63, expected);
    $display("  received margin %0d index %0d account %0d last %0b  (%h)", $signed(m_axis_res_tdata[63:0]),
             m_axis_res_tdata[73:70], m_axis_res_tdata[69:64], m_axis_res_tlast, m_axis_res_tdata);
  endfunction

  always @(posedge clk) begin
    if (m_axis_res_tvalid && m_axis_res_tready) begin
      if (results_received >= results_expected) begin
        fail($sformatf("unexpected result beat %h", m_axis_res_tdata));
      end else begin
        int           entry;
        int           account;
        logic [127:0] expected;
        entry    = results_received / 64;
        account  = results_received % 64;
        expected = res_mem[schedule_batch[entry] * 64 + account];
        if (m_axis_res_tdata !== expected || m_axis_res_tlast !== (account == 63)) begin
          mismatches++;
          if (mismatches <= SHOWN_ERRORS)
            show_mismatch(entry, account, expected);
        end
        if (account == 63) begin
          batch_done_cycle[entry] = cycle;
          batches_received++;
        end
      end
      results_received++;
    end
  end

  // ==========================================================================
  // Position stream
  // ==========================================================================

  logic stream_abort   = 1'b0;
  int   positions_sent = 0;
  int   batches_sent   = 0;
  int   gap_percent    = 0;
  int   gap_max        = 1;

  // Called and returns at a falling edge of clk
  task automatic send_position(input logic [255:0] data, input logic last, output logic taken);
    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      s_axis_pos_tvalid = 1'b0;
      repeat (1 + random_below(gap_max))
        @(negedge clk);
    end
    s_axis_pos_tvalid = 1'b1;
    s_axis_pos_tdata  = data;
    s_axis_pos_tlast  = last;
    taken = 1'b0;
    while (!taken && !stream_abort) begin
      @(posedge clk);
      taken = s_axis_pos_tready;
      @(negedge clk);
    end
  endtask

  // Returns at once when called at a falling edge of clk
  task automatic align_to_clk_fall();
    if ($realtime != clk_fall_ns)
      @(negedge clk);
  endtask

  // A caller that last waited on pclk can arrive in the time step of a rising
  // edge of clk, where a beat offered at once could be taken on that edge and
  // again on the next. The stream therefore starts at a falling edge of clk.
  task automatic stream_schedule();
    logic taken;
    positions_sent = 0;
    batches_sent   = 0;
    align_to_clk_fall();
    for (int entry = 0; entry < schedule_length && !stream_abort; entry++) begin
      int batch;
      int pad;
      int length;
      batch  = schedule_batch[entry];
      pad    = schedule_pad[entry];
      length = batch_length(batch) + pad;
      for (int beat = 0; beat < length && !stream_abort; beat++) begin
        logic [255:0] data;
        if (beat < pad) begin
          data            = pos_mem[batch_first[batch]];
          data[223:192]   = '0;
        end else begin
          data = pos_mem[batch_first[batch] + beat - pad];
        end
        send_position(data, batch_tlast(batch) && beat == length - 1, taken);
        if (taken)
          positions_sent++;
      end
      if (!stream_abort)
        batches_sent++;
    end
    if (!stream_abort) begin
      s_axis_pos_tvalid = 1'b0;
      s_axis_pos_tlast  = 1'b0;
    end
  endtask

  task automatic wait_results();
    while (results_received < results_expected)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Core reset window
  // ==========================================================================

  // Edge k is the k-th rising edge of clk after rst_n changed. The values checked
  // at edge k are those present just before it, which decide a transfer at k.
  logic rst_n_seen        = 1'b0;
  int   core_edge         = 0;
  logic ready_window_open = 1'b0;
  logic window_failed     = 1'b0;
  int   ready_edge        = 0;
  logic first_offer_taken = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== rst_n_seen) begin
      core_edge     = 1;
      window_failed = 1'b0;
    end else if (core_edge < 1_000_000) begin
      core_edge++;
    end
    rst_n_seen = rst_n;

    if (!rst_n) begin
      if (core_edge >= 4) begin
        ready_window_open = 1'b1;
        if ((s_axis_pos_tready || m_axis_res_tvalid) && !window_failed) begin
          window_failed = 1'b1;
          fail($sformatf("edge %0d of a core reset: s_axis_pos_tready %0b (position beat %0s) m_axis_res_tvalid %0b (result beat %0s)",
                         core_edge, s_axis_pos_tready, s_axis_pos_tvalid && s_axis_pos_tready ? "taken" : "not taken",
                         m_axis_res_tvalid, m_axis_res_tvalid && m_axis_res_tready ? "taken" : "not taken"));
        end
      end
    end else if (ready_window_open) begin
      if (m_axis_res_tvalid && !window_failed) begin
        window_failed = 1'b1;
        fail($sformatf("m_axis_res_tvalid high at edge %0d after a core reset", core_edge));
      end
      if (s_axis_pos_tready) begin
        ready_edge        = core_edge;
        first_offer_taken = s_axis_pos_tvalid;
        ready_window_open = 1'b0;
        if (core_edge != FIRST_TAKE_EDGE)
          fail($sformatf("first beat can be taken at edge %0d after a core reset, expected %0d", core_edge,
                         FIRST_TAKE_EDGE));
      end else if (core_edge >= FIRST_TAKE_EDGE) begin
        ready_window_open = 1'b0;
        fail($sformatf("s_axis_pos_tready still low at edge %0d after a core reset", core_edge));
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  real core_release_time   = 0.0;
  int  batches_since_reset = 0;

  function automatic int core_reset_cycles();
    int cycles;
    cycles = int'($ceil(CORE_RESET_NS / clk_period_ns));
    return cycles > CORE_RESET_CYCLES ? cycles : CORE_RESET_CYCLES;
  endfunction

  function automatic int apb_reset_pclks();
    int pclks;
    pclks = int'($ceil(APB_RESET_CYCLES * clk_period_ns / PCLK_PERIOD_NS));
    return pclks > APB_RESET_PCLKS ? pclks : APB_RESET_PCLKS;
  endfunction

  // Called and returns at a falling edge of clk. A beat cut short by the reset
  // stays offered until the reset ends, as a host unaware of it would do.
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    repeat (core_reset_cycles())
      @(negedge clk);
    rst_n               = 1'b1;
    s_axis_pos_tvalid   = 1'b0;
    s_axis_pos_tlast    = 1'b0;
    core_release_time   = $realtime;
    batches_since_reset = 0;
  endtask

  // Called and returns at a falling edge of pclk
  task automatic pulse_apb_reset();
    presetn = 1'b0;
    repeat (apb_reset_pclks())
      @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Both resets are low from time zero, at their minimum lengths
  task automatic power_up();
    fork
      begin
        repeat (core_reset_cycles())
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_reset_pclks())
          @(negedge pclk);
        presetn = 1'b1;
      end
    join
    result_ready_mode = READY_ALWAYS;
    start_cycle       = cycle;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef enum int {
    APB_OK,
    APB_SLVERR,
    APB_ABORTED,
    APB_HUNG
  } apb_outcome_t;

  int apb_last_edges = 0;

  function automatic string outcome_name(input apb_outcome_t outcome);
    case (outcome)
      APB_OK:      return "OK";
      APB_SLVERR:  return "PSLVERR";
      APB_ABORTED: return "aborted";
      default:     return "hung";
    endcase
  endfunction

  // Called and returns at a falling edge of pclk. The transfer is abandoned when
  // presetn is seen low, as a master in the same reset domain would do, and the
  // bus then takes the master's reset values. A request raised after that must
  // still carry the abandoned transfer's own address.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output apb_outcome_t outcome);
    int edges;
    rdata       = '0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = wdata;
    @(posedge pclk);
    edges = 1;
    if (!presetn) begin
      outcome = APB_ABORTED;
    end else begin
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        edges++;
        if (!presetn) begin
          outcome = APB_ABORTED;
          break;
        end
        if (apb_pready) begin
          rdata   = apb_prdata;
          outcome = apb_pslverr ? APB_SLVERR : APB_OK;
          break;
        end
        if (edges > APB_TIMEOUT) begin
          outcome = APB_HUNG;
          fail($sformatf("APB transfer to %h hung", address));
          break;
        end
      end
    end
    @(negedge pclk);
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_last_edges = edges;
    if (outcome == APB_ABORTED) begin
      apb_paddr  = '0;
      apb_pwrite = 1'b0;
      apb_pwdata = '0;
    end
    if (outcome == APB_SLVERR && !write && rdata !== '0)
      fail($sformatf("read of %h ended with PSLVERR and data %h instead of 0", address, rdata));
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input apb_outcome_t expected);
    logic [31:0]  rdata;
    apb_outcome_t outcome;
    apb_access(1'b1, address, data, rdata, outcome);
    if (outcome != expected)
      fail($sformatf("write %h to %h ended %s, expected %s", data, address, outcome_name(outcome),
                     outcome_name(expected)));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                                 input apb_outcome_t expected);
    logic [31:0]  rdata;
    apb_outcome_t outcome;
    apb_access(1'b0, address, 32'd0, rdata, outcome);
    if (outcome != expected || (outcome == APB_OK && rdata !== expected_data))
      fail($sformatf("read of %h ended %s with %h, expected %s with %h", address, outcome_name(outcome), rdata,
                     outcome_name(expected), expected_data));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_outcome_t outcome;
    apb_access(1'b0, ADDR_STATUS, 32'd0, status, outcome);
    if (outcome != APB_OK) begin
      fail($sformatf("STATUS read ended %s", outcome_name(outcome)));
      status = '0;
    end else if (status[31:2] != '0) begin
      fail($sformatf("STATUS read %h has bits 31:2 set", status));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask);
    logic [31:0] status;
    int          polls = 0;
    @(negedge pclk);
    read_status(status);
    while ((status & mask) != mask && polls < 400) begin
      polls++;
      read_status(status);
    end
    if ((status & mask) != mask)
      fail($sformatf("STATUS stayed %h while waiting for %h", status, mask));
  endtask

  // Edges from the setup phase to the end of the last transfer, one more than
  // the setup and wait states together
  function automatic void expect_edges(input int low, input int high, input string what);
    if (apb_last_edges < low || apb_last_edges > high)
      fail($sformatf("%s took %0d pclk edges, expected %0d to %0d", what, apb_last_edges, low, high));
  endfunction

  task automatic read_batches(output logic [31:0] value, output apb_outcome_t outcome);
    apb_access(1'b0, ADDR_BATCHES, 32'd0, value, outcome);
  endtask

  function automatic logic [11:0] grid_address(input int word);
    return ADDR_GRID + 12'(word * 4);
  endfunction

  int apb_write_edges = 0;

  task automatic load_grid();
    @(negedge pclk);
    for (int word = 0; word < 32; word++) begin
      apb_write_expect(grid_address(word), grid_mem[word], APB_OK);
      if (apb_last_edges > apb_write_edges)
        apb_write_edges = apb_last_edges;
    end
  endtask

  // A BATCHES value, counted from base, must lie between the batches whose last
  // result was taken before the read began and the batches sent when it ended.
  task automatic check_batches_read(input logic [31:0] base, input bit error_allowed);
    logic [31:0]  value;
    apb_outcome_t outcome;
    int           lower;
    int           upper;
    lower = batches_received;
    read_batches(value, outcome);
    upper = batches_sent;
    if (outcome == APB_SLVERR && error_allowed)
      return;
    if (outcome != APB_OK)
      fail($sformatf("BATCHES read ended %s", outcome_name(outcome)));
    else if (int'(value - base) < lower || int'(value - base) > upper)
      fail($sformatf("BATCHES read %0d, expected %0d to %0d", value - base, lower, upper));
  endtask

  // ==========================================================================
  // Steps shared by the runs
  // ==========================================================================

  task automatic require_case(input string name);
    if (!load_case(name))
      finish_test();
  endtask

  task automatic run_schedule();
    stream_abort = 1'b0;
    begin_results();
    stream_schedule();
    wait_results();
    batches_since_reset += schedule_length;
  endtask

  task automatic run_case(input string name, input bit with_grid);
    require_case(name);
    wait_status(STATUS_READY | STATUS_IDLE);
    if (with_grid)
      load_grid();
    schedule_case();
    run_schedule();
  endtask

  task automatic run_case_start(input string name);
    require_case(name);
    wait_status(STATUS_READY | STATUS_IDLE);
    load_grid();
    schedule_case();
    stream_abort = 1'b0;
    begin_results();
  endtask

  task automatic finish_test();
    int total;
    repeat (200)
      @(negedge clk);
    total = errors + mismatches + pos_check_errors + res_check_errors + apb_check_errors;
    $display("SUMMARY positions %0d results %0d of %0d mismatches %0d protocol errors %0d other errors %0d",
             positions_sent, results_received, results_expected, mismatches,
             pos_check_errors + res_check_errors + apb_check_errors, errors);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real rate;
    int  positions;
    power_up();
    run_case("workload", 1'b1);
    if (schedule_length < 4) begin
      fail("workload case holds fewer than four batches");
      return;
    end
    positions = schedule_positions(1, 3);
    rate      = real'(positions) / real'(batch_done_cycle[3] - batch_done_cycle[0]);
    $display("FIGURE positions_per_cycle %0.4f", rate);
    $display("NOTE %0d positions in %0d cycles between the last results of batches 1 and 4", positions,
             batch_done_cycle[3] - batch_done_cycle[0]);
    if (rate < MIN_RATE)
      fail($sformatf("throughput %0.4f positions per cycle is below %0.2f", rate, MIN_RATE));
  endtask

  task automatic run_plain(input string name);
    power_up();
    run_case(name, 1'b1);
    wait_status(STATUS_READY | STATUS_IDLE);
  endtask

  task automatic run_short();
    power_up();
    gap_percent = 30;
    gap_max     = 6;
    run_case("short", 1'b1);
    wait_status(STATUS_READY | STATUS_IDLE);
  endtask

  task automatic run_backpressure();
    power_up();
    require_case("repeat");
    wait_status(STATUS_READY | STATUS_IDLE);
    load_grid();
    schedule_case();
    begin_results();
    result_ready_mode = READY_LOW;
    fork
      stream_schedule();
      begin
        repeat (4000)
          @(negedge clk);
        note($sformatf("result tready released after 4000 cycles, %0d batches sent", batches_sent));
        if (batches_sent < 2)
          fail("fewer than two batch ends while result tready was held low");
        result_ready_mode = READY_RANDOM;
      end
    join
    wait_results();
    wait_status(STATUS_READY | STATUS_IDLE);
  endtask

  task automatic run_grid();
    logic [31:0] base;
    logic [31:0] status;
    apb_outcome_t outcome;
    logic [11:0] unmapped [10];
    int          busy_word;
    int          late_word;
    int          reads = 0;

    power_up();
    wait_status(STATUS_READY | STATUS_IDLE);

    // Register map and wait states
    apb_read_expect(ADDR_ID, ID_VALUE, APB_OK);
    expect_edges(3, 3, "ID read");
    read_status(status);
    expect_edges(3, 3, "STATUS read");
    read_batches(base, outcome);
    expect_edges(7, APB_TIMEOUT, "BATCHES read");
    if (outcome != APB_OK || base != 0)
      fail($sformatf("BATCHES read after reset ended %s with %0d, expected OK with 0", outcome_name(outcome), base));
    unmapped[0] = 12'h00c;
    unmapped[1] = 12'h010;
    unmapped[2] = 12'h0fc;
    unmapped[3] = 12'h180;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hffc;
    unmapped[6] = 12'h001;
    unmapped[7] = 12'h006;
    unmapped[8] = 12'h10a;
    unmapped[9] = 12'h17f;
    foreach (unmapped[i]) begin
      apb_read_expect(unmapped[i], 32'd0, APB_SLVERR);
      expect_edges(3, 3, "read of an unmapped address");
      apb_write_expect(unmapped[i], 32'h3f80_0000, APB_SLVERR);
      expect_edges(3, 3, "write of an unmapped address");
    end
    apb_write_expect(ADDR_ID, 32'h0, APB_SLVERR);
    apb_write_expect(ADDR_STATUS, 32'h0, APB_SLVERR);
    apb_write_expect(ADDR_BATCHES, 32'h0, APB_SLVERR);
    expect_edges(3, 3, "write of BATCHES");
    apb_read_expect(grid_address(0), 32'd0, APB_SLVERR);
    apb_read_expect(grid_address(13), 32'd0, APB_SLVERR);
    apb_read_expect(grid_address(31), 32'd0, APB_SLVERR);
    expect_edges(3, 3, "read of GRID");
    apb_read_expect(ADDR_ID, ID_VALUE, APB_OK);
    apb_read_expect(ADDR_BATCHES, 32'd0, APB_OK);

    // Grid used, busy writes refused
    require_case("regrid");
    load_grid();
    expect_edges(7, APB_TIMEOUT, "grid write");
    schedule_case();
    begin_results();
    busy_word = random_below(32);
    fork
      stream_schedule();
      begin
        wait (positions_sent >= 1);
        repeat (2 + random_below(8))
          @(negedge pclk);
        apb_write_expect(grid_address(busy_word), 32'h4040_0000, APB_SLVERR);
        if (results_received >= results_expected)
          fail("the busy grid write ended after the engine went idle");
        read_status(status);
        if ((status & STATUS_IDLE) && results_received < results_expected)
          fail("STATUS shows idle in mid-traffic");
        while (results_received < results_expected - 64) begin
          check_batches_read(base, 1'b0);
          reads++;
          repeat (random_below(20))
            @(negedge pclk);
        end
        note($sformatf("%0d BATCHES reads in mid-traffic", reads));
      end
    join
    wait_results();
    wait_status(STATUS_READY | STATUS_IDLE);
    apb_read_expect(ADDR_BATCHES, base + 32'(schedule_length), APB_OK);

    // Same batches again, so that a late write of the busy data would show
    run_schedule();
    wait_status(STATUS_READY | STATUS_IDLE);
    apb_read_expect(ADDR_BATCHES, base + 32'(2 * schedule_length), APB_OK);

    // Write decided before a position arrives
    // The request rises at the third pclk edge and the core decides within three
    // clk edges, so a beat offered five clk cycles later finds the write decided.
    // The engine turns busy while the acknowledge is still crossing back, which
    // must not turn the response into PSLVERR.
    late_word = random_below(32);
    schedule_clear();
    schedule_add(0, 0);
    begin_results();
    @(negedge pclk);
    fork
      apb_write_expect(grid_address(late_word), grid_mem[late_word], APB_OK);
      begin
        repeat (3)
          @(posedge pclk);
        repeat (5)
          @(negedge clk);
        stream_schedule();
      end
    join
    wait_results();
    wait_status(STATUS_READY | STATUS_IDLE);
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    int          trigger;
    bit          saw_not_ready;

    power_up();
    run_case_start("workload");
    trigger = 8 + random_below(48);
    fork
      stream_schedule();
      begin
        wait (results_received >= trigger);
        @(negedge clk);
        repeat (random_below(4))
          @(negedge clk);
        note($sformatf("core reset after %0d results and %0d positions", results_received, positions_sent));
        stream_abort = 1'b1;
        fork
          pulse_core_reset();
          begin
            @(negedge pclk);
            apb_write_expect(grid_address(random_below(32)), 32'h4000_0000, APB_SLVERR);
            apb_read_expect(ADDR_ID, ID_VALUE, APB_OK);
          end
        join
      end
    join

    // Unity case offered before tready rises, with the grid back at 1.0
    require_case("unity");
    schedule_case();
    stream_abort = 1'b0;
    begin_results();
    fork
      stream_schedule();
      begin
        saw_not_ready = 1'b0;
        @(negedge pclk);
        repeat (6) begin
          read_status(status);
          if (!(status & STATUS_READY))
            saw_not_ready = 1'b1;
        end
        if (!saw_not_ready)
          fail("STATUS never showed the core out of service during its reset and clear");
        apb_read_expect(ADDR_ID, ID_VALUE, APB_OK);
      end
    join
    if (!first_offer_taken)
      fail("no beat was offered when s_axis_pos_tready rose");
    note($sformatf("first beat taken at edge %0d after the core reset", ready_edge));
    wait_results();
    wait_status(STATUS_READY | STATUS_IDLE);

    // Resets cut into the feeding and into the reduction of a batch, each
    // followed by a whole batch that must start from zero sums
    for (int round = 0; round < 4; round++) begin
      schedule_clear();
      schedule_add(1, 0);
      stream_abort = 1'b0;
      begin_results();
      trigger = round < 2 ? 4 + random_below(48) : 1 + random_below(62);
      fork
        stream_schedule();
        begin
          if (round < 2)
            wait (positions_sent >= trigger);
          else
            wait (results_received >= trigger);
          @(negedge clk);
          repeat (round % 2 + random_below(3))
            @(negedge clk);
          note($sformatf("core reset after %0d results and %0d positions", results_received, positions_sent));
          stream_abort = 1'b1;
          pulse_core_reset();
        end
      join
      wait_status(STATUS_READY | STATUS_IDLE);
      schedule_clear();
      schedule_add(0, 0);
      run_schedule();
    end
    wait_status(STATUS_READY | STATUS_IDLE);
    apb_read_expect(ADDR_BATCHES, 32'(batches_since_reset), APB_OK);
  endtask

  task automatic run_reset_apb();
    logic [31:0]  base;
    logic [31:0]  rdata;
    apb_outcome_t outcome;
    int           junk_word;
    int           cut_word;
    int           cut_edge;
    int           refusals;

    power_up();
    require_case("repeat");
    wait_status(STATUS_READY | STATUS_IDLE);
    read_batches(base, outcome);
    if (outcome != APB_OK || base != 0)
      fail($sformatf("BATCHES read after reset ended %s with %0d, expected OK with 0", outcome_name(outcome), base));

    // Grid loaded with one wrong word, then an APB reset during a write of an unchanged word
    junk_word = random_below(32);
    cut_word  = (junk_word + 1 + random_below(31)) % 32;
    load_grid();
    apb_write_expect(grid_address(junk_word), 32'h4020_0000, APB_OK);
    cut_edge = random_below(apb_write_edges);
    fork
      apb_access(1'b1, grid_address(cut_word), grid_mem[cut_word], rdata, outcome);
      begin
        repeat (cut_edge)
          @(negedge pclk);
        pulse_apb_reset();
      end
    join
    note($sformatf("APB reset in pclk cycle %0d of a grid write, which ended %s", cut_edge + 1,
                   outcome_name(outcome)));

    // The wrong word is repaired in the first cycle after the reset. The APB
    // side starts with the core seen in reset, so a refusal is retried.
    refusals = 0;
    apb_access(1'b1, grid_address(junk_word), grid_mem[junk_word], rdata, outcome);
    while (outcome == APB_SLVERR && refusals < 20) begin
      refusals++;
      apb_access(1'b1, grid_address(junk_word), grid_mem[junk_word], rdata, outcome);
    end
    if (outcome != APB_OK)
      fail($sformatf("grid write after the APB reset ended %s", outcome_name(outcome)));
    note($sformatf("grid write in the first cycle after the APB reset refused %0d times", refusals));

    // APB resets in mid-traffic
    schedule_case();
    stream_abort = 1'b0;
    begin_results();
    fork
      stream_schedule();
      begin
        wait (positions_sent >= 2);
        @(negedge pclk);
        cut_edge = random_below(6);
        fork
          read_batches(rdata, outcome);
          begin
            repeat (cut_edge)
              @(negedge pclk);
            pulse_apb_reset();
          end
        join
        note($sformatf("APB reset in pclk cycle %0d of a BATCHES read, which ended %s", cut_edge + 1,
                       outcome_name(outcome)));
        apb_read_expect(ADDR_ID, ID_VALUE, APB_OK);
        check_batches_read(base, 1'b1);
        repeat (20 + random_below(20))
          @(negedge pclk);
        cut_edge = random_below(6);
        fork
          apb_access(1'b1, grid_address(cut_word), grid_mem[cut_word], rdata, outcome);
          begin
            repeat (cut_edge)
              @(negedge pclk);
            pulse_apb_reset();
          end
        join
        note($sformatf("APB reset in pclk cycle %0d of a busy grid write, which ended %s", cut_edge + 1,
                       outcome_name(outcome)));
        if (outcome == APB_OK && results_received < results_expected)
          fail("grid write accepted in mid-traffic");
        check_batches_read(base, 1'b1);
        repeat (10)
          @(negedge pclk);
        check_batches_read(base, 1'b0);
      end
    join
    wait_results();
    wait_status(STATUS_READY | STATUS_IDLE);
    apb_read_expect(ADDR_BATCHES, base + 32'(case_batches), APB_OK);
  endtask

  logic apb_background = 1'b0;

  task automatic background_reads();
    logic [31:0]  rdata;
    logic [11:0]  address;
    apb_outcome_t outcome;
    @(negedge pclk);
    while (apb_background) begin
      address = random_below(2) ? ADDR_ID : ADDR_STATUS;
      apb_access(1'b0, address, 32'd0, rdata, outcome);
      if (outcome == APB_OK && address == ADDR_ID && rdata !== ID_VALUE)
        fail($sformatf("ID read %h", rdata));
      if (!presetn)
        @(posedge presetn);
      @(negedge pclk);
    end
  endtask

  task automatic run_reset_both();
    int delay;
    power_up();
    require_case("unity");
    wait_status(STATUS_READY | STATUS_IDLE);
    schedule_case();
    stream_abort      = 1'b0;
    gap_percent       = 20;
    gap_max           = 4;
    result_ready_mode = READY_RANDOM;
    begin_results();
    apb_background = 1'b1;
    fork
      stream_schedule();
      background_reads();
      begin
        repeat (60 + random_below(500))
          @(negedge clk);
        note($sformatf("both resets after %0d results and %0d positions", results_received, positions_sent));
        delay = random_below(12);
        if (random_below(2)) begin
          stream_abort = 1'b1;
          fork
            pulse_core_reset();
            begin
              repeat (delay)
                @(negedge clk);
              @(negedge pclk);
              pulse_apb_reset();
            end
          join
        end else begin
          fork
            begin
              @(negedge pclk);
              pulse_apb_reset();
            end
            begin
              repeat (delay)
                @(negedge clk);
              stream_abort = 1'b1;
              pulse_core_reset();
            end
          join
        end
        apb_background = 1'b0;
      end
    join

    gap_percent       = 0;
    result_ready_mode = READY_ALWAYS;
    run_case("unity", 1'b0);
    wait_status(STATUS_READY | STATUS_IDLE);
  endtask

  // A core reset starts in each pclk cycle of a transfer and of the handshake
  // that closes after it. The first write after the reset must be refused,
  // because the clear is running, and the grid must then hold 1.0 everywhere.
  task automatic reset_during_transfer(input bit write, input int transfer_cycle);
    logic [31:0]  rdata;
    apb_outcome_t outcome;
    int           word;
    int           count_before;
    string        kind;
    word         = random_below(32);
    count_before = batches_since_reset;
    @(negedge pclk);
    fork
      apb_access(write, write ? grid_address(word) : ADDR_BATCHES, 32'h3fc0_0000 + 32'(transfer_cycle << 16), rdata,
                 outcome);
      begin
        if (transfer_cycle > 1)
          repeat (transfer_cycle - 1)
            @(posedge pclk);
        @(negedge clk);
        repeat (random_below(transfer_cycle > 1 ? 4 : 2))
          @(negedge clk);
        pulse_core_reset();
      end
    join
    kind = write ? "grid write" : "BATCHES read";
    note($sformatf("core reset in pclk cycle %0d of a %s ended it %s", transfer_cycle, kind, outcome_name(outcome)));
    if (outcome == APB_HUNG || outcome == APB_ABORTED)
      fail($sformatf("transfer cut by a core reset in pclk cycle %0d ended %s", transfer_cycle,
                     outcome_name(outcome)));
    if (!write && outcome == APB_OK && rdata != 32'(count_before))
      fail($sformatf("BATCHES read cut by a core reset returned %0d, expected the %0d before the reset", rdata,
                     count_before));
    @(negedge pclk);
    if ($realtime - core_release_time > PCLK_PERIOD_NS)
      note($sformatf("transfer outlasted the core reset by %0.1f ns", $realtime - core_release_time));
    apb_write_expect(grid_address((word + 5) % 32), 32'h4060_0000 + 32'(transfer_cycle << 16), APB_SLVERR);
    wait_status(STATUS_READY | STATUS_IDLE);
    schedule_clear();
    schedule_add(0, 0);
    run_schedule();
  endtask

  task automatic run_reset_xfer();
    int write_edges;
    int read_edges;
    logic [31:0] value;
    apb_outcome_t outcome;

    power_up();
    require_case("unity");
    wait_status(STATUS_READY | STATUS_IDLE);

    // Undisturbed lengths
    @(negedge pclk);
    apb_write_expect(grid_address(0), 32'h3f80_0000, APB_OK);
    write_edges = apb_last_edges;
    read_batches(value, outcome);
    read_edges = apb_last_edges;
    note($sformatf("a grid write takes %0d pclk edges and a BATCHES read %0d", write_edges, read_edges));

    for (int transfer_cycle = 1; transfer_cycle <= write_edges + 4; transfer_cycle++)
      reset_during_transfer(1'b1, transfer_cycle);
    for (int transfer_cycle = 1; transfer_cycle <= read_edges + 4; transfer_cycle++)
      reset_during_transfer(1'b0, transfer_cycle);

    // A good grid write takes effect
    run_case("regrid", 1'b1);
  endtask

  // An APB reset starts in each pclk cycle of a transfer and of the handshake
  // that closes after it. Both writes carry the value that their word already
  // holds, so only a write with the other transfer's data changes the results.
  task automatic apb_reset_during_transfer(input bit write, input int transfer_cycle, input logic [31:0] base,
                                           inout int batches_done);
    logic [31:0]  rdata;
    apb_outcome_t outcome;
    int           cut_word;
    int           next_word;
    int           refusals;
    string        kind;
    // The cut word is a point 1 word outside tile 0. Written through the reset
    // address 0 by mistake, its data would land on scenario 1, which holds the
    // margin of several accounts of the batch that follows.
    cut_word  = 4 * (1 + random_below(7)) + 2 + random_below(2);
    next_word = (cut_word + 1 + random_below(31)) % 32;
    @(negedge pclk);
    fork
      apb_access(write, write ? grid_address(cut_word) : ADDR_BATCHES, grid_mem[cut_word], rdata, outcome);
      begin
        if (transfer_cycle > 1) begin
          repeat (transfer_cycle - 1)
            @(posedge pclk);
          @(negedge pclk);
        end
        pulse_apb_reset();
      end
    join
    kind = write ? "grid write" : "BATCHES read";

    // First cycle after the reset
    refusals = 0;
    apb_access(1'b1, grid_address(next_word), grid_mem[next_word], rdata, outcome);
    while (outcome == APB_SLVERR && refusals < 20) begin
      refusals++;
      apb_access(1'b1, grid_address(next_word), grid_mem[next_word], rdata, outcome);
    end
    if (outcome != APB_OK)
      fail($sformatf("grid write after the APB reset ended %s", outcome_name(outcome)));
    note($sformatf("APB reset in pclk cycle %0d of a %s, next write refused %0d times", transfer_cycle, kind,
                   refusals));

    schedule_clear();
    schedule_add(0, 0);
    run_schedule();
    batches_done++;
    wait_status(STATUS_READY | STATUS_IDLE);
    apb_read_expect(ADDR_BATCHES, base + 32'(batches_done), APB_OK);
  endtask

  task automatic run_reset_apb_xfer();
    logic [31:0]  base;
    apb_outcome_t outcome;
    int           read_edges;
    int           batches_done = 0;

    power_up();
    require_case("regrid");
    wait_status(STATUS_READY | STATUS_IDLE);
    load_grid();
    read_batches(base, outcome);
    read_edges = apb_last_edges;
    if (outcome != APB_OK)
      fail("BATCHES read at idle failed");

    for (int transfer_cycle = 1; transfer_cycle <= apb_write_edges + 4; transfer_cycle++)
      apb_reset_during_transfer(1'b1, transfer_cycle, base, batches_done);
    for (int transfer_cycle = 1; transfer_cycle <= read_edges + 4; transfer_cycle++)
      apb_reset_during_transfer(1'b0, transfer_cycle, base, batches_done);
  endtask

  task automatic run_stall_phase();
    power_up();
    require_case("short");
    if (case_batches < 3 || batch_length(0) != 1 || batch_length(1) != 2 || batch_length(2) != 3) begin
      fail("short case does not begin with batches of 1, 2 and 3 positions");
      return;
    end
    wait_status(STATUS_READY | STATUS_IDLE);
    load_grid();

    // Batch ends at each feeder phase, then one-position batches back to back
    schedule_clear();
    for (int round = 0; round < 2; round++) begin
      schedule_add(0, 0);
      schedule_add(1, 0);
      schedule_add(2, 0);
      schedule_add(0, 4);
    end
    for (int pad = 0; pad < 4; pad++)
      schedule_add(2, pad);
    for (int count = 0; count < 4; count++)
      schedule_add(0, 0);
    run_schedule();
    wait_status(STATUS_READY | STATUS_IDLE);

    // Repeated accounts across batch ends, each batch end shifted by padding
    require_case("repeat");
    load_grid();
    schedule_clear();
    for (int b = 0; b < case_batches; b++)
      schedule_add(b, b % 4);
    run_schedule();
    wait_status(STATUS_READY | STATUS_IDLE);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  int    seed = 0;
  int    watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = mix_seed(32'(seed));
    void'($value$plusargs("cases=%s", case_root));
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":   watchdog_cycles = 20000;
      "reset_xfer": watchdog_cycles = 50000;
      default:      watchdog_cycles = 30000;
    endcase
    fork
      begin
        repeat (watchdog_cycles)
          @(posedge clk);
        $display("ERROR watchdog: run not finished after %0d cycles (%0d of %0d results, %0d positions sent)",
                 watchdog_cycles, results_received, results_expected, positions_sent);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":       run_workload();
      "repeat":         run_plain("repeat");
      "short":          run_short();
      "special":        run_plain("special");
      "backpressure":   run_backpressure();
      "grid":           run_grid();
      "reset_core":     run_reset_core();
      "reset_apb":      run_reset_apb();
      "reset_both":     run_reset_both();
      "reset_xfer":     run_reset_xfer();
      "reset_apb_xfer": run_reset_apb_xfer();
      "stall_phase":    run_stall_phase();
      default:          fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
