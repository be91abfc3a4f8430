module lane_layer_link (
  input  logic clk,
  input  logic scan_en,
  input  logic reset,

  // E b and z1 for the next cycle
  input  logic scale_load,
  input  logic [1:0] modulation,
  input  logic signed [16:0] coupling [2],
  input  logic signed [18:0] first_filtered [2],

  // with alpha2 = 2 k + 1 sliced from t2 (its slicer levels): p = E (b alpha2),
  // W' = 256 z1 + 255 - p and u1 = W' >>> 8 = z1 - (p >>> 8)
  input  logic [9:0] second_level [2],
  output logic signed [18:0] first_residual [2],
  output logic signed [27:0] link [2]
);

  // E b, and 256 z1 + 255 - E (b I -+ b Q), the part of W' that does not
  // depend on k
  logic signed [21:0] scaled_next [2];
  logic signed [27:0] base_next [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      case (modulation)
        2'd1: scaled_next[axis] = 22'(coupling[axis]) * 22'sd57;
        2'd2: scaled_next[axis] = 22'(coupling[axis]) * 22'sd28;
        default: scaled_next[axis] = 22'(coupling[axis]) * 22'sd14;
      endcase
    end
    base_next[0] = $signed({first_filtered[0][18], first_filtered[0], 8'hff})
                   - 28'(scaled_next[0]) + 28'(scaled_next[1]);
    base_next[1] = $signed({first_filtered[1][18], first_filtered[1], 8'hff})
                   - 28'(scaled_next[0]) - 28'(scaled_next[1]);
  end

  logic scale_clock;
  logic [1:0] modulation_q;
  logic signed [21:0] scaled [2];
  logic signed [27:0] base [2];

  clock_gate u_gate_scale (
    .clk(clk),
    .enable(scale_load | reset),
    .test_enable(scan_en),
    .gclk(scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    modulation_q <= modulation;
    scaled <= scaled_next;
    base <= base_next;
  end

  // k of the layer-2 symbol
  logic [9:0] level [2];
  logic signed [3:0] index [2];

  assign level = second_level;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      case (modulation_q)
        2'd1: index[axis] = 4'($signed(level[axis][2:1]));
        2'd2: index[axis] = 4'($signed(level[axis][5:3]));
        default: index[axis] = $signed(level[axis][9:6]);
      endcase
    end
  end

  // W' = base - 2 (E b k)
  always_comb begin
    link[0] = base[0] - ((28'(scaled[0]) * 28'(index[0]) - 28'(scaled[1]) * 28'(index[1])) <<< 1);
    link[1] = base[1] - ((28'(scaled[0]) * 28'(index[1]) + 28'(scaled[1]) * 28'(index[0])) <<< 1);
    for (int axis = 0; axis < 2; axis++) begin
      first_residual[axis] = 19'(link[axis] >>> 8);
    end
  end

endmodule
