// Coefficient buffer of one lane: {slot, layer, port} words of weight and estimate, 16 for each PRB slot
module coef_buffer
  import cranberry_sic_pkg::*;
(
  input  logic                      clk,
  input  logic                      write,
  input  logic [COEF_ADDR_BITS-1:0] write_addr,
  input  logic [47:0]               write_data,
  input  logic                      read,
  input  logic [COEF_ADDR_BITS-1:0] read_addr,
  output logic [47:0]               read_data
);

  // bits 63:48 of every word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // The register file follows the build's depth, the 128-word file for eight slots. It is picked by the
  // define rather than by a generate branch, so that its instance name is the same in both builds.
`ifdef CRANBERRY_SIC_EIGHT_PRB
  fakeregfile_128x64 u_regfile (
`else
  fakeregfile_64x64 u_regfile (
`endif
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  ({16'b0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_word)
  );

  assign read_data = read_word[47:0];

endmodule
