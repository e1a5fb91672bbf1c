// Cranberry-SIC: uplink successive-interference-cancellation combiner
module cranberry_sic
  import cranberry_sic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [95:0] s_smp_tdata,
  input  logic        s_smp_tvalid,
  output logic        s_smp_tready,
  input  logic        s_smp_tlast,
  input  logic [63:0] s_coef_tdata,
  input  logic        s_coef_tvalid,
  output logic        s_coef_tready,
  input  logic        s_coef_tlast,
  output logic [31:0] m_sym_tdata,
  output logic [12:0] m_sym_tuser,
  output logic        m_sym_tvalid,
  input  logic        m_sym_tready,
  output logic        m_sym_tlast,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The pipeline, the slot schedule and the loop budget are built for four lanes only.
  if (LANES != 4) begin : g_lanes_refused
    $fatal(1, "cranberry_sic supports LANES = 4 only, not %0d", LANES);
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // APB into the core
  logic        reg_access;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        core_irq;

  apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .presetn_sync (apb_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .reg_access   (reg_access),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .core_irq     (core_irq),
    .irq          (irq)
  );

  // sequencer
  logic [PRB_BITS-1:0]       last_prb;
  logic [4:0]                combine_shift;
  logic                      table_write;
  logic [7:0]                table_addr;
  logic [DECISION_BITS-1:0]  table_write_data;
  logic [DECISION_BITS-1:0]  table_read_data;
  logic                      halted;
  logic                      restarting;
  logic                      restart;
  logic                      discard;
  logic                      prb_free;
  logic                      sample_frame_error;
  logic                      sample_prb_done;
  logic                      coef_frame_error;
  logic                      coef_index_error;
  logic                      coef_desc_error;
  logic                      coef_prb_done;
  logic                      sample_idle;
  logic                      coef_idle;
  logic [SLOT_BITS-1:0]      desc_slot;
  logic [1:0]                desc_layer;
  layer_t                    desc;
  logic [1:0]                desc_last_layer;
  logic                      lane_active;
  logic                      mem_read;
  logic                      mem_write;
  logic [RING_ADDR_BITS-1:0] mem_addr;
  logic                      coef_read;
  logic                      coef_estimate;
  logic [COEF_ADDR_BITS-1:0] coef_addr;
  logic [1:0]                slice_modulation;
  logic                      slice_soft_mode;
  logic [1:0]                slice_bank;
  logic [1:0]                slice_exponent;
  logic                      dispatch;
  logic                      credit_available;
  logic                      sym_push;
  logic [12:0]               sym_user;
  logic                      sym_last;
  logic                      segment_done;
  logic                      egress_busy;
  logic [SAT_COUNT_BITS-1:0] sat_count;

  sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .core_irq           (core_irq),
    .last_prb           (last_prb),
    .combine_shift      (combine_shift),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .halted             (halted),
    .restarting         (restarting),
    .restart            (restart),
    .discard            (discard),
    .prb_free           (prb_free),
    .sample_frame_error (sample_frame_error),
    .sample_prb_done    (sample_prb_done),
    .coef_frame_error   (coef_frame_error),
    .coef_index_error   (coef_index_error),
    .coef_desc_error    (coef_desc_error),
    .coef_prb_done      (coef_prb_done),
    .sample_idle        (sample_idle),
    .coef_idle          (coef_idle),
    .desc_slot          (desc_slot),
    .desc_layer         (desc_layer),
    .desc               (desc),
    .desc_last_layer    (desc_last_layer),
    .lane_active        (lane_active),
    .mem_read           (mem_read),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .coef_read          (coef_read),
    .coef_estimate      (coef_estimate),
    .coef_addr          (coef_addr),
    .slice_modulation   (slice_modulation),
    .slice_soft_mode    (slice_soft_mode),
    .slice_bank         (slice_bank),
    .slice_exponent     (slice_exponent),
    .dispatch           (dispatch),
    .credit_available   (credit_available),
    .sym_push           (sym_push),
    .sym_user           (sym_user),
    .sym_last           (sym_last),
    .segment_done       (segment_done),
    .egress_busy        (egress_busy),
    .sat_count          (sat_count)
  );

  // ingresses
  logic [LANES-1:0]          beat_valid;
  logic [RING_ADDR_BITS-1:0] beat_addr;
  logic [8*SAMPLE_BITS-1:0]  beat_data;
  logic [LANES-1:0]          coef_write;
  logic [COEF_ADDR_BITS-1:0] coef_write_addr;
  logic [COEF_WORD_BITS-1:0] coef_write_data;

  sample_ingress #(
    .LANES (LANES)
  ) u_sample_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s_smp_tdata  (s_smp_tdata),
    .s_smp_tvalid (s_smp_tvalid),
    .s_smp_tready (s_smp_tready),
    .s_smp_tlast  (s_smp_tlast),
    .last_prb     (last_prb),
    .halted       (halted),
    .restarting   (restarting),
    .discard      (discard),
    .prb_free     (prb_free),
    .frame_error  (sample_frame_error),
    .prb_done     (sample_prb_done),
    .idle         (sample_idle),
    .beat_valid   (beat_valid),
    .beat_addr    (beat_addr),
    .beat_data    (beat_data)
  );

  coef_ingress #(
    .LANES (LANES)
  ) u_coef_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_coef_tdata    (s_coef_tdata),
    .s_coef_tvalid   (s_coef_tvalid),
    .s_coef_tready   (s_coef_tready),
    .s_coef_tlast    (s_coef_tlast),
    .last_prb        (last_prb),
    .halted          (halted),
    .restarting      (restarting),
    .discard         (discard),
    .prb_free        (prb_free),
    .frame_error     (coef_frame_error),
    .index_error     (coef_index_error),
    .desc_error      (coef_desc_error),
    .prb_done        (coef_prb_done),
    .idle            (coef_idle),
    .coef_write      (coef_write),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .read_slot       (desc_slot),
    .read_layer      (desc_layer),
    .read_desc       (desc),
    .read_last_layer (desc_last_layer)
  );

  // lanes
  logic [LANES-1:0][PARTIAL_BITS-1:0] partial_i;
  logic [LANES-1:0][PARTIAL_BITS-1:0] partial_q;
  regen_symbol_t [LANES-1:0]          lane_symbol;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .active          (lane_active),
      .mem_read        (mem_read),
      .mem_write       (mem_write),
      .mem_addr        (mem_addr),
      .coef_read       (coef_read),
      .coef_estimate   (coef_estimate),
      .coef_addr       (coef_addr),
      .beat_valid      (beat_valid[index]),
      .beat_addr       (beat_addr),
      .beat_data       (beat_data),
      .coef_write      (coef_write[index]),
      .coef_write_addr (coef_write_addr),
      .coef_write_data (coef_write_data),
      .symbol          (lane_symbol[index]),
      .partial_i       (partial_i[index]),
      .partial_q       (partial_q[index])
    );
  end

  // reduction, slicer and broadcast
  logic signed [SUM_BITS-1:0]    sum_i;
  logic signed [SUM_BITS-1:0]    sum_q;
  logic signed [SYMBOL_BITS-1:0] symbol_i;
  logic signed [SYMBOL_BITS-1:0] symbol_q;
  logic                          symbol_saturated;
  regen_symbol_t                 decision;

  reduce_tree #(
    .LANES (LANES)
  ) u_reduce_tree (
    .clk       (clk),
    .partial_i (partial_i),
    .partial_q (partial_q),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  slicer u_slicer (
    .clk              (clk),
    .scan_en          (scan_en),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .shift            (combine_shift),
    .modulation       (slice_modulation),
    .soft_mode        (slice_soft_mode),
    .bank             (slice_bank),
    .exponent         (slice_exponent),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .symbol_saturated (symbol_saturated),
    .decision         (decision),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data)
  );

  symbol_broadcast #(
    .LANES (LANES)
  ) u_symbol_broadcast (
    .clk         (clk),
    .decision    (decision),
    .lane_symbol (lane_symbol)
  );

  // output stream
  // A SEGMENT write only disarms the saturation count's bound check in simulation.
  logic segment_rewrite;

  assign segment_rewrite = reg_access && reg_write && reg_addr == ADDR_SEGMENT;

  sym_egress u_sym_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push             (sym_push),
    .push_data        ({symbol_q, symbol_i}),
    .push_user        (sym_user),
    .push_last        (sym_last),
    .push_saturated   (symbol_saturated),
    .restart          (restart),
    .segment_rewrite  (segment_rewrite),
    .dispatch         (dispatch),
    .credit_available (credit_available),
    .segment_done     (segment_done),
    .busy             (egress_busy),
    .sat_count        (sat_count),
    .m_sym_tdata      (m_sym_tdata),
    .m_sym_tuser      (m_sym_tuser),
    .m_sym_tvalid     (m_sym_tvalid),
    .m_sym_tready     (m_sym_tready),
    .m_sym_tlast      (m_sym_tlast)
  );

endmodule
