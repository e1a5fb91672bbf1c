// Coefficient stream slave: writes each port's weight and estimate into its lane's coefficient buffer.
// A beat goes from the pin registers into a tagged register with its port, layer and PRB slot, and is
// checked one cycle later against the framing and the expected PRB index. Port 0 of each layer leaves its
// descriptor in a small table that the sequencer reads, and the PRB's last beat records its layer count.
module coef_ingress
  import cranberry_sic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [63:0]                   s_coef_tdata,
  input  logic                          s_coef_tvalid,
  output logic                          s_coef_tready,
  input  logic                          s_coef_tlast,

  input  logic [PRB_BITS-1:0]           last_prb,
  input  logic                          halted,
  input  logic                          restarting,
  input  logic                          discard,
  input  logic                          prb_free,
  output logic                          frame_error,
  output logic                          index_error,
  output logic                          desc_error,
  output logic                          prb_done,
  output logic                          idle,

  output logic [LANES-1:0]              coef_write,
  output logic [COEF_ADDR_BITS-1:0]     coef_write_addr,
  output logic [COEF_WORD_BITS-1:0]     coef_write_data,

  input  logic [SLOT_BITS-1:0]          read_slot,
  input  logic [1:0]                    read_layer,
  output layer_t                        read_desc,
  output logic [1:0]                    read_last_layer
);

  // pin registers
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_coef_tvalid & s_coef_tready & !halted;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= s_coef_tdata;
    pin_tlast <= s_coef_tlast;
  end

  // Position of the beat in the pin registers. The port wraps from 15 to 0 by itself, and a tlast on any
  // other port halts the block.
  logic [3:0]          port;
  logic [2:0]          layer;
  logic [SLOT_BITS-1:0] slot;
  logic [PRB_BITS-1:0] prb;
  logic [3:0]          port_next;

  assign port_next = pin_valid ? port + 4'd1 : port;

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      port <= '0;
      layer <= '0;
      slot <= '0;
      prb <= '0;
    end else if (pin_valid) begin
      port <= port_next;
      if (pin_tlast) begin
        layer <= '0;
        slot <= slot + 1'b1;
        prb <= (prb == last_prb) ? '0 : prb + 1'b1;
      end else if (port == 4'd15) begin
        layer <= layer + 3'd1;
      end
    end
  end

  // Slots holding a whole PRB, counted from its last beat until the sequencer frees it. The beat taken at
  // this edge is not counted yet, and it can end a PRB only if it is a port 15, so s_coef_tready then also
  // keeps a slot for it.
  logic [SLOT_BITS:0] allocated;
  logic [SLOT_BITS:0] allocated_next;
  logic               may_end;

  assign allocated_next = allocated + (SLOT_BITS+1)'(pin_valid && pin_tlast) - (SLOT_BITS+1)'(prb_free);
  assign may_end = s_coef_tready && port_next == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      allocated <= '0;
    end else begin
      allocated <= allocated_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      s_coef_tready <= 1'b0;
    end else begin
      s_coef_tready <= halted || allocated_next + (SLOT_BITS+1)'(may_end) < (SLOT_BITS+1)'(COEF_SLOTS);
    end
  end

  // tagged beat
  logic                in_valid;
  logic [63:0]         in_data;
  logic                in_tlast;
  logic [3:0]          in_port;
  logic [2:0]          in_layer;
  logic [SLOT_BITS-1:0] in_slot;
  logic [PRB_BITS-1:0] in_prb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pin_valid;
    end
  end

  // clocked only by a beat taken
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (pin_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    in_data <= pin_data;
    in_tlast <= pin_tlast;
    in_port <= port;
    in_layer <= layer;
    in_slot <= slot;
    in_prb <= prb;
  end

  assign idle = !pin_valid && !in_valid;

  // checks: early tlast or a fifth layer, PRB index on port 0, descriptor against port 0 of the layer
  descriptor_t descriptor;
  descriptor_t first_descriptor;
  logic        checked;
  logic        keep;

  assign descriptor = in_data[63:48];
  assign checked = in_valid && !halted;
  assign frame_error = checked && (in_layer[2] || (in_tlast && in_port != 4'd15));
  assign index_error = checked && !in_layer[2] && in_port == 4'd0 && descriptor.prb != in_prb;
  assign keep = in_valid && !discard;
  assign desc_error = keep && in_port != 4'd0 && descriptor != first_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write <= '0;
      prb_done <= 1'b0;
    end else begin
      for (int index = 0; index < LANES; index++) begin
        coef_write[index] <= keep && in_port[3:2] == 2'(index);
      end
      prb_done <= keep && in_tlast;
    end
  end

  // clocked only by a tagged beat
  logic write_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    coef_write_addr <= {in_slot, in_layer[1:0], in_port[1:0]};
    coef_write_data <= in_data[COEF_WORD_BITS-1:0];
  end

  // Descriptors and layer counts of the slots. Their gate opens on a port 0 or a last beat, straight
  // from the tagged registers, and the halt condition stays in the load terms below to keep the enable
  // path short.
  layer_t     layer_table [COEF_SLOTS][MAX_LAYERS];
  logic [1:0] last_layer [COEF_SLOTS];
  logic       descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (in_valid && (in_port == 4'd0 || in_tlast)),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (keep && in_port == 4'd0) begin
      first_descriptor <= descriptor;
      layer_table[in_slot][in_layer[1:0]] <= descriptor.layer;
    end
    if (keep && in_tlast) begin
      last_layer[in_slot] <= in_layer[1:0];
    end
  end

  assign read_desc = layer_table[read_slot][read_layer];
  assign read_last_layer = last_layer[read_slot];

endmodule
