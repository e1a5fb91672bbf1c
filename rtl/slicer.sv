// Scales the total sum to the combined symbol and decides the regenerated symbol.
// The sum is rounded half-up at the COMBINE shift and saturated to 16 bits, and a flag beside the symbol
// marks one whose I or Q part was saturated. The decision is either the
// nearest hard QAM level, clamped to the layer's modulation, or the entry of the soft table picked by the
// symbol's upper bits. The soft table is written over APB, has no reset and clocks each bank only on a write.
module slicer
  import cranberry_sic_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic signed [SUM_BITS-1:0]      sum_i,
  input  logic signed [SUM_BITS-1:0]      sum_q,
  input  logic [4:0]                      shift,
  input  logic [1:0]                      modulation,
  input  logic                            soft_mode,
  input  logic [1:0]                      bank,
  input  logic [1:0]                      exponent,

  output logic signed [SYMBOL_BITS-1:0]   symbol_i,
  output logic signed [SYMBOL_BITS-1:0]   symbol_q,
  output logic                            symbol_saturated,
  output regen_symbol_t                   decision,

  input  logic                            table_write,
  input  logic [7:0]                      table_addr,
  input  logic [DECISION_BITS-1:0]        table_write_data,
  output logic [DECISION_BITS-1:0]        table_read_data
);

  // round half-up
  logic signed [SUM_BITS:0] half;
  logic signed [SUM_BITS:0] rounded_i;
  logic signed [SUM_BITS:0] rounded_q;
  logic [4:0]               rounded_shift;

  assign half = (shift == 5'd0) ? '0 : (SUM_BITS+1)'(1) << (shift - 5'd1);

  always_ff @(posedge clk) begin
    rounded_i <= (SUM_BITS+1)'(sum_i) + half;
    rounded_q <= (SUM_BITS+1)'(sum_q) + half;
    rounded_shift <= shift;
  end

  // scale and saturate
  function automatic logic [SYMBOL_BITS-1:0] scale(input logic signed [SUM_BITS:0] value, input logic [4:0] amount);
    logic signed [SUM_BITS:0] shifted;
    shifted = value >>> amount;
    if (shifted > (SUM_BITS+1)'(32767)) begin
      return 16'h7fff;
    end else if (shifted < -(SUM_BITS+1)'(32768)) begin
      return 16'h8000;
    end
    return shifted[SYMBOL_BITS-1:0];
  endfunction

  function automatic logic out_of_range(input logic signed [SUM_BITS:0] value, input logic [4:0] amount);
    logic signed [SUM_BITS:0] shifted;
    shifted = value >>> amount;
    return shifted > (SUM_BITS+1)'(32767) || shifted < -(SUM_BITS+1)'(32768);
  endfunction

  // The flag comes from the rounding registers, so the reduction tree's paths gain no load.
  always_ff @(posedge clk) begin
    symbol_i <= scale(rounded_i, rounded_shift);
    symbol_q <= scale(rounded_q, rounded_shift);
    symbol_saturated <= out_of_range(rounded_i, rounded_shift) || out_of_range(rounded_q, rounded_shift);
  end

  // soft table, one clock gate per bank
  logic [63:0][DECISION_BITS-1:0] soft_table [4];

  for (genvar index = 0; index < 4; index++) begin : g_bank
    logic                           bank_clk;
    logic [63:0][DECISION_BITS-1:0] entries;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (table_write && table_addr[7:6] == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int entry = 0; entry < 64; entry++) begin
        if (table_addr[5:0] == 6'(entry)) begin
          entries[entry] <= table_write_data;
        end
      end
    end

    assign soft_table[index] = entries;
  end

  assign table_read_data = soft_table[table_addr[7:6]][table_addr[5:0]];

  // hard decision: level 2*(z >>> 10) + 1, clamped to the odd levels of the modulation
  function automatic logic [DECISION_BITS-1:0] hard(input logic [5:0] coarse, input logic [1:0] levels);
    logic signed [6:0] level;
    logic signed [6:0] limit;
    level = {coarse, 1'b1};
    limit = 7'((8'd2 << levels) - 8'd1);
    if (level > limit) begin
      level = limit;
    end else if (level < -limit) begin
      level = -limit;
    end
    return {level[4:0], 1'b0};
  endfunction

  // soft index: z >>> 8 clamped to [-32, 31]
  function automatic logic [5:0] soft_index(input logic signed [7:0] index);
    if (index > 8'sd31) begin
      return 6'd31;
    end else if (index < -8'sd32) begin
      return 6'h20;
    end
    return index[5:0];
  endfunction

  logic [DECISION_BITS-1:0] soft_i;
  logic [DECISION_BITS-1:0] soft_q;

  assign soft_i = soft_table[bank][soft_index(symbol_i[15:8])];
  assign soft_q = soft_table[bank][soft_index(symbol_q[15:8])];

  always_ff @(posedge clk) begin
    decision.i <= soft_mode ? soft_i : hard(symbol_i[15:10], modulation);
    decision.q <= soft_mode ? soft_q : hard(symbol_q[15:10], modulation);
    decision.exponent <= exponent;
  end

endmodule
