module lane_engine (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // REs in flight by cycle t (t = 0 is the first front-end cycle), with
  // their flags
  input  logic [22:0] live,
  input  logic [22:0] first,
  input  logic [22:0] last,
  input  logic [22:0] pilot,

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
  input  logic [15:0] rank_two_noise,

  // operations of the per-PRB set-up on product unit Y
  input  logic setup_load,
  input  logic signed [20:0] setup_multiplicand [2],
  input  logic signed [16:0] setup_multiplier [2],
  input  logic [4:0] setup_shift,
  input  logic signed [20:0] setup_base,
  output logic signed [20:0] setup_combined,
  output logic signed [15:0] setup_quotient [2],

  // metric row
  input  logic capture,
  input  logic [639:0] row_in,
  input  logic [39:0] window,
  output logic [639:0] row_out
);

  // Operations by cycle t (each unit's operations of one RE lie within
  // seven cycles, so REs may follow each other every seven cycles):
  //   product X: t = 5 u2 I of precoder 0, 6 z'2 / g'2, 7 u2 / e of
  //              precoder 0, 8 u2 I of precoder 1, 10 u2 / e of precoder 1
  //   product Y: t = 5 u2 Q of precoder 0, 6 z'0 / g'0, 7 z'1 / g'1,
  //              8 u2 Q of precoder 1, 9 z'3 / g'3
  //   link and product Z: t = 10 to 15, u1 / a of (precoder, modulation)
  //              (0,1) (0,2) (0,3) (1,1) (1,2) (1,3)
  //   rank-one unit 1: t = 10 to 15, (p,q) (0,1) (2,1) (1,1) (3,1) (0,2) (2,2)
  //   rank-one unit 2: t = 10 to 15, (p,q) (0,3) (2,3) (1,3) (3,3) (1,2) (3,2)
  //   rank-two unit: t = 13 to 18, the order of product Z, results four
  //              cycles later
  //   QPSK unit: t = 10 p0, 11 p2 and link of precoder 0, 12 rank two of
  //              precoder 0, 13 p1, 14 p3 and link of precoder 1, 15 rank
  //              two of precoder 1
  // A quotient is held from three cycles after its operation, and the
  // consumers slice it.

  // operations decoded a cycle ahead
  logic [18:5] at;

  always_ff @(posedge clk) begin
    if (reset) begin
      at <= '0;
    end else begin
      at <= live[17:4];
    end
  end

  // selects registered from the next cycle's operations
  logic [18:5] at_next;
  logic [1:0] link_modulation;
  logic link_precoder_ahead;
  logic link_precoder;
  logic [1:0][1:0] one_precoder;
  logic one_late;
  logic one_second;
  logic two_precoder;
  logic [1:0] two_modulation;
  logic qpsk_two_precoder;
  logic qpsk_rank_two;

  assign at_next = reset ? '0 : live[17:4];

  always_ff @(posedge clk) begin
    link_modulation <= 2'd1;
    if (at_next[10] | at_next[13]) begin
      link_modulation <= 2'd2;
    end
    if (at_next[11] | at_next[14]) begin
      link_modulation <= 2'd3;
    end
    link_precoder_ahead <= at_next[12] | at_next[13] | at_next[14];
    link_precoder <= at_next[13] | at_next[14] | at_next[15];
    one_late <= |at_next[15:13];
    one_second <= at_next[14] | at_next[15];
    one_precoder[0] <= 2'd0;
    one_precoder[1] <= 2'd0;
    if (at_next[11]) begin
      one_precoder[0] <= 2'd2;
      one_precoder[1] <= 2'd2;
    end
    if (at_next[12]) begin
      one_precoder[0] <= 2'd1;
      one_precoder[1] <= 2'd1;
    end
    if (at_next[13]) begin
      one_precoder[0] <= 2'd3;
      one_precoder[1] <= 2'd3;
    end
    if (at_next[14]) begin
      one_precoder[0] <= 2'd0;
      one_precoder[1] <= 2'd1;
    end
    if (at_next[15]) begin
      one_precoder[0] <= 2'd2;
      one_precoder[1] <= 2'd3;
    end
    two_precoder <= |at_next[18:16];
    two_modulation <= 2'd1;
    if (at_next[14] | at_next[17]) begin
      two_modulation <= 2'd2;
    end
    if (at_next[15] | at_next[18]) begin
      two_modulation <= 2'd3;
    end
    qpsk_two_precoder <= at_next[14] | at_next[15];
    qpsk_rank_two <= at_next[12] | at_next[15];
  end

  // precoded terms of rank one
  function automatic logic signed [18:0] precode(logic signed [17:0] z [4], int precoder, int axis);
    logic signed [18:0] port_zero;
    logic signed [18:0] port_one;
    port_zero = 19'(z[axis]);
    case (precoder)
      0: port_one = 19'(z[2+axis]);
      1: port_one = -19'(z[2+axis]);
      2: port_one = (axis != 0) ? -19'(z[2]) : 19'(z[3]);
      default: port_one = (axis != 0) ? 19'(z[2]) : -19'(z[3]);
    endcase
    return port_zero + port_one;
  endfunction

  // z of the late operations, and z1, z2 of rank-two precoder 1,
  // ((z' * 181) >>> 8) of rank-one precoders 3 and 2, one per cycle at
  // t = 6 and 7
  logic late_clock;
  logic rotate_late_clock;
  logic signed [17:0] late [4];
  logic signed [18:0] rotated_next [2];
  logic signed [18:0] rotated [2][2];
  logic signed [18:0] rotated_late [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      rotated_next[axis] = 19'((27'(precode(filtered, live[6] ? 3 : 2, axis)) * 27'sd181) >>> 8);
    end
  end

  clock_gate u_gate_late (
    .clk(clk),
    .enable(live[12] | reset),
    .test_enable(scan_en),
    .gclk(late_clock)
  );

  clock_gate u_gate_rotate_late (
    .clk(clk),
    .enable(live[13] | reset),
    .test_enable(scan_en),
    .gclk(rotate_late_clock)
  );

  always_ff @(posedge late_clock) begin
    late <= filtered;
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_rotate
    logic rotate_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(live[7-layer] | reset),
      .test_enable(scan_en),
      .gclk(rotate_clock)
    );
    logic signed [18:0] rotated_q [2];
    always_ff @(posedge rotate_clock) begin
      rotated_q <= rotated_next;
    end
    assign rotated[layer] = rotated_q;
  end

  always_ff @(posedge rotate_late_clock) begin
    rotated_late <= rotated[1];
  end

  // product units X and Y; u2I = z2I - ((bI z1I + bQ z1Q) >>> 14) on X and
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
  logic signed [15:0] x_quotient [2];
  logic signed [15:0] y_quotient [2];
  logic [1:0] y_precoder;

  assign x_load = at[5] | at[6] | at[7] | at[8] | at[10];
  logic y_difference;

  assign y_load = at[5] | at[6] | at[7] | at[8] | at[9] | setup_load;

  always_comb begin
    x_multiplicand[0] = 21'(filtered_next[0]);
    x_multiplicand[1] = 21'(filtered_next[1]);
    x_multiplier[0] = 17'(beta[0][0]);
    x_multiplier[1] = 17'(beta[0][1]);
    x_base = 21'(filtered_next[2]);
    x_shift = 5'd0;
    if (at[6]) begin
      x_multiplicand[0] = 21'(precode(filtered, 2, 0));
      x_multiplicand[1] = 21'(precode(filtered, 2, 1));
      x_multiplier[0] = 17'({1'b0, gain_inverse[2]});
      x_multiplier[1] = 17'({1'b0, gain_inverse[2]});
      x_shift = 5'd25 - gain_shift[2];
    end
    if (at[7] | at[10]) begin
      x_multiplicand[0] = x_combined;
      x_multiplicand[1] = y_combined;
      x_multiplier[0] = 17'({1'b0, e_inverse[at[10]]});
      x_multiplier[1] = 17'({1'b0, e_inverse[at[10]]});
      x_shift = 5'd25 - e_shift[at[10]];
    end
    if (at[8]) begin
      x_multiplicand[0] = 21'(rotated[0][0]);
      x_multiplicand[1] = 21'(rotated[0][1]);
      x_multiplier[0] = 17'(beta[1][0]);
      x_multiplier[1] = 17'(beta[1][1]);
      x_base = 21'(rotated[1][0]);
    end
  end

  always_comb begin
    y_precoder = 2'd0;
    if (at[7]) begin
      y_precoder = 2'd1;
    end
    if (at[9]) begin
      y_precoder = 2'd3;
    end
    y_multiplicand[0] = 21'(filtered_next[1]);
    y_multiplicand[1] = 21'(filtered_next[0]);
    y_multiplier[0] = 17'(beta[0][0]);
    y_multiplier[1] = 17'(beta[0][1]);
    y_base = 21'(filtered_next[3]);
    y_shift = 5'd0;
    if (at[6] | at[7] | at[9]) begin
      for (int axis = 0; axis < 2; axis++) begin
        y_multiplicand[axis] = 21'(precode(filtered, int'(y_precoder), axis));
        y_multiplier[axis] = 17'({1'b0, gain_inverse[y_precoder]});
      end
      y_shift = 5'd25 - gain_shift[y_precoder];
    end
    if (at[8]) begin
      y_multiplicand[0] = 21'(rotated[0][1]);
      y_multiplicand[1] = 21'(rotated[0][0]);
      y_multiplier[0] = 17'(beta[1][0]);
      y_multiplier[1] = 17'(beta[1][1]);
      y_base = 21'(rotated[1][1]);
    end
    y_difference = 1'b1;
    if (setup_load) begin
      y_multiplicand = setup_multiplicand;
      y_multiplier = setup_multiplier;
      y_base = setup_base;
      y_shift = setup_shift;
      y_difference = 1'b0;
    end
  end

  // the set-up runs in cycles free of the REs' operations on Y
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(setup_load & (at[5] | at[6] | at[7] | at[8] | at[9])));
    end
  end

  assign setup_combined = y_combined;
  assign setup_quotient = y_quotient;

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
    .quotient(x_quotient)
  );

  lane_product_unit #(
    .FULL_QUOTIENT(1'b1)
  ) u_product_y (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(y_load),
    .multiplicand(y_multiplicand),
    .multiplier(y_multiplier),
    .shift(y_shift),
    .base(y_base),
    .difference(y_difference),
    .combined(y_combined),
    .quotient(y_quotient)
  );

  // quotients, held from t = 9 (z'2), 10 (layer 2 of precoder 0) and 13
  // (layer 2 of precoder 1) on X, and 9 (z'0), 10 (z'1) and 12 (z'3) on Y
  logic x_held_clock;
  logic y_held_clock;
  logic signed [8:0] x_held [2];
  logic signed [8:0] y_held [2];

  clock_gate u_gate_x_held (
    .clk(clk),
    .enable(live[8] | live[9] | live[12] | reset),
    .test_enable(scan_en),
    .gclk(x_held_clock)
  );

  clock_gate u_gate_y_held (
    .clk(clk),
    .enable(live[8] | live[9] | live[11] | reset),
    .test_enable(scan_en),
    .gclk(y_held_clock)
  );

  // slicer levels of the X quotients, for the layer link
  logic [9:0] x_level_next [2];
  logic [9:0] x_level [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_x_slicer
    lane_slicer u_slicer (
      .value(x_quotient[axis][8:0]),
      .level(x_level_next[axis])
    );
  end

  always_ff @(posedge x_held_clock) begin
    x_held[0] <= x_quotient[0][8:0];
    x_held[1] <= x_quotient[1][8:0];
    x_level[0] <= x_level_next[0];
    x_level[1] <= x_level_next[1];
  end

  // Y also serves the set-up with full quotients, limited to 9 bits here
  always_ff @(posedge y_held_clock) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (y_quotient[axis] > 16'sd255) begin
        y_held[axis] <= 9'sd255;
      end else if (y_quotient[axis] < -16'sd256) begin
        y_held[axis] <= -9'sd256;
      end else begin
        y_held[axis] <= y_quotient[axis][8:0];
      end
    end
  end

  // quotients kept for the metric units: rank one by precoder, layer 2 by
  // rank-two precoder
  logic signed [8:0] rank_one_value [4][2];
  logic signed [8:0] second_value [2][2];

  for (genvar precoder = 0; precoder < 4; precoder++) begin : g_rank_one_value
    localparam int CYCLE = (precoder == 0 || precoder == 2) ? 9 : ((precoder == 1) ? 10 : 12);
    logic value_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(live[CYCLE] | reset),
      .test_enable(scan_en),
      .gclk(value_clock)
    );
    logic signed [8:0] value_q [2];
    always_ff @(posedge value_clock) begin
      if (precoder == 2) begin
        value_q <= x_held;
      end else begin
        value_q <= y_held;
      end
    end
    assign rank_one_value[precoder] = value_q;
  end

  for (genvar precoder = 0; precoder < 2; precoder++) begin : g_second_value
    localparam int CYCLE = (precoder == 0) ? 12 : 15;
    logic value_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(live[CYCLE] | reset),
      .test_enable(scan_en),
      .gclk(value_clock)
    );
    logic signed [8:0] value_q [2];
    always_ff @(posedge value_clock) begin
      value_q <= x_held;
    end
    assign second_value[precoder] = value_q;
  end

  // layer link for (precoder, modulation) in the order (0,1) (0,2) (0,3)
  // (1,1) (1,2) (1,3) at t = 10 to 15, E b one cycle ahead
  logic signed [18:0] link_first [2];
  logic signed [18:0] link_residual [2];
  logic signed [27:0] link_value [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      link_first[axis] = link_precoder_ahead ? rotated[0][axis] : 19'(filtered[axis]);
    end
  end

  lane_layer_link u_layer_link (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .scale_load(at[9] | at[10] | at[11] | at[12] | at[13] | at[14]),
    .modulation(link_modulation),
    .coupling(b_term[link_precoder_ahead]),
    .first_filtered(link_first),
    .second_level(x_level),
    .first_residual(link_residual),
    .link(link_value)
  );

  // W' held for the rank-two unit three cycles
  logic delay_clock;
  logic [1:0] delay_active;
  logic signed [27:0] link_delay [3][2];

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_active <= '0;
    end else begin
      delay_active <= {delay_active[0], |at[15:10]};
    end
  end

  clock_gate u_gate_delay (
    .clk(clk),
    .enable((|at[15:10]) | (|delay_active[1:0]) | reset),
    .test_enable(scan_en),
    .gclk(delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    link_delay[0] <= link_value;
    link_delay[1] <= link_delay[0];
    link_delay[2] <= link_delay[1];
  end

  // product Z: u1 / a at t = 10 to 15, quotients at t = 13 to 18
  logic signed [16:0] z_multiplier [2];
  logic signed [20:0] z_multiplicand [2];
  logic [4:0] z_shift;
  logic signed [20:0] unused_z_combined;
  logic signed [15:0] z_quotient [2];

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
    .load(|at[15:10]),
    .multiplicand(z_multiplicand),
    .multiplier(z_multiplier),
    .shift(z_shift),
    .base(21'sd0),
    .difference(1'b0),
    .combined(unused_z_combined),
    .quotient(z_quotient)
  );

  logic z_held_clock;
  logic signed [8:0] z_held [2];

  clock_gate u_gate_z_held (
    .clk(clk),
    .enable((|live[17:12]) | reset),
    .test_enable(scan_en),
    .gclk(z_held_clock)
  );

  always_ff @(posedge z_held_clock) begin
    z_held[0] <= z_quotient[0][8:0];
    z_held[1] <= z_quotient[1][8:0];
  end

  // rank-one units: slot s at t = 10 + s, precoders 0 2 1 3, then two of
  // the shared modulation
  logic [5:0] one_slot;
  logic signed [8:0] one_value [2][2];
  logic signed [18:0] one_gain [2];
  logic signed [18:0] one_filtered [2][2];
  logic signed [19:0] unit_result [4];
  logic signed [17:0] one_z [4];

  assign one_slot = at[15:10];

  always_comb begin
    one_z = one_late ? late : filtered;
    for (int unit = 0; unit < 2; unit++) begin
      one_value[unit] = rank_one_value[one_precoder[unit]];
      one_gain[unit] = gain[one_precoder[unit]];
      for (int axis = 0; axis < 2; axis++) begin
        one_filtered[unit][axis] = precode(one_z, int'(one_precoder[unit]), axis);
      end
    end
  end

  lane_rank_one_unit #(
    .FIRST_MODULATION(1),
    .SECOND_MODULATION(2)
  ) u_rank_one_low (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(|one_slot),
    .second(one_second),
    .value(one_value[0]),
    .gain(one_gain[0]),
    .filtered(one_filtered[0]),
    .noise(noise),
    .result(unit_result[1])
  );

  lane_rank_one_unit #(
    .FIRST_MODULATION(3),
    .SECOND_MODULATION(2)
  ) u_rank_one_high (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(|one_slot),
    .second(one_second),
    .value(one_value[1]),
    .gain(one_gain[1]),
    .filtered(one_filtered[1]),
    .noise(noise),
    .result(unit_result[2])
  );

  // rank-two unit at t = 13 to 18
  logic [5:0] two_slot;
  logic signed [18:0] two_filtered [2];

  assign two_slot = at[18:13];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      two_filtered[axis] = two_precoder ? rotated_late[axis] : 19'(late[2+axis]);
    end
  end

  lane_rank_two_unit u_rank_two (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(|two_slot),
    .modulation(two_modulation),
    .first_value(z_held),
    .second_value(second_value[two_precoder]),
    .first_gain(a_term[two_precoder]),
    .second_gain(c_term[two_precoder]),
    .filtered(two_filtered),
    .residual(link_delay[2]),
    .noise(rank_two_noise),
    .result(unit_result[3])
  );

  // QPSK unit, rank-one operands precoded a cycle ahead: t = 9 p0, 10 p2,
  // 12 p1 (late is loaded from filtered then), 13 p3
  logic qpsk_rank_one;
  logic qpsk_link;
  logic qpsk_ahead_clock;
  logic [1:0] qpsk_precoder_next;
  logic [1:0] qpsk_precoder;
  logic [1:0] qpsk_negative;
  logic signed [17:0] qpsk_z [4];
  logic signed [18:0] qpsk_precoded_next [2];
  logic signed [18:0] qpsk_precoded [2];
  logic signed [18:0] qpsk_first [2];
  logic signed [18:0] qpsk_second [2];

  always_comb begin
    qpsk_precoder_next = 2'd0;
    if (at[10]) begin
      qpsk_precoder_next = 2'd2;
    end
    if (at[12]) begin
      qpsk_precoder_next = 2'd1;
    end
    if (at[13]) begin
      qpsk_precoder_next = 2'd3;
    end
    qpsk_z = at[13] ? late : filtered;
    for (int axis = 0; axis < 2; axis++) begin
      qpsk_precoded_next[axis] = precode(qpsk_z, int'(qpsk_precoder_next), axis);
    end
  end

  clock_gate u_gate_qpsk_ahead (
    .clk(clk),
    .enable(live[9] | live[10] | live[12] | live[13] | reset),
    .test_enable(scan_en),
    .gclk(qpsk_ahead_clock)
  );

  always_ff @(posedge qpsk_ahead_clock) begin
    qpsk_precoder <= qpsk_precoder_next;
    qpsk_precoded <= qpsk_precoded_next;
  end

  always_comb begin
    qpsk_rank_one = at[10] | at[11] | at[13] | at[14];
    qpsk_link = at[11] | at[14];
    for (int axis = 0; axis < 2; axis++) begin
      qpsk_negative[axis] = x_held[axis][8];
      qpsk_first[axis] = qpsk_two_precoder ? rotated[0][axis] : 19'(filtered[axis]);
      qpsk_second[axis] = qpsk_two_precoder ? rotated_late[axis] : 19'(filtered[2+axis]);
    end
  end

  lane_qpsk_unit u_qpsk (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .rank_one_load(qpsk_rank_one),
    .precoded(qpsk_precoded),
    .gain(gain[qpsk_precoder]),
    .noise(noise[15:3]),
    .link_load(qpsk_link),
    .first_filtered(qpsk_first),
    .coupling(b_term[qpsk_two_precoder]),
    .link_negative(qpsk_negative),
    .rank_two_load(qpsk_rank_two),
    .first_gain(a_term[qpsk_two_precoder]),
    .second_gain(c_term[qpsk_two_precoder]),
    .second_filtered(qpsk_second),
    .second_negative(qpsk_negative),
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
