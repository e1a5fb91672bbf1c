// Scan shift of the layout netlist: scan_in from a stimulus file, scan_out recorded every cycle, rst_n held at +rst_n
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic rst_n;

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

  logic [7:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int response;
  int cycles;

  cranberry_sic dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(1'b1),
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
    .m_sym_tready(1'b0),
    .m_sym_tlast(m_sym_tlast),
    .paddr('0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata('0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One 10 ns cycle per stimulus line. Both clocks share the edge, as chain 7 shifts on pclk and the
  // others on clk. scan_in changes while both clocks are low, and scan_out is read just before the
  // rising edge, so line N of the response holds the chains' outputs after N rising edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("rst_n=%b", rst_n)) begin
      $fatal(1, "scan_shift_tb: +stimulus=, +response= and +rst_n= are needed");
    end
    for (int index = 0; index < MAX_CYCLES; index++) begin
      stimulus[index] = 'x;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    cycles = 0;
    while (cycles < MAX_CYCLES && !$isunknown(stimulus[cycles])) begin
      scan_in = stimulus[cycles];
      #4;
      $fdisplay(response, "%b", scan_out);
      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      cycles++;
    end
    $fclose(response);
    if (cycles == 0) begin
      $fatal(1, "scan_shift_tb: no stimulus in %s", stimulus_file);
    end
    $display("scan_shift_tb: %0d cycles with rst_n at %b", cycles, rst_n);
    $finish;
  end

endmodule
