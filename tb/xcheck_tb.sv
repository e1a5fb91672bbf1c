// Four-state check: every control output of cranberry_sic is known once both resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;

  logic s_smp_tready;
  logic s_coef_tready;
  logic [31:0] m_sym_tdata;
  logic [12:0] m_sym_tuser;
  logic m_sym_tvalid;
  logic m_sym_tlast;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [7:0] scan_out;

  // ID of the build: bits 7:4 give the coefficient slots, 1 for eight
`ifdef CRANBERRY_SIC_EIGHT_PRB
  localparam logic [31:0] id_value = 32'h5349_0413;
`else
  localparam logic [31:0] id_value = 32'h5349_0403;
`endif

  cranberry_sic dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_smp_tdata('0),
    .s_smp_tvalid(1'b0),
    .s_smp_tready(s_smp_tready),
    .s_smp_tlast(1'b0),
    .s_coef_tdata('0),
    .s_coef_tvalid(1'b0),
    .s_coef_tready(s_coef_tready),
    .s_coef_tlast(1'b0),
    .m_sym_tdata(m_sym_tdata),
    .m_sym_tuser(m_sym_tuser),
    .m_sym_tvalid(m_sym_tvalid),
    .m_sym_tready(1'b1),
    .m_sym_tlast(m_sym_tlast),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(1'b0),
    .pwdata('0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    forever begin
      clk = 1'b1;
      #0.445;
      clk = 1'b0;
      #0.444;
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Checks at every falling edge of either clock
  bit watching = 1'b0;
  int checks = 0;

  task automatic check_controls();
    checks++;
    if ($isunknown({s_smp_tready, s_coef_tready, m_sym_tvalid, m_sym_tlast, pready, pslverr, irq, scan_out})) begin
      $error("unknown control output at %0t: s_smp_tready %b s_coef_tready %b m_sym_tvalid %b m_sym_tlast %b pready %b pslverr %b irq %b scan_out %b",
             $realtime, s_smp_tready, s_coef_tready, m_sym_tvalid, m_sym_tlast, pready, pslverr, irq, scan_out);
      $finish;
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    paddr <= address;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    for (int waited = 0; pready !== 1'b1; waited++) begin
      if (waited == 64) begin
        $error("no pready for the read of 0x%03h after reset", address);
        $finish;
      end
      @(posedge pclk);
    end
    if (pslverr !== 1'b0 || prdata !== expected) begin
      $error("read of 0x%03h after reset: pslverr %b prdata %h, expected %h", address, pslverr, prdata, expected);
      $finish;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    @(posedge pclk);
  endtask

  always @(negedge clk) if (watching) check_controls();
  always @(negedge pclk) if (watching) check_controls();

  initial begin
    // Both resets from an unknown start; they act within three edges of their clocks.
    repeat (5) @(posedge pclk);
    watching = 1'b1;
    repeat (3) @(posedge pclk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;

    // Idle, then reads of ID and SAT_COUNT through the crossing
    repeat (10) @(posedge pclk);
    read_expect(12'h000, id_value);
    read_expect(12'h020, 32'h0000_0000);
    repeat (10) @(posedge pclk);

    $display("XCHECK PASS: %0d checks of the control outputs", checks);
    $finish;
  end

endmodule
