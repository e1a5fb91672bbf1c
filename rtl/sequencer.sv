// Schedules PRBs, layers and subcarriers, and holds the register map.
// A PRB starts once both ingresses have completed it, and one subcarrier-layer is dispatched per four-cycle frame
// while the output FIFO has a credit. Each dispatched subcarrier-layer moves down a chain of frame stages, and
// the stages give the stream-buffer and coefficient-buffer operations of the lanes two cycles ahead, the
// slicer's layer and the symbol's stream fields. Framing errors halt the block until software restarts it.
module sequencer
  import cranberry_sic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          reg_access,
  input  logic                          reg_write,
  input  logic [11:2]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,
  output logic                          core_irq,

  output logic [PRB_BITS-1:0]           last_prb,
  output logic [4:0]                    combine_shift,

  output logic                          table_write,
  output logic [7:0]                    table_addr,
  output logic [DECISION_BITS-1:0]      table_write_data,
  input  logic [DECISION_BITS-1:0]      table_read_data,

  output logic                          halted,
  output logic                          restarting,
  output logic                          restart,
  output logic                          discard,
  output logic                          prb_free,
  input  logic                          sample_frame_error,
  input  logic                          sample_prb_done,
  input  logic                          coef_frame_error,
  input  logic                          coef_index_error,
  input  logic                          coef_desc_error,
  input  logic                          coef_prb_done,
  input  logic                          sample_idle,
  input  logic                          coef_idle,
  output logic [SLOT_BITS-1:0]          desc_slot,
  output logic [1:0]                    desc_layer,
  input  layer_t                        desc,
  input  logic [1:0]                    desc_last_layer,

  output logic                          lane_active,
  output logic                          mem_read,
  output logic                          mem_write,
  output logic [RING_ADDR_BITS-1:0]     mem_addr,
  output logic                          coef_read,
  output logic                          coef_estimate,
  output logic [COEF_ADDR_BITS-1:0]     coef_addr,

  output logic [1:0]                    slice_modulation,
  output logic                          slice_soft_mode,
  output logic [1:0]                    slice_bank,
  output logic [1:0]                    slice_exponent,

  output logic                          dispatch,
  input  logic                          credit_available,
  output logic                          sym_push,
  output logic [12:0]                   sym_user,
  output logic                          sym_last,
  input  logic                          segment_done,
  input  logic                          egress_busy,
  input  logic [SAT_COUNT_BITS-1:0]     sat_count
);

  // frame phase, equal to the phase of the edge that ends the cycle
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // register access
  logic        write_strobe;
  logic        restart_write;
  logic        config_write;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_status;
  logic [15:0] segment_count;
  logic        busy;

  assign write_strobe = reg_access && reg_write;
  assign restart_write = write_strobe && reg_addr == ADDR_CTRL && reg_wdata[0];
  assign config_write = write_strobe
                     && (reg_addr == ADDR_IRQ_ENABLE || reg_addr == ADDR_COMBINE || reg_addr == ADDR_SEGMENT);
  assign table_write = write_strobe && reg_addr[11:10] == 2'b01;
  assign table_addr = reg_addr[9:2];
  assign table_write_data = reg_wdata[DECISION_BITS-1:0];
  assign reg_error = !(reg_addr[11:5] == '0 || reg_addr == ADDR_SAT_COUNT || reg_addr[11:10] == 2'b01);
  assign restart = restart_write;

  always_comb begin
    reg_rdata = '0;
    if (!reg_write) begin
      if (reg_addr[11:10] == 2'b01) begin
        reg_rdata = 32'(table_read_data);
      end else if (reg_addr == ADDR_ID) begin
        reg_rdata = ID_VALUE | {24'b0, ID_DEPTH, 4'b0};
      end else if (reg_addr == ADDR_STATUS) begin
        reg_rdata = {30'b0, busy, halted};
      end else if (reg_addr == ADDR_IRQ_STATUS) begin
        reg_rdata = 32'(irq_status);
      end else if (reg_addr == ADDR_IRQ_ENABLE) begin
        reg_rdata = 32'(irq_enable);
      end else if (reg_addr == ADDR_COMBINE) begin
        reg_rdata = 32'(combine_shift);
      end else if (reg_addr == ADDR_SEGMENT) begin
        reg_rdata = 32'(last_prb);
      end else if (reg_addr == ADDR_SEG_COUNT) begin
        reg_rdata = 32'(segment_count);
      end else if (reg_addr == ADDR_SAT_COUNT) begin
        reg_rdata = 32'(sat_count);
      end
    end
  end

  // configuration registers, clocked only on a write to one of them or in reset
  logic config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      combine_shift <= COMBINE_RESET;
      last_prb <= SEGMENT_RESET;
    end else begin
      if (reg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[IRQ_BITS-1:0];
      end
      if (reg_addr == ADDR_COMBINE) begin
        combine_shift <= reg_wdata[4:0];
      end
      if (reg_addr == ADDR_SEGMENT) begin
        last_prb <= reg_wdata[PRB_BITS-1:0];
      end
    end
  end

  // interrupts and the segment counter
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;

  assign irq_events[IRQ_SMP_FRAME] = sample_frame_error;
  assign irq_events[IRQ_COEF_FRAME] = coef_frame_error;
  assign irq_events[IRQ_COEF_INDEX] = coef_index_error;
  assign irq_events[IRQ_COEF_DESC] = coef_desc_error;
  assign irq_events[IRQ_SEG_DONE] = segment_done;
  // SAT_COUNT took the segment's count one cycle before segment_done, so it already holds it here.
  assign irq_events[IRQ_SEG_SAT] = segment_done && sat_count != '0;
  assign irq_clear = (write_strobe && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      segment_count <= '0;
      core_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      segment_count <= segment_count + 16'(segment_done);
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // PRBs complete on each stream and not yet started
  logic [4:0] sample_ready;
  logic [SLOT_BITS:0] coef_ready;
  logic       active;
  logic       start;

  assign start = !active && !restarting && sample_ready != '0 && coef_ready != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      sample_ready <= '0;
      coef_ready <= '0;
    end else begin
      sample_ready <= sample_ready + 5'(sample_prb_done) - 5'(start);
      coef_ready <= coef_ready + (SLOT_BITS+1)'(coef_prb_done) - (SLOT_BITS+1)'(start);
    end
  end

  // next subcarrier-layer to dispatch
  logic [SLOT_BITS-1:0]      slot;
  logic [1:0]                layer;
  logic [1:0]                last_layer;
  logic [3:0]                subcarrier;
  logic [PRB_BITS-1:0]       prb;
  logic [RING_ADDR_BITS-1:0] ring_base;
  logic [INDEX_BITS-1:0]     index_base;
  logic                      subcarrier_end;
  logic                      layer_end;
  logic                      segment_end;

  assign dispatch = phase == 2'd0 && active && credit_available && !restarting;
  assign subcarrier_end = subcarrier == 4'(SUBCARRIERS - 1);
  assign layer_end = layer == last_layer;
  assign segment_end = prb == last_prb;
  assign desc_slot = slot;
  assign desc_layer = layer;

  // position, clocked only on a start, a dispatch or a reset
  logic position_clk;

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (!rst_n || restarting || start || dispatch),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n || restarting) begin
      active <= 1'b0;
      slot <= '0;
      layer <= '0;
      subcarrier <= '0;
      prb <= '0;
      ring_base <= '0;
      index_base <= '0;
    end else if (start) begin
      active <= 1'b1;
    end else if (dispatch) begin
      subcarrier <= subcarrier_end ? '0 : subcarrier + 4'd1;
      if (subcarrier_end) begin
        layer <= layer_end ? '0 : layer + 2'd1;
      end
      if (subcarrier_end && layer_end) begin
        active <= 1'b0;
        slot <= slot + 1'b1;
        ring_base <= ring_base + RING_ADDR_BITS'(SUBCARRIERS);
        prb <= segment_end ? '0 : prb + 1'b1;
        index_base <= segment_end ? '0 : index_base + INDEX_BITS'(SUBCARRIERS);
      end
    end
  end

  always_ff @(posedge position_clk) begin
    if (start) begin
      last_layer <= desc_last_layer;
    end
  end

  // Frame stages: stage k holds a subcarrier-layer from 4k-4 to 4k cycles after the edge that samples its
  // combine read. Stage 0 gives that read and the weight reads, stage 3 the estimate reads, stage 4 the
  // regeneration read, the slicer's layer and the symbol, stage 6 the write-back.
  localparam int STAGES = 7;
  localparam int ESTIMATE_STAGE = 3;
  localparam int SLICE_STAGE = 4;

  logic [STAGES-1:0]         stage_valid;
  logic [STAGES-1:0]         stage_regen;
  logic [RING_ADDR_BITS-1:0] stage_addr [STAGES];
  logic [SLOT_BITS-1:0]      stage_slot [ESTIMATE_STAGE+1];
  logic [1:0]                stage_layer [ESTIMATE_STAGE+1];
  logic [ESTIMATE_STAGE:0]   stage_first;
  layer_t                    stage_desc [SLICE_STAGE+1];
  logic [INDEX_BITS-1:0]     stage_index [SLICE_STAGE+1];
  logic [SLICE_STAGE:0]      stage_last;

  // The stages shift on the edge that ends phase 0, so their gate opens then, and in reset for
  // stage_valid. The fields without a reset may also shift once at the first edge of a reset, which
  // does no harm, since stage_valid clears at that edge.
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (phase == 2'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], dispatch};
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_regen <= {stage_regen[STAGES-2:0], !layer_end};
    stage_addr[0] <= ring_base + RING_ADDR_BITS'(subcarrier);
    stage_slot[0] <= slot;
    stage_layer[0] <= layer;
    stage_first <= {stage_first[ESTIMATE_STAGE-1:0], subcarrier == '0};
    stage_desc[0] <= desc;
    stage_index[0] <= index_base + INDEX_BITS'(subcarrier);
    stage_last <= {stage_last[SLICE_STAGE-1:0], subcarrier_end && layer_end && segment_end};
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_addr[stage] <= stage_addr[stage-1];
    end
    for (int stage = 1; stage <= ESTIMATE_STAGE; stage++) begin
      stage_slot[stage] <= stage_slot[stage-1];
      stage_layer[stage] <= stage_layer[stage-1];
    end
    for (int stage = 1; stage <= SLICE_STAGE; stage++) begin
      stage_desc[stage] <= stage_desc[stage-1];
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // Coefficient reads, one port a cycle: the weights while stage 0 holds the first subcarrier of a layer,
  // the estimates of a regenerated layer while stage 3 holds it. The two never meet because a layer lasts
  // twelve frames.
  logic       weight_request;
  logic       estimate_request;
  logic [1:0] coef_port;

  assign weight_request = stage_valid[0] && stage_first[0];
  assign estimate_request = stage_valid[ESTIMATE_STAGE] && stage_first[ESTIMATE_STAGE]
                         && stage_regen[ESTIMATE_STAGE];
  assign coef_port = phase - 2'd1;

  // Lane operations, two cycles before the lanes' buffers sample them. The sample write of slot 2 is the
  // lanes' own, so no memory operation is sent in phase 0. A PRB's buffers are freed as its last
  // subcarrier-layer is dispatched. The first word that the sample ingress can then write goes to the PRB's
  // subcarrier 0, read long before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      coef_read <= 1'b0;
      lane_active <= 1'b0;
      prb_free <= 1'b0;
    end else begin
      mem_read <= (phase == 2'd2 && stage_valid[0])
               || (phase == 2'd3 && stage_valid[SLICE_STAGE] && stage_regen[SLICE_STAGE]);
      mem_write <= phase == 2'd1 && stage_valid[STAGES-1] && stage_regen[STAGES-1];
      coef_read <= weight_request || estimate_request;
      lane_active <= |stage_valid;
      prb_free <= dispatch && subcarrier_end && layer_end;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      mem_addr <= stage_addr[0];
    end else if (phase == 2'd3) begin
      mem_addr <= stage_addr[SLICE_STAGE];
    end else begin
      mem_addr <= stage_addr[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    coef_estimate <= estimate_request;
    if (estimate_request) begin
      coef_addr <= {stage_slot[ESTIMATE_STAGE], stage_layer[ESTIMATE_STAGE], coef_port};
    end else begin
      coef_addr <= {stage_slot[0], stage_layer[0], coef_port};
    end
  end

  // Halt and restart. A restart clears the ingresses and the sequencer until the subcarrier-layers already
  // dispatched have written back and the beats already taken have been discarded.
  logic halt_error;
  logic drained;

  assign halt_error = sample_frame_error || coef_frame_error || coef_index_error;
  assign discard = halted || halt_error;
  assign drained = stage_valid == '0 && sample_idle && coef_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b1;
      restarting <= 1'b0;
    end else if (restart_write) begin
      halted <= 1'b1;
      restarting <= 1'b1;
    end else if (restarting) begin
      if (drained) begin
        restarting <= 1'b0;
        halted <= 1'b0;
      end
    end else if (halt_error) begin
      halted <= 1'b1;
    end
  end

  // slicer and output FIFO
  assign slice_modulation = stage_desc[SLICE_STAGE].modulation;
  assign slice_soft_mode = stage_desc[SLICE_STAGE].soft_mode;
  assign slice_bank = stage_desc[SLICE_STAGE].bank;
  assign slice_exponent = stage_desc[SLICE_STAGE].exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_push <= 1'b0;
    end else begin
      sym_push <= phase == 2'd1 && stage_valid[SLICE_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    sym_user <= {stage_desc[SLICE_STAGE].tag, stage_index[SLICE_STAGE]};
    sym_last <= stage_last[SLICE_STAGE];
  end

  // A PRB complete on both streams counts from its start to its last symbol's departure.
  assign busy = active || start || |stage_valid[SLICE_STAGE:0] || egress_busy;

`ifndef SYNTHESIS
  // The checks start with the first reset, since the state before it is arbitrary.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(weight_request && estimate_request)) else $error("weight and estimate reads in one cycle");
    end
  end
`endif

endmodule
