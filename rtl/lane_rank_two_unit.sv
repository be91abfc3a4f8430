module lane_rank_two_unit (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // operands of the next metric, in modulation 1 to 3: quotients t1 of u1
  // by a and t2 of u2 by e, a and c, z2, and W' = 256 z1 + 255 - p
  input  logic load,
  input  logic [1:0] modulation,
  input  logic signed [8:0] first_value [2],
  input  logic signed [8:0] second_value [2],
  input  logic signed [18:0] first_gain,
  input  logic signed [18:0] second_gain,
  input  logic signed [18:0] filtered [2],
  input  logic signed [27:0] residual [2],
  input  logic [15:0] noise,

  // r = (m + ((n P) >>> 4) + 2) >>> 2, four cycles after the load
  output logic signed [19:0] result
);

  // mu = 2 E X with X = a F1 + c F2 - alpha1 . W - 256 alpha2 . z2,
  // W = W' - 255, so alpha1 . W = alpha1 . W' - 255 (alpha1I + alpha1Q),
  // F = E (4 T + 1), T(k) = k (k + 1) / 2 summed over both axes, and
  // r = (E X + 2^14 + 2^15 ((n P >>> 4) + 2)) >>> 17.
  function automatic logic signed [3:0] index_of(logic [9:1] level, logic [1:0] kind);
    case (kind)
      2'd1: return 4'($signed(level[2:1]));
      2'd2: return 4'($signed(level[5:3]));
      default: return $signed(level[9:6]);
    endcase
  endfunction

  function automatic logic [5:0] energy_of(logic signed [3:0] in_phase, logic signed [3:0] quadrature);
    logic signed [7:0] twice;
    twice = 8'(in_phase) * (8'(in_phase) + 8'sd1) + 8'(quadrature) * (8'(quadrature) + 8'sd1);
    return 6'(twice >>> 1);
  endfunction

  function automatic logic [11:0] factor_of(logic [5:0] energy, logic [1:0] kind);
    case (kind)
      2'd1: return 12'(57 * (4 * int'(energy) + 1));
      2'd2: return 12'(28 * (4 * int'(energy) + 1));
      default: return 12'(14 * (4 * int'(energy) + 1));
    endcase
  endfunction

  logic product_valid;
  logic bracket_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      bracket_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= load;
      bracket_valid <= product_valid;
      sum_valid <= bracket_valid;
    end
  end

  // levels of both layers
  logic [9:0] first_level [2];
  logic [9:0] second_level [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_slicer
    lane_slicer u_first (
      .value(first_value[axis]),
      .level(first_level[axis])
    );
    lane_slicer u_second (
      .value(second_value[axis]),
      .level(second_level[axis])
    );
  end

  logic signed [3:0] first_next [2];
  logic signed [3:0] second_next [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      first_next[axis] = index_of(first_level[axis][9:1], modulation);
      second_next[axis] = index_of(second_level[axis][9:1], modulation);
    end
  end

  // operand registers
  logic operand_clock;
  logic [1:0] modulation_q;
  logic signed [18:0] first_gain_q;
  logic signed [18:0] second_gain_q;
  logic [11:0] first_factor;
  logic [11:0] second_factor;
  logic signed [3:0] first_index [2];
  logic signed [3:0] second_index [2];
  logic signed [18:0] filtered_q [2];
  logic signed [27:0] residual_q [2];
  logic signed [34:0] offset;
  logic [15:0] penalty;

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(load | reset),
    .test_enable(scan_en),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    modulation_q <= modulation;
    first_gain_q <= first_gain;
    second_gain_q <= second_gain;
    first_factor <= factor_of(energy_of(first_next[0], first_next[1]), modulation);
    second_factor <= factor_of(energy_of(second_next[0], second_next[1]), modulation);
    first_index <= first_next;
    second_index <= second_next;
    filtered_q <= filtered;
    residual_q <= residual;
    offset <= 35'(residual[0]) + 35'(residual[1]) + ((35'(filtered[0]) + 35'(filtered[1])) <<< 8);
    penalty <= 16'((20'(noise) * (20'({modulation, 1'b0}) + 20'd2)) >> 4) + 16'd2;
  end

  // a F1, c F2, and alpha1 . W + 256 alpha2 . z2
  logic product_clock;
  logic [1:0] modulation_p;
  logic signed [30:0] first_product;
  logic signed [30:0] second_product;
  logic signed [34:0] dot;
  logic [15:0] penalty_p;

  clock_gate u_gate_product (
    .clk(clk),
    .enable(product_valid | reset),
    .test_enable(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    modulation_p <= modulation_q;
    first_product <= 31'(first_gain_q) * $signed({1'b0, first_factor});
    second_product <= 31'(second_gain_q) * $signed({1'b0, second_factor});
    dot <= ((35'(first_index[0]) * 35'(residual_q[0]) + 35'(first_index[1]) * 35'(residual_q[1])) <<< 1)
           + offset
           - 35'sd510 * (35'(first_index[0]) + 35'(first_index[1]) + 35'sd1)
           + ((35'(second_index[0]) * 35'(filtered_q[0]) + 35'(second_index[1]) * 35'(filtered_q[1])) <<< 9);
    penalty_p <= penalty;
  end

  // X
  logic bracket_clock;
  logic [1:0] modulation_b;
  logic signed [35:0] bracket;
  logic [15:0] penalty_b;

  clock_gate u_gate_bracket (
    .clk(clk),
    .enable(bracket_valid | reset),
    .test_enable(scan_en),
    .gclk(bracket_clock)
  );

  always_ff @(posedge bracket_clock) begin
    modulation_b <= modulation_p;
    bracket <= 36'(first_product) + 36'(second_product) - 36'(dot);
    penalty_b <= penalty_p;
  end

  // r
  logic signed [42:0] total;

  always_comb begin
    case (modulation_b)
      2'd1: total = 43'sd57 * 43'(bracket);
      2'd2: total = 43'sd28 * 43'(bracket);
      default: total = 43'sd14 * 43'(bracket);
    endcase
    total = total + 43'sd16384 + (43'($signed({1'b0, penalty_b})) <<< 15);
  end

  logic sum_clock;

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_valid | reset),
    .test_enable(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    result <= 20'(total >>> 17);
  end

endmodule
