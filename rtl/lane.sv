// One antenna lane: the combine multiply-accumulate and the regeneration multiply-subtract for four ports.
// The lane runs a four-cycle frame. Its stream buffer is read for combining in slot 0, read again for
// regeneration in slot 1, written with a new sample word in slot 2 and with a residual in slot 3. The
// sequencer sends the memory and coefficient operations two cycles ahead, and every datapath register
// follows the frame phase, so the datapath carries no valid bits.
module lane
  import cranberry_sic_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            active,
  input  logic                            mem_read,
  input  logic                            mem_write,
  input  logic [RING_ADDR_BITS-1:0]       mem_addr,
  input  logic                            coef_read,
  input  logic                            coef_estimate,
  input  logic [COEF_ADDR_BITS-1:0]       coef_addr,

  input  logic                            beat_valid,
  input  logic [RING_ADDR_BITS-1:0]       beat_addr,
  input  logic [8*SAMPLE_BITS-1:0]        beat_data,

  input  logic                            coef_write,
  input  logic [COEF_ADDR_BITS-1:0]       coef_write_addr,
  input  logic [COEF_WORD_BITS-1:0]       coef_write_data,

  input  regen_symbol_t                   symbol,

  output logic signed [PARTIAL_BITS-1:0]  partial_i,
  output logic signed [PARTIAL_BITS-1:0]  partial_q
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

  // datapath clock
  logic active_q;
  logic datapath_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (active_q | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Registers that load in one phase of the frame get a gate of their own, so they are clocked one
  // cycle in four while the lane is active. Gate k opens for the edge that ends phase k.
  logic [3:0] phase_clk;

  for (genvar index = 0; index < 4; index++) begin : g_phase
    clock_gate u_gate (
      .clk       (clk),
      .enable    (active_q && phase == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (phase_clk[index])
    );
  end

  // sample word waiting for slot 2
  logic                      hold_valid;
  logic [RING_ADDR_BITS-1:0] hold_addr;
  logic [8*SAMPLE_BITS-1:0]  hold_data;
  logic                      hold_valid_next;
  logic [RING_ADDR_BITS-1:0] hold_addr_next;
  logic                      sample_write;
  logic                      ram_sample;

  assign hold_valid_next = beat_valid | (hold_valid & !ram_sample);
  assign hold_addr_next = beat_valid ? beat_addr : hold_addr;
  assign sample_write = (phase == 2'd1) && hold_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  // The lane takes one sample beat in four, so the held word is clocked only by its beat.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    hold_addr <= beat_addr;
    hold_data <= beat_data;
  end

  // stream buffer pins
  logic                      ram_enable;
  logic                      ram_write;
  logic [RING_ADDR_BITS-1:0] ram_addr;
  logic [WORD_BITS-1:0]      ram_write_data;
  logic [WORD_BITS-1:0]      ram_read_data;
  logic [WORD_BITS-1:0]      sample_word;
  /* verilator lint_off MULTIDRIVEN */
  logic [WORD_BITS-1:0]      writeback_word;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_sample <= 1'b0;
    end else begin
      ram_enable <= mem_read | mem_write | sample_write;
      ram_write <= mem_write | sample_write;
      ram_sample <= sample_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= sample_write ? hold_addr_next : mem_addr;
  end

  // residual = sample << 4
  for (genvar port = 0; port < 2 * PORTS_PER_LANE; port++) begin : g_sample_word
    assign sample_word[16*port +: 16] = {hold_data[SAMPLE_BITS*port +: SAMPLE_BITS], 4'b0};
  end

  assign ram_write_data = ram_sample ? sample_word : writeback_word;

  stream_buffer u_stream_buffer (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // coefficient buffer pins
  logic                      cbuf_read;
  logic                      cbuf_estimate;
  logic [COEF_ADDR_BITS-1:0] cbuf_addr;
  logic [COEF_WORD_BITS-1:0] cbuf_read_data;
  logic                      loaded_valid;
  logic                      loaded_estimate;
  logic [1:0]                loaded_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbuf_read <= 1'b0;
      loaded_valid <= 1'b0;
    end else begin
      cbuf_read <= coef_read;
      loaded_valid <= cbuf_read;
    end
  end

  always_ff @(posedge clk) begin
    cbuf_estimate <= coef_estimate;
    cbuf_addr <= coef_addr;
    loaded_estimate <= cbuf_estimate;
    loaded_port <= cbuf_addr[1:0];
  end

  coef_buffer u_coef_buffer (
    .clk        (clk),
    .write      (coef_write),
    .write_addr (coef_write_addr),
    .write_data (coef_write_data),
    .read       (cbuf_read),
    .read_addr  (cbuf_addr),
    .read_data  (cbuf_read_data)
  );

  // Weights of the combined layer, estimates of the regenerated layer. Each port's weight and estimate
  // has its own gate, which opens only for its load at a layer boundary. The arrays are packed, because
  // an unpacked array written under several clocks is read as a memory that the mutation prover can't map.
  /* verilator lint_off MULTIDRIVEN */
  logic [PORTS_PER_LANE-1:0][2*SAMPLE_BITS-1:0] weight;
  logic [PORTS_PER_LANE-1:0][2*SAMPLE_BITS-1:0] estimate;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar port = 0; port < PORTS_PER_LANE; port++) begin : g_coefficient
    logic weight_clk;
    logic estimate_clk;

    clock_gate u_weight_gate (
      .clk       (clk),
      .enable    (active_q && loaded_valid && !loaded_estimate && loaded_port == 2'(port)),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    clock_gate u_estimate_gate (
      .clk       (clk),
      .enable    (active_q && loaded_valid && loaded_estimate && loaded_port == 2'(port)),
      .scan_en   (scan_en),
      .gated_clk (estimate_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight[port] <= cbuf_read_data[23:0];
    end

    always_ff @(posedge estimate_clk) begin
      estimate[port] <= cbuf_read_data[47:24];
    end
  end

  // combine: words at the pins, then one port and its weight a cycle into the multiplier
  logic [WORD_BITS-1:0]     combine_word;
  logic [31:0]              combine_sample;
  logic [2*SAMPLE_BITS-1:0] weight_sample;
  logic [1:0]               select_port;

  assign select_port = phase - 2'd2;

  always_ff @(posedge phase_clk[1]) begin
    combine_word <= ram_read_data;
  end

  always_ff @(posedge datapath_clk) begin
    combine_sample <= combine_word[32*select_port +: 32];
    weight_sample <= weight[select_port];
  end

  // combine multiplier, first stage: eight partial products, the residual split into a signed high and an
  // unsigned low byte
  logic signed [SAMPLE_BITS-1:0] weight_i;
  logic signed [SAMPLE_BITS-1:0] weight_q;
  logic signed [19:0]            r_i_high;
  logic signed [19:0]            r_q_high;
  logic signed [19:0]            r_i_low;
  logic signed [19:0]            r_q_low;
  logic signed [19:0]            ii_high;
  logic signed [19:0]            qq_high;
  logic signed [19:0]            iq_high;
  logic signed [19:0]            qi_high;
  logic signed [19:0]            ii_low;
  logic signed [19:0]            qq_low;
  logic signed [19:0]            iq_low;
  logic signed [19:0]            qi_low;

  assign weight_i = weight_sample[11:0];
  assign weight_q = weight_sample[23:12];
  assign r_i_high = 20'(signed'(combine_sample[15:8]));
  assign r_q_high = 20'(signed'(combine_sample[31:24]));
  assign r_i_low = 20'(combine_sample[7:0]);
  assign r_q_low = 20'(combine_sample[23:16]);

  always_ff @(posedge datapath_clk) begin
    ii_high <= 20'(weight_i) * r_i_high;
    qq_high <= 20'(weight_q) * r_q_high;
    iq_high <= 20'(weight_i) * r_q_high;
    qi_high <= 20'(weight_q) * r_i_high;
    ii_low <= 20'(weight_i) * r_i_low;
    qq_low <= 20'(weight_q) * r_q_low;
    iq_low <= 20'(weight_i) * r_q_low;
    qi_low <= 20'(weight_q) * r_i_low;
  end

  // combine multiplier, second stage: I = wI*rI - wQ*rQ, Q = wI*rQ + wQ*rI
  logic signed [28:0] term_i;
  logic signed [28:0] term_q;

  always_ff @(posedge datapath_clk) begin
    term_i <= ((29'(ii_high) - 29'(qq_high)) <<< 8) + 29'(ii_low) - 29'(qq_low);
    term_q <= ((29'(iq_high) + 29'(qi_high)) <<< 8) + 29'(iq_low) + 29'(qi_low);
  end

  // accumulate four ports, port 0 arrives in phase 1
  logic signed [PARTIAL_BITS-1:0] accumulator_i;
  logic signed [PARTIAL_BITS-1:0] accumulator_q;

  always_ff @(posedge datapath_clk) begin
    accumulator_i <= (phase == 2'd1 ? '0 : accumulator_i) + PARTIAL_BITS'(term_i);
    accumulator_q <= (phase == 2'd1 ? '0 : accumulator_q) + PARTIAL_BITS'(term_q);
  end

  always_ff @(posedge phase_clk[1]) begin
    partial_i <= accumulator_i;
    partial_q <= accumulator_q;
  end

  // regeneration: symbol from the broadcast, word of the regeneration read, one estimate a cycle
  regen_symbol_t            lane_symbol;
  logic [WORD_BITS-1:0]     regen_word;
  logic [2*SAMPLE_BITS-1:0] estimate_sample;

  always_ff @(posedge phase_clk[0]) begin
    lane_symbol <= symbol;
  end

  always_ff @(posedge phase_clk[2]) begin
    regen_word <= ram_read_data;
  end

  always_ff @(posedge datapath_clk) begin
    estimate_sample <= estimate[phase];
  end

  // regeneration multiplier, first stage
  logic signed [SAMPLE_BITS-1:0]   estimate_i;
  logic signed [SAMPLE_BITS-1:0]   estimate_q;
  logic signed [DECISION_BITS-1:0] symbol_i;
  logic signed [DECISION_BITS-1:0] symbol_q;
  logic signed [17:0]              product_ii;
  logic signed [17:0]              product_qq;
  logic signed [17:0]              product_iq;
  logic signed [17:0]              product_qi;
  logic [1:0]                      product_exponent;

  assign estimate_i = estimate_sample[11:0];
  assign estimate_q = estimate_sample[23:12];
  assign symbol_i = lane_symbol.i;
  assign symbol_q = lane_symbol.q;

  always_ff @(posedge datapath_clk) begin
    product_ii <= 18'(estimate_i) * 18'(symbol_i);
    product_qq <= 18'(estimate_q) * 18'(symbol_q);
    product_iq <= 18'(estimate_i) * 18'(symbol_q);
    product_qi <= 18'(estimate_q) * 18'(symbol_i);
    product_exponent <= lane_symbol.exponent;
  end

  // regeneration multiplier, second stage: combine and scale by the exponent code
  logic signed [21:0] cancel_i;
  logic signed [21:0] cancel_q;

  always_ff @(posedge datapath_clk) begin
    cancel_i <= (22'(product_ii) - 22'(product_qq)) <<< product_exponent;
    cancel_q <= (22'(product_iq) + 22'(product_qi)) <<< product_exponent;
  end

  // subtract and saturate, port 0 in phase 3
  function automatic logic [RESIDUAL_BITS-1:0] subtract_saturate(
    input logic [RESIDUAL_BITS-1:0] residual,
    input logic signed [21:0]       cancel
  );
    logic signed [22:0] difference;
    difference = 23'(signed'(residual)) - 23'(cancel);
    if (difference > 23'sd32767) begin
      return 16'h7fff;
    end else if (difference < -23'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  logic [1:0]  writeback_port;
  logic [31:0] regen_sample;
  logic [31:0] residual;

  assign writeback_port = phase + 2'd1;
  assign regen_sample = regen_word[32*writeback_port +: 32];
  assign residual[31:16] = subtract_saturate(regen_sample[31:16], cancel_q);
  assign residual[15:0] = subtract_saturate(regen_sample[15:0], cancel_i);

  // Port p of the write-back word loads in phase p - 1.
  for (genvar port = 0; port < PORTS_PER_LANE; port++) begin : g_writeback
    always_ff @(posedge phase_clk[(port + 3) % 4]) begin
      writeback_word[32*port +: 32] <= residual;
    end
  end

  // Loop order on every subcarrier. A write-back in slot 3 must follow the combine read of its address by
  // exactly 23 cycles, and a combine read must not meet a combine read of the same address in the
  // 20 cycles before it, whose write-back would still be pending.
  logic combine_read;
  logic writeback;

  assign combine_read = ram_enable && !ram_write && phase == 2'd0;
  assign writeback = ram_enable && ram_write && !ram_sample;

`ifndef SYNTHESIS
  // The checks start with the first reset, since the state before it is arbitrary.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  /* verilator lint_off TICKCOUNT */
  always @(posedge clk) begin
    if (checks_armed && rst_n && writeback) begin
      assert (phase == 2'd3 && $past(combine_read, 23) && $past(ram_addr, 23) == ram_addr)
        else $error("lane write-back of address %0d without its combine read 23 cycles before", ram_addr);
    end
    if (checks_armed && rst_n && combine_read) begin
      assert (!($past(combine_read, 4) && $past(ram_addr, 4) == ram_addr)
              && !($past(combine_read, 8) && $past(ram_addr, 8) == ram_addr)
              && !($past(combine_read, 12) && $past(ram_addr, 12) == ram_addr)
              && !($past(combine_read, 16) && $past(ram_addr, 16) == ram_addr)
              && !($past(combine_read, 20) && $past(ram_addr, 20) == ram_addr))
        else $error("lane combine read of address %0d while its write-back is pending", ram_addr);
    end
    // A PRB's slot is written again only well after its last read, so the coefficient buffer never reads
    // and writes one word in a cycle. Its model would return the old word there and hide the overlap.
    if (checks_armed && rst_n && cbuf_read && coef_write) begin
      assert (cbuf_addr != coef_write_addr)
        else $error("lane coefficient buffer read and written at word %0d in one cycle", cbuf_addr);
    end
  end
  /* verilator lint_on TICKCOUNT */
`endif

endmodule
