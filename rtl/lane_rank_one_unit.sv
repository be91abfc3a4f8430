module lane_rank_one_unit #(
  parameter int FIRST_MODULATION = 1,
  parameter int SECOND_MODULATION = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // operands of the next metric: quotient t = div(z', g') and z' of one
  // precoder, in one of the unit's two modulations
  input  logic load,
  input  logic second,
  input  logic signed [8:0] value [2],
  input  logic signed [18:0] gain,
  input  logic signed [18:0] filtered [2],
  input  logic [15:0] noise,

  // r = (m + ((n P) >>> 4) + 2) >>> 2, three cycles after the load
  output logic signed [19:0] result
);

  // With alpha = 2 k + 1 and T(k) = k (k + 1) / 2, alpha^2 = 8 T(k) + 1, so
  // mu = 2 E X with X = g' F - 256 alpha . z' and F = E (4 T + 1), and
  // r = (E X + 2^14 + 2^15 ((n P >>> 4) + 2)) >>> 17.
  function automatic int scale_of(int modulation);
    return (modulation == 1) ? 57 : ((modulation == 2) ? 28 : 14);
  endfunction

  function automatic logic signed [3:0] index_of(logic [9:1] level, int modulation);
    case (modulation)
      1: return 4'($signed(level[2:1]));
      2: return 4'($signed(level[5:3]));
      default: return $signed(level[9:6]);
    endcase
  endfunction

  function automatic logic [5:0] energy_of(logic signed [3:0] in_phase, logic signed [3:0] quadrature);
    logic signed [7:0] twice;
    twice = 8'(in_phase) * (8'(in_phase) + 8'sd1) + 8'(quadrature) * (8'(quadrature) + 8'sd1);
    return 6'(twice >>> 1);
  endfunction

  localparam int FIRST_SCALE = scale_of(FIRST_MODULATION);
  localparam int SECOND_SCALE = scale_of(SECOND_MODULATION);

  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= load;
      sum_valid <= product_valid;
    end
  end

  // levels of both modulations
  logic [9:0] level [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_slicer
    lane_slicer u_slicer (
      .value(value[axis]),
      .level(level[axis])
    );
  end

  logic signed [3:0] index_next [2];
  logic [11:0] factor_next;
  logic [15:0] penalty_next;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      index_next[axis] = second ? index_of(level[axis][9:1], SECOND_MODULATION) : index_of(level[axis][9:1], FIRST_MODULATION);
    end
    if (second) begin
      factor_next = 12'(SECOND_SCALE * (4 * int'(energy_of(index_next[0], index_next[1])) + 1));
      penalty_next = 16'((20'(noise) * 20'(SECOND_MODULATION + 1)) >> 4) + 16'd2;
    end else begin
      factor_next = 12'(FIRST_SCALE * (4 * int'(energy_of(index_next[0], index_next[1])) + 1));
      penalty_next = 16'((20'(noise) * 20'(FIRST_MODULATION + 1)) >> 4) + 16'd2;
    end
  end

  // operand registers
  logic operand_clock;
  logic second_q;
  logic signed [18:0] gain_q;
  logic [11:0] factor;
  logic signed [3:0] index [2];
  logic signed [18:0] filtered_q [2];
  logic [15:0] penalty;

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(load | reset),
    .test_enable(scan_en),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    second_q <= second;
    gain_q <= gain;
    factor <= factor_next;
    index <= index_next;
    filtered_q <= filtered;
    penalty <= penalty_next;
  end

  // g' F and alpha . z'
  logic product_clock;
  logic second_p;
  logic signed [30:0] gain_product;
  logic signed [23:0] dot;
  logic [15:0] penalty_p;

  clock_gate u_gate_product (
    .clk(clk),
    .enable(product_valid | reset),
    .test_enable(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    second_p <= second_q;
    gain_product <= 31'(gain_q) * $signed({1'b0, factor});
    dot <= ((24'(index[0]) * 24'(filtered_q[0]) + 24'(index[1]) * 24'(filtered_q[1])) <<< 1)
           + 24'(filtered_q[0]) + 24'(filtered_q[1]);
    penalty_p <= penalty;
  end

  // r
  logic signed [32:0] bracket;
  logic signed [40:0] total;

  always_comb begin
    bracket = 33'(gain_product) - (33'(dot) <<< 8);
    if (second_p) begin
      total = 41'(SECOND_SCALE) * 41'(bracket);
    end else begin
      total = 41'(FIRST_SCALE) * 41'(bracket);
    end
    total = total + 41'sd16384 + (41'($signed({1'b0, penalty_p})) <<< 15);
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
