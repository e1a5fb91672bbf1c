// Self-checking top-level testbench of cranberry_sic, driven from the cases in tests/cases
`timescale 1ns/1ps

module cranberry_sic_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_COMBINE = 12'h014;
  localparam logic [11:0] ADDR_SEGMENT = 12'h018;
  localparam logic [11:0] ADDR_SEG_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_SAT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_SOFT_TABLE = 12'h400;

  // Coefficient slots of the build, from the design's package. The ID and the lead that each depth must
  // give are set here, apart from the design.
  localparam int COEF_SLOTS = cranberry_sic_pkg::COEF_SLOTS;
  localparam logic [31:0] ID_VALUE = COEF_SLOTS == 8 ? 32'h5349_0413 : 32'h5349_0403;
  localparam int MOST_PRBS_AHEAD = COEF_SLOTS == 8 ? 8 : 4;

  localparam logic [31:0] STATUS_HALTED = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] COMBINE_RESET = 32'd16;
  localparam logic [31:0] SEGMENT_RESET = 32'd90;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_SMP_FRAME = 32'h01;
  localparam logic [31:0] IRQ_COEF_FRAME = 32'h02;
  localparam logic [31:0] IRQ_COEF_INDEX = 32'h04;
  localparam logic [31:0] IRQ_COEF_DESC = 32'h08;
  localparam logic [31:0] IRQ_SEG_DONE = 32'h10;
  localparam logic [31:0] IRQ_SEG_SAT = 32'h20;
  localparam logic [31:0] IRQ_ALL = 32'h3F;

  // Timing rules of the interface
  localparam int CORE_RESET_CYCLES = 45;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RESTART_CYCLES = 40;
  localparam int APB_ACCESS_CYCLES = 8;
  localparam int IRQ_CYCLES = 4;
  localparam int APB_WINDOW_CYCLES = 4;
  localparam int SYMBOL_CYCLES_LIMIT = 40178;
  localparam int SAT_COUNT_BITS = 13;
  localparam int OUTPUT_FIFO_ENTRIES = 8;
  localparam int SAT_COUNT_BOUND = 128 * 12 * 4 + OUTPUT_FIFO_ENTRIES;

  // A reset acts at most three edges after its input falls and ends at least two edges after it rises.
  // Counted in falling-edge samples, the ports must be shut from the fourth sample of a reset to the
  // second sample after its release.
  localparam int RESET_SHUT_FROM = 4;
  localparam int RESET_SHUT_AFTER = 2;

  // Case sizes
  localparam int SMP_DEPTH = 16384;
  localparam int COEF_DEPTH = 24576;
  localparam int SYM_DEPTH = 16384;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_PRBS = MAX_SEGMENTS * 128;
  localparam int SMP_QUEUE_DEPTH = 2 * SMP_DEPTH;
  localparam int COEF_QUEUE_DEPTH = 2 * COEF_DEPTH;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_SKEW_NS = 2.5;
  localparam int APB_HANG_CYCLES = 64;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [95:0] s_smp_tdata = '0;
  logic s_smp_tvalid = 1'b0;
  logic s_smp_tready;
  logic s_smp_tlast = 1'b0;
  logic [63:0] s_coef_tdata = '0;
  logic s_coef_tvalid = 1'b0;
  logic s_coef_tready;
  logic s_coef_tlast = 1'b0;
  logic [31:0] m_sym_tdata;
  logic [12:0] m_sym_tuser;
  logic m_sym_tvalid;
  logic m_sym_tready = 1'b0;
  logic m_sym_tlast;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cranberry_sic dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_smp_tdata(s_smp_tdata),
    .s_smp_tvalid(s_smp_tvalid),
    .s_smp_tready(s_smp_tready),
    .s_smp_tlast(s_smp_tlast),
    .s_coef_tdata(s_coef_tdata),
    .s_coef_tvalid(s_coef_tvalid),
    .s_coef_tready(s_coef_tready),
    .s_coef_tlast(s_coef_tlast),
    .m_sym_tdata(m_sym_tdata),
    .m_sym_tuser(m_sym_tuser),
    .m_sym_tvalid(m_sym_tvalid),
    .m_sym_tready(m_sym_tready),
    .m_sym_tlast(m_sym_tlast),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 0.889;
  real clk_high_ns = 0.445;
  real clk_low_ns = 0.444;
  real clk_skew_ns = 0.222;
  real pclk_phase_ns = 0.0;
  realtime deadline_ns = 1.0e6;
  bit checking = 1'b0;
  longint cycle = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, seed %0d, at %0t ps, core cycle %0d)", message, test_name, seed, $realtime, cycle);
    $error("%s", message);
    $finish;
  endfunction

  // Random numbers (xorshift, seeded by +seed)
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Clocks
  task automatic run_clk();
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  endtask

  // Inputs change a quarter period after the rising edge, so that no sample of them races an edge.
  task automatic clk_edges(int count);
    repeat (count) @(posedge clk);
    #(clk_skew_ns);
  endtask

  task automatic pclk_edges(int count);
    repeat (count) @(posedge pclk);
    #(PCLK_SKEW_NS);
  endtask

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) fail($sformatf("watchdog: no verdict after %0.0f ns", deadline_ns));
    end
  end

  // Case files

  logic [31:0] case_cfg [8];
  logic [7:0] case_soft [256];
  logic [99:0] case_smp [SMP_DEPTH];
  logic [67:0] case_coef [COEF_DEPTH];
  logic [47:0] case_sym [SYM_DEPTH];
  bit case_sym_saturated [SYM_DEPTH];
  logic [31:0] case_sat [MAX_SEGMENTS + 1];

  string case_name = "";
  int case_shift = 0;
  int case_last_prb = 0;
  int case_prbs = 1;
  int case_segments = 0;
  int smp_total = 0;
  int coef_total = 0;
  int sym_total = 0;
  int smp_segment_start [MAX_SEGMENTS + 1];
  int coef_segment_start [MAX_SEGMENTS + 1];
  int sym_segment_start [MAX_SEGMENTS + 1];
  int coef_prb_start [MAX_PRBS + 1];
  int sym_prb_start [MAX_PRBS + 1];

  // Every line must have its spare top bits clear, and the entry past the last line must still hold the
  // all-ones fill, so a file with too few or too many lines fails.
  function automatic void check_lines(string file, int count, int clear_lines, bit past_end_untouched);
    if (clear_lines != count) fail($sformatf("%s: %0d of %0d lines were read", file, clear_lines, count));
    if (!past_end_untouched) fail($sformatf("%s holds more than %0d lines", file, count));
  endfunction

  task automatic load_case(string name);
    string folder;
    int clear_lines;
    int segment;
    int prbs;
    int prb;
    int flags;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_cfg[i]) case_cfg[i] = '1;
    foreach (case_soft[i]) case_soft[i] = '1;
    foreach (case_smp[i]) case_smp[i] = '1;
    foreach (case_coef[i]) case_coef[i] = '1;
    foreach (case_sym[i]) case_sym[i] = '1;
    foreach (case_sat[i]) case_sat[i] = '1;

    $readmemh({folder, "cfg.hex"}, case_cfg);
    foreach (case_cfg[i]) if (case_cfg[i] === '1) fail({folder, "cfg.hex: fewer than 8 lines"});
    case_shift = int'(case_cfg[0]);
    case_last_prb = int'(case_cfg[1]);
    case_prbs = case_last_prb + 1;
    smp_total = int'(case_cfg[2]);
    coef_total = int'(case_cfg[3]);
    sym_total = int'(case_cfg[4]);
    case_segments = int'(case_cfg[5]);
    if (case_shift > 31 || case_last_prb > 127 || smp_total > SMP_DEPTH || coef_total > COEF_DEPTH
        || sym_total > SYM_DEPTH || case_segments < 1 || case_segments > MAX_SEGMENTS) begin
      fail($sformatf("%scfg.hex out of range", folder));
    end
    if (int'(case_cfg[6]) != 48 * case_prbs || smp_total != case_segments * 48 * case_prbs) begin
      fail($sformatf("%scfg.hex: %0d sample beats for %0d segments of %0d PRBs", folder, smp_total, case_segments, case_prbs));
    end

    $readmemh({folder, "soft.hex"}, case_soft);
    clear_lines = 0;
    foreach (case_soft[i]) if (case_soft[i][7:6] == 2'b00) clear_lines++;
    check_lines({folder, "soft.hex"}, 256, clear_lines, 1'b1);

    $readmemh({folder, "smp.hex"}, case_smp);
    clear_lines = 0;
    for (int i = 0; i < smp_total; i++) if (case_smp[i][99:97] == 3'b000) clear_lines++;
    check_lines({folder, "smp.hex"}, smp_total, clear_lines, smp_total == SMP_DEPTH || case_smp[smp_total] === '1);

    $readmemh({folder, "coef.hex"}, case_coef);
    clear_lines = 0;
    for (int i = 0; i < coef_total; i++) if (case_coef[i][67:65] == 3'b000) clear_lines++;
    check_lines({folder, "coef.hex"}, coef_total, clear_lines, coef_total == COEF_DEPTH || case_coef[coef_total] === '1);

    // The saturation flag is split off, so that the rest of the word compares with the ports.
    $readmemh({folder, "sym.hex"}, case_sym);
    clear_lines = 0;
    for (int i = 0; i < sym_total; i++) if (case_sym[i][47] == 1'b0) clear_lines++;
    check_lines({folder, "sym.hex"}, sym_total, clear_lines, sym_total == SYM_DEPTH || case_sym[sym_total] === '1);
    for (int i = 0; i < sym_total; i++) begin
      case_sym_saturated[i] = case_sym[i][46];
      case_sym[i][46] = 1'b0;
    end

    // Segments of the sample stream
    segment = 0;
    smp_segment_start[0] = 0;
    for (int i = 0; i < smp_total; i++) begin
      if (case_smp[i][96]) begin
        segment++;
        if (segment <= case_segments) smp_segment_start[segment] = i + 1;
      end
    end
    if (segment != case_segments) fail($sformatf("%ssmp.hex has %0d segments, not %0d", folder, segment, case_segments));
    for (int s = 0; s < case_segments; s++) begin
      if (smp_segment_start[s + 1] - smp_segment_start[s] != 48 * case_prbs) fail($sformatf("%ssmp.hex: segment %0d is short", folder, s));
    end

    // PRBs and segments of the coefficient stream
    prbs = 0;
    coef_prb_start[0] = 0;
    coef_segment_start[0] = 0;
    for (int i = 0; i < coef_total; i++) begin
      if (i == coef_prb_start[prbs] && int'(case_coef[i][54:48]) != prbs % case_prbs) begin
        fail($sformatf("%scoef.hex: beat %0d starts PRB %0d, not %0d", folder, i, case_coef[i][54:48], prbs % case_prbs));
      end
      if (case_coef[i][64]) begin
        prbs++;
        if (prbs > MAX_PRBS) fail({folder, "coef.hex: too many PRBs"});
        coef_prb_start[prbs] = i + 1;
        if (prbs % case_prbs == 0 && prbs / case_prbs <= case_segments) coef_segment_start[prbs / case_prbs] = i + 1;
      end
    end
    if (prbs != case_segments * case_prbs || coef_prb_start[prbs] != coef_total) begin
      fail($sformatf("%scoef.hex has %0d PRBs, not %0d", folder, prbs, case_segments * case_prbs));
    end

    // PRBs and segments of the symbol stream
    segment = 0;
    prbs = 0;
    sym_segment_start[0] = 0;
    for (int i = 0; i < sym_total; i++) begin
      prb = segment * case_prbs + int'(case_sym[i][42:32]) / 12;
      if (prb >= prbs) begin
        if (prb != prbs) fail($sformatf("%ssym.hex: PRB %0d has no symbols", folder, prbs));
        sym_prb_start[prbs] = i;
        prbs++;
      end
      if (case_sym[i][45]) begin
        segment++;
        if (segment <= case_segments) sym_segment_start[segment] = i + 1;
      end
    end
    sym_prb_start[prbs] = sym_total;
    if (segment != case_segments || sym_segment_start[segment] != sym_total || prbs != case_segments * case_prbs) begin
      fail($sformatf("%ssym.hex has %0d segments and %0d PRBs", folder, segment, prbs));
    end
    for (int s = 0; s < case_segments; s++) begin
      if (sym_segment_start[s + 1] - sym_segment_start[s] != int'(case_cfg[7])) begin
        fail($sformatf("%ssym.hex: segment %0d has %0d symbols, cfg.hex says %0d", folder, s,
                       sym_segment_start[s + 1] - sym_segment_start[s], case_cfg[7]));
      end
    end
    // SAT_COUNT of each segment, which must equal the flags that the segment sends
    $readmemh({folder, "sat.hex"}, case_sat);
    clear_lines = 0;
    for (int s = 0; s < case_segments; s++) if (case_sat[s][31:SAT_COUNT_BITS] == '0) clear_lines++;
    check_lines({folder, "sat.hex"}, case_segments, clear_lines, case_sat[case_segments] === '1);
    for (int s = 0; s < case_segments; s++) begin
      flags = 0;
      for (int i = sym_segment_start[s]; i < sym_segment_start[s + 1]; i++) flags += int'(case_sym_saturated[i]);
      if (flags != int'(case_sat[s])) fail($sformatf("%ssat.hex: segment %0d counts %0d, its symbols carry %0d flags", folder, s, case_sat[s], flags));
    end

    $display("case %s: %0d segments of %0d PRBs, shift %0d, %0d sample beats, %0d coefficient beats, %0d symbols",
             name, case_segments, case_prbs, case_shift, smp_total, coef_total, sym_total);
  endtask

  // Stream sources and sink

  logic [99:0] smp_queue [SMP_QUEUE_DEPTH];
  logic [67:0] coef_queue [COEF_QUEUE_DEPTH];
  int smp_queued = 0;
  int smp_sent = 0;
  int coef_queued = 0;
  int coef_sent = 0;

  int smp_gap_percent = 0;
  int coef_gap_percent = 0;
  int sym_stall_percent = 0;
  int sym_long_stall_percent = 0;
  int sym_stall_left = 0;
  bit sym_hold_off = 1'b0;

  // The demapper takes the expected symbols up to, not including, number sym_hold_from and then holds
  // m_sym_tready at 0.
  int sym_hold_from = -1;

  // A segment's last symbol waits for m_sym_tready until the clk edge before tlast_release_ns, or
  // while tlast_gate is set.
  bit tlast_hold = 1'b0;
  realtime tlast_release_ns = 0.0;
  bit tlast_gate = 1'b0;

  // Handshakes of the next rising edge, as sampled at the falling edge before it
  bit smp_fire = 1'b0;
  bit coef_fire = 1'b0;
  bit sym_fire = 1'b0;

  function automatic void queue_clear();
    if (smp_sent != smp_queued || coef_sent != coef_queued) fail("queues cleared while beats are still pending");
    smp_queued = 0;
    smp_sent = 0;
    coef_queued = 0;
    coef_sent = 0;
  endfunction

  function automatic void queue_smp(logic [99:0] beat);
    if (smp_queued == SMP_QUEUE_DEPTH) fail("sample queue full");
    smp_queue[smp_queued] = beat;
    smp_queued++;
  endfunction

  function automatic void queue_coef(logic [67:0] beat);
    if (coef_queued == COEF_QUEUE_DEPTH) fail("coefficient queue full");
    coef_queue[coef_queued] = beat;
    coef_queued++;
  endfunction

  function automatic void queue_segments(int first, int count);
    for (int i = smp_segment_start[first]; i < smp_segment_start[first + count]; i++) queue_smp(case_smp[i]);
    for (int i = coef_segment_start[first]; i < coef_segment_start[first + count]; i++) queue_coef(case_coef[i]);
  endfunction

  function automatic void queue_prbs(int first, int count);
    for (int i = 48 * first; i < 48 * (first + count); i++) queue_smp(case_smp[i]);
    for (int i = coef_prb_start[first]; i < coef_prb_start[first + count]; i++) queue_coef(case_coef[i]);
  endfunction

  function automatic void set_pace(int smp_gap, int coef_gap, int stall, int long_stall);
    smp_gap_percent = smp_gap;
    coef_gap_percent = coef_gap;
    sym_stall_percent = stall;
    sym_long_stall_percent = long_stall;
  endfunction

  function automatic void drive_streams();
    if (smp_fire) smp_sent++;
    if (coef_fire) coef_sent++;

    // A beat on offer stays until it is taken. Between beats the data lines carry noise.
    if (!(s_smp_tvalid && !smp_fire)) begin
      if (smp_sent < smp_queued && !chance(smp_gap_percent)) begin
        s_smp_tvalid = 1'b1;
        {s_smp_tlast, s_smp_tdata} = smp_queue[smp_sent][96:0];
      end else begin
        s_smp_tvalid = 1'b0;
        s_smp_tlast = random32() % 2 == 0;
        s_smp_tdata = {random32(), random32(), random32()};
      end
    end

    if (!(s_coef_tvalid && !coef_fire)) begin
      if (coef_sent < coef_queued && !chance(coef_gap_percent)) begin
        s_coef_tvalid = 1'b1;
        {s_coef_tlast, s_coef_tdata} = coef_queue[coef_sent][64:0];
      end else begin
        s_coef_tvalid = 1'b0;
        s_coef_tlast = random32() % 2 == 0;
        s_coef_tdata = {random32(), random32()};
      end
    end

    if (sym_hold_off || (sym_hold_from >= 0 && sym_next >= sym_hold_from)) begin
      m_sym_tready = 1'b0;
    end else if (tlast_hold && m_sym_tvalid && m_sym_tlast && $realtime < tlast_release_ns) begin
      m_sym_tready = 1'b0;
    end else if (tlast_gate && m_sym_tvalid && m_sym_tlast) begin
      m_sym_tready = 1'b0;
    end else if (sym_stall_left > 0) begin
      sym_stall_left--;
      m_sym_tready = 1'b0;
    end else if (chance(sym_long_stall_percent)) begin
      sym_stall_left = random_range(8, 60);
      m_sym_tready = 1'b0;
    end else begin
      m_sym_tready = !chance(sym_stall_percent);
    end
  endfunction

  task automatic run_stream_drivers();
    forever begin
      @(posedge clk);
      #(clk_skew_ns);
      drive_streams();
    end
  endtask

  // Core-side monitor, sampled at the falling edge of clk, where every port holds what the next
  // rising edge samples

  // Expected symbols run from case_sym[sym_next] up to, not including, case_sym[sym_limit]. A halted
  // segment may stop anywhere in its range. After a restart that does not wait for STATUS.busy, the
  // symbols of the cut segment may go on until the first symbol of the armed range.
  int sym_next = 0;
  int sym_limit = 0;
  bit sym_armed = 1'b0;
  int sym_armed_next = 0;
  int sym_armed_limit = 0;
  int sym_cut_end = 0;
  bit sym_ignore = 1'b0;
  int sym_received = 0;
  int sym_ignored = 0;
  int sym_ignored_ends = 0;
  longint tlast_cycle [$];
  realtime tlast_edge_ns = 0.0;

  int rst_low_samples = 0;
  int rst_high_samples = 0;
  int last_rst_low_length = 0;

  bit sym_waiting = 1'b0;
  logic [45:0] sym_held = '0;
  bit smp_waiting = 1'b0;
  logic [96:0] smp_held = '0;
  bit coef_waiting = 1'b0;
  logic [64:0] coef_held = '0;

  int smp_refused = 0;
  int coef_refused = 0;
  int sym_withdrawn = 0;

  // Spacing of symbols after the first segment end, and the last stretch with a tready low
  longint last_sym_cycle = 0;
  int sym_gaps_checked = 0;
  int sym_gaps_wide = 0;
  int widest_sym_gap = 0;
  longint ready_low_from = -1;
  int ready_low_cycles = 0;

  // Whole PRBs by which the coefficients lead the samples
  int coef_prbs_in = 0;
  int most_lead = 0;

  // The beat that carries a framing error, and what the other stream had delivered by then
  bit error_watch = 1'b0;
  bit error_on_samples = 1'b0;
  int error_beat = 0;
  bit error_seen = 1'b0;
  int other_before_error = 0;
  bit other_with_error = 1'b0;

  // SAT_COUNT as the reference model steps it, from the flags of the symbols seen to leave. Where the
  // bench can't tell the core cycle of a restart write, the running count and the register are kept as
  // ranges. Every segment end must be followed by a read of SAT_COUNT before the next one.
  int sat_low = 0;
  int sat_high = 0;
  int run_low = 0;
  int run_high = 0;
  bit sat_window = 1'b0;
  int window_flags = 0;
  longint sat_restart_edge_ps = -1;
  bit sat_restart_now = 1'b0;
  int sat_restarts_placed = 0;
  int sat_updates = 0;
  bit sat_pending = 1'b0;
  bit sat_reading = 1'b0;
  longint sat_pending_cycle = 0;
  int sat_segment_ends = 0;
  int sat_exact_reads = 0;
  int sat_range_reads = 0;
  string sat_missed [$];

  // A read under way decides itself whether it saw the segment end before this one. The ends of a
  // segment whose symbols the bench ignores need no read.
  function automatic void sat_segment_end(int low, int high, bit known = 1'b1);
    if (sat_pending && !sat_reading) sat_missed.push_back($sformatf("segment end at core cycle %0d", sat_pending_cycle));
    sat_low = low;
    sat_high = high;
    sat_updates++;
    sat_segment_ends++;
    sat_pending = known;
    sat_pending_cycle = cycle;
  endfunction

  // One transfer, with its flag as a range (0 to 1 for a symbol that the bench does not know)
  function automatic void sat_transfer(int flag_low, int flag_high, bit last);
    if (rst_low_samples > 0) return;
    if (sat_window) begin
      window_flags += flag_high;
      if (last) sat_segment_end(0, run_high + window_flags, !sym_ignore);
      return;
    end
    if (last) begin
      // A restart in the same cycle still lets the completed segment's count through.
      sat_segment_end(run_low + flag_low, run_high + flag_high, !sym_ignore);
      run_low = 0;
      run_high = 0;
    end else if (sat_restart_now) begin
      run_low = 0;
      run_high = 0;
    end else begin
      run_low += flag_low;
      run_high += flag_high;
    end
    if (run_low >= 1 << SAT_COUNT_BITS) fail($sformatf("the expected running saturation count reached %0d", run_low));
  endfunction

  function automatic void sat_core_reset();
    if (rst_low_samples != 1) return;
    if (sat_pending) sat_missed.push_back($sformatf("segment end at core cycle %0d, before a core reset", sat_pending_cycle));
    sat_pending = 1'b0;
    sat_updates++;
    sat_low = 0;
    sat_high = 0;
    run_low = 0;
    run_high = 0;
    window_flags = 0;
  endfunction

  function automatic void sat_window_open();
    sat_window = 1'b1;
    window_flags = 0;
  endfunction

  // Transfers after the restart's cycle count on, those before it and in it do not.
  function automatic void sat_window_close();
    sat_window = 1'b0;
    run_low = 0;
    run_high = window_flags;
  endfunction

  function automatic string describe_symbol(logic [47:0] word);
    return $sformatf("tlast %0d layer %0d subcarrier %0d I %0d Q %0d", word[45], word[44:43], word[42:32],
                     $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  function automatic void check_symbol();
    logic [47:0] got;

    got = {2'b00, m_sym_tlast, m_sym_tuser, m_sym_tdata};
    if (sym_ignore) begin
      sym_ignored++;
      if (m_sym_tlast) sym_ignored_ends++;
      sat_transfer(0, 1, m_sym_tlast);
      return;
    end
    if (sym_next < sym_limit && got === case_sym[sym_next]) begin
      sat_transfer(int'(case_sym_saturated[sym_next]), int'(case_sym_saturated[sym_next]), m_sym_tlast);
      sym_next++;
    end else if (sym_armed && got === case_sym[sym_armed_next]) begin
      sat_transfer(int'(case_sym_saturated[sym_armed_next]), int'(case_sym_saturated[sym_armed_next]), m_sym_tlast);
      sym_cut_end = sym_next;
      sym_next = sym_armed_next + 1;
      sym_limit = sym_armed_limit;
      sym_armed = 1'b0;
    end else if (sym_next >= sym_limit) begin
      fail($sformatf("extra symbol after symbol %0d of case %s: %s", sym_limit, case_name, describe_symbol(got)));
    end else begin
      fail($sformatf("symbol %0d of case %s differs: got %s, expected %s", sym_next, case_name,
                     describe_symbol(got), describe_symbol(case_sym[sym_next])));
    end
    if (tlast_cycle.size() > 0) begin
      sym_gaps_checked++;
      if (cycle - last_sym_cycle != 4) sym_gaps_wide++;
      if (int'(cycle - last_sym_cycle) > widest_sym_gap) widest_sym_gap = int'(cycle - last_sym_cycle);
    end
    last_sym_cycle = cycle;
    if (m_sym_tlast) begin
      tlast_cycle.push_back(cycle);
      tlast_edge_ns = $realtime + clk_low_ns;
    end
    sym_received++;
  endfunction

  function automatic void check_reset_ports();
    bit shut;

    shut = rst_low_samples >= RESET_SHUT_FROM
        || (rst_high_samples >= 1 && rst_high_samples <= RESET_SHUT_AFTER && last_rst_low_length >= RESET_SHUT_FROM);
    if (shut && (s_smp_tready || s_coef_tready || m_sym_tvalid || m_sym_tlast)) begin
      fail($sformatf("a stream port is open in core reset: s_smp_tready %0d s_coef_tready %0d m_sym_tvalid %0d m_sym_tlast %0d",
                     s_smp_tready, s_coef_tready, m_sym_tvalid, m_sym_tlast));
    end
  endfunction

  function automatic void check_stream_rules();
    // The symbol stream holds a waiting beat, unless a core reset withdraws it.
    if (sym_waiting && !m_sym_tvalid && rst_low_samples > 0) sym_withdrawn++;
    if (sym_waiting && rst_low_samples == 0) begin
      if (!m_sym_tvalid) fail("m_sym_tvalid fell before the beat was taken");
      if ({m_sym_tlast, m_sym_tuser, m_sym_tdata} !== sym_held) fail("m_sym data changed while the beat waited for m_sym_tready");
    end
    sym_waiting = m_sym_tvalid && !m_sym_tready;
    sym_held = {m_sym_tlast, m_sym_tuser, m_sym_tdata};

    // The bench's own sources keep the same rules.
    if (smp_waiting && !(s_smp_tvalid && {s_smp_tlast, s_smp_tdata} === smp_held)) fail("sample source dropped a waiting beat");
    smp_waiting = s_smp_tvalid && !s_smp_tready;
    smp_held = {s_smp_tlast, s_smp_tdata};
    if (coef_waiting && !(s_coef_tvalid && {s_coef_tlast, s_coef_tdata} === coef_held)) fail("coefficient source dropped a waiting beat");
    coef_waiting = s_coef_tvalid && !s_coef_tready;
    coef_held = {s_coef_tlast, s_coef_tdata};

    if (smp_waiting) smp_refused++;
    if (coef_waiting) coef_refused++;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      rst_low_samples++;
      rst_high_samples = 0;
    end else begin
      if (rst_low_samples > 0) last_rst_low_length = rst_low_samples;
      rst_low_samples = 0;
      rst_high_samples++;
    end

    smp_fire = s_smp_tvalid && s_smp_tready;
    coef_fire = s_coef_tvalid && s_coef_tready;
    sym_fire = m_sym_tvalid && m_sym_tready;

    // A restart placed at the coming rising edge
    sat_restart_now = sat_restart_edge_ps >= 0
        && longint'(($realtime + clk_low_ns) * 1000.0 + 0.5) - sat_restart_edge_ps <= 1
        && sat_restart_edge_ps - longint'(($realtime + clk_low_ns) * 1000.0 + 0.5) <= 1;
    if (!rst_n) sat_core_reset();

    if (checking) begin
      check_reset_ports();
      check_stream_rules();
      if (sym_fire) check_symbol();
      watch_slots();
      if (sat_restart_now && !sym_fire && rst_low_samples == 0) begin
        run_low = 0;
        run_high = 0;
      end
      if (!s_smp_tready || !s_coef_tready) begin
        if (ready_low_from < 0) ready_low_from = cycle;
      end else if (ready_low_from >= 0) begin
        ready_low_cycles = int'(cycle - ready_low_from);
        ready_low_from = -1;
      end

      if (sat_restart_now) begin
        sat_restart_edge_ps = -1;
        sat_restarts_placed++;
      end

      while (coef_prbs_in < case_segments * case_prbs && coef_sent >= coef_prb_start[coef_prbs_in + 1]) coef_prbs_in++;
      if (coef_prbs_in - smp_sent / 48 > most_lead) most_lead = coef_prbs_in - smp_sent / 48;

      if (error_watch && !error_seen) begin
        if (error_on_samples && smp_fire && smp_sent == error_beat) begin
          error_seen = 1'b1;
          other_before_error = coef_sent;
          other_with_error = coef_fire;
        end
        if (!error_on_samples && coef_fire && coef_sent == error_beat) begin
          error_seen = 1'b1;
          other_before_error = smp_sent;
          other_with_error = smp_fire;
        end
      end
    end
  end

  // APB master: drives after the rising edge of pclk and samples at the falling one

  typedef enum {APB_OKAY, APB_SLVERR, APB_ABANDONED} apb_outcome_t;

  int apb_cycles = 0;
  bit apb_first_after_reset = 1'b0;
  realtime apb_setup_ns = 0.0;
  realtime apb_end_ns = 0.0;
  realtime rst_rise_ns = 0.0;
  int presetn_low_samples = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output apb_outcome_t outcome);
    int access_cycles;

    rdata = '0;
    outcome = APB_ABANDONED;
    @(posedge pclk);
    apb_setup_ns = $realtime;
    #(PCLK_SKEW_NS);
    if (!presetn) return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : random32();
    @(posedge pclk);
    #(PCLK_SKEW_NS);
    if (!presetn) return;
    penable = 1'b1;
    access_cycles = 1;
    forever begin
      @(negedge pclk);
      if (!presetn) return;
      if (pready) break;
      access_cycles++;
      if (access_cycles > APB_HANG_CYCLES) fail($sformatf("APB access to 0x%03h got no pready in %0d cycles", address, APB_HANG_CYCLES));
    end
    rdata = prdata;
    outcome = pslverr ? APB_SLVERR : APB_OKAY;
    apb_cycles = access_cycles;
    apb_end_ns = $realtime + PCLK_PERIOD_NS / 2.0;
    if (pslverr && !write && prdata !== '0) fail($sformatf("APB read of 0x%03h ended with pslverr and data 0x%08h", address, prdata));
    if (access_cycles > APB_ACCESS_CYCLES && !apb_first_after_reset) begin
      fail($sformatf("APB access to 0x%03h took %0d access cycles, over %0d", address, access_cycles, APB_ACCESS_CYCLES));
    end
    apb_first_after_reset = 1'b0;
    @(posedge pclk);
    #(PCLK_SKEW_NS);
    psel = 1'b0;
    penable = 1'b0;
    paddr = random32();
    pwdata = random32();
    pwrite = random32() % 2 == 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output apb_outcome_t outcome);
    apb_transfer(1'b0, address, '0, data, outcome);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output apb_outcome_t outcome);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, outcome);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    apb_outcome_t outcome;
    apb_write(address, data, outcome);
    if (outcome != APB_OKAY) fail($sformatf("APB write of 0x%08h to 0x%03h ended %s", data, address, outcome.name()));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    apb_outcome_t outcome;
    apb_read(address, data, outcome);
    if (outcome != APB_OKAY) fail($sformatf("APB read of 0x%03h ended %s", address, outcome.name()));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    end
  endtask

  // SAT_COUNT against the tracker. A segment end during the read allows the value before or after it.
  task automatic sat_read_check(string where);
    logic [31:0] data;
    apb_outcome_t outcome;
    int updates;
    int low;
    int high;
    longint pending_cycle;
    bit was_pending;
    bit old_value;
    bit new_value;

    updates = sat_updates;
    low = sat_low;
    high = sat_high;
    pending_cycle = sat_pending_cycle;
    was_pending = sat_pending;
    sat_reading = 1'b1;
    apb_read(ADDR_SAT_COUNT, data, outcome);
    sat_reading = 1'b0;
    if (outcome != APB_OKAY) fail($sformatf("SAT_COUNT read %s ended %s", where, outcome.name()));
    if (data[31:SAT_COUNT_BITS] != '0) fail($sformatf("SAT_COUNT reads 0x%08h %s, with bits above bit %0d set", data, where, SAT_COUNT_BITS - 1));
    if (sat_updates == updates) begin
      if (int'(data) < sat_low || int'(data) > sat_high) begin
        if (sat_low == sat_high) fail($sformatf("SAT_COUNT reads %0d %s, expected %0d", data, where, sat_low));
        else fail($sformatf("SAT_COUNT reads %0d %s, expected %0d to %0d", data, where, sat_low, sat_high));
      end
      if (sat_low == sat_high) sat_exact_reads++;
      else sat_range_reads++;
      sat_pending = 1'b0;
    end else if (sat_updates == updates + 1) begin
      old_value = int'(data) >= low && int'(data) <= high;
      new_value = int'(data) >= sat_low && int'(data) <= sat_high;
      if (!old_value && !new_value) begin
        fail($sformatf("SAT_COUNT reads %0d %s across a segment end, expected %0d to %0d before it or %0d to %0d after it",
                       data, where, low, high, sat_low, sat_high));
      end
      if (!old_value) begin
        if (was_pending) sat_missed.push_back($sformatf("segment end at core cycle %0d", pending_cycle));
        sat_pending = 1'b0;
      end
    end else begin
      fail($sformatf("%0d SAT_COUNT updates during one read %s", sat_updates - updates, where));
    end
  endtask

  string sat_context = "";

  task automatic sat_check_pending(string where = "after a segment end");
    if (sat_pending) sat_read_check({where, sat_context});
  endtask

  // every register but the soft table at its reset value
  task automatic expect_reset_values();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, STATUS_HALTED);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    read_expect(ADDR_COMBINE, COMBINE_RESET);
    read_expect(ADDR_SEGMENT, SEGMENT_RESET);
    read_expect(ADDR_SEG_COUNT, 32'h0);
    read_expect(ADDR_SAT_COUNT, 32'h0);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    apb_outcome_t outcome;
    string access;
    access = "read";
    if (write) access = "write";
    apb_transfer(write, address, data, rdata, outcome);
    if (outcome != APB_SLVERR) fail($sformatf("APB %s of 0x%03h ended %s, not with pslverr", access, address, outcome.name()));
  endtask

  // Accesses that start four pclk cycles or more after rst_n rises are performed.
  task automatic wait_apb_after_core_reset();
    while ($realtime < rst_rise_ns + real'(APB_WINDOW_CYCLES) * PCLK_PERIOD_NS) @(posedge pclk);
  endtask

  task automatic wait_irq(logic level);
    for (int i = 0; i <= IRQ_CYCLES; i++) begin
      if (irq === level) return;
      @(negedge pclk);
    end
    if (irq !== level) fail($sformatf("irq is not %0d within %0d pclk cycles", level, IRQ_CYCLES));
  endtask

  // While presetn is held the APB outputs and irq are 0.
  always @(negedge pclk) begin
    if (!presetn) presetn_low_samples++;
    else presetn_low_samples = 0;
    if (checking && presetn_low_samples >= RESET_SHUT_FROM && (pready || pslverr || prdata !== '0 || irq)) begin
      fail($sformatf("APB outputs not 0 in APB reset: pready %0d pslverr %0d prdata 0x%08h irq %0d", pready, pslverr, prdata, irq));
    end
  end

  // Resets, each asserted and released just after an edge of its own clock

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(clk_skew_ns);
    rst_n = 1'b0;
    clk_edges(cycles);
    rst_n = 1'b1;
    rst_rise_ns = $realtime;
    apb_first_after_reset = 1'b1;
  endtask

  // Asserts presetn at once, so call it just after a rising edge of pclk. The APB master is on the
  // same reset, so it drops its transfer at the same time.
  task automatic apb_reset_now(int cycles = APB_RESET_CYCLES);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pclk_edges(cycles);
    presetn = 1'b1;
    apb_first_after_reset = 1'b1;
  endtask

  task automatic apb_reset();
    pclk_edges(1);
    apb_reset_now();
  endtask

  task automatic both_resets();
    fork
      core_reset();
      apb_reset();
    join
  endtask

  // Block set-up and waits

  task automatic write_soft_table();
    for (int i = 0; i < 256; i++) write_ok(ADDR_SOFT_TABLE + 12'(4 * i), {26'(random32()), case_soft[i][5:0]});
  endtask

  task automatic configure_case(bit with_soft_table = 1'b1);
    write_ok(ADDR_COMBINE, case_shift);
    write_ok(ADDR_SEGMENT, case_last_prb);
    if (with_soft_table) write_soft_table();
    read_expect(ADDR_COMBINE, case_shift);
    read_expect(ADDR_SEGMENT, case_last_prb);
  endtask

  // Both ingresses must be ready within 40 core cycles of the write, which the core performs before
  // the access ends. With no source valid, a tready is low only while the restart runs.
  task automatic restart_block();
    int waited;

    ready_low_cycles = 0;
    sat_window_open();
    write_ok(ADDR_CTRL, 32'h1);
    sat_window_close();
    waited = 0;
    forever begin
      @(negedge clk);
      if (s_smp_tready && s_coef_tready) break;
      waited++;
      if (waited > RESTART_CYCLES) fail($sformatf("the ingresses are not ready %0d cycles after CTRL.restart", RESTART_CYCLES));
    end
    // The monitor closes the window at the same falling edge, so read it one edge later.
    clk_edges(1);
    if (ready_low_cycles > RESTART_CYCLES) fail($sformatf("a tready was low for %0d cycles in a restart", ready_low_cycles));
    read_expect(ADDR_STATUS, 32'h0, STATUS_HALTED);
  endtask

  function automatic void expect_segments(int first, int count);
    sym_next = sym_segment_start[first];
    sym_limit = sym_segment_start[first + count];
    sym_armed = 1'b0;
  endfunction

  task automatic wait_sources(int limit_cycles = 200000);
    int waited = 0;
    while (smp_sent < smp_queued || coef_sent < coef_queued) begin
      @(negedge clk);
      sat_check_pending();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("sources stuck: %0d of %0d sample and %0d of %0d coefficient beats taken",
                       smp_sent, smp_queued, coef_sent, coef_queued));
      end
    end
  endtask

  // Every expected symbol must come with no gap of limit_cycles; an extra one fails in the monitor.
  task automatic wait_symbols(int limit_cycles = 20000);
    int waited = 0;
    int last = sym_received;
    while (sym_armed || sym_next < sym_limit) begin
      @(negedge clk);
      if (sym_received != last) begin
        last = sym_received;
        waited = 0;
      end else begin
        waited++;
      end
      if (waited > limit_cycles) fail($sformatf("missing symbols: %0d expected symbols of case %s did not come",
                                                sym_limit - sym_next, case_name));
      sat_check_pending();
    end
    clk_edges(64);
    sat_check_pending();
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_ok(ADDR_STATUS, status);
      if (!(status & STATUS_BUSY)) return;
    end
    fail("STATUS.busy stays set");
  endtask

  task automatic stream_case(int smp_gap = 0, int coef_gap = 0, int stall = 0, int long_stall = 0);
    queue_clear();
    set_pace(smp_gap, coef_gap, stall, long_stall);
    expect_segments(0, case_segments);
    queue_segments(0, case_segments);
    wait_sources();
    wait_symbols();
    set_pace(0, 0, 0, 0);
    $display("case %s: all %0d symbols as expected", case_name, sym_total);
  endtask

  task automatic run_case(string name);
    load_case(name);
    configure_case();
    restart_block();
    stream_case();
  endtask

  // Tests

  task automatic test_workload();
    longint steady;
    logic [31:0] count;
    realtime stream_start_ns;

    load_case("workload");
    configure_case();
    restart_block();
    stream_start_ns = $realtime;
    stream_case();
    $display("FIGURE stream_start_ns %0.1f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    if (case_segments < 2) fail("the workload case needs two segments to measure one in steady state");
    if (tlast_cycle.size() != case_segments) fail($sformatf("%0d segment ends seen, not %0d", tlast_cycle.size(), case_segments));
    steady = tlast_cycle[1] - tlast_cycle[0];
    for (int s = 2; s < tlast_cycle.size(); s++) $display("segment %0d took %0d core cycles", s, tlast_cycle[s] - tlast_cycle[s - 1]);
    $display("FIGURE symbol_cycles %0d", steady);
    // At full rate the block sends one symbol every four cycles.
    if (sym_gaps_wide != 0) begin
      fail($sformatf("%0d of %0d symbols after the first segment came later than 4 cycles after the one before, at most %0d",
                     sym_gaps_wide, sym_gaps_checked, widest_sym_gap));
    end
    if (steady > SYMBOL_CYCLES_LIMIT) fail($sformatf("a segment takes %0d core cycles, over the %0d of a symbol", steady, SYMBOL_CYCLES_LIMIT));
    wait_idle();
    read_expect(ADDR_STATUS, 32'h0);
    read_ok(ADDR_SEG_COUNT, count);
    if (count[15:0] != 16'(case_segments)) fail($sformatf("SEG_COUNT is %0d after %0d segments", count[15:0], case_segments));
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
  endtask

  // Samples often idle and coefficients nearly always valid, so the coefficients run ahead as far as
  // s_coef_tready lets them, while the demapper stalls at random. Odd seeds take the case with one to
  // four layers, even seeds the one with every modulation.
  task automatic test_stalls();
    if (seed % 2 == 1) load_case("layers");
    else load_case("modulations");
    configure_case();
    restart_block();
    coef_prbs_in = 0;
    most_lead = 0;
    smp_refused = 0;
    coef_refused = 0;
    set_pace(random_range(40, 70), random_range(0, 10), random_range(10, 50), random_range(1, 4));
    $display("pace: sample gaps %0d%%, coefficient gaps %0d%%, symbol stalls %0d%%, long stalls %0d%%",
             smp_gap_percent, coef_gap_percent, sym_stall_percent, sym_long_stall_percent);
    stream_case(smp_gap_percent, coef_gap_percent, sym_stall_percent, sym_long_stall_percent);
    $display("coefficients ran up to %0d whole PRBs ahead of the samples; %0d sample and %0d coefficient cycles held back",
             most_lead, smp_refused, coef_refused);
    if (coef_refused == 0) fail("s_coef_tready never held the coefficient stream back");
    if (most_lead > MOST_PRBS_AHEAD) begin
      fail($sformatf("coefficients of %0d PRBs were taken ahead of their samples, more than %0d slots hold", most_lead, COEF_SLOTS));
    end
    wait_idle();
    read_expect(ADDR_STATUS, 32'h0);
  endtask

  task automatic test_saturation();
    run_case("saturation");
    // The core reset leaves the block halted for the next case.
    core_reset();
    wait_apb_after_core_reset();
    run_case("saturation_shift");
    core_reset();
    wait_apb_after_core_reset();
    sat_read_check("after a core reset");
    run_case("saturation_count");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [5:0] entry [256];
    bit busy_seen;
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_000A, 32'h0000_0015, 32'h0000_002A, 32'h0};
    logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h3FC, 12'h800, 12'hA04, 12'hFFC};

    // Reset values
    expect_reset_values();
    if (irq !== 1'b0) fail("irq is set after reset");

    // paddr[1:0] are ignored
    read_expect(ADDR_ID | 12'h3, ID_VALUE);
    read_expect(ADDR_COMBINE | 12'h2, COMBINE_RESET);
    read_expect(ADDR_SAT_COUNT | 12'h1, 32'h0);
    write_ok(ADDR_SEGMENT | 12'h1, 32'd33);
    read_expect(ADDR_SEGMENT, 32'd33);

    // Read-write fields, with their unused bits
    foreach (patterns[i]) begin
      pattern = patterns[i];
      write_ok(ADDR_IRQ_ENABLE, pattern);
      read_expect(ADDR_IRQ_ENABLE, pattern & IRQ_ALL);
      write_ok(ADDR_COMBINE, ~pattern);
      read_expect(ADDR_COMBINE, ~pattern & 32'h1F);
      write_ok(ADDR_SEGMENT, pattern ^ 32'h55);
      read_expect(ADDR_SEGMENT, (pattern ^ 32'h55) & 32'h7F);
    end

    // Read-only registers ignore writes
    write_ok(ADDR_ID, 32'h0);
    read_expect(ADDR_ID, ID_VALUE);
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, STATUS_HALTED);
    write_ok(ADDR_SEG_COUNT, 32'h0000_FFFF);
    read_expect(ADDR_SEG_COUNT, 32'h0);
    write_ok(ADDR_SAT_COUNT, 32'hFFFF_FFFF);
    read_expect(ADDR_SAT_COUNT, 32'h0);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, STATUS_HALTED);

    // Soft table, with noise in the unused bits
    for (int i = 0; i < 256; i++) begin
      entry[i] = 6'(random32());
      write_ok(ADDR_SOFT_TABLE + 12'(4 * i), {26'(random32()), entry[i]});
    end
    for (int i = 0; i < 256; i++) read_expect(ADDR_SOFT_TABLE + 12'(4 * i), {26'b0, entry[i]});
    for (int i = 0; i < 256; i += 37) begin
      entry[i] = ~entry[i];
      write_ok(ADDR_SOFT_TABLE + 12'(4 * i + i % 4), {26'b0, entry[i]});
      read_expect(ADDR_SOFT_TABLE + 12'(4 * i), {26'b0, entry[i]});
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], '0);
      expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    read_expect(ADDR_COMBINE, 32'h1F);
    read_expect(ADDR_SEGMENT, 32'h55);
    read_expect(ADDR_SOFT_TABLE + 12'h004, {26'b0, entry[1]});
    read_expect(ADDR_SOFT_TABLE + 12'h200, {26'b0, entry[128]});
    read_expect(ADDR_SOFT_TABLE + 12'h3FC, {26'b0, entry[255]});

    // One segment, for busy, seg_done, SEG_COUNT and irq
    load_case("short");
    configure_case();
    write_ok(ADDR_IRQ_ENABLE, IRQ_SEG_DONE);
    restart_block();
    queue_clear();
    expect_segments(0, 1);
    queue_segments(0, 1);
    busy_seen = 1'b0;
    while (sym_next < sym_limit) begin
      read_ok(ADDR_STATUS, data);
      if (data & STATUS_BUSY) busy_seen = 1'b1;
      if (data & STATUS_HALTED) fail("STATUS.halted is set while a segment streams");
    end
    wait_symbols();
    if (!busy_seen) fail("STATUS.busy was never set while a segment was in process");
    wait_idle();
    read_expect(ADDR_SEG_COUNT, 32'd1);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    wait_irq(1'b1);

    // W1C and the enable
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL & ~IRQ_SEG_DONE);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    if (irq !== 1'b1) fail("irq fell on a write that clears nothing");
    write_ok(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_SEG_DONE);
    wait_irq(1'b0);
    write_ok(ADDR_IRQ_ENABLE, IRQ_ALL);
    wait_irq(1'b1);
    write_ok(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    wait_irq(1'b0);

    // The next segment counts again and sets the flag anew.
    queue_clear();
    expect_segments(1, 1);
    queue_segments(1, 1);
    wait_symbols();
    read_expect(ADDR_SEG_COUNT, 32'd2);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    wait_irq(1'b1);

    // A SEGMENT write while a segment streams leaves that segment's symbols unspecified. The block must
    // not hang, and after a restart the next segment must be exact.
    sym_ignore = 1'b1;
    queue_clear();
    queue_segments(2, 1);
    wait (smp_sent >= 60);
    write_ok(ADDR_SEGMENT, 32'd0);
    wait_sources();
    wait_idle();
    write_ok(ADDR_SEGMENT, case_last_prb);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
    $display("registers: %0d symbols left while SEGMENT changed", sym_ignored);
    sym_ignore = 1'b0;
    restart_block();
    queue_clear();
    expect_segments(3, 1);
    queue_segments(3, 1);
    wait_sources();
    wait_symbols();

    // Core reset while APB is idle
    write_ok(ADDR_COMBINE, 32'd3);
    write_ok(ADDR_SEGMENT, 32'd5);
    write_ok(ADDR_IRQ_ENABLE, 32'h35);
    pclk_edges(2);
    core_reset();
    wait_apb_after_core_reset();
    expect_reset_values();
    wait_irq(1'b0);
    for (int i = 0; i < 256; i += 17) read_expect(ADDR_SOFT_TABLE + 12'(4 * i), {26'b0, case_soft[i][5:0]});
  endtask

  // Framing errors, each in its own segment of the short case and followed by a clean segment
  typedef enum {SMP_EARLY, SMP_LATE, COEF_EARLY, COEF_FIFTH, COEF_LOST, COEF_LAYER_INDEX, COEF_DESC,
                RESTART_NO_WAIT, RESTART_RUNNING} framing_t;

  int error_prbs_own = 0;

  // PRB 1 of the segment carries a coefficient error. For the sample errors, an early tlast goes on
  // beat 7 of PRB 1 and a late one is left off the segment's last beat.
  function automatic void queue_with_error(framing_t kind, int segment);
    int first;
    int length;
    int beats;
    logic [99:0] smp_beat;
    logic [67:0] coef_beat;

    error_watch = kind != COEF_DESC && kind != RESTART_RUNNING;
    error_seen = 1'b0;
    error_on_samples = kind inside {SMP_EARLY, SMP_LATE, RESTART_NO_WAIT};

    for (int i = 0; i < 48 * case_prbs; i++) begin
      smp_beat = case_smp[smp_segment_start[segment] + i];
      if (kind == SMP_EARLY && i == 48 + 7) smp_beat[96] = 1'b1;
      if (kind inside {SMP_LATE, RESTART_NO_WAIT} && i == 48 * case_prbs - 1) smp_beat[96] = 1'b0;
      queue_smp(smp_beat);
    end
    if (kind == SMP_EARLY) error_beat = 48 + 7;
    if (kind inside {SMP_LATE, RESTART_NO_WAIT}) error_beat = 48 * case_prbs - 1;
    if (error_on_samples) error_prbs_own = error_beat / 48;

    for (int prb = 0; prb < case_prbs; prb++) begin
      first = coef_prb_start[segment * case_prbs + prb];
      length = coef_prb_start[segment * case_prbs + prb + 1] - first;
      beats = length;
      if (prb == 1) begin
        case (kind)
          COEF_EARLY: error_beat = coef_queued + 5;
          COEF_FIFTH: error_beat = coef_queued + 64;
          COEF_LOST: error_beat = coef_queued;
          COEF_LAYER_INDEX: error_beat = coef_queued + 16;
          default: ;
        endcase
        if (kind == COEF_LOST) beats = 0;
        // The layers again, without tlast, to a 65th beat
        if (kind == COEF_FIFTH) beats = 65;
        if (kind == COEF_LAYER_INDEX && length < 32) fail("the layer index error needs PRBs of two layers or more");
      end
      for (int n = 0; n < beats; n++) begin
        coef_beat = case_coef[first + n % length];
        if (prb == 1) begin
          if (kind == COEF_EARLY && n == 5) coef_beat[64] = 1'b1;
          if (kind == COEF_FIFTH) coef_beat[64] = 1'b0;
          if (kind == COEF_LAYER_INDEX && n >= 16 && n < 32) coef_beat[54:48] = 7'((prb + 1) % case_prbs);
          if (kind == COEF_DESC && n == 5) coef_beat[57] = ~coef_beat[57];
        end
        queue_coef(coef_beat);
      end
    end
    if (!error_on_samples) error_prbs_own = 1;
  endfunction

  // Symbols of the PRBs complete on both streams when the error beat came, the other stream counted
  // without and with a beat taken in the same cycle
  function automatic int symbols_before_error(int segment, bit with_same_cycle);
    int other;
    int other_prbs;
    int processed;

    other = other_before_error + (with_same_cycle ? int'(other_with_error) : 0);
    if (error_on_samples) begin
      other_prbs = 0;
      while (other_prbs < case_prbs
             && coef_prb_start[segment * case_prbs + other_prbs + 1] - coef_segment_start[segment] <= other) other_prbs++;
    end else begin
      other_prbs = other / 48;
    end
    processed = other_prbs < error_prbs_own ? other_prbs : error_prbs_own;
    return sym_prb_start[segment * case_prbs + processed] - sym_segment_start[segment];
  endfunction

  task automatic test_framing();
    framing_t kind;
    int segment;
    int next;
    logic [31:0] expected_bit;
    int left;
    int fewest;
    int most;

    load_case("short");
    if (case_prbs < 3 || case_segments < 4) fail("the framing test needs four segments of three PRBs or more");
    configure_case();
    write_ok(ADDR_IRQ_ENABLE, IRQ_ALL);
    restart_block();

    for (int k = 0; k <= int'(RESTART_RUNNING); k++) begin
      kind = framing_t'(k);
      segment = (2 * k) % case_segments;
      next = (segment + 1) % case_segments;
      case (kind)
        SMP_EARLY, SMP_LATE, RESTART_NO_WAIT: expected_bit = IRQ_SMP_FRAME;
        COEF_EARLY, COEF_FIFTH: expected_bit = IRQ_COEF_FRAME;
        COEF_LOST, COEF_LAYER_INDEX: expected_bit = IRQ_COEF_INDEX;
        COEF_DESC: expected_bit = IRQ_COEF_DESC;
        default: expected_bit = 32'h0;
      endcase
      $display("framing: %s in segment %0d", kind.name(), segment);

      // Coefficients lag behind the samples for their own errors, so that some PRBs are complete on
      // both streams when the error comes.
      queue_clear();
      if (kind inside {COEF_EARLY, COEF_FIFTH, COEF_LOST, COEF_LAYER_INDEX}) begin
        set_pace(random_range(0, 20), random_range(60, 80), random_range(0, 20), 0);
      end else begin
        set_pace(random_range(0, 20), random_range(0, 20), random_range(0, 20), 0);
      end
      expect_segments(segment, 1);
      queue_with_error(kind, segment);
      wait_sources();

      if (kind == COEF_DESC) begin
        // Run with port 0's descriptor, without a halt
        wait_symbols();
        read_expect(ADDR_STATUS, 32'h0, STATUS_HALTED);
        read_expect(ADDR_IRQ_STATUS, expected_bit, ~IRQ_SEG_DONE);
        wait_irq(1'b1);
        write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
        wait_irq(1'b0);
        queue_clear();
        expect_segments(next, 1);
        queue_segments(next, 1);
        wait_sources();
        wait_symbols();
        read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
        write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
        continue;
      end

      if (error_watch && !error_seen) fail("the error beat was never taken");

      if (kind inside {RESTART_NO_WAIT, RESTART_RUNNING}) begin
        // Restart at once. Symbols already dispatched still leave, and then the next segment is exact.
        restart_block();
        sym_armed_next = sym_segment_start[next];
        sym_armed_limit = sym_segment_start[next + 1];
        sym_armed = 1'b1;
        queue_clear();
        queue_segments(next, 1);
        wait_sources();
        wait_symbols();
        left = sym_cut_end - sym_segment_start[segment];
        $display("framing: %0d symbols of the cut segment left before the next one", left);
        if (kind == RESTART_NO_WAIT) begin
          most = symbols_before_error(segment, 1'b1);
          if (left > most) fail($sformatf("%0d symbols left after the error, more than the %0d of complete PRBs", left, most));
        end
        read_expect(ADDR_IRQ_STATUS, expected_bit | IRQ_SEG_DONE);
        write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
        continue;
      end

      // Halted: the PRBs complete on both streams leave, and no more
      wait_idle();
      set_pace(0, 0, 0, 0);
      read_expect(ADDR_STATUS, STATUS_HALTED);
      read_expect(ADDR_IRQ_STATUS, expected_bit, ~IRQ_SEG_DONE);
      wait_irq(1'b1);
      left = sym_next - sym_segment_start[segment];
      fewest = symbols_before_error(segment, 1'b0);
      most = symbols_before_error(segment, 1'b1);
      $display("framing: %0d symbols left before the halt (%0d or %0d expected)", left, fewest, most);
      if (left != fewest && left != most) fail($sformatf("%0d symbols left after %s, not %0d or %0d", left, kind.name(), fewest, most));

      // Every beat is taken at once and discarded, and no symbol leaves.
      sym_limit = sym_next;
      smp_refused = 0;
      coef_refused = 0;
      queue_clear();
      queue_segments(next, 1);
      wait_sources();
      if (smp_refused != 0 || coef_refused != 0) begin
        fail($sformatf("the halted block held beats back: %0d sample and %0d coefficient cycles", smp_refused, coef_refused));
      end
      clk_edges(100);
      read_expect(ADDR_STATUS, STATUS_HALTED);
      read_expect(ADDR_IRQ_STATUS, expected_bit, ~IRQ_SEG_DONE);

      write_ok(ADDR_IRQ_STATUS, expected_bit);
      read_expect(ADDR_IRQ_STATUS, 32'h0, ~IRQ_SEG_DONE);
      wait_irq(1'b0);
      write_ok(ADDR_IRQ_STATUS, IRQ_ALL);

      // Recovery on the next segment
      restart_block();
      queue_clear();
      set_pace(random_range(0, 20), random_range(0, 20), random_range(0, 20), 0);
      expect_segments(next, 1);
      queue_segments(next, 1);
      wait_sources();
      wait_symbols();
      read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
      write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
    end
    error_watch = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    apb_outcome_t outcome;

    load_case("short");
    if (case_segments < 4) fail("the core reset test needs four segments");
    configure_case();
    write_ok(ADDR_IRQ_ENABLE, IRQ_ALL);
    restart_block();
    queue_clear();
    set_pace(10, 10, 20, 0);
    expect_segments(0, 2);
    queue_segments(0, 2);

    // Mid-traffic, inside segment 1, with the demapper stalled so that a symbol waits
    wait (tlast_cycle.size() == 1);
    wait_irq(1'b1);
    sat_check_pending();
    wait (smp_sent >= smp_segment_start[1] + 70);
    sym_hold_off = 1'b1;
    clk_edges(40);
    if (!m_sym_tvalid) fail("no symbol waits at the core reset");
    sym_withdrawn = 0;
    fork
      core_reset();
      begin
        repeat (IRQ_CYCLES + 1) @(negedge pclk);
        if (irq !== 1'b0) fail("irq did not fall in the core reset");
      end
    join
    sym_hold_off = 1'b0;
    $display("core reset: %0d symbols left before the reset, %0d withdrawn", sym_received, sym_withdrawn);
    if (sym_withdrawn != 1) fail("the waiting symbol was not withdrawn by the core reset");

    // No symbol may leave until the restart.
    sym_limit = sym_next;

    // An access in the first cycle after the release is performed, or ends with pslverr and no effect.
    apb_write(ADDR_IRQ_ENABLE, 32'h04, outcome);
    $display("core reset: the access in the first cycle after the release ended %s", outcome.name());
    if (outcome == APB_ABANDONED) fail("the access after the core reset was abandoned");
    wait_apb_after_core_reset();
    read_expect(ADDR_IRQ_ENABLE, outcome == APB_OKAY ? 32'h04 : 32'h0);
    read_expect(ADDR_STATUS, STATUS_HALTED);
    read_expect(ADDR_COMBINE, COMBINE_RESET);
    read_expect(ADDR_SEGMENT, SEGMENT_RESET);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    sat_read_check("after a core reset");
    if (!(s_smp_tready && s_coef_tready)) fail("the block does not discard beats after the core reset");

    // Halted: the rest of segment 1 is taken and discarded.
    wait_sources();
    wait_idle();

    // A write while the core is in reset ends with pslverr and has no effect.
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    fork
      core_reset();
      begin
        @(negedge rst_n);
        pclk_edges(1);
        apb_write(ADDR_IRQ_ENABLE, 32'h35, outcome);
        if (outcome != APB_SLVERR) fail($sformatf("APB write during the core reset ended %s", outcome.name()));
      end
    join
    wait_apb_after_core_reset();
    read_expect(ADDR_IRQ_ENABLE, 32'h0);

    // Registers set again, soft table kept
    configure_case(1'b0);
    restart_block();
    queue_clear();
    expect_segments(2, 2);
    queue_segments(2, 2);
    wait_sources();
    wait_symbols();
  endtask

  // Lets a segment end held by tlast_gate through, and reads its SAT_COUNT before the next one.
  task automatic pass_segment_end();
    int ends;

    if (!(tlast_gate && m_sym_tvalid && m_sym_tlast)) return;
    ends = tlast_cycle.size();
    tlast_gate = 1'b0;
    while (tlast_cycle.size() == ends) @(negedge clk);
    tlast_gate = 1'b1;
    sat_check_pending();
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after;
    apb_outcome_t outcome;

    load_case("short");
    configure_case();
    restart_block();
    queue_clear();
    set_pace(5, 5, 10, 0);
    expect_segments(0, case_segments);
    queue_segments(0, case_segments);
    // Each segment end waits for the end of a cut, so that its count is read before the next one.
    tlast_gate = 1'b1;

    // A write cut at each cycle of its transfer, then an access in the first cycle after the release
    for (int offset = 0; offset <= 7; offset++) begin
      for (int first = 0; first < 2; first++) begin
        old_value = 32'(random32() & IRQ_ALL);
        new_value = old_value ^ IRQ_ALL;
        write_ok(ADDR_IRQ_ENABLE, old_value);
        fork
          apb_write(ADDR_IRQ_ENABLE, new_value, outcome);
          begin
            @(posedge psel);
            if (offset > 0) pclk_edges(offset);
            apb_reset_now();
          end
        join
        if (outcome == APB_SLVERR) fail("a write cut by the APB reset ended with pslverr");
        if (first == 0) begin
          // The old or the new value, and it stays
          read_ok(ADDR_IRQ_ENABLE, data);
          if (outcome == APB_OKAY && data !== new_value) fail($sformatf("a completed write reads back 0x%08h", data));
          if (data !== old_value && data !== new_value) begin
            fail($sformatf("IRQ_ENABLE reads 0x%08h after a cut write of 0x%08h over 0x%08h", data, new_value, old_value));
          end
          pclk_edges(8);
          read_expect(ADDR_IRQ_ENABLE, data);
        end else begin
          after = 32'(random32() & IRQ_ALL);
          write_ok(ADDR_IRQ_ENABLE, after);
          read_expect(ADDR_IRQ_ENABLE, after);
          pclk_edges(8);
          read_expect(ADDR_IRQ_ENABLE, after);
        end
        read_expect(ADDR_COMBINE, case_shift);
        read_expect(ADDR_SEGMENT, case_last_prb);
        read_expect(ADDR_SOFT_TABLE + 12'h0FC, {26'b0, case_soft[63][5:0]});
        pass_segment_end();
      end
    end
    tlast_gate = 1'b0;

    // An access offered while the APB side is surely in reset is not accepted.
    write_ok(ADDR_IRQ_ENABLE, 32'h03);
    fork
      apb_reset_now(8);
      begin
        pclk_edges(3);
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = ADDR_IRQ_ENABLE;
        pwdata = 32'h1C;
        pclk_edges(1);
        penable = 1'b1;
        pclk_edges(3);
        psel = 1'b0;
        penable = 1'b0;
      end
    join
    read_expect(ADDR_IRQ_ENABLE, 32'h03);

    // The streams went on untouched.
    wait_sources();
    wait_symbols();
    read_expect(ADDR_SEG_COUNT, case_segments);
    read_expect(ADDR_STATUS, 32'h0, STATUS_HALTED);
  endtask

  typedef enum {CUT_CORE, CUT_APB, CUT_BOTH} cut_t;

  // Each reset at its minimum length, alone and both together, started at every cycle of a register
  // write. A register cut by a core reset holds its reset value, and one cut by the APB reset alone the
  // old or the new value. A soft-table entry holds the old or the new value.
  task automatic test_reset_sweep();
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    apb_outcome_t outcome;
    apb_outcome_t first_outcome;
    int transfer_cycles;
    int target;
    bit soft_target;
    cut_t cut;
    longint start_cycle;
    int cuts;
    int span;

    start_cycle = cycle;
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    transfer_cycles = int'(cycle - start_cycle) + 4;
    $display("reset sweep: a write takes %0d core cycles with its wait, %0d access cycles", transfer_cycles, apb_cycles);

    target = 0;
    cuts = 0;
    for (int c = 0; c < 3; c++) begin
      cut = cut_t'(c);
      // APB resets start at each pclk cycle of the setup and access phases and two past them, the
      // others at each core cycle of the whole transfer.
      span = cut == CUT_APB ? apb_cycles + 2 : transfer_cycles;
      for (int offset = 0; offset <= span; offset++) begin
        soft_target = target % 4 == 3;
        case (target % 4)
          0: begin address = ADDR_IRQ_ENABLE; mask = IRQ_ALL; reset_value = 32'h0; end
          1: begin address = ADDR_COMBINE; mask = 32'h1F; reset_value = COMBINE_RESET; end
          2: begin address = ADDR_SEGMENT; mask = 32'h7F; reset_value = SEGMENT_RESET; end
          default: begin address = ADDR_SOFT_TABLE + 12'(4 * random_range(0, 255)); mask = 32'h3F; reset_value = 32'h0; end
        endcase
        target++;
        old_value = random32() & mask;
        new_value = (old_value ^ (random32() | 32'h1)) & mask;
        if (new_value == old_value || (!soft_target && new_value == reset_value)) new_value = (old_value + 32'h2A) & mask;
        if (new_value == reset_value && !soft_target) new_value = (new_value + 1) & mask;
        write_ok(address, old_value);

        fork
          apb_write(address, new_value, outcome);
          begin
            @(posedge psel);
            if (cut == CUT_APB) begin
              if (offset > 0) pclk_edges(offset);
              apb_reset_now();
            end else begin
              repeat (offset) @(posedge clk);
              if (cut == CUT_CORE) core_reset();
              else both_resets();
            end
          end
        join
        cuts++;

        // An access in the first cycle after the resets
        apb_read(ADDR_ID, data, first_outcome);
        if (first_outcome == APB_ABANDONED) fail("the access after the resets was abandoned");
        if (first_outcome == APB_OKAY && data !== ID_VALUE) fail($sformatf("ID read right after a reset returned 0x%08h", data));
        if (cut == CUT_APB && first_outcome != APB_OKAY) fail("the access in the first cycle after an APB reset ended with pslverr");

        // The cut write
        if (cut != CUT_APB) wait_apb_after_core_reset();
        read_ok(address, data);
        if (cut == CUT_APB && outcome == APB_SLVERR) fail("a write cut by the APB reset alone ended with pslverr");
        if (outcome == APB_ABANDONED && cut == CUT_CORE) fail("a write cut by the core reset alone was abandoned");
        if (soft_target || cut == CUT_APB) begin
          if (outcome == APB_OKAY && data !== new_value) begin
            fail($sformatf("%s at offset %0d: 0x%03h reads 0x%08h after a write of 0x%08h ended OKAY", cut.name(), offset,
                           address, data, new_value));
          end
          if (data !== old_value && data !== new_value) begin
            fail($sformatf("%s at offset %0d: 0x%03h reads 0x%08h, neither old 0x%08h nor new 0x%08h", cut.name(), offset,
                           address, data, old_value, new_value));
          end
        end else if (data !== reset_value) begin
          fail($sformatf("%s at offset %0d: 0x%03h reads 0x%08h after the core reset, not its reset value 0x%08h (write %s)",
                         cut.name(), offset, address, data, reset_value, outcome.name()));
        end
        pclk_edges(6);
        read_expect(address, data);
        if (cut != CUT_APB) read_expect(ADDR_STATUS, STATUS_HALTED);
      end
    end
    $display("reset sweep: %0d cut writes", cuts);

    // The block still works: the soft table rewritten, a restart and two exact segments
    load_case("short");
    configure_case();
    restart_block();
    stream_case(10, 10, 10, 0);
  endtask

  // W1C clear of seg_done against a segment end. Each segment's last symbol is held and taken at a chosen
  // clk edge around an access to IRQ_STATUS, a W1C write of seg_done in one trial and a read in the next.
  // Both accesses open at the same pclk edge against clk, so they cross alike and are performed in the same
  // core cycle, and the read tells whether the event came before the write's cycle. Every event must be
  // seen exactly once, by that read or by the bit after the write.
  localparam int CLEAR_FIRST = -11;
  localparam int CLEAR_LAST = 13;
  localparam int CLEAR_SPAN = 8;
  localparam int CLEAR_TRIALS = CLEAR_LAST - CLEAR_FIRST + 1;

  realtime clk_rise_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;

  task automatic wait_last_symbol();
    int waited = 0;
    while (!(sym_next == sym_limit - 1 && m_sym_tvalid && m_sym_tlast)) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fail("the segment's last symbol does not come");
    end
  endtask

  // Holds a segment's last symbol and lets it go at the clk edge that lies offset edges after the first one
  // past the bridge's sample of an access opening at the pclk edge where this returns. The access opens at the
  // next pclk edge and the bridge samples it at the one after. Edges of clk closer than 20 ps to that sample
  // are avoided, since the order of coinciding edges is the simulator's choice.
  task automatic release_last_symbol_at(int segment, int offset, output longint edge_ps, output longint event_ps);
    realtime now_ns;
    longint period_ps;
    longint sample_ps;

    period_ps = longint'((clk_high_ns + clk_low_ns) * 1000.0);
    tlast_release_ns = 1.0e12;
    queue_clear();
    expect_segments(segment, 1);
    queue_segments(segment, 1);
    wait_last_symbol();

    do begin
      @(posedge pclk);
      now_ns = $realtime;
      sample_ps = longint'((now_ns + 2.0 * PCLK_PERIOD_NS) * 1000.0);
      edge_ps = longint'(clk_rise_ns * 1000.0);
      edge_ps += ((sample_ps - edge_ps) / period_ps + 1) * period_ps;
    end while (edge_ps - sample_ps < 20 || edge_ps - sample_ps > period_ps - 20);
    event_ps = edge_ps + offset * period_ps;
    tlast_release_ns = real'(event_ps - period_ps) / 1000.0 + clk_skew_ns / 2.0;
  endtask

  task automatic test_seg_done_clear();
    longint edge_ps;
    longint event_ps;
    logic [31:0] data;
    logic [31:0] segments_done;
    logic [31:0] probe;
    apb_outcome_t outcome;
    bit seen_before [CLEAR_TRIALS];
    bit kept_after [CLEAR_TRIALS];
    int segment;
    int flip;
    int seen;

    load_case("short");
    configure_case();
    write_ok(ADDR_IRQ_ENABLE, IRQ_SEG_DONE);
    restart_block();
    read_ok(ADDR_SEG_COUNT, segments_done);
    tlast_hold = 1'b1;
    segment = 0;

    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      for (int write = 0; write < 2; write++) begin
        release_last_symbol_at(segment % case_segments, CLEAR_FIRST + trial, edge_ps, event_ps);
        segment++;

        if (write) apb_write(ADDR_IRQ_STATUS, IRQ_SEG_DONE, outcome);
        else apb_read(ADDR_IRQ_STATUS, probe, outcome);
        if (outcome != APB_OKAY) fail($sformatf("IRQ_STATUS access ended %s", outcome.name()));
        wait_symbols();
        if (longint'(tlast_edge_ns * 1000.0) != event_ps) begin
          fail($sformatf("the last symbol was taken at %0.3f ns, not at %0.3f ns", tlast_edge_ns, real'(event_ps) / 1000.0));
        end

        // One event per segment, in SEG_COUNT, the bit and irq
        segments_done++;
        read_expect(ADDR_SEG_COUNT, segments_done, 32'hFFFF);
        read_ok(ADDR_IRQ_STATUS, data);
        if ((data & ~IRQ_SEG_DONE) != 0) fail($sformatf("IRQ_STATUS is 0x%08h after a segment end", data));
        wait_irq(data[4]);
        if (write) begin
          kept_after[trial] = data[4];
        end else begin
          seen_before[trial] = probe[4];
          if (!data[4]) fail("seg_done is clear after a segment end that no write cleared");
        end
        if (data[4]) write_ok(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
        read_expect(ADDR_IRQ_STATUS, 32'h0);
        wait_irq(1'b0);
      end
    end
    tlast_hold = 1'b0;

    // The read sees the event up to some offset and never after it. There the write shares the event's
    // core cycle, and the sweep must reach eight cycles either side of it.
    flip = CLEAR_TRIALS;
    for (int trial = CLEAR_TRIALS - 1; trial >= 0; trial--) if (!seen_before[trial]) flip = trial;
    for (int trial = flip; trial < CLEAR_TRIALS; trial++) begin
      if (seen_before[trial]) fail($sformatf("a read at offset %0d saw the event that a read at offset %0d missed",
                                             CLEAR_FIRST + trial, CLEAR_FIRST + flip));
    end
    if (flip - CLEAR_SPAN < 0 || flip + CLEAR_SPAN >= CLEAR_TRIALS) begin
      fail($sformatf("the write meets the event at offset %0d, so the sweep does not reach %0d cycles either side",
                     CLEAR_FIRST + flip, CLEAR_SPAN));
    end

    seen = 0;
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      $display("seg_done clear: event at offset %3d, write %3d cycles from the event, read saw it %0d, bit after the write %0d",
               CLEAR_FIRST + trial, flip - trial, seen_before[trial], kept_after[trial]);
      if (seen_before[trial] && kept_after[trial]) fail($sformatf("the write at offset %0d did not clear an earlier event", CLEAR_FIRST + trial));
      if (seen_before[trial] || kept_after[trial]) seen++;
    end
    $display("seg_done clear: %0d segments, %0d events seen in IRQ_STATUS and on irq, %0d lost", 2 * CLEAR_TRIALS,
             CLEAR_TRIALS + seen, CLEAR_TRIALS - seen);
    if (seen != CLEAR_TRIALS) fail($sformatf("%0d of %0d segment ends were lost to a W1C write", CLEAR_TRIALS - seen, CLEAR_TRIALS));
  endtask

  // seg_sat, on the saturation case, whose first segment has saturated symbols and whose second has none

  task automatic stream_segment(int segment);
    queue_clear();
    expect_segments(segment, 1);
    queue_segments(segment, 1);
    wait_sources();
    wait_symbols();
  endtask

  task automatic expect_irq_low(string why);
    repeat (IRQ_CYCLES + 2) begin
      @(negedge pclk);
      if (irq !== 1'b0) fail($sformatf("irq is set %s", why));
    end
  endtask

  // The access in the first pclk cycle after a core reset reads IRQ_STATUS. It ends with pslverr or returns 0,
  // and once the window has passed the interrupt registers read 0.
  task automatic irq_after_core_reset(string where);
    logic [31:0] data;
    apb_outcome_t outcome;

    apb_read(ADDR_IRQ_STATUS, data, outcome);
    if (outcome == APB_ABANDONED) fail($sformatf("the access after a core reset %s was abandoned", where));
    if (outcome == APB_OKAY && data !== 32'h0) fail($sformatf("IRQ_STATUS reads 0x%08h in the first cycle after a core reset %s", data, where));
    wait_apb_after_core_reset();
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    sat_read_check({"after a core reset ", where});
    wait_irq(1'b0);
  endtask

  // The core reset falls just after clk edge SAT_RESET_EDGE, counted from the edge where the sweep starts, and
  // the last symbol is offered from edge 1 to SAT_RELEASE_LAST.
  localparam int SAT_RESET_EDGE = 4;
  localparam int SAT_RELEASE_LAST = 9;

  task automatic test_seg_sat();
    logic [31:0] data;
    apb_outcome_t outcome;
    realtime period_ns;
    string when;
    int left;
    int flags;
    int ignored;

    load_case("saturation");
    if (case_segments < 2 || case_sat[0] == 0 || case_sat[1] != 0) fail("case saturation must count saturated symbols in segment 0 and none in segment 1");
    period_ns = clk_high_ns + clk_low_ns;
    configure_case();
    write_ok(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_SEG_SAT);
    read_expect(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_SEG_SAT);
    restart_block();

    // Set with seg_done, kept by a W1C of seg_done, and no irq without its enable
    stream_segment(0);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE | IRQ_SEG_SAT);
    wait_irq(1'b1);
    write_ok(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_SAT);
    wait_irq(1'b0);
    expect_irq_low("by seg_sat with IRQ_ENABLE bit 5 at 0");

    // With its enable: kept by writes of 0 and of the other bits, cleared by a write of 1
    write_ok(ADDR_IRQ_ENABLE, IRQ_SEG_SAT);
    read_expect(ADDR_IRQ_ENABLE, IRQ_SEG_SAT);
    wait_irq(1'b1);
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_SAT);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL & ~IRQ_SEG_SAT);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_SAT);
    if (irq !== 1'b1) fail("irq fell on a write that leaves seg_sat set");
    write_ok(ADDR_IRQ_STATUS, IRQ_SEG_SAT);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    wait_irq(1'b0);

    // A segment without saturated symbols sets seg_done alone, and leaves a seg_sat from before as it is.
    stream_segment(1);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    expect_irq_low("by seg_done with only seg_sat enabled");

    // A restart while the last 1, 2, 4 and 8 symbols of segment 0 wait in the output FIFO. SAT_COUNT then counts
    // the waiting symbols alone, which the case saturates, so each bit of a count up to 8 must set seg_sat.
    for (int waiting = 1; waiting <= OUTPUT_FIFO_ENTRIES; waiting *= 2) begin
      queue_clear();
      expect_segments(0, 1);
      queue_segments(0, 1);
      sym_hold_from = sym_segment_start[1] - waiting;
      wait_sources();
      wait_symbol(sym_hold_from);
      clk_edges(24);
      restart_block();
      sym_hold_from = -1;
      wait_symbols();
      flags = flags_between(sym_segment_start[1] - waiting, sym_segment_start[1]);
      $display("seg_sat: restart with the last %0d symbols waiting, SAT_COUNT %0d", waiting, sat_low);
      if (flags != waiting || sat_low != waiting || sat_high != waiting) fail($sformatf("%0d waiting symbols do not count %0d", waiting, waiting));
      read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE | IRQ_SEG_SAT);
      write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
    end

    stream_segment(0);
    stream_segment(1);
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE | IRQ_SEG_SAT);
    wait_irq(1'b1);

    // APB reset alone mid-traffic. The core keeps both bits. The first access after the reset is a read of
    // IRQ_STATUS in one round and a W1C write of seg_sat in the next.
    for (int round = 0; round < 2; round++) begin
      queue_clear();
      expect_segments(1, 1);
      queue_segments(1, 1);
      wait_symbol(sym_segment_start[1] + 24);
      apb_reset();
      left = sym_next - sym_segment_start[1];
      if (round == 0) begin
        apb_read(ADDR_IRQ_STATUS, data, outcome);
        if (outcome != APB_OKAY) fail($sformatf("the IRQ_STATUS read after an APB reset ended %s", outcome.name()));
        if (data !== (IRQ_SEG_DONE | IRQ_SEG_SAT)) fail($sformatf("IRQ_STATUS reads 0x%08h in the first cycle after an APB reset", data));
        wait_irq(1'b1);
      end else begin
        apb_write(ADDR_IRQ_STATUS, IRQ_SEG_SAT, outcome);
        if (outcome != APB_OKAY) fail($sformatf("the IRQ_STATUS write after an APB reset ended %s", outcome.name()));
        read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
        wait_irq(1'b0);
      end
      $display("seg_sat: APB reset in segment 1 after %0d of its %0d symbols", left, sym_segment_start[2] - sym_segment_start[1]);
      if (sym_next >= sym_limit) fail("segment 1 ended before the APB reset did");
      wait_sources();
      wait_symbols();
    end
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL);

    // APB reset alone at the segment end. The last symbol is let go from the pclk cycle in which presetn falls
    // to the first one after it rises. The first access after the reset reads IRQ_STATUS, which must hold both
    // bits for an event within the reset, and both or neither for one as it ends.
    for (int at = 0; at <= APB_RESET_CYCLES + 1; at++) begin
      tlast_gate = 1'b1;
      queue_clear();
      expect_segments(0, 1);
      queue_segments(0, 1);
      wait_last_symbol();
      pclk_edges(1);
      fork
        begin
          if (at > 0) pclk_edges(at);
          tlast_gate = 1'b0;
        end
      join_none
      apb_reset_now();
      apb_read(ADDR_IRQ_STATUS, data, outcome);
      $display("seg_sat: last symbol let go %0d pclk cycles into an APB reset, IRQ_STATUS then reads 0x%08h", at, data);
      if (outcome != APB_OKAY) fail($sformatf("the IRQ_STATUS read after an APB reset ended %s", outcome.name()));
      if (data !== (IRQ_SEG_DONE | IRQ_SEG_SAT) && !(at >= APB_RESET_CYCLES && data === 32'h0)) begin
        fail($sformatf("IRQ_STATUS reads 0x%08h in the first cycle after an APB reset that met the segment end", data));
      end
      wait_symbols();
      read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE | IRQ_SEG_SAT);
      wait_irq(1'b1);
      write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
      wait_irq(1'b0);
    end

    // Core reset alone mid-traffic, with seg_sat set by the segment before
    stream_segment(0);
    wait_irq(1'b1);
    queue_clear();
    expect_segments(1, 1);
    queue_segments(1, 1);
    wait_symbol(sym_segment_start[1] + 24);
    core_reset();
    sym_limit = sym_next;
    irq_after_core_reset("mid-traffic");
    wait_sources();

    // Core reset alone at the segment end. The reset may meet the last symbol's transfer, the update or the
    // event, or withdraw the symbol, so the bench does not follow that symbol.
    for (int release_edge = 1; release_edge <= SAT_RELEASE_LAST; release_edge++) begin
      configure_case(1'b0);
      write_ok(ADDR_IRQ_ENABLE, IRQ_SEG_SAT);
      restart_block();
      tlast_hold = 1'b1;
      tlast_release_ns = 1.0e12;
      queue_clear();
      expect_segments(0, 1);
      queue_segments(0, 1);
      wait_last_symbol();
      sym_ignore = 1'b1;
      ignored = sym_ignored;
      @(posedge clk);
      tlast_release_ns = $realtime + real'(release_edge - 1) * period_ns + clk_skew_ns / 2.0;
      clk_edges(SAT_RESET_EDGE - 1);
      core_reset();
      if (release_edge <= SAT_RESET_EDGE) when = $sformatf("%0d core cycles before rst_n falls", SAT_RESET_EDGE - release_edge);
      else when = $sformatf("%0d core cycles after rst_n falls", release_edge - SAT_RESET_EDGE);
      $display("seg_sat: last symbol offered %s, %0s", when, sym_ignored != ignored ? "transferred" : "withdrawn");
      sym_ignore = 1'b0;
      tlast_hold = 1'b0;
      sym_limit = sym_next;
      irq_after_core_reset({"with the last symbol offered ", when});
    end
  endtask

  // W1C clear of seg_sat against a segment end, on the first segment of the saturation case, with the segment's
  // last symbol held and let go as in the seg_done clear test. A read of IRQ_STATUS is moved across the event
  // first, by bisection, and must see seg_done and seg_sat together or neither. At the first offset where it
  // sees neither, an access shares the event's core cycle. W1C writes of seg_sat alone and of both bits follow
  // at that offset and SAT_CLEAR_SPAN either side. A write before the event's cycle clears what it writes, and
  // one in that cycle or after it clears nothing.
  localparam int SAT_CLEAR_SPAN = 3;

  task automatic check_release_edge(longint event_ps);
    if (longint'(tlast_edge_ns * 1000.0) != event_ps) begin
      fail($sformatf("the last symbol was taken at %0.3f ns, not at %0.3f ns", tlast_edge_ns, real'(event_ps) / 1000.0));
    end
  endtask

  task automatic seg_sat_probe(int offset, output bit seen);
    longint edge_ps;
    longint event_ps;
    logic [31:0] probe;
    apb_outcome_t outcome;

    release_last_symbol_at(0, offset, edge_ps, event_ps);
    apb_read(ADDR_IRQ_STATUS, probe, outcome);
    if (outcome != APB_OKAY) fail($sformatf("IRQ_STATUS read ended %s", outcome.name()));
    wait_symbols();
    check_release_edge(event_ps);
    $display("seg_sat clear: a read with the last symbol at offset %3d returns 0x%08h", offset, probe);
    if (probe !== 32'h0 && probe !== (IRQ_SEG_DONE | IRQ_SEG_SAT)) begin
      fail($sformatf("IRQ_STATUS reads 0x%08h with the last symbol at offset %0d, not seg_done and seg_sat together", probe, offset));
    end
    seen = probe != 32'h0;
    read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE | IRQ_SEG_SAT);
    wait_irq(1'b1);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    wait_irq(1'b0);
  endtask

  task automatic test_seg_sat_clear();
    longint edge_ps;
    longint event_ps;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] expected;
    apb_outcome_t outcome;
    int low;
    int high;
    int middle;
    int flip;
    bit seen;

    load_case("saturation");
    if (case_sat[0] == 0) fail("case saturation must count saturated symbols in segment 0");
    configure_case();
    write_ok(ADDR_IRQ_ENABLE, IRQ_SEG_SAT);
    restart_block();
    tlast_hold = 1'b1;

    low = -8;
    high = 40;
    seg_sat_probe(low, seen);
    if (!seen) fail($sformatf("a read with the last symbol %0d cycles ahead missed the event", -low));
    seg_sat_probe(high, seen);
    if (seen) fail($sformatf("a read with the last symbol %0d cycles behind saw the event", high));
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      seg_sat_probe(middle, seen);
      if (seen) low = middle;
      else high = middle;
    end
    flip = high;

    for (int offset = flip - SAT_CLEAR_SPAN; offset <= flip + SAT_CLEAR_SPAN; offset++) begin
      for (int both = 0; both < 2; both++) begin
        written = both ? IRQ_SEG_DONE | IRQ_SEG_SAT : IRQ_SEG_SAT;
        release_last_symbol_at(0, offset, edge_ps, event_ps);
        apb_write(ADDR_IRQ_STATUS, written, outcome);
        if (outcome != APB_OKAY) fail($sformatf("IRQ_STATUS write ended %s", outcome.name()));
        wait_symbols();
        check_release_edge(event_ps);
        expected = IRQ_SEG_DONE | IRQ_SEG_SAT;
        if (offset < flip) expected &= ~written;
        read_ok(ADDR_IRQ_STATUS, data);
        $display("seg_sat clear: W1C of 0x%02h %3d core cycles from the event, IRQ_STATUS then 0x%08h", written, flip - offset, data);
        if (data !== expected) begin
          fail($sformatf("IRQ_STATUS reads 0x%08h after a W1C write of 0x%02h %0d core cycles from the event, expected 0x%08h",
                         data, written, flip - offset, expected));
        end
        wait_irq(data[5]);
        write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
        read_expect(ADDR_IRQ_STATUS, 32'h0);
        wait_irq(1'b0);
      end
    end
    tlast_hold = 1'b0;
  endtask

  // seg_sat at a SAT_COUNT with exactly one bit set, for each bit from 4 up. The restarts of the seg_sat test reach
  // bits 0 to 3 only. A PRB's symbols depend on its own beats alone, so each segment here is made of whole PRBs of the
  // saturation_count case under new indexes, picked so that their flags add up to the count. PRBs with more flags
  // are taken first, which keeps the segments short. Between segments an early s_smp_tlast halts the block, so
  // that SEGMENT can be written for the next length. Bits 15 to 13 are left out, because no segment counts more
  // than 6,152.
  localparam int SAT_BITS_FIRST = 4;
  localparam int SAT_BITS_TOP = 1 << (SAT_COUNT_BITS - 1);

  logic [47:0] source_sym [SYM_DEPTH];
  bit source_saturated [SYM_DEPTH];
  int prb_flags [MAX_PRBS];
  int prb_order [$];
  bit [SAT_BITS_TOP:0] flag_sums [$];
  int picked_prbs [$];

  // Bit n of flag_sums[i] is set when some of the first i PRBs of prb_order carry n flags together.
  function automatic void order_prbs();
    int prbs;

    prbs = case_segments * case_prbs;
    prb_order.delete();
    flag_sums.delete();
    for (int prb = 0; prb < prbs; prb++) prb_flags[prb] = flags_between(sym_prb_start[prb], sym_prb_start[prb + 1]);
    for (int flags = 12 * 4; flags >= 0; flags--) begin
      for (int prb = 0; prb < prbs; prb++) if (prb_flags[prb] == flags) prb_order.push_back(prb);
    end
    flag_sums.push_back(1);
    foreach (prb_order[i]) flag_sums.push_back(flag_sums[i] | (flag_sums[i] << prb_flags[prb_order[i]]));
  endfunction

  function automatic void pick_prbs(int count);
    int left;

    picked_prbs.delete();
    if (!flag_sums[prb_order.size()][count]) fail($sformatf("no PRBs of case %s carry %0d flags together", case_name, count));
    left = count;
    for (int i = prb_order.size(); i > 0; i--) begin
      if (flag_sums[i - 1][left]) continue;
      picked_prbs.push_front(prb_order[i - 1]);
      left -= prb_flags[prb_order[i - 1]];
    end
  endfunction

  // The picked PRBs as one segment, the i-th of them as PRB i
  task automatic stream_picked_prbs();
    int prbs;
    int symbols;
    int source;
    logic [99:0] smp_beat;
    logic [67:0] coef_beat;
    logic [47:0] sym_word;

    prbs = picked_prbs.size();
    symbols = 0;
    queue_clear();
    foreach (picked_prbs[position]) begin
      source = picked_prbs[position];
      for (int beat = 48 * source; beat < 48 * (source + 1); beat++) begin
        smp_beat = case_smp[beat];
        smp_beat[96] = position == prbs - 1 && beat == 48 * source + 47;
        queue_smp(smp_beat);
      end
      for (int beat = coef_prb_start[source]; beat < coef_prb_start[source + 1]; beat++) begin
        coef_beat = case_coef[beat];
        coef_beat[54:48] = 7'(position);
        queue_coef(coef_beat);
      end
      for (int i = sym_prb_start[source]; i < sym_prb_start[source + 1]; i++) begin
        sym_word = source_sym[i];
        sym_word[45] = 1'b0;
        sym_word[42:32] = 11'(12 * position + int'(sym_word[42:32]) % 12);
        case_sym[symbols] = sym_word;
        case_sym_saturated[symbols] = source_saturated[i];
        symbols++;
      end
    end
    case_sym[symbols - 1][45] = 1'b1;
    sym_next = 0;
    sym_limit = symbols;
    sym_armed = 1'b0;
    wait_sources();
    wait_symbols();
  endtask

  // An s_smp_tlast on the first beat of a segment is early, so the block halts.
  task automatic halt_on_early_tlast();
    logic [99:0] beat;

    queue_clear();
    beat = case_smp[0];
    beat[96] = 1'b1;
    queue_smp(beat);
    wait_sources();
    read_expect(ADDR_STATUS, STATUS_HALTED);
    read_expect(ADDR_IRQ_STATUS, IRQ_SMP_FRAME);
    write_ok(ADDR_IRQ_STATUS, IRQ_SMP_FRAME);
  endtask

  task automatic test_seg_sat_bits();
    logic [31:0] data;
    int count;
    int symbols;

    load_case("saturation_count");
    foreach (source_sym[i]) begin
      source_sym[i] = case_sym[i];
      source_saturated[i] = case_sym_saturated[i];
    end
    order_prbs();
    configure_case();
    write_ok(ADDR_IRQ_ENABLE, IRQ_SEG_SAT);

    for (int k = SAT_BITS_FIRST; k < SAT_COUNT_BITS; k++) begin
      count = 1 << k;
      pick_prbs(count);
      if (k > SAT_BITS_FIRST) halt_on_early_tlast();
      write_ok(ADDR_SEGMENT, picked_prbs.size() - 1);
      read_expect(ADDR_SEGMENT, picked_prbs.size() - 1);
      restart_block();
      stream_picked_prbs();
      symbols = sym_limit;

      // The count, then seg_done and seg_sat with irq
      read_ok(ADDR_SAT_COUNT, data);
      $display("seg_sat bits: last_prb %0d, %0d symbols, SAT_COUNT 0x%04h, expected 0x%04h", picked_prbs.size() - 1, symbols, data, count);
      if (flags_between(0, symbols) != count || sat_low != count || sat_high != count) begin
        fail($sformatf("the picked PRBs carry %0d flags and the bench expects %0d to %0d, not %0d", flags_between(0, symbols), sat_low, sat_high, count));
      end
      if (data != 32'(count)) fail($sformatf("SAT_COUNT reads %0d, expected %0d", data, count));
      read_ok(ADDR_IRQ_STATUS, data);
      if (data !== (IRQ_SEG_DONE | IRQ_SEG_SAT)) fail($sformatf("IRQ_STATUS reads 0x%08h after a segment that counts %0d, not seg_done and seg_sat", data, count));
      wait_irq(1'b1);

      // Cleared by its own W1C, seg_done after it
      write_ok(ADDR_IRQ_STATUS, IRQ_SEG_SAT);
      read_expect(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
      wait_irq(1'b0);
      write_ok(ADDR_IRQ_STATUS, IRQ_SEG_DONE);
      read_expect(ADDR_IRQ_STATUS, 32'h0);
    end
  endtask

  // SEGMENT written while a segment runs. A segment of 128 saturating PRBs has SEGMENT set to 50 after 52 PRBs
  // have left, when the block's PRB counter is past PRB 50, and the sources send PRBs 0 to 127 and 0 to 50. The
  // segment's symbols, tlast and SAT_COUNT are not specified, but it must end with no hang, and after a restart one
  // segment of the fullscale case must be exact.
  localparam int REWRITE_FIRST_LAST_PRB = 127;
  localparam int REWRITE_LAST_PRB = 50;
  localparam int REWRITE_PRBS = REWRITE_FIRST_LAST_PRB + REWRITE_LAST_PRB + 2;
  localparam int REWRITE_AFTER_PRBS = 52;
  localparam int REWRITE_STALL_CYCLES = 20000;

  // Four hard layers of full-scale samples (2047, -2048), weights (2047, 0) and estimates 0
  function automatic void queue_saturating_prb(int index, bit last);
    logic [15:0] descriptor;

    for (int beat = 0; beat < 48; beat++) queue_smp({3'b000, last && beat == 47, {4{12'h800, 12'h7FF}}});
    for (int layer = 0; layer < 4; layer++) begin
      descriptor = {5'b00000, 2'(layer), 2'(layer), 7'(index)};
      for (int port = 0; port < 16; port++) queue_coef({3'b000, layer == 3 && port == 15, descriptor, 24'h0, 24'h0007FF});
    end
  endfunction

  // Symbols that the bench does not check, up to a count of them and of their segment ends
  task automatic wait_ignored(int symbols, int ends, string what);
    int waited = 0;
    int last = sym_ignored;
    while (sym_ignored < symbols || sym_ignored_ends < ends) begin
      @(negedge clk);
      if (sym_ignored != last) begin
        last = sym_ignored;
        waited = 0;
      end else begin
        waited++;
      end
      if (waited > REWRITE_STALL_CYCLES) begin
        fail($sformatf("%s: no symbol for %0d core cycles, after %0d symbols and %0d segment ends", what,
                       REWRITE_STALL_CYCLES, sym_ignored, sym_ignored_ends));
      end
    end
  endtask

  // Segment 0 of the loaded case, exact after a restart with the case's own settings
  task automatic recover_case_segment(string what);
    logic [31:0] segments_before;
    int case_ends;

    write_ok(ADDR_SEGMENT, case_last_prb);
    write_ok(ADDR_COMBINE, case_shift);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
    read_expect(ADDR_SEGMENT, case_last_prb);
    read_expect(ADDR_COMBINE, case_shift);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    sym_ignore = 1'b0;
    read_ok(ADDR_SEG_COUNT, segments_before);
    restart_block();
    case_ends = tlast_cycle.size();
    stream_segment(0);
    if (tlast_cycle.size() != case_ends + 1) fail($sformatf("%0d segment ends in the recovery segment", tlast_cycle.size() - case_ends));
    wait_idle();
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_SEG_COUNT, segments_before + 1, 32'hFFFF);
    read_expect(ADDR_SAT_COUNT, case_sat[0]);
    read_expect(ADDR_IRQ_STATUS, case_sat[0] != 0 ? IRQ_SEG_DONE | IRQ_SEG_SAT : IRQ_SEG_DONE);
    $display("%s: case %s segment 0 exact after the restart", what, case_name);
  endtask

  task automatic test_seg_rewrite();
    logic [31:0] data;
    logic [31:0] segments_before;
    int first;
    int ends;
    int symbols;

    core_reset();
    wait_apb_after_core_reset();

    // The soft table of the recovery segment, then the long segment's settings
    load_case("fullscale");
    if (case_prbs != 4) fail("the SEGMENT rewrite test needs case fullscale in segments of 4 PRBs");
    write_soft_table();
    write_ok(ADDR_COMBINE, 32'd0);
    write_ok(ADDR_SEGMENT, REWRITE_FIRST_LAST_PRB);
    read_expect(ADDR_COMBINE, 32'd0);
    read_expect(ADDR_SEGMENT, REWRITE_FIRST_LAST_PRB);
    read_ok(ADDR_SEG_COUNT, segments_before);
    restart_block();

    // PRBs 0 to 127 and 0 to 50, with s_smp_tlast on the last beat
    first = sym_ignored;
    ends = sym_ignored_ends;
    sym_ignore = 1'b1;
    queue_clear();
    set_pace(0, 0, 0, 0);
    for (int prb = 0; prb < REWRITE_PRBS; prb++) queue_saturating_prb(prb % 128, prb == REWRITE_PRBS - 1);

    wait_ignored(first + 48 * REWRITE_AFTER_PRBS, ends, "before the SEGMENT write");
    write_ok(ADDR_SEGMENT, REWRITE_LAST_PRB);
    $display("seg rewrite: SEGMENT set to %0d after %0d symbols", REWRITE_LAST_PRB, sym_ignored - first);
    wait_sources();
    wait_ignored(first, ends + 1, "the lengthened segment does not end");
    symbols = sym_ignored - first;
    wait_idle();

    // seg_done and SEG_COUNT for every segment end, and SAT_COUNT readable
    read_ok(ADDR_STATUS, data);
    $display("seg rewrite: the segment ended after %0d symbols, %0d segment ends, %0d symbols in all, STATUS 0x%08h",
             symbols, sym_ignored_ends - ends, sym_ignored - first, data);
    read_expect(ADDR_SEG_COUNT, segments_before + 32'(sym_ignored_ends - ends), 32'hFFFF);
    read_ok(ADDR_IRQ_STATUS, data);
    $display("seg rewrite: IRQ_STATUS 0x%08h", data);
    if (!(data & IRQ_SEG_DONE)) fail($sformatf("IRQ_STATUS reads 0x%08h after the lengthened segment, without seg_done", data));
    read_ok(ADDR_SAT_COUNT, data);
    $display("seg rewrite: SAT_COUNT reads %0d", data);
    if (data[31:16] != '0) fail($sformatf("SAT_COUNT reads 0x%08h, with bits above bit 15 set", data));

    recover_case_segment("seg rewrite");
  endtask

  // SEGMENT written while halted with STATUS.busy at 1. A segment of 128 saturating PRBs and the first COEF_SLOTS
  // PRBs of the next one are sent whole, and m_sym_tready falls after 6,000 symbols, so the sequencer stops in
  // PRB 125 with the slots full. An early s_smp_tlast in the next PRB halts the block, and SEGMENT is set to 50
  // while the held PRBs wait. Their indexes and tlast are not specified, but every PRB complete on both streams
  // must leave with no hang, busy must fall, and after a restart one segment of the fullscale case must be exact.
  localparam int HALT_REWRITE_HOLD_SYMBOLS = 6000;
  localparam int HALT_REWRITE_SETTLE_CYCLES = 2000;
  localparam int HALT_REWRITE_EARLY_BEAT = 7;

  task automatic test_seg_halt_rewrite();
    logic [31:0] data;
    logic [31:0] segments_before;
    int first;
    int ends;
    int held_symbols;
    int complete_prbs;

    core_reset();
    wait_apb_after_core_reset();

    // The soft table of the recovery segment, then the long segment's settings
    load_case("fullscale");
    if (case_prbs != 4) fail("the halted SEGMENT rewrite test needs case fullscale in segments of 4 PRBs");
    write_soft_table();
    write_ok(ADDR_SEGMENT, REWRITE_FIRST_LAST_PRB);
    write_ok(ADDR_COMBINE, 32'd0);
    write_ok(ADDR_IRQ_ENABLE, IRQ_ALL);
    read_expect(ADDR_SEGMENT, REWRITE_FIRST_LAST_PRB);
    read_expect(ADDR_COMBINE, 32'd0);
    read_expect(ADDR_IRQ_ENABLE, IRQ_ALL);
    read_ok(ADDR_SEG_COUNT, segments_before);
    restart_block();

    // PRBs 0 to 127 with s_smp_tlast on the last beat, then PRBs 0 to COEF_SLOTS - 1
    first = sym_ignored;
    ends = sym_ignored_ends;
    sym_ignore = 1'b1;
    queue_clear();
    set_pace(0, 0, 0, 0);
    for (int prb = 0; prb < 128 + COEF_SLOTS; prb++) queue_saturating_prb(prb % 128, prb == REWRITE_FIRST_LAST_PRB);

    // Demapper stalled until the slots are full
    wait_ignored(first + HALT_REWRITE_HOLD_SYMBOLS, ends, "before m_sym_tready falls");
    sym_hold_off = 1'b1;
    clk_edges(HALT_REWRITE_SETTLE_CYCLES);
    held_symbols = sym_ignored - first;
    complete_prbs = coef_sent / 64;
    $display("seg halt rewrite: m_sym_tready at 0 after %0d symbols, coefficients of %0d PRBs taken, %0d of %0d sample beats",
             held_symbols, complete_prbs, smp_sent, smp_queued);
    if (held_symbols / 48 != 125) fail($sformatf("the sequencer stopped after %0d symbols, not in PRB 125", held_symbols));
    if (smp_sent != smp_queued) fail("the samples of the held PRBs were not all taken");
    if (coef_sent == coef_queued) fail("every coefficient was taken, so the slots are not full");
    if (!m_sym_tvalid) fail("no symbol waits for m_sym_tready");
    read_expect(ADDR_STATUS, STATUS_BUSY);

    // Early s_smp_tlast in the next PRB, then both sources stop
    for (int beat = 0; beat < 48; beat++) queue_smp({3'b000, beat == HALT_REWRITE_EARLY_BEAT, {4{12'h800, 12'h7FF}}});
    wait_sources();
    read_ok(ADDR_STATUS, data);
    $display("seg halt rewrite: STATUS 0x%08h after the early tlast", data);
    if (data !== (STATUS_HALTED | STATUS_BUSY)) fail($sformatf("STATUS reads 0x%08h at the halt, not halted and busy", data));
    read_expect(ADDR_IRQ_STATUS, IRQ_SMP_FRAME);
    wait_irq(1'b1);
    if (sym_ignored - first != held_symbols) fail("a symbol left while m_sym_tready was held at 0");

    write_ok(ADDR_SEGMENT, REWRITE_LAST_PRB);
    read_expect(ADDR_SEGMENT, REWRITE_LAST_PRB);
    read_expect(ADDR_STATUS, STATUS_HALTED | STATUS_BUSY);
    $display("seg halt rewrite: SEGMENT set to %0d while halted and busy", REWRITE_LAST_PRB);

    // The PRBs complete on both streams drain, and no more
    sym_hold_off = 1'b0;
    wait_ignored(first + 48 * complete_prbs, ends, "the held PRBs do not drain");
    wait_idle();
    read_expect(ADDR_STATUS, STATUS_HALTED);
    $display("seg halt rewrite: %0d symbols after the halt, %0d segment ends, %0d symbols in all",
             sym_ignored - first - held_symbols, sym_ignored_ends - ends, sym_ignored - first);
    if (sym_ignored - first != 48 * complete_prbs) begin
      fail($sformatf("%0d symbols left, not the %0d of the %0d PRBs complete on both streams", sym_ignored - first,
                     48 * complete_prbs, complete_prbs));
    end
    read_expect(ADDR_SEG_COUNT, segments_before + 32'(sym_ignored_ends - ends), 32'hFFFF);
    read_ok(ADDR_IRQ_STATUS, data);
    $display("seg halt rewrite: IRQ_STATUS 0x%08h", data);
    if ((data & ~(IRQ_SEG_DONE | IRQ_SEG_SAT)) !== IRQ_SMP_FRAME) fail($sformatf("IRQ_STATUS reads 0x%08h after the drain", data));
    if (((data & IRQ_SEG_DONE) != 0) != (sym_ignored_ends != ends)) fail($sformatf("IRQ_STATUS reads 0x%08h after %0d segment ends", data, sym_ignored_ends - ends));

    recover_case_segment("seg halt rewrite");
  endtask

  // Accesses across the release of a core reset. Each trial holds rst_n low for its minimum length and opens
  // a COMBINE write, then its read-back, or a lone COMBINE read, at one pclk edge from three before to eight
  // after rst_n rises. Each sweep starts the reset one core cycle later against pclk, so twelve sweeps cover a
  // pclk period. An access that opens four pclk cycles or more after the release must be performed, and one
  // that ends before it must end with pslverr. Misses are listed and fail the run at its end.
  localparam int RELEASE_FIRST = -3;
  localparam int RELEASE_LAST = 8;
  localparam int RELEASE_SHIFTS = 12;
  localparam int RELEASE_OFFSETS = RELEASE_LAST - RELEASE_FIRST + 1;

  string release_misses [$];

  function automatic void release_check(bit ok, string what, int shift, realtime rise_ns, realtime setup_ns,
                                        realtime end_ns, apb_outcome_t outcome);
    if (ok) return;
    release_misses.push_back($sformatf("%s: reset shift %0d, rst_n rose at %0.3f ns, setup at %0.3f ns, ended %s at %0.3f ns",
                                       what, shift, rise_ns, setup_ns - rise_ns, outcome.name(), end_ns - rise_ns));
  endfunction

  task automatic test_apb_after_core_reset();
    realtime rise_ns;
    realtime setup_ns;
    realtime end_ns;
    realtime readback_setup_ns;
    realtime readback_end_ns;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] settled;
    logic [31:0] expected;
    apb_outcome_t outcome;
    apb_outcome_t readback_outcome;
    apb_outcome_t settled_outcome;
    int okay [2][RELEASE_OFFSETS];
    int trials;
    int offset_index;
    string kind;

    foreach (okay[i, j]) okay[i][j] = 0;
    trials = 0;
    for (int shift = 0; shift < RELEASE_SHIFTS; shift++) begin
      for (int offset = RELEASE_FIRST; offset <= RELEASE_LAST; offset++) begin
        for (int write = 0; write < 2; write++) begin
          offset_index = offset - RELEASE_FIRST;
          kind = write ? "COMBINE write" : "COMBINE read";
          value = 32'(random_range(0, 30));
          if (value >= COMBINE_RESET) value++;
          if (!write) write_ok(ADDR_COMBINE, value);

          @(posedge pclk);
          repeat (shift) @(posedge clk);
          fork
            core_reset();
            begin
              @(negedge rst_n);
              rise_ns = $realtime + real'(CORE_RESET_CYCLES) * (clk_high_ns + clk_low_ns);
              @(posedge pclk);
              while ($realtime + PCLK_PERIOD_NS < rise_ns + real'(offset) * PCLK_PERIOD_NS - 0.0005) @(posedge pclk);
              apb_transfer(write, ADDR_COMBINE, value, data, outcome);
              setup_ns = apb_setup_ns;
              end_ns = apb_end_ns;
              if (write) begin
                apb_read(ADDR_COMBINE, readback, readback_outcome);
                readback_setup_ns = apb_setup_ns;
                readback_end_ns = apb_end_ns;
              end
            end
          join
          if (rst_rise_ns - rise_ns > 0.0005 || rise_ns - rst_rise_ns > 0.0005) fail("rst_n did not rise when expected");
          if (setup_ns - rise_ns < real'(offset) * PCLK_PERIOD_NS - 0.0005
              || setup_ns - rise_ns >= real'(offset + 1) * PCLK_PERIOD_NS - 0.0005) begin
            fail($sformatf("the access opened %0.3f ns after rst_n rose, outside offset %0d", setup_ns - rise_ns, offset));
          end
          trials++;
          if (outcome == APB_OKAY) okay[write][offset_index]++;

          release_check(outcome == APB_OKAY || setup_ns - rise_ns < real'(APB_WINDOW_CYCLES) * PCLK_PERIOD_NS,
                        {kind, " not performed"}, shift, rise_ns, setup_ns, end_ns, outcome);
          release_check(outcome != APB_OKAY || end_ns > rise_ns, {kind, " performed in reset"},
                        shift, rise_ns, setup_ns, end_ns, outcome);
          if (!write && outcome == APB_OKAY) begin
            release_check(data == COMBINE_RESET, $sformatf("%s returned %0d", kind, data), shift, rise_ns, setup_ns, end_ns, outcome);
          end
          if (write) begin
            release_check(readback_outcome == APB_OKAY || readback_setup_ns - rise_ns < real'(APB_WINDOW_CYCLES) * PCLK_PERIOD_NS,
                          "COMBINE read-back not performed", shift, rise_ns, readback_setup_ns, readback_end_ns, readback_outcome);
          end

          // The value that the swept accesses left
          wait_apb_after_core_reset();
          apb_read(ADDR_COMBINE, settled, settled_outcome);
          release_check(settled_outcome == APB_OKAY, "COMBINE read after the window not performed", shift, rise_ns,
                        apb_setup_ns, apb_end_ns, settled_outcome);
          if (settled_outcome == APB_OKAY) begin
            expected = (write && outcome == APB_OKAY) ? value : COMBINE_RESET;
            release_check(settled == expected, $sformatf("%s of %0d, COMBINE then reads %0d", kind, value, settled),
                          shift, rise_ns, setup_ns, end_ns, outcome);
            if (write && readback_outcome == APB_OKAY) begin
              release_check(readback == settled, $sformatf("COMBINE read-back returned %0d, then %0d", readback, settled),
                            shift, rise_ns, readback_setup_ns, readback_end_ns, readback_outcome);
            end
          end
        end
      end
    end

    for (int offset = RELEASE_FIRST; offset <= RELEASE_LAST; offset++) begin
      $display("after core reset: setup %3d to %3d ns from rst_n rising, writes %2d OKAY of %0d, reads %2d OKAY of %0d",
               offset * 10, offset * 10 + 10, okay[1][offset - RELEASE_FIRST], RELEASE_SHIFTS, okay[0][offset - RELEASE_FIRST],
               RELEASE_SHIFTS);
    end
    foreach (release_misses[i]) $display("after core reset: miss %s", release_misses[i]);
    $display("after core reset: %0d trials, %0d misses", trials, release_misses.size());
    if (release_misses.size() != 0) fail($sformatf("%0d accesses around the core reset release broke the interface rules", release_misses.size()));
  endtask

  // SAT_COUNT around its update. The documents give the bridge's latency only as a bound, so the core
  // cycle of an access is found first from SEG_COUNT, which takes a segment end one core cycle after
  // SAT_COUNT does: a read returns the new SEG_COUNT only when the last symbol left two core cycles or
  // more before the read's cycle. Each trial holds a segment's last symbol and lets it go at a chosen clk
  // edge, against an access that opens at a pclk edge chosen as in the seg_done clear test. Offsets count
  // clk edges from the first edge after the bridge samples the access.
  typedef enum {PROBE_SEG_COUNT, PROBE_SAT_COUNT, PROBE_RESTART} probe_t;

  longint probe_segments_done = 0;

  task automatic probe_segment_end(probe_t probe, int offset, int segment, int access, output logic [31:0] data);
    longint period_ps;
    longint edge_ps;
    longint event_ps;
    apb_outcome_t outcome;

    period_ps = longint'((clk_high_ns + clk_low_ns) * 1000.0);
    release_last_symbol_at(segment, offset, edge_ps, event_ps);

    data = '0;
    case (probe)
      PROBE_SEG_COUNT: apb_read(ADDR_SEG_COUNT, data, outcome);
      PROBE_SAT_COUNT: apb_read(ADDR_SAT_COUNT, data, outcome);
      default: begin
        sat_restart_edge_ps = edge_ps + access * period_ps;
        apb_write(ADDR_CTRL, 32'h1, outcome);
      end
    endcase
    if (outcome != APB_OKAY) fail($sformatf("%s access ended %s", probe.name(), outcome.name()));
    sat_context = $sformatf(" (%s trial, last symbol at offset %0d, access at offset %0d)", probe.name(), offset, access);
    wait_symbols();
    sat_context = "";
    if (longint'(tlast_edge_ns * 1000.0) != event_ps) begin
      fail($sformatf("the last symbol was taken at %0.3f ns, not at %0.3f ns", tlast_edge_ns, real'(event_ps) / 1000.0));
    end
    if (sat_restart_edge_ps >= 0) fail("the restart's clk edge was never met");
    probe_segments_done++;
  endtask

  // True when a read at this offset returned the new SEG_COUNT
  task automatic seg_count_probe(int offset, output bit seen);
    logic [31:0] data;
    probe_segment_end(PROBE_SEG_COUNT, offset, int'(probe_segments_done % 2), 0, data);
    if (data[15:0] != 16'(probe_segments_done) && data[15:0] != 16'(probe_segments_done - 1)) begin
      fail($sformatf("SEG_COUNT reads %0d around segment end %0d", data[15:0], probe_segments_done));
    end
    seen = data[15:0] == 16'(probe_segments_done);
    $display("sat update: SEG_COUNT with the last symbol at offset %3d reads the count %s the segment end", offset,
             seen ? "after" : "before");
  endtask

  function automatic int segment_unlike(int count);
    for (int s = 0; s < case_segments; s++) if (int'(case_sat[s]) != count) return s;
    fail($sformatf("case %s has no segment whose count differs from %0d", case_name, count));
    return 0;
  endfunction

  task automatic test_sat_update();
    logic [31:0] data;
    int low;
    int high;
    int middle;
    int access;
    int offset;
    int segment;
    int previous;
    int expected;
    int last_flag;
    bit seen;
    string when;

    load_case("saturation");
    configure_case();
    restart_block();
    read_ok(ADDR_SEG_COUNT, data);
    probe_segments_done = data[15:0];
    tlast_hold = 1'b1;

    // The access's core cycle, by bisection between two offsets far apart
    low = -8;
    high = 96;
    seg_count_probe(low, seen);
    if (!seen) fail($sformatf("a read with the last symbol %0d cycles ahead missed the new SEG_COUNT", -low));
    seg_count_probe(high, seen);
    if (seen) fail($sformatf("a read with the last symbol %0d cycles behind saw the new SEG_COUNT", high));
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      seg_count_probe(middle, seen);
      if (seen) low = middle;
      else high = middle;
    end
    access = low + 2;
    $display("sat update: the access's core cycle ends at offset %0d", access);

    // Reads from two cycles after the update to one before it, each between counts that differ
    for (offset = access - 2; offset <= access + 1; offset++) begin
      if (sat_low != sat_high) fail("the count before the trial is not known exactly");
      previous = sat_low;
      segment = segment_unlike(previous);
      probe_segment_end(PROBE_SAT_COUNT, offset, segment, access, data);
      expected = offset < access ? int'(case_sat[segment]) : previous;
      case (offset - access)
        -2: when = "two core cycles after the update";
        -1: when = "one core cycle after the update";
        0: when = "in the update cycle";
        default: when = "one core cycle before the update";
      endcase
      $display("sat update: read %s returned %0d (previous %0d, new %0d)", when, data, previous, case_sat[segment]);
      if (data != 32'(expected)) begin
        fail($sformatf("SAT_COUNT read %s returned %0d, expected %0d (previous %0d, new %0d)", when, data, expected,
                       previous, case_sat[segment]));
      end
    end

    // Restarts one cycle after the update, in its cycle and one cycle before it. Only the last, which cuts
    // the segment before its last symbol, leaves that symbol's flag alone in SAT_COUNT.
    segment = -1;
    for (int s = case_segments - 1; s >= 0; s--) begin
      if (case_sat[s] > 1 && case_sym_saturated[sym_segment_start[s + 1] - 1]) segment = s;
    end
    if (segment < 0) fail($sformatf("case %s has no segment that ends on a saturated symbol among others", case_name));
    last_flag = int'(case_sym_saturated[sym_segment_start[segment + 1] - 1]);
    for (offset = access - 1; offset <= access + 1; offset++) begin
      probe_segment_end(PROBE_RESTART, offset, segment, access, data);
      expected = offset > access ? last_flag : int'(case_sat[segment]);
      case (offset - access)
        -1: when = "one core cycle after the update";
        0: when = "in the update cycle";
        default: when = "one core cycle before the update";
      endcase
      $display("sat update: restart %s, SAT_COUNT expected %0d", when, expected);
      if (sat_low != expected || sat_high != expected) fail($sformatf("the bench expects %0d to %0d, not %0d", sat_low, sat_high, expected));
      read_ok(ADDR_STATUS, data);
      if (data & STATUS_HALTED) fail("the block is halted after a restart");
    end
    tlast_hold = 1'b0;

    // Restarts while the same segment's last symbol, then its last eight, wait for m_sym_tready
    sat_restart_held(segment, 1);
    sat_restart_held(segment, OUTPUT_FIFO_ENTRIES);
  endtask

  // Segments cut by a restart, a core reset and an APB reset, each on the first segment of the saturation
  // case. The cut comes where at least two saturated symbols have left and the next four are saturated.
  function automatic int cut_point(int segment);
    int flags;
    flags = 0;
    for (int i = sym_segment_start[segment]; i + 4 <= sym_segment_start[segment + 1]; i++) begin
      if (flags >= 2 && case_sym_saturated[i] && case_sym_saturated[i + 1] && case_sym_saturated[i + 2] && case_sym_saturated[i + 3]) return i;
      flags += int'(case_sym_saturated[i]);
    end
    fail($sformatf("segment %0d of case %s has no place for a cut", segment, case_name));
    return 0;
  endfunction

  function automatic int flags_between(int first, int last);
    int flags;
    flags = 0;
    for (int i = first; i < last; i++) flags += int'(case_sym_saturated[i]);
    return flags;
  endfunction

  task automatic wait_symbol(int index);
    int waited = 0;
    while (sym_next < index) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fail($sformatf("symbol %0d of case %s does not come", index, case_name));
    end
  endtask

  // The demapper holds m_sym_tready at 0 while the last symbols of a segment, every subcarrier-layer of it
  // dispatched, wait in the output FIFO, and CTRL.restart is written meanwhile. The segment still completes
  // when the stream is released, and SAT_COUNT takes only the flags of its symbols transferred after the
  // write, which here are exactly the symbols that waited.
  task automatic sat_restart_held(int segment, int waiting);
    logic [31:0] segments_before;
    logic [31:0] data;
    longint hold_cycle;
    longint release_cycle;
    int last;
    int held;
    int expected;

    last = sym_segment_start[segment + 1];
    read_ok(ADDR_SEG_COUNT, segments_before);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL);
    queue_clear();
    expect_segments(segment, 1);
    queue_segments(segment, 1);
    if (waiting == 1) begin
      tlast_gate = 1'b1;
      wait_last_symbol();
    end else begin
      wait_symbol(last - waiting);
      sym_hold_off = 1'b1;
    end
    hold_cycle = cycle;
    wait_sources();
    clk_edges(24);
    if (!m_sym_tvalid) fail("no symbol waits for m_sym_tready at the restart");
    held = sym_next;
    restart_block();
    if (sym_next != held) fail("a symbol left while m_sym_tready was held at 0");
    release_cycle = cycle;
    tlast_gate = 1'b0;
    sym_hold_off = 1'b0;
    wait_symbols();

    expected = flags_between(held, last);
    $display("sat update: restart with the last %0d symbols held for %0d core cycles, SAT_COUNT expected %0d (whole segment %0d)",
             last - held, release_cycle - hold_cycle, expected, case_sat[segment]);
    if (last - held < 1 || last - held > waiting + 1) fail($sformatf("%0d symbols waited at the restart, not about %0d", last - held, waiting));
    if (expected == int'(case_sat[segment]) || (waiting > 1 && expected == int'(case_sym_saturated[last - 1]))) begin
      fail("the held symbols carry as many flags as the whole segment or its last symbol, so the trial tells nothing");
    end
    if (sat_low != expected || sat_high != expected) fail($sformatf("the bench expects %0d to %0d, not %0d", sat_low, sat_high, expected));
    read_ok(ADDR_SAT_COUNT, data);
    if (data != 32'(expected)) begin
      fail($sformatf("SAT_COUNT reads %0d after a restart with %0d symbols held, expected the %0d flags transferred after the write",
                     data, last - held, expected));
    end
    read_expect(ADDR_SEG_COUNT, segments_before + 1, 32'hFFFF);
    read_expect(ADDR_IRQ_STATUS, expected != 0 ? IRQ_SEG_DONE | IRQ_SEG_SAT : IRQ_SEG_DONE);
  endtask

  // SAT_COUNT at the specification's bound. A restart leaves eight saturated symbols of a cut segment in the
  // output FIFO, and a segment of 128 PRBs x 4 layers with every symbol saturated follows them.
  task automatic test_sat_bound();
    logic [31:0] segments_before;
    logic [31:0] data;
    int held;
    int carried;
    int expected;

    load_case("saturation_bound");
    if (case_prbs != 128 || case_sat[0] != sym_segment_start[1] || sym_segment_start[1] != 12 * 4 * case_prbs) begin
      fail("case saturation_bound is not a segment of 128 PRBs x 4 layers with every symbol saturated");
    end
    configure_case();
    restart_block();
    read_ok(ADDR_SEG_COUNT, segments_before);

    // The cut segment: two PRBs, of which the demapper takes 16 symbols and then holds the stream
    queue_clear();
    sym_next = 0;
    sym_limit = sym_prb_start[2];
    sym_armed = 1'b0;
    queue_prbs(0, 2);
    wait_symbol(16);
    sym_hold_off = 1'b1;
    wait_sources();
    clk_edges(40);
    if (!m_sym_tvalid) fail("no symbol waits at the restart");
    held = sym_next;
    restart_block();
    if (sym_next != held) fail("a symbol left while m_sym_tready was held at 0");

    // The whole segment behind the symbols left in the FIFO
    sym_armed_next = sym_segment_start[0];
    sym_armed_limit = sym_segment_start[1];
    sym_armed = 1'b1;
    sym_hold_off = 1'b0;
    queue_clear();
    queue_segments(0, 1);
    wait_sources();
    wait_symbols();

    carried = sym_cut_end - held;
    expected = flags_between(held, sym_cut_end) + int'(case_sat[0]);
    read_ok(ADDR_SAT_COUNT, data);
    $display("sat bound: %0d symbols of the cut segment carried, %0d of them saturated, then %0d saturated symbols; SAT_COUNT %0d, expected %0d",
             carried, flags_between(held, sym_cut_end), case_sat[0], data, expected);
    if (sat_low != expected || sat_high != expected) fail($sformatf("the bench expects %0d to %0d, not %0d", sat_low, sat_high, expected));
    if (data != 32'(expected)) fail($sformatf("SAT_COUNT reads %0d, expected %0d", data, expected));
    if (carried != OUTPUT_FIFO_ENTRIES) fail($sformatf("%0d symbols of the cut segment left after the restart, not %0d", carried, OUTPUT_FIFO_ENTRIES));
    if (expected != SAT_COUNT_BOUND) fail($sformatf("the trial reaches %0d, not the bound of %0d", expected, SAT_COUNT_BOUND));
    read_expect(ADDR_SEG_COUNT, segments_before + 1, 32'hFFFF);
  endtask

  task automatic test_sat_cut();
    logic [31:0] data;
    apb_outcome_t outcome;
    int cut;
    int held;
    int dropped;
    int carried;

    load_case("saturation");
    configure_case();
    restart_block();
    cut = cut_point(0);
    if (case_sat[0] == 0) fail("the cut test needs a segment with saturated symbols");

    // A whole segment, then writes that SAT_COUNT ignores
    queue_clear();
    expect_segments(0, 1);
    queue_segments(0, 1);
    wait_sources();
    wait_symbols();
    write_ok(ADDR_SAT_COUNT, 32'h0);
    sat_read_check("after a write of 0");
    write_ok(ADDR_SAT_COUNT, 32'hFFFF_FFFF);
    sat_read_check("after a write of all ones");

    // APB reset alone mid-segment, then reads cut by it at each cycle of their transfer. The segment end is
    // held back meanwhile.
    tlast_gate = 1'b1;
    queue_clear();
    expect_segments(0, 1);
    queue_segments(0, 1);
    wait_symbol(cut);
    apb_reset();
    sat_read_check("after an APB reset mid-segment");
    for (int offset = 0; offset <= APB_ACCESS_CYCLES; offset++) begin
      fork
        apb_read(ADDR_SAT_COUNT, data, outcome);
        begin
          @(posedge psel);
          if (offset > 0) pclk_edges(offset);
          apb_reset_now();
        end
      join
      if (outcome == APB_SLVERR) fail("a SAT_COUNT read cut by the APB reset ended with pslverr");
      if (outcome == APB_OKAY && int'(data) != sat_low) fail($sformatf("a SAT_COUNT read cut at cycle %0d returned %0d, not %0d", offset, data, sat_low));
      sat_read_check($sformatf("after a read cut by an APB reset at cycle %0d", offset));
    end
    wait_sources();
    tlast_gate = 1'b0;
    wait_symbols();
    $display("sat cut: the segment cut by APB resets counted %0d", sat_low);

    // Restart mid-segment, with the demapper stalled so that the output FIFO is full and nothing leaves
    // while the restart write crosses
    queue_clear();
    expect_segments(0, 1);
    queue_segments(0, 1);
    wait_symbol(cut);
    sym_hold_off = 1'b1;
    wait_sources();
    clk_edges(40);
    held = sym_next;
    dropped = flags_between(sym_segment_start[0], held);
    restart_block();
    sym_armed_next = sym_segment_start[0];
    sym_armed_limit = sym_segment_start[1];
    sym_armed = 1'b1;
    sym_hold_off = 1'b0;
    queue_clear();
    queue_segments(0, 1);
    wait_sources();
    wait_symbols();
    carried = flags_between(held, sym_cut_end);
    $display("sat cut: restart after symbol %0d, %0d saturated symbols dropped, %0d symbols of the cut segment carried with %0d saturated, count %0d",
             held, dropped, sym_cut_end - held, carried, sat_low);
    if (dropped == 0 || carried == 0) fail("the restart cut does not separate saturated symbols on both sides");
    if (sat_low != carried + int'(case_sat[0])) fail($sformatf("the bench expects %0d, not %0d", sat_low, carried + int'(case_sat[0])));

    // Core reset alone mid-segment
    queue_clear();
    expect_segments(0, 1);
    queue_segments(0, 1);
    wait_symbol(cut);
    core_reset();
    sym_limit = sym_next;
    wait_apb_after_core_reset();
    sat_read_check("after a core reset mid-segment");
    wait_sources();
    configure_case(1'b0);
    restart_block();
    queue_clear();
    expect_segments(0, 1);
    queue_segments(0, 1);
    wait_sources();
    wait_symbols();
    $display("sat cut: the segment after the core reset counted %0d", sat_low);
  endtask

  // Coefficient slots. The coefficient stream of whole segments from segment 0 is queued at once, and the
  // samples are let through PRB by PRB, so that the coefficients run as far ahead as the slots allow.
  localparam int SLOT_HOLD_CYCLES = 64;

  bit slot_watch = 1'b0;
  int slot_prbs = 0;
  int smp_prbs_released = 0;
  int watch_prb = 0;
  int watch_sym_prb = 0;

  // Per PRB of the queue: the cycle of its first coefficient beat, the cycles that beat waited and the
  // cycles refused after it, and the cycles of its last sample beat and last symbol
  longint prb_first_cycle [MAX_PRBS];
  int prb_waited [MAX_PRBS];
  int prb_stalled [MAX_PRBS];
  longint smp_done_cycle [MAX_PRBS];
  longint sym_done_cycle [MAX_PRBS];

  function automatic void watch_slots();
    if (!slot_watch) return;
    while (watch_prb < slot_prbs && coef_sent >= coef_prb_start[watch_prb + 1]) watch_prb++;
    if (watch_prb < slot_prbs) begin
      if (coef_waiting && coef_sent == coef_prb_start[watch_prb]) prb_waited[watch_prb]++;
      else if (coef_waiting) prb_stalled[watch_prb]++;
      if (coef_fire && coef_sent == coef_prb_start[watch_prb]) prb_first_cycle[watch_prb] = cycle;
    end
    if (smp_fire && smp_sent % 48 == 47) smp_done_cycle[smp_sent / 48] = cycle;
    while (watch_sym_prb < slot_prbs && sym_next >= sym_prb_start[watch_sym_prb + 1]) begin
      sym_done_cycle[watch_sym_prb] = cycle;
      watch_sym_prb++;
    end
  endfunction

  function automatic int prb_layers(int prb);
    return (coef_prb_start[prb + 1] - coef_prb_start[prb]) / 16;
  endfunction

  function automatic void slot_stream_start(int segments);
    queue_clear();
    set_pace(0, 0, 0, 0);
    expect_segments(0, segments);
    for (int i = 0; i < coef_segment_start[segments]; i++) queue_coef(case_coef[i]);
    slot_prbs = segments * case_prbs;
    smp_prbs_released = 0;
    watch_prb = 0;
    watch_sym_prb = 0;
    foreach (prb_first_cycle[i]) begin
      prb_first_cycle[i] = -1;
      prb_waited[i] = 0;
      prb_stalled[i] = 0;
      smp_done_cycle[i] = -1;
      sym_done_cycle[i] = -1;
    end
    coef_prbs_in = 0;
    most_lead = 0;
    slot_watch = 1'b1;
  endfunction

  function automatic void release_samples(int count);
    if (smp_prbs_released + count > slot_prbs) count = slot_prbs - smp_prbs_released;
    for (int i = 48 * smp_prbs_released; i < 48 * (smp_prbs_released + count); i++) queue_smp(case_smp[i]);
    smp_prbs_released += count;
  endfunction

  // The coefficient stream must deliver exactly 'expected' PRBs and then hold the next one back.
  task automatic expect_held(int expected, string where);
    int waited = 0;

    if (expected > slot_prbs) expected = slot_prbs;
    while (coef_sent < coef_prb_start[expected]) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("%s: %0d coefficient PRBs taken in %0d cycles, not %0d", where, watch_prb, waited, expected));
      end
    end
    if (expected == slot_prbs) return;
    clk_edges(SLOT_HOLD_CYCLES);
    if (coef_sent != coef_prb_start[expected] || !(s_coef_tvalid && !s_coef_tready)) begin
      fail($sformatf("%s: beat %0d of PRB %0d was taken with %0d PRBs held and %0d slots", where,
                     coef_sent - coef_prb_start[expected], expected, expected - smp_prbs_released, COEF_SLOTS));
    end
  endtask

  // While a single slot is free, s_coef_tready falls for one cycle after each port 15, so the first beat of
  // every layer after the first waits one cycle. No other beat of the PRB waits.
  function automatic void check_intake(int prb, int held);
    int expected;

    expected = held == COEF_SLOTS - 1 ? prb_layers(prb) - 1 : 0;
    if (prb_stalled[prb] != expected) begin
      fail($sformatf("PRB %0d of %0d layers, taken with %0d PRBs held, waited %0d cycles after its first beat, not %0d",
                     prb, prb_layers(prb), held, prb_stalled[prb], expected));
    end
  endfunction

  // The PRB that waits behind a full set of slots takes the slot given back when the sequencer starts on
  // the last subcarrier-layer of the oldest PRB, so its first beat comes after that PRB's samples and
  // 4 cycles for each subcarrier-layer before the last one, and before that PRB's last symbol has left.
  function automatic void check_free(int prb);
    int oldest;
    longint earliest;

    oldest = prb - COEF_SLOTS;
    earliest = smp_done_cycle[oldest] + 4 * (12 * prb_layers(oldest) - 1);
    $display("slots: PRB %0d in slot %0d, first beat %0d cycles after the last sample of PRB %0d, %0d before its last symbol",
             prb, prb % COEF_SLOTS, prb_first_cycle[prb] - smp_done_cycle[oldest], oldest,
             sym_done_cycle[oldest] - prb_first_cycle[prb]);
    if (prb_first_cycle[prb] < earliest) begin
      fail($sformatf("PRB %0d was taken %0d cycles after the last sample of PRB %0d, whose slot it takes, before %0d subcarrier-layers",
                     prb, prb_first_cycle[prb] - smp_done_cycle[oldest], oldest, 12 * prb_layers(oldest)));
    end
    if (sym_done_cycle[oldest] >= 0 && prb_first_cycle[prb] > sym_done_cycle[oldest]) begin
      fail($sformatf("PRB %0d was taken %0d cycles after the last symbol of PRB %0d, whose slot it takes",
                     prb, prb_first_cycle[prb] - sym_done_cycle[oldest], oldest));
    end
  endfunction

  // With no samples the coefficient stream fills every slot, with no PRB waiting for its first beat, and
  // then holds back.
  task automatic fill_slots(string where);
    expect_held(COEF_SLOTS, where);
    for (int prb = 0; prb < COEF_SLOTS; prb++) begin
      if (prb_waited[prb] != 0) fail($sformatf("%s: PRB %0d waited %0d cycles with %0d PRBs held", where, prb, prb_waited[prb], prb));
      check_intake(prb, prb);
    end
  endtask

  // The samples of one more PRB, which frees its slot for the PRB held back
  task automatic step_slots(string where);
    int prb;

    prb = smp_prbs_released + COEF_SLOTS;
    release_samples(1);
    expect_held(prb + 1, where);
    sat_check_pending();
    if (prb < slot_prbs) begin
      check_intake(prb, COEF_SLOTS - 1);
      check_free(prb);
    end
  endtask

  task automatic finish_slots(int smp_gap = 0);
    set_pace(smp_gap, 0, 0, 0);
    release_samples(slot_prbs);
    wait_sources();
    wait_symbols();
    set_pace(0, 0, 0, 0);
    slot_watch = 1'b0;
    if (most_lead != MOST_PRBS_AHEAD) begin
      fail($sformatf("coefficients ran up to %0d PRBs ahead of their samples, not the %0d that %0d slots hold",
                     most_lead, MOST_PRBS_AHEAD, COEF_SLOTS));
    end
  endtask

  // A full set of slots, then samples PRB by PRB, each freeing the slot that the waiting PRB is written
  // into at once, and the rest with both streams valid. The layers case has PRBs of one to four layers.
  task automatic test_slots();
    string cases [2] = '{"layers", "modulations"};
    int steps;

    foreach (cases[c]) begin
      load_case(cases[c]);
      if (case_segments * case_prbs < COEF_SLOTS + 4) fail($sformatf("the slots test needs %0d PRBs", COEF_SLOTS + 4));
      configure_case();
      restart_block();
      slot_stream_start(case_segments);
      fill_slots({"slots, ", case_name});
      steps = c == 0 ? case_segments * case_prbs : 4;
      for (int k = 0; k < steps; k++) step_slots({"slots, ", case_name});
      finish_slots();
      $display("slots: case %s exact with %0d PRBs held", case_name, COEF_SLOTS);
      core_reset();
      wait_apb_after_core_reset();
    end
  endtask

  // Two segments of 91 PRBs, so that the ring of slots wraps inside a segment and the next segment goes on
  // from slot 91 mod COEF_SLOTS. The slots stay full from PRB 80 to the first PRBs of the next segment.
  task automatic test_slot_wrap();
    load_case("workload");
    if (case_segments < 2 || case_prbs != 91) fail("the slot wrap test needs two segments of 91 PRBs");
    configure_case();
    restart_block();
    slot_stream_start(2);
    fill_slots("slot wrap");
    release_samples(80 - COEF_SLOTS);
    expect_held(80, "slot wrap, to PRB 80");
    while (smp_prbs_released < case_prbs + 12) step_slots("slot wrap");
    finish_slots(30);
    $display("slot wrap: two segments of %0d PRBs exact, across slot %0d to slot %0d", case_prbs,
             (case_prbs - 1) % COEF_SLOTS, case_prbs % COEF_SLOTS);
  endtask

  // Each reset alone, at its minimum length, with every slot held and started at each cycle of the
  // transfer of the PRB that takes a freed slot, then an access in the first cycle after it. The core reset
  // drops every PRB, so that the next restart fills every slot again. The core keeps its PRBs through the
  // APB reset and sends them.
  task automatic test_slot_resets();
    int span;
    int prb;
    int waited;
    logic [31:0] data;
    apb_outcome_t outcome;

    load_case("short");
    if (case_segments * case_prbs < COEF_SLOTS + 2) fail($sformatf("the slot reset test needs %0d PRBs", COEF_SLOTS + 2));
    configure_case();
    prb = COEF_SLOTS;
    span = 16 * prb_layers(prb) + prb_layers(prb) + 1;
    for (int c = 0; c < 2; c++) begin
      for (int offset = 0; offset <= span; offset++) begin
        restart_block();
        slot_stream_start(case_segments);
        fill_slots("slot resets");
        release_samples(1);
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
          if (waited > 4000) fail($sformatf("slot resets: no slot freed for PRB %0d in %0d cycles", prb, waited));
        end while (!(s_coef_tvalid && s_coef_tready && coef_sent == coef_prb_start[prb]));
        repeat (offset) @(posedge clk);

        if (c == 0) begin
          core_reset();
          apb_read(ADDR_ID, data, outcome);
          if (outcome == APB_ABANDONED) fail("the access after the core reset was abandoned");
          if (outcome == APB_OKAY && data !== ID_VALUE) fail($sformatf("ID read right after a core reset returned 0x%08h", data));
          sym_limit = sym_next;
          slot_watch = 1'b0;
          wait_apb_after_core_reset();
          read_expect(ADDR_STATUS, STATUS_HALTED);
          wait_sources();
          configure_case(1'b0);
        end else begin
          @(posedge clk);
          #(clk_skew_ns);
          apb_reset_now();
          apb_read(ADDR_ID, data, outcome);
          if (outcome != APB_OKAY || data !== ID_VALUE) begin
            fail($sformatf("ID read in the first cycle after an APB reset ended %s with 0x%08h, not 0x%08h", outcome.name(), data, ID_VALUE));
          end
          finish_slots();
          read_expect(ADDR_COMBINE, case_shift);
          read_expect(ADDR_SEGMENT, case_last_prb);
          read_expect(ADDR_STATUS, 32'h0, STATUS_HALTED);
        end
      end
    end
    $display("slot resets: %0d core resets and %0d APB resets, each with %0d PRBs held", span + 1, span + 1, COEF_SLOTS);
  endtask

  // Main

  initial begin : main
    real period_ps;
    string tests [$];
    int from;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    period_ps = $floor(period_ns * 1000.0 + 0.5);
    clk_high_ns = $floor(period_ps / 2.0 + 0.5) / 1000.0;
    clk_low_ns = period_ps / 1000.0 - clk_high_ns;
    clk_skew_ns = $floor(period_ps / 4.0) / 1000.0;
    pclk_phase_ns = real'(random32() % 1000) / 100.0;
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.2f ns, %0d coefficient slots", test_name, seed, period_ns,
             pclk_phase_ns, COEF_SLOTS);
    if (COEF_SLOTS != 4 && COEF_SLOTS != 8) fail($sformatf("the design is built with %0d coefficient slots, not 4 or 8", COEF_SLOTS));

    // A run may name several tests, separated by commas.
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    deadline_ns = 0.0;
    foreach (tests[i]) begin
      case (tests[i])
        "workload", "stalls", "registers", "framing", "core_reset", "apb_reset", "reset_sweep", "seg_done_clear",
          "apb_after_core_reset", "saturation", "sat_update", "sat_cut", "sat_bound", "seg_sat", "seg_sat_clear",
          "seg_sat_bits", "seg_rewrite", "seg_halt_rewrite", "slots", "slot_wrap": deadline_ns += 150000.0;
        "slot_resets": deadline_ns += 600000.0;
        "modulations", "fullscale", "layers": deadline_ns += 60000.0;
        default: fail($sformatf("unknown test '%s'", tests[i]));
      endcase
    end

    fork
      run_clk();
      run_pclk();
    join_none

    // Power-up: both resets from the start, for their minimum lengths
    fork
      clk_edges(CORE_RESET_CYCLES);
      pclk_edges(APB_RESET_CYCLES);
    join
    fork
      begin
        clk_edges(1);
        rst_n = 1'b1;
        rst_rise_ns = $realtime;
      end
      begin
        pclk_edges(1);
        presetn = 1'b1;
      end
    join
    apb_first_after_reset = 1'b1;
    checking = 1'b1;
    fork
      run_stream_drivers();
    join_none

    // Out of reset the block is halted and discards.
    clk_edges(RESET_SHUT_FROM + 1);
    if (!(s_smp_tready && s_coef_tready) || m_sym_tvalid) fail("the block is not halted and discarding after reset");
    wait_apb_after_core_reset();

    // A test after the first finds the block halted by a core reset, as after power-up.
    foreach (tests[i]) begin
      if (i > 0) begin
        core_reset();
        wait_apb_after_core_reset();
      end
      case (tests[i])
        "workload": test_workload();
        "stalls": test_stalls();
        "modulations", "fullscale", "layers": run_case(tests[i]);
        "saturation": test_saturation();
        "registers": test_registers();
        "framing": test_framing();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "reset_sweep": test_reset_sweep();
        "seg_done_clear": test_seg_done_clear();
        "apb_after_core_reset": test_apb_after_core_reset();
        "sat_update": test_sat_update();
        "sat_cut": test_sat_cut();
        "sat_bound": test_sat_bound();
        "seg_sat": test_seg_sat();
        "seg_sat_clear": test_seg_sat_clear();
        "seg_sat_bits": test_seg_sat_bits();
        "seg_rewrite": test_seg_rewrite();
        "seg_halt_rewrite": test_seg_halt_rewrite();
        "slots": test_slots();
        "slot_wrap": test_slot_wrap();
        "slot_resets": test_slot_resets();
        default: fail($sformatf("unknown test '%s'", tests[i]));
      endcase
    end

    // Every segment end of the run, the last one included, has had its SAT_COUNT read.
    if (sat_pending) sat_missed.push_back($sformatf("segment end at core cycle %0d, the last of the run", sat_pending_cycle));
    $display("SAT_COUNT: %0d segment ends, %0d reads exact, %0d within a range, %0d restarts placed at a known edge",
             sat_segment_ends, sat_exact_reads, sat_range_reads, sat_restarts_placed);
    foreach (sat_missed[i]) $display("SAT_COUNT never read after the %s", sat_missed[i]);
    if (sat_missed.size() != 0) fail($sformatf("%0d segment ends were not followed by a read of SAT_COUNT", sat_missed.size()));
    $display("%0d symbols checked in %0d core cycles", sym_received, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
