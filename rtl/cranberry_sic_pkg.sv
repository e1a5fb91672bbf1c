// Widths, field layouts and register map shared by the Cranberry-SIC modules
package cranberry_sic_pkg;

  // sizes
  localparam int PORTS_PER_LANE = 4;
  localparam int SUBCARRIERS = 12;
  localparam int MAX_LAYERS = 4;
  // PRB slots of the coefficient buffers: eight where the build defines CRANBERRY_SIC_EIGHT_PRB (the
  // eight-PRB derivative), else four (version 3)
`ifdef CRANBERRY_SIC_EIGHT_PRB
  localparam int COEF_SLOTS = 8;
`else
  localparam int COEF_SLOTS = 4;
`endif
  localparam int SLOT_BITS = COEF_SLOTS == 8 ? 3 : 2;
  localparam int RING_WORDS = 256;

  // number formats
  localparam int SAMPLE_BITS = 12;
  localparam int RESIDUAL_BITS = 16;
  localparam int PARTIAL_BITS = 31;
  localparam int SUM_BITS = 33;
  localparam int SYMBOL_BITS = 16;
  localparam int DECISION_BITS = 6;

  // memory addresses
  localparam int RING_ADDR_BITS = 8;
  localparam int COEF_ADDR_BITS = SLOT_BITS + 4;
  localparam int WORD_BITS = 128;
  localparam int COEF_WORD_BITS = 48;

  // segment position
  localparam int PRB_BITS = 7;
  localparam int INDEX_BITS = 11;

  // saturated symbols of one segment: at most 6,144 plus 8 of a cut segment
  localparam int SAT_COUNT_BITS = 13;

  // layer descriptor, bits 63:48 of a coefficient beat
  typedef struct packed {
    logic [1:0] exponent;
    logic [1:0] bank;
    logic       soft_mode;
    logic [1:0] modulation;
    logic [1:0] tag;
  } layer_t;

  typedef struct packed {
    layer_t               layer;
    logic [PRB_BITS-1:0]  prb;
  } descriptor_t;

  // regenerated symbol with its exponent code, as broadcast to the lanes
  typedef struct packed {
    logic [1:0]               exponent;
    logic [DECISION_BITS-1:0] q;
    logic [DECISION_BITS-1:0] i;
  } regen_symbol_t;

  // register word addresses (byte offset / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_COMBINE = 10'h005;
  localparam logic [9:0] ADDR_SEGMENT = 10'h006;
  localparam logic [9:0] ADDR_SEG_COUNT = 10'h007;
  localparam logic [9:0] ADDR_SAT_COUNT = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h5349_0403;
  localparam logic [4:0] COMBINE_RESET = 5'd16;
  localparam logic [6:0] SEGMENT_RESET = 7'd90;

  // ID bits 7:4 give the coefficient buffers' depth: 0 for four PRB slots, 1 for eight
  localparam logic [3:0] ID_DEPTH = COEF_SLOTS == 8 ? 4'd1 : 4'd0;

  // interrupt bits
  localparam int IRQ_SMP_FRAME = 0;
  localparam int IRQ_COEF_FRAME = 1;
  localparam int IRQ_COEF_INDEX = 2;
  localparam int IRQ_COEF_DESC = 3;
  localparam int IRQ_SEG_DONE = 4;
  localparam int IRQ_SEG_SAT = 5;
  localparam int IRQ_BITS = 6;

endpackage
