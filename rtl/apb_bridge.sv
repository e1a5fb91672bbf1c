// APB3 slave that carries every register access across to the core clock domain.
// The APB side holds the transfer in pclk flops and raises a four-phase request. The core side performs
// the access in the first cycle of the synchronized request, keeps the read data and error flag, and
// acknowledges. While the core is seen in reset, the APB side ends transfers at once with an error.
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // paddr[1:0] are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        core_irq,
  output logic        irq
);

  logic        req;
  logic        ack;
  logic        req_sync;
  logic        req_last;
  logic        ack_sync;
  logic        core_running;
  logic [31:0] read_hold;
  logic        error_hold;

  // Request into the core domain
  // Reset to 1 so that a request still high when the core leaves reset shows no rising edge and is
  // never performed. The APB side withdraws it once it sees the core reset.
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (req),
    .q    (req_sync)
  );

  // Acknowledge and core reset into the APB domain
  // Both reset to 1 and leave an APB reset together, so that no request starts and no transfer is
  // refused until both carry sampled values. A request started on the reset value of either could
  // complete on a stale acknowledge, or hang behind a core reset that the APB reset hid.
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(presetn_sync),
    .d    (ack),
    .q    (ack_sync)
  );

  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk  (pclk),
    .rst_n(presetn_sync),
    .d    (core_rst_n),
    .q    (core_running)
  );

  // Interrupt into the APB domain
  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk  (pclk),
    .rst_n(presetn_sync),
    .d    (core_irq),
    .q    (irq)
  );

  // Core side
  assign reg_access = core_rst_n & req_sync & ~req_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_last <= 1'b1;
      ack <= 1'b0;
    end else begin
      req_last <= req_sync;
      ack <= reg_access | (ack & req_sync);
    end
  end

  // Read data and error hold
  // Left out of the core reset, so that a read acknowledged just before a core reset still returns
  // its data. Their gate therefore opens on an access alone.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (reg_access),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= reg_rdata;
    error_hold <= reg_error;
  end

  // APB side
  logic waiting;
  logic start;
  logic refuse;
  logic finish;
  logic withdraw;

  // A transfer is taken from its setup phase, where APB already holds address and data, so that a
  // refusal costs no wait state.
  assign waiting = psel & ~(penable & pready);
  assign start = waiting & ~req & ~ack_sync & core_running;
  assign refuse = waiting & ~req & ~core_running;
  assign finish = req & ack_sync;
  assign withdraw = req & ~ack_sync & ~core_running;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (start) begin
      req <= 1'b1;
      reg_write <= pwrite;
      reg_addr <= paddr[11:2];
      reg_wdata <= pwdata;
    end else if (finish | withdraw) begin
      req <= 1'b0;
    end
  end

  // Response
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= finish | withdraw | refuse;
      pslverr <= (finish & error_hold) | withdraw | refuse;
      prdata <= finish ? read_hold : '0;
    end
  end

endmodule
