module decision_output #(
  parameter int WIDTH = 209
) (
  input  logic clk,
  input  logic reset,
  input  logic quiet,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_last,
  output logic in_ready,
  output logic [WIDTH-1:0] port_data,
  output logic port_last,
  output logic port_valid,
  input  logic dec_tready
);

  logic skid_valid;
  logic skid_last;
  logic port_load;
  logic push;

  // dec_tready drives only the enables below
  assign port_load = dec_tready | ~port_valid;
  assign in_ready = ~skid_valid;
  assign push = in_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (reset | quiet) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= skid_valid | push;
      end
      skid_valid <= ~port_load & (skid_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | quiet) begin
      port_last <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (port_load) begin
        port_last <= skid_valid ? skid_last : (push & in_last);
      end
      if (~skid_valid) begin
        skid_last <= push & in_last;
      end
    end
  end

  // The data registers hold the complement, because the kit's flip-flop has an
  // inverted output only and synthesis keeps the polarity of each register. The
  // port is then driven by the flip-flop with no gate behind it.
  // The port register loads by enable on the free-running clock. Behind a clock
  // gate, dec_tready would have to reach the gate's enable, whose clock arrives
  // about 90 ps ahead of the registers, out of the third of a cycle that the
  // port leaves inside the block.
  logic skid_clock;
  logic [WIDTH-1:0] port_complement;
  logic [WIDTH-1:0] skid_complement;

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_complement <= skid_valid ? skid_complement : ~in_data;
    end
  end

  assign port_data = ~port_complement;

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(~skid_valid | reset),
    .test_enable(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_complement <= ~in_data;
  end

endmodule
