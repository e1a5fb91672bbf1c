// Idle activity of the layout netlist: both clocks running, no traffic, activity dumped over a window
// The precision is 100 fs so that the clk half period of 0.4445 ns is exact.
`timescale 1ns/100fs

module idle_tb;

  localparam real CLK_PERIOD_NS = 0.889;
  localparam real PCLK_PERIOD_NS = 10.0;

  // Both resets last eight pclk periods (90 clk cycles), over the 45 clk cycles and four pclk cycles
  // that the interface asks for.
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int SETTLE_CYCLES = 1000;
  localparam int WINDOW_CYCLES = 5000;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [95:0] s_smp_tdata = '0;
  logic s_smp_tvalid = 1'b0;
  logic s_smp_tlast = 1'b0;
  logic [63:0] s_coef_tdata = '0;
  logic s_coef_tvalid = 1'b0;
  logic s_coef_tlast = 1'b0;
  logic m_sym_tready = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // output check
  // After a core reset the block is halted and discards on both ingress streams, so both treadys are 1.
  // m_sym_tdata and m_sym_tuser have no fixed value, and may be unknown in a four-state run, but must hold
  // whatever they have.
  wire [91:0] outputs = {s_smp_tready, s_coef_tready, m_sym_tdata, m_sym_tuser, m_sym_tvalid, m_sym_tlast,
                         prdata, pready, pslverr, irq, scan_out};
  wire [46:0] control_outputs = {s_smp_tready, s_coef_tready, m_sym_tvalid, m_sym_tlast, prdata, pready, pslverr,
                                 irq, scan_out};
  logic [91:0] window_outputs;
  bit in_window = 1'b0;
  int output_changes = 0;
  int errors = 0;

  function automatic void check_idle_values();
    if ($isunknown(control_outputs)) begin
      $error("idle_tb: unknown output bits at the window start: %b", control_outputs);
      errors++;
    end
    if (s_smp_tready !== 1'b1 || s_coef_tready !== 1'b1) begin
      $error("idle_tb: s_smp_tready %b, s_coef_tready %b, expected 1 while halted", s_smp_tready, s_coef_tready);
      errors++;
    end
    if (m_sym_tvalid !== 1'b0 || m_sym_tlast !== 1'b0) begin
      $error("idle_tb: m_sym_tvalid %b, m_sym_tlast %b, expected 0", m_sym_tvalid, m_sym_tlast);
      errors++;
    end
    if (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0 || prdata !== '0) begin
      $error("idle_tb: pready %b, pslverr %b, irq %b, prdata %h, expected 0", pready, pslverr, irq, prdata);
      errors++;
    end
    if (scan_out !== '0) begin
      $error("idle_tb: scan_out %b, expected 0", scan_out);
      errors++;
    end
  endfunction

  always @(outputs) begin
    if (in_window) begin
      output_changes++;
      if (output_changes <= 10) begin
        $error("idle_tb: outputs changed at %0.3f ns: %b against %b at the window start", $realtime, outputs,
               window_outputs);
      end
    end
  end

  // A beat offered while the block is halted is discarded without a trace at the outputs, so the inputs
  // other than the clocks are watched too.
  wire [213:0] inputs = {rst_n, presetn, s_smp_tdata, s_smp_tvalid, s_smp_tlast, s_coef_tdata, s_coef_tvalid,
                         s_coef_tlast, m_sym_tready, paddr, psel, penable, pwrite, pwdata};
  int input_changes = 0;

  always @(inputs) begin
    if (in_window) begin
      input_changes++;
      if (input_changes <= 10) begin
        $error("idle_tb: inputs changed at %0.3f ns", $realtime);
      end
    end
  end

  // plusargs
  string vcd_file = "idle.vcd";
  int window_cycles = WINDOW_CYCLES;
  string inject = "";

  // A test of the check itself: +inject=beat drives one sample and one coefficient beat in the window,
  // and +inject=read one APB read of STATUS. Either must make the run fail.
  task automatic inject_traffic();
    repeat (window_cycles / 2) @(posedge clk);
    if (inject == "beat") begin
      s_smp_tdata <= {8{12'h005}};
      s_smp_tvalid <= 1'b1;
      s_coef_tdata <= {4{16'h1234}};
      s_coef_tvalid <= 1'b1;
      @(posedge clk);
      s_smp_tvalid <= 1'b0;
      s_coef_tvalid <= 1'b0;
    end else if (inject == "read") begin
      @(posedge pclk);
      paddr <= 12'h008;
      psel <= 1'b1;
      @(posedge pclk);
      penable <= 1'b1;
      @(posedge pclk iff pready);
      psel <= 1'b0;
      penable <= 1'b0;
    end else begin
      $error("idle_tb: +inject=%s is neither beat nor read", inject);
      errors++;
    end
  endtask

  // sequence
  realtime window_start;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("inject=%s", inject));

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD_NS / 4) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // The window starts and ends on a falling edge of clk, so that it holds whole clk cycles, and the
    // dump stops a quarter period later to record the last edge.
    @(negedge clk);
    window_start = $realtime;
    window_outputs = outputs;
    check_idle_values();
    in_window = 1'b1;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    if (inject != "") begin
      fork
        inject_traffic();
      join_none
    end
    repeat (window_cycles) @(negedge clk);
    #(CLK_PERIOD_NS / 4);
    in_window = 1'b0;
    $dumpflush;

    if (outputs !== window_outputs) begin
      $error("idle_tb: outputs at the window end %b differ from the start %b", outputs, window_outputs);
      errors++;
    end
    if (output_changes > 0) begin
      $error("idle_tb: outputs changed %0d times in the window", output_changes);
      errors++;
    end
    if (input_changes > 0) begin
      $error("idle_tb: inputs changed %0d times in the window", input_changes);
      errors++;
    end
    $display("idle_tb: window of %0d clk cycles from %0.3f ns to %0.3f ns, dumped to %s", window_cycles,
             window_start, $realtime - CLK_PERIOD_NS / 4, vcd_file);
    $display("idle_tb: %0d output and %0d input changes in the window", output_changes, input_changes);
    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL");
    $finish;
  end

endmodule
