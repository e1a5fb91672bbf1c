// Output FIFO of combined symbols and the AXI4-Stream master towards the demapper.
// The FIFO is a seven-entry ring in front of the stream's output register. Every symbol passes through the
// ring, so m_sym_tready steers only the output register and the ring's read pointer. The sequencer takes a
// credit for every subcarrier-layer that it dispatches, and the credit returns when the symbol leaves, so a push
// always finds a free entry. Each symbol carries its saturation flag to the output register, and the flagged
// symbols transferred in a segment are counted into SAT_COUNT when its last symbol is transferred.
module sym_egress
  import cranberry_sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic [12:0] push_user,
  input  logic        push_last,
  input  logic        push_saturated,
  input  logic        restart,
  input  logic        segment_rewrite,
  input  logic        dispatch,
  output logic        credit_available,
  output logic        segment_done,
  output logic        busy,
  output logic [SAT_COUNT_BITS-1:0] sat_count,

  output logic [31:0] m_sym_tdata,
  output logic [12:0] m_sym_tuser,
  output logic        m_sym_tvalid,
  input  logic        m_sym_tready,
  output logic        m_sym_tlast
);

  localparam int DEPTH = 8;
  localparam int RING = DEPTH - 1;

  // Ring behind the output register. The entries are packed, because an unpacked array written under
  // several clocks is read as a memory that the mutation prover can't map.
  /* verilator lint_off MULTIDRIVEN */
  logic [RING-1:0][31:0] ring_data;
  logic [RING-1:0][12:0] ring_user;
  logic [RING-1:0]       ring_last;
  logic [RING-1:0]       ring_saturated;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  count;
  logic        ring_empty;

  logic [2:0]  count_kept;
  logic [2:0]  count_taken;

  assign ring_empty = count == '0;
  assign count_kept = count + 3'(push);
  assign count_taken = count_kept - 3'd1;

  // output register moves
  logic pop;
  logic output_free;
  logic take_head;

  assign pop = m_sym_tvalid & m_sym_tready;
  assign output_free = !m_sym_tvalid | m_sym_tready;
  assign take_head = output_free & !ring_empty;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(RING - 1)) ? '0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (take_head) begin
        read_ptr <= advance(read_ptr);
      end
      count <= take_head ? count_taken : count_kept;
    end
  end

  // one gate per entry
  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ring_data[entry] <= push_data;
      ring_user[entry] <= push_user;
      ring_last[entry] <= push_last;
      ring_saturated[entry] <= push_saturated;
    end
  end

  // head of the ring, by comparison so that no pointer value reads past the seventh entry
  logic [31:0] head_data;
  logic [12:0] head_user;
  logic        head_last;
  logic        head_saturated;

  always_comb begin
    head_data = ring_data[0];
    head_user = ring_user[0];
    head_last = ring_last[0];
    head_saturated = ring_saturated[0];
    for (int entry = 1; entry < RING; entry++) begin
      if (read_ptr == 3'(entry)) begin
        head_data = ring_data[entry];
        head_user = ring_user[entry];
        head_last = ring_last[entry];
        head_saturated = ring_saturated[entry];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_sym_tvalid <= 1'b0;
      m_sym_tlast <= 1'b0;
    end else if (output_free) begin
      m_sym_tvalid <= take_head;
      m_sym_tlast <= take_head & head_last;
    end
  end

  // output data, clocked once per symbol
  // The gate enable depends on m_sym_tready, so that port's input budget now ends at the gate, which
  // is clocked ahead of the registers.
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take_head),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  logic out_saturated;

  always_ff @(posedge output_clk) begin
    m_sym_tdata <= head_data;
    m_sym_tuser <= head_user;
    out_saturated <= head_saturated;
  end

  // credits: free entries not promised to a dispatched subcarrier-layer
  logic [3:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(DEPTH);
    end else begin
      credits <= credits - 4'(dispatch) + 4'(pop);
    end
  end

  assign credit_available = credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_done <= 1'b0;
    end else begin
      segment_done <= pop & m_sym_tlast;
    end
  end

  assign busy = m_sym_tvalid | !ring_empty;

  // saturated symbols transferred since the last segment end or restart
  // A restart clears the count, so the symbols of a cut segment that leave after it count in the next segment.
  logic                      segment_end;
  logic [SAT_COUNT_BITS-1:0] sat_running;
  logic                      running_clk;
  logic                      sat_clk;

  assign segment_end = pop & m_sym_tlast;

  clock_gate u_running_gate (
    .clk       (clk),
    .enable    (!rst_n | restart | (pop & (out_saturated | m_sym_tlast))),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (!rst_n || restart || segment_end) begin
      sat_running <= '0;
    end else if (pop && out_saturated) begin
      sat_running <= sat_running + 1'b1;
    end
  end

  // SAT_COUNT, taken when the segment's last symbol is transferred
  clock_gate u_sat_gate (
    .clk       (clk),
    .enable    (!rst_n | segment_end),
    .scan_en   (scan_en),
    .gated_clk (sat_clk)
  );

  always_ff @(posedge sat_clk) begin
    if (!rst_n) begin
      sat_count <= '0;
    end else if (segment_end) begin
      sat_count <= sat_running + SAT_COUNT_BITS'(out_saturated);
    end
  end

`ifndef SYNTHESIS
  // The checks start with the first reset, since the state before it is arbitrary.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && push) begin
      assert (count != 3'(RING) || take_head) else $error("symbol pushed into a full output FIFO");
    end
  end

  // A segment counts at most 6,144 symbols and eight of a cut segment. A write of SEGMENT while PRBs are
  // still processed, running or halted, can lengthen the segment beyond that, so the bound is not checked
  // from any SEGMENT write until the next restart or core reset.
  localparam int SAT_BOUND = 128 * SUBCARRIERS * MAX_LAYERS + DEPTH;

  logic bound_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      bound_armed <= 1'b1;
    end else if (segment_rewrite) begin
      bound_armed <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && bound_armed && rst_n && pop && out_saturated && (segment_end || !restart)) begin
      assert (int'(sat_running) < SAT_BOUND) else $error("saturation count over its bound");
    end
  end
`endif

endmodule
