// Sample stream slave: tags each beat with its lane and ring address and checks the segment framing.
// A beat goes from the pin registers into a tagged register with its position in the segment, and one cycle
// later it is checked and steered to its lane, or discarded while the block is halted. The ring address
// advances by one word per subcarrier, and s_smp_tready falls when the ring may have no word left.
module sample_ingress
  import cranberry_sic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [8*SAMPLE_BITS-1:0]      s_smp_tdata,
  input  logic                          s_smp_tvalid,
  output logic                          s_smp_tready,
  input  logic                          s_smp_tlast,

  input  logic [PRB_BITS-1:0]           last_prb,
  input  logic                          halted,
  input  logic                          restarting,
  input  logic                          discard,
  input  logic                          prb_free,
  output logic                          frame_error,
  output logic                          prb_done,
  output logic                          idle,

  output logic [LANES-1:0]              beat_valid,
  output logic [RING_ADDR_BITS-1:0]     beat_addr,
  output logic [8*SAMPLE_BITS-1:0]      beat_data
);

  // pin registers
  logic                     pin_valid;
  logic [8*SAMPLE_BITS-1:0] pin_data;
  logic                     pin_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_smp_tvalid & s_smp_tready & !halted;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= s_smp_tdata;
    pin_tlast <= s_smp_tlast;
  end

  // position of the beat in the pin registers
  logic [1:0]                beat;
  logic [3:0]                subcarrier;
  logic [PRB_BITS-1:0]       prb;
  logic [RING_ADDR_BITS-1:0] write_addr;
  logic                      subcarrier_end;
  logic                      prb_end;
  logic                      segment_end;

  assign subcarrier_end = beat == 2'd3;
  assign prb_end = subcarrier_end && subcarrier == 4'(SUBCARRIERS - 1);
  assign segment_end = prb_end && prb == last_prb;

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      beat <= '0;
      subcarrier <= '0;
      prb <= '0;
      write_addr <= '0;
    end else if (pin_valid) begin
      beat <= beat + 2'd1;
      if (subcarrier_end) begin
        write_addr <= write_addr + 1'b1;
        subcarrier <= prb_end ? '0 : subcarrier + 4'd1;
      end
      if (prb_end) begin
        prb <= segment_end ? '0 : prb + 1'b1;
      end
    end
  end

  // Ring words in use, one per subcarrier begun and twelve returned per finished PRB. The beat in the pin
  // registers and the one taken at the next edge are not counted yet, and together they begin at most one
  // word, so s_smp_tready stays 1 while a word is left after the count.
  logic [RING_ADDR_BITS:0] used;
  logic [RING_ADDR_BITS:0] used_next;

  assign used_next = used + (RING_ADDR_BITS+1)'(pin_valid && beat == 2'd0)
                   - (prb_free ? (RING_ADDR_BITS+1)'(SUBCARRIERS) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      s_smp_tready <= 1'b0;
    end else begin
      s_smp_tready <= halted || used_next != (RING_ADDR_BITS+1)'(RING_WORDS);
    end
  end

  // tagged beat
  logic                      in_valid;
  logic [8*SAMPLE_BITS-1:0]  in_data;
  logic                      in_tlast;
  logic [1:0]                in_beat;
  logic [RING_ADDR_BITS-1:0] in_addr;
  logic                      in_prb_end;
  logic                      in_segment_end;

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
    in_beat <= beat;
    in_addr <= write_addr;
    in_prb_end <= prb_end;
    in_segment_end <= segment_end;
  end

  assign idle = !pin_valid && !in_valid;

  // check and steer
  logic keep;

  assign frame_error = in_valid && !halted && in_tlast != in_segment_end;
  assign keep = in_valid && !discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      prb_done <= 1'b0;
    end else begin
      for (int index = 0; index < LANES; index++) begin
        beat_valid[index] <= keep && in_beat == 2'(index);
      end
      prb_done <= keep && in_prb_end;
    end
  end

  // clocked only by a tagged beat
  logic steer_clk;

  clock_gate u_steer_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    beat_addr <= in_addr;
    beat_data <= in_data;
  end

endmodule
