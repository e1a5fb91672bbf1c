// Saturation count bound check of sym_egress, on the unit alone
`timescale 1ns/1ps

module sat_wrap_tb;
  import cranberry_sic_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic push = 1'b0;
  logic [31:0] push_data = '0;
  logic [12:0] push_user = '0;
  logic push_last = 1'b0;
  logic push_saturated = 1'b0;
  logic restart = 1'b0;
  logic segment_rewrite = 1'b0;
  logic dispatch = 1'b0;
  logic m_sym_tready = 1'b0;

  logic credit_available;
  logic segment_done;
  logic busy;
  logic [SAT_COUNT_BITS-1:0] sat_count;
  logic [31:0] m_sym_tdata;
  logic [12:0] m_sym_tuser;
  logic m_sym_tvalid;
  logic m_sym_tlast;

  sym_egress dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(push),
    .push_data(push_data),
    .push_user(push_user),
    .push_last(push_last),
    .push_saturated(push_saturated),
    .restart(restart),
    .segment_rewrite(segment_rewrite),
    .dispatch(dispatch),
    .credit_available(credit_available),
    .segment_done(segment_done),
    .busy(busy),
    .sat_count(sat_count),
    .m_sym_tdata(m_sym_tdata),
    .m_sym_tuser(m_sym_tuser),
    .m_sym_tvalid(m_sym_tvalid),
    .m_sym_tready(m_sym_tready),
    .m_sym_tlast(m_sym_tlast)
  );

  always #0.5 clk = ~clk;

  // Each step line opens a window in the log, and the make rule counts the assertion's messages in it.
  int steps = 0;
  int symbols = 0;

  task automatic begin_step(input string name, input int firings);
    steps++;
    $display("SATWRAP STEP %s expect %0d", name, firings);
  endtask

  task automatic check(input string name, input logic [SAT_COUNT_BITS-1:0] seen,
                       input logic [SAT_COUNT_BITS-1:0] expected);
    if (seen !== expected) begin
      $display("SATWRAP FAIL: %s is 0x%h, expected 0x%h, at %0t", name, seen, expected, $realtime);
    end
  endtask

  // one symbol, its credit taken the cycle before the push
  task automatic send(input logic saturated, input logic last);
    while (!credit_available) @(negedge clk);
    dispatch = 1'b1;
    @(negedge clk);
    dispatch = 1'b0;
    push = 1'b1;
    push_data = 32'(symbols);
    push_user = 13'(symbols);
    push_saturated = saturated;
    push_last = last;
    symbols++;
    @(negedge clk);
    push = 1'b0;
    push_saturated = 1'b0;
    push_last = 1'b0;
  endtask

  task automatic wait_output();
    while (!m_sym_tvalid) @(negedge clk);
  endtask

  // the symbol in the output register transferred in one cycle
  task automatic take(input logic with_restart);
    m_sym_tready = 1'b1;
    restart = with_restart;
    @(negedge clk);
    m_sym_tready = 1'b0;
    restart = 1'b0;
  endtask

  // running count seen by each saturated transfer
  int saturated_transfers = 0;
  logic [SAT_COUNT_BITS-1:0] running_seen;

  always @(posedge clk) begin
    if (rst_n && m_sym_tvalid && m_sym_tready && dut.out_saturated === 1'b1) begin
      saturated_transfers++;
      running_seen = dut.sat_running;
    end
  end

  // The running count is forced only while the clock is low and released before the transfer edge, so
  // the register keeps the preset and then takes its own update at the transfer.
  logic [SAT_COUNT_BITS-1:0] preset_value;

  task automatic take_from(input logic [SAT_COUNT_BITS-1:0] preset, input logic with_restart);
    int transfers_before;

    wait_output();
    transfers_before = saturated_transfers;
    preset_value = preset;
    force dut.sat_running = preset_value;
    #0.1;
    release dut.sat_running;
    take(with_restart);
    if (saturated_transfers != transfers_before + 1) begin
      $display("SATWRAP FAIL: no saturated transfer after the preset 0x%h, at %0t", preset, $realtime);
    end
    check("sat_running at the transfer", running_seen, preset);
  endtask

  // a write of SEGMENT performed while running
  task automatic pulse_rewrite();
    segment_rewrite = 1'b1;
    @(negedge clk);
    segment_rewrite = 1'b0;
  endtask

  initial begin
    #2000;
    $display("SATWRAP FAIL: no end after 2000 ns");
    $finish;
  end

  initial begin
    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("sat_count after reset", sat_count, '0);

    // a plain segment of four saturated symbols and one other
    begin_step("segment", 0);
    m_sym_tready = 1'b1;
    send(1'b1, 1'b0);
    send(1'b1, 1'b0);
    send(1'b0, 1'b0);
    send(1'b1, 1'b0);
    send(1'b1, 1'b1);
    while (!segment_done) @(negedge clk);
    m_sym_tready = 1'b0;
    check("sat_count of the segment", sat_count, 13'd4);

    // up to the bound, then the segment ends on an unsaturated symbol
    begin_step("at_bound", 0);
    send(1'b1, 1'b0);
    take_from(13'd6151, 1'b0);
    check("sat_running at the bound", dut.sat_running, 13'd6152);
    send(1'b0, 1'b1);
    wait_output();
    take(1'b0);
    check("sat_count at the bound", sat_count, 13'd6152);

    // over the bound inside a segment
    begin_step("over_bound", 1);
    send(1'b1, 1'b0);
    take_from(13'd6152, 1'b0);
    check("sat_running over the bound", dut.sat_running, 13'd6153);

    // over the bound on the last symbol, in the cycle that takes SAT_COUNT
    begin_step("over_bound_last", 1);
    send(1'b1, 1'b1);
    take_from(13'd6152, 1'b0);
    check("sat_count over the bound", sat_count, 13'd6153);
    check("sat_running after the segment", dut.sat_running, '0);

    // the 13-bit wrap
    begin_step("wrap", 1);
    send(1'b1, 1'b0);
    take_from(13'h1FFF, 1'b0);
    check("sat_running after the wrap", dut.sat_running, '0);

    // A restart with the transfer clears the count, so it leaves nothing over the bound.
    begin_step("restart", 0);
    send(1'b1, 1'b0);
    take_from(13'd6152, 1'b1);
    check("sat_running after the restart", dut.sat_running, '0);

    // a restart that meets the last symbol still counts it
    begin_step("restart_last", 1);
    send(1'b1, 1'b1);
    take_from(13'd6152, 1'b1);
    check("sat_count after the restart", sat_count, 13'd6153);

    // A write of SEGMENT while running disarms the check, also at the wrap and on the last symbol.
    begin_step("rewrite", 0);
    pulse_rewrite();
    send(1'b1, 1'b0);
    take_from(13'd6152, 1'b0);
    send(1'b1, 1'b0);
    take_from(13'h1FFF, 1'b0);
    send(1'b1, 1'b1);
    take_from(13'd7000, 1'b0);
    check("sat_count while disarmed", sat_count, 13'd7001);

    // a restart arms it again
    begin_step("rearm_restart", 1);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    send(1'b1, 1'b0);
    take_from(13'd6152, 1'b0);

    // and so does a core reset
    begin_step("rearm_reset", 1);
    pulse_rewrite();
    send(1'b1, 1'b0);
    take_from(13'd6152, 1'b0);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    send(1'b1, 1'b0);
    take_from(13'd6152, 1'b0);

    repeat (4) @(negedge clk);
    $display("SATWRAP END %0d steps, %0d symbols", steps, symbols);
    $finish;
  end

endmodule
