module lane_engine (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // REs in flight by cycle t (t = 0 is the first front-end cycle), with
  // their flags
  input  logic [21:0] live,
  input  logic [21:0] first,
  input  logic [21:0] last,
  input  logic [21:0] pilot,

  // matched filter: zI0, zQ0, zI1, zQ1 at t = 5 and held from t = 6
  input  logic signed [17:0] filtered_next [4],
  input  logic signed [17:0] filtered [4],

  // per-PRB terms
  input  logic signed [18:0] gain [4],
  input  logic signed [18:0] a_term [2],
  input  logic signed [18:0] c_term [2],
  input  logic signed [16:0] b_term [2][2],
  input  logic [15:0] gain_inverse [4],
  input  logic [4:0] gain_shift [4],
  input  logic [15:0] a_inverse [2],
  input  logic [4:0] a_shift [2],
  input  logic signed [15:0] beta [2][2],
  input  logic [15:0] e_inverse [2],
  input  logic [4:0] e_shift [2],
  input  logic [15:0] noise,

  // metric row
  input  logic capture,
  input  logic [639:0] row_in,
  input  logic [39:0] window,
  output logic [639:0] row_out
);

  // precoding: rank-one z' at t = 6, and at t = 7 the z1, z2 of rank-two
  // precoder 1, (z' * 181) >>> 8 of rank-one precoders 2 and 3
  logic signed [18:0] precoded_next [4][2];
  logic signed [18:0] rotated_next [2][2];

  always_comb begin
    precoded_next[0][0] = 19'(filtered[0]) + 19'(filtered[2]);
    precoded_next[0][1] = 19'(filtered[1]) + 19'(filtered[3]);
    precoded_next[1][0] = 19'(filtered[0]) - 19'(filtered[2]);
    precoded_next[1][1] = 19'(filtered[1]) - 19'(filtered[3]);
    precoded_next[2][0] = 19'(filtered[0]) + 19'(filtered[3]);
    precoded_next[2][1] = 19'(filtered[1]) - 19'(filtered[2]);
    precoded_next[3][0] = 19'(filtered[0]) - 19'(filtered[3]);
    precoded_next[3][1] = 19'(filtered[1]) + 19'(filtered[2]);
  end

  logic precode_clock;
  logic signed [18:0] precoded [4][2];

  clock_gate u_gate_precode (
    .clk(clk),
    .enable(live[6] | reset),
    .test_enable(scan_en),
    .gclk(precode_clock)
  );

  always_ff @(posedge precode_clock) begin
    precoded <= precoded_next;
  end

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int axis = 0; axis < 2; axis++) begin
        rotated_next[layer][axis] = 19'((27'(precoded[layer+2][axis]) * 27'sd181) >>> 8);
      end
    end
  end

  logic rotate_clock;
  logic signed [18:0] rotated [2][2];

  clock_gate u_gate_rotate (
    .clk(clk),
    .enable(live[7] | reset),
    .test_enable(scan_en),
    .gclk(rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    rotated <= rotated_next;
  end

  // product units X and Y: layer-2 residual u2, its quotient by e, and the
  // rank-one quotients; u2I = z2I - ((bI z1I + bQ z1Q) >>> 14) on X and
  // u2Q = z2Q - ((bI z1Q - bQ z1I) >>> 14) on Y
  logic x_load;
  logic y_load;
  logic signed [20:0] x_multiplicand [2];
  logic signed [20:0] y_multiplicand [2];
  logic signed [16:0] x_multiplier [2];
  logic signed [16:0] y_multiplier [2];
  logic [4:0] x_shift;
  logic [4:0] y_shift;
  logic signed [20:0] x_base;
  logic signed [20:0] y_base;
  logic signed [20:0] x_combined;
  logic signed [20:0] y_combined;
  logic signed [15:0] unused_x_quotient [2];
  logic signed [15:0] unused_y_quotient [2];
  logic [9:0] x_level [2];
  logic [9:0] y_level [2];

  // one-hot slot of the operations loaded in this cycle, t = 5 to 10,
  // decoded a cycle ahead:
  //   X: u2 of precoder 0, z'2 / g'2, u2 / e of precoder 0, u2 of precoder 1,
  //      -, u2 / e of precoder 1
  //   Y: u2 of precoder 0, z'0 / g'0, z'1 / g'1, u2 of precoder 1, z'3 / g'3
  logic [5:0] xy_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      xy_slot <= '0;
    end else begin
      xy_slot <= live[9:4];
    end
  end

  assign x_load = |{xy_slot[5], xy_slot[3:0]};
  assign y_load = |xy_slot[4:0];

  always_comb begin
    x_multiplicand[0] = 21'(filtered_next[0]);
    x_multiplicand[1] = 21'(filtered_next[1]);
    x_multiplier[0] = 17'(beta[0][0]);
    x_multiplier[1] = 17'(beta[0][1]);
    x_base = 21'(filtered_next[2]);
    x_shift = 5'd0;
    if (xy_slot[1]) begin
      x_multiplicand[0] = 21'(precoded_next[2][0]);
      x_multiplicand[1] = 21'(precoded_next[2][1]);
      x_multiplier[0] = 17'({1'b0, gain_inverse[2]});
      x_multiplier[1] = 17'({1'b0, gain_inverse[2]});
      x_shift = 5'd25 - gain_shift[2];
    end
    if (xy_slot[2] | xy_slot[5]) begin
      x_multiplicand[0] = x_combined;
      x_multiplicand[1] = y_combined;
      x_multiplier[0] = 17'({1'b0, e_inverse[xy_slot[5]]});
      x_multiplier[1] = 17'({1'b0, e_inverse[xy_slot[5]]});
      x_shift = 5'd25 - e_shift[xy_slot[5]];
    end
    if (xy_slot[3]) begin
      x_multiplicand[0] = 21'(rotated[0][0]);
      x_multiplicand[1] = 21'(rotated[0][1]);
      x_multiplier[0] = 17'(beta[1][0]);
      x_multiplier[1] = 17'(beta[1][1]);
      x_base = 21'(rotated[1][0]);
    end
  end

  always_comb begin
    y_multiplicand[0] = 21'(filtered_next[1]);
    y_multiplicand[1] = 21'(filtered_next[0]);
    y_multiplier[0] = 17'(beta[0][0]);
    y_multiplier[1] = 17'(beta[0][1]);
    y_base = 21'(filtered_next[3]);
    y_shift = 5'd0;
    if (xy_slot[1]) begin
      y_multiplicand[0] = 21'(precoded_next[0][0]);
      y_multiplicand[1] = 21'(precoded_next[0][1]);
      y_multiplier[0] = 17'({1'b0, gain_inverse[0]});
      y_multiplier[1] = 17'({1'b0, gain_inverse[0]});
      y_shift = 5'd25 - gain_shift[0];
    end
    if (xy_slot[2] | xy_slot[4]) begin
      for (int axis = 0; axis < 2; axis++) begin
        y_multiplicand[axis] = 21'(precoded[xy_slot[4] ? 3 : 1][axis]);
        y_multiplier[axis] = 17'({1'b0, gain_inverse[xy_slot[4] ? 3 : 1]});
      end
      y_shift = 5'd25 - gain_shift[xy_slot[4] ? 3 : 1];
    end
    if (xy_slot[3]) begin
      y_multiplicand[0] = 21'(rotated[0][1]);
      y_multiplicand[1] = 21'(rotated[0][0]);
      y_multiplier[0] = 17'(beta[1][0]);
      y_multiplier[1] = 17'(beta[1][1]);
      y_base = 21'(rotated[1][1]);
    end
  end

  lane_product_unit u_product_x (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(x_load),
    .multiplicand(x_multiplicand),
    .multiplier(x_multiplier),
    .shift(x_shift),
    .base(x_base),
    .difference(1'b0),
    .combined(x_combined),
    .quotient(unused_x_quotient),
    .level(x_level)
  );

  lane_product_unit u_product_y (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(y_load),
    .multiplicand(y_multiplicand),
    .multiplier(y_multiplier),
    .shift(y_shift),
    .base(y_base),
    .difference(1'b1),
    .combined(y_combined),
    .quotient(unused_y_quotient),
    .level(y_level)
  );

  // slicer levels: layer 2 by precoder at t = 9 and 12, rank one at t = 8
  // (precoders 0 and 2), 9 (1) and 11 (3)
  logic [9:0] second_level [2][2];
  logic [9:0] rank_one_level [4][2];

  for (genvar precoder = 0; precoder < 2; precoder++) begin : g_second_level
    localparam int CYCLE = (precoder == 0) ? 9 : 12;
    logic level_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(live[CYCLE] | reset),
      .test_enable(scan_en),
      .gclk(level_clock)
    );
    logic [9:0] level_q [2];
    always_ff @(posedge level_clock) begin
      level_q <= x_level;
    end
    assign second_level[precoder] = level_q;
  end

  for (genvar precoder = 0; precoder < 4; precoder++) begin : g_rank_one_level
    localparam int CYCLE = (precoder == 0 || precoder == 2) ? 8 : ((precoder == 1) ? 9 : 11);
    logic level_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(live[CYCLE] | reset),
      .test_enable(scan_en),
      .gclk(level_clock)
    );
    logic [9:0] level_q [2];
    always_ff @(posedge level_clock) begin
      if (precoder == 2) begin
        level_q <= x_level;
      end else begin
        level_q <= y_level;
      end
    end
    assign rank_one_level[precoder] = level_q;
  end

  // copies of z' (t = 10 to 16) and of z and the precoder-1 z (t = 12 to 18)
  logic copy_clock;
  logic late_clock;
  logic signed [18:0] precoded_copy [4][2];
  logic signed [18:0] layer_copy [2][2][2];

  clock_gate u_gate_copy (
    .clk(clk),
    .enable(live[9] | reset),
    .test_enable(scan_en),
    .gclk(copy_clock)
  );

  clock_gate u_gate_late (
    .clk(clk),
    .enable(live[11] | reset),
    .test_enable(scan_en),
    .gclk(late_clock)
  );

  always_ff @(posedge copy_clock) begin
    precoded_copy <= precoded;
  end

  // z1 and z2 of each rank-two precoder
  always_ff @(posedge late_clock) begin
    layer_copy[0][0][0] <= 19'(filtered[0]);
    layer_copy[0][0][1] <= 19'(filtered[1]);
    layer_copy[0][1][0] <= 19'(filtered[2]);
    layer_copy[0][1][1] <= 19'(filtered[3]);
    layer_copy[1] <= rotated;
  end

  // layer link: W for (precoder, modulation) in the order (0,1) (0,2) (0,3)
  // (1,1) (1,2) (1,3) at t = 10 to 15, E b one cycle ahead
  logic [5:0] scale_slot;
  logic [5:0] link_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_slot <= '0;
      link_slot <= '0;
    end else begin
      scale_slot <= live[13:8];
      link_slot <= live[14:9];
    end
  end

  logic [1:0] link_modulation;
  logic link_precoder_ahead;
  logic link_precoder;
  logic [3:0] link_second_index [2];
  logic signed [18:0] link_first [2];
  logic signed [18:0] link_residual [2];
  logic signed [27:0] link_value [2];

  always_comb begin
    link_modulation = 2'd1;
    if (scale_slot[1] | scale_slot[4]) begin
      link_modulation = 2'd2;
    end
    if (scale_slot[2] | scale_slot[5]) begin
      link_modulation = 2'd3;
    end
    link_precoder_ahead = |scale_slot[5:3];
    link_precoder = |link_slot[5:3];
    for (int axis = 0; axis < 2; axis++) begin
      link_second_index[axis] = 4'($signed(second_level[link_precoder][axis][2:1]));
      if (link_slot[1] | link_slot[4]) begin
        link_second_index[axis] = 4'($signed(second_level[link_precoder][axis][5:3]));
      end
      if (link_slot[2] | link_slot[5]) begin
        link_second_index[axis] = second_level[link_precoder][axis][9:6];
      end
      link_first[axis] = link_precoder_ahead ? layer_copy[1][0][axis] : 19'(filtered[axis]);
    end
  end

  lane_layer_link u_layer_link (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .scale_load(|scale_slot),
    .modulation(link_modulation),
    .coupling(b_term[link_precoder_ahead]),
    .second_index(link_second_index),
    .first_filtered(link_first),
    .first_residual(link_residual),
    .link(link_value)
  );

  // W held for the metric units, three cycles; W = W' - 255
  logic delay_clock;
  logic [1:0] delay_active;
  logic signed [27:0] link_held [2];
  logic signed [26:0] link_delay [1:2][2];
  logic [3:0] index_delay [3][2];

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_active <= '0;
    end else begin
      delay_active <= {delay_active[0], |link_slot};
    end
  end

  clock_gate u_gate_delay (
    .clk(clk),
    .enable((|link_slot) | (|delay_active) | reset),
    .test_enable(scan_en),
    .gclk(delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    link_held <= link_value;
    index_delay[0] <= link_second_index;
    link_delay[1][0] <= 27'(link_held[0] - 28'sd255);
    link_delay[1][1] <= 27'(link_held[1] - 28'sd255);
    index_delay[1] <= index_delay[0];
    link_delay[2] <= link_delay[1];
    index_delay[2] <= index_delay[1];
  end

  // product unit Z: u1 / a at t = 11 to 16, layer-1 levels at t = 12 to 17
  logic signed [16:0] z_multiplier [2];
  logic signed [20:0] z_multiplicand [2];
  logic [4:0] z_shift;
  logic signed [20:0] z_unused_combined;
  logic signed [15:0] unused_z_quotient [2];
  logic [9:0] z_level [2];


  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      z_multiplicand[axis] = 21'(link_residual[axis]);
      z_multiplier[axis] = 17'({1'b0, a_inverse[link_precoder]});
    end
    z_shift = 5'd25 - a_shift[link_precoder];
  end

  lane_product_unit u_product_z (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(|link_slot),
    .multiplicand(z_multiplicand),
    .multiplier(z_multiplier),
    .shift(z_shift),
    .base(21'sd0),
    .difference(1'b0),
    .combined(z_unused_combined),
    .quotient(unused_z_quotient),
    .level(z_level)
  );

  // metric units of modulations 1 to 3; load cycles by slot:
  // rank one p0 p1 p2 p3, rank two w0 w1
  localparam int LOAD_CYCLE [3][6] = '{
    '{11, 12, 14, 15, 13, 16},
    '{11, 12, 13, 15, 14, 17},
    '{12, 13, 14, 16, 15, 18}
  };

  logic signed [25:0] unit_result [4];

  for (genvar modulation = 1; modulation < 4; modulation++) begin : g_metric
    logic load;
    logic rank_two;
    logic precoder_two;
    logic [1:0] precoder_one;
    logic signed [18:0] first_gain;
    logic signed [18:0] second_gain;
    logic signed [26:0] first_residual [2];
    logic [3:0] second_index [2];
    logic signed [18:0] second_filtered [2];
    logic level_load;
    logic [3:0] first_level [2];

    // slot decoded a cycle ahead
    logic [5:0] slot_ahead;
    logic [5:0] metric_slot;

    always_comb begin
      for (int slot = 0; slot < 6; slot++) begin
        slot_ahead[slot] = live[LOAD_CYCLE[modulation-1][slot]-1];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        metric_slot <= '0;
      end else begin
        metric_slot <= slot_ahead;
      end
    end

    always_comb begin
      load = |metric_slot;
      rank_two = |metric_slot[5:4];
      precoder_two = metric_slot[5];
      precoder_one = {metric_slot[2] | metric_slot[3], metric_slot[1] | metric_slot[3]};
      first_gain = a_term[precoder_two];
      for (int axis = 0; axis < 2; axis++) begin
        first_residual[axis] = link_delay[2][axis];
      end
      if (rank_two) begin
        second_gain = c_term[precoder_two];
        second_index = index_delay[2];
        second_filtered = layer_copy[precoder_two][1];
      end else begin
        second_gain = gain[precoder_one];
        for (int axis = 0; axis < 2; axis++) begin
          case (modulation)
            1: second_index[axis] = 4'(rank_one_level[precoder_one][axis][2:1]);
            2: second_index[axis] = 4'(rank_one_level[precoder_one][axis][5:3]);
            default: second_index[axis] = rank_one_level[precoder_one][axis][9:6];
          endcase
        end
        second_filtered = precoded_copy[precoder_one];
      end
      level_load = live[11+modulation] | live[14+modulation];
      for (int axis = 0; axis < 2; axis++) begin
        case (modulation)
          1: first_level[axis] = 4'(z_level[axis][2:1]);
          2: first_level[axis] = 4'(z_level[axis][5:3]);
          default: first_level[axis] = z_level[axis][9:6];
        endcase
      end
    end

    lane_metric_unit #(
      .MODULATION(modulation)
    ) u_metric (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .load(load),
      .rank_two(rank_two),
      .first_gain(first_gain),
      .second_gain(second_gain),
      .first_residual(first_residual),
      .second_level(second_index),
      .second_filtered(second_filtered),
      .noise(noise),
      .first_level_load(level_load),
      .first_level_in(first_level),
      .result(unit_result[modulation])
    );
  end

  // QPSK unit: rank one at t = 10 to 13, rank two link at t = 13, 14 and
  // metric at t = 14, 15
  logic qpsk_rank_one;
  logic [1:0] qpsk_precoder;
  logic qpsk_link;
  logic qpsk_link_precoder;
  logic qpsk_rank_two;
  logic qpsk_metric_precoder;
  logic [1:0] qpsk_link_negative;
  logic [1:0] qpsk_second_negative;

  logic [3:0] qpsk_slot;
  logic [1:0] qpsk_link_slot;
  logic [1:0] qpsk_metric_slot;
  logic signed [16:0] qpsk_coupling [2];
  logic coupling_clock;

  // b of the QPSK layer link, chosen a cycle ahead

  clock_gate u_gate_coupling (
    .clk(clk),
    .enable((|live[13:12]) | reset),
    .test_enable(scan_en),
    .gclk(coupling_clock)
  );

  always_ff @(posedge coupling_clock) begin
    qpsk_coupling <= b_term[live[13]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      qpsk_slot <= '0;
      qpsk_link_slot <= '0;
      qpsk_metric_slot <= '0;
    end else begin
      qpsk_slot <= live[12:9];
      qpsk_link_slot <= live[13:12];
      qpsk_metric_slot <= live[14:13];
    end
  end

  always_comb begin
    qpsk_rank_one = |qpsk_slot;
    qpsk_precoder = {qpsk_slot[2] | qpsk_slot[3], qpsk_slot[1] | qpsk_slot[3]};
    qpsk_link = |qpsk_link_slot;
    qpsk_link_precoder = qpsk_link_slot[1];
    qpsk_rank_two = |qpsk_metric_slot;
    qpsk_metric_precoder = qpsk_metric_slot[1];
    for (int axis = 0; axis < 2; axis++) begin
      qpsk_link_negative[axis] = second_level[qpsk_link_precoder][axis][0];
      qpsk_second_negative[axis] = second_level[qpsk_metric_precoder][axis][0];
    end
  end

  lane_qpsk_unit u_qpsk (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .rank_one_load(qpsk_rank_one),
    .precoded(precoded_copy[qpsk_precoder]),
    .gain(gain[qpsk_precoder]),
    .noise(noise[15:3]),
    .link_load(qpsk_link),
    .first_filtered(layer_copy[qpsk_link_precoder][0]),
    .coupling(qpsk_coupling),
    .link_negative(qpsk_link_negative),
    .rank_two_load(qpsk_rank_two),
    .first_gain(a_term[qpsk_metric_precoder]),
    .second_gain(c_term[qpsk_metric_precoder]),
    .second_filtered(layer_copy[qpsk_metric_precoder][1]),
    .second_negative(qpsk_second_negative),
    .result(unit_result[0])
  );

  // RE sums and the metric row
  lane_accumulator u_accumulator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .live(live),
    .first(first),
    .last(last),
    .pilot(pilot),
    .result(unit_result),
    .capture(capture),
    .row_in(row_in),
    .window(window),
    .row_out(row_out)
  );

endmodule
