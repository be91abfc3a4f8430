module lane_metric_unit #(
  parameter int MODULATION = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // operands of the next metric
  input  logic load,
  input  logic rank_two,
  input  logic signed [18:0] first_gain,
  input  logic signed [18:0] second_gain,
  input  logic signed [26:0] first_residual [2],
  input  logic [3:0] second_level [2],
  input  logic signed [18:0] second_filtered [2],
  input  logic [15:0] noise,

  // layer-1 levels, written by the slicer one cycle before the operands
  input  logic first_level_load,
  input  logic [3:0] first_level_in [2],

  // (m + ((n P) >>> 4) + 2) >>> 2 with m = (mu + 2^15) >>> 16, two cycles
  // after the metric
  output logic signed [25:0] result
);

  // modulation constants: E, and the penalty weight n for rank one
  localparam int SCALE = (MODULATION == 1) ? 57 : ((MODULATION == 2) ? 28 : 14);
  localparam int WEIGHT = MODULATION + 1;
  localparam int INDEX_BITS = MODULATION + 1;

  logic metric_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      metric_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      metric_valid <= load;
      sum_valid <= metric_valid;
    end
  end

  // level index k of alpha = 2 k + 1, and (alpha^2 - 1) / 8 = k (k + 1) / 2
  function automatic logic signed [3:0] index_of(logic [3:0] level);
    return $signed(level << (4 - INDEX_BITS)) >>> (4 - INDEX_BITS);
  endfunction

  function automatic logic [4:0] triangle(logic signed [3:0] k);
    logic signed [9:0] product;
    product = 10'(k) * (10'(k) + 10'sd1);
    return 5'(product >>> 1);
  endfunction

  // operand registers, layer-1 terms zero for rank one
  logic operand_clock;
  logic signed [24:0] first_scaled;
  logic signed [24:0] second_scaled;
  logic signed [26:0] residual [2];
  logic signed [3:0] second_index [2];
  logic [5:0] second_energy;
  logic signed [18:0] observed [2];
  logic [15:0] penalty;

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(load | reset),
    .test_enable(scan_en),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    first_scaled <= rank_two ? 25'(first_gain) * 25'(SCALE) : '0;
    second_scaled <= 25'(second_gain) * 25'(SCALE);
    residual[0] <= rank_two ? first_residual[0] : '0;
    residual[1] <= rank_two ? first_residual[1] : '0;
    second_index[0] <= index_of(second_level[0]);
    second_index[1] <= index_of(second_level[1]);
    second_energy <= 6'(triangle(index_of(second_level[0]))) + 6'(triangle(index_of(second_level[1])));
    observed <= second_filtered;
    penalty <= 16'((20'(noise) * 20'(rank_two ? 2 * WEIGHT : WEIGHT)) >> 4) + 16'd2;
  end

  logic level_clock;
  logic signed [3:0] first_index [2];

  clock_gate u_gate_level (
    .clk(clk),
    .enable(first_level_load | reset),
    .test_enable(scan_en),
    .gclk(level_clock)
  );

  always_ff @(posedge level_clock) begin
    first_index[0] <= index_of(first_level_in[0]);
    first_index[1] <= index_of(first_level_in[1]);
  end

  // layer-1 m with the operands
  logic [5:0] first_energy;
  logic signed [3:0] first_index_q [2];

  always_ff @(posedge operand_clock) begin
    first_energy <= 6'(triangle(first_index[0])) + 6'(triangle(first_index[1]));
    first_index_q <= first_index;
  end

  // E G (alpha_I^2 + alpha_Q^2) = E G (2 + 8 m), alpha . X = 2 (k . X) + XI + XQ;
  // the layer-2 terms E G S - 512 alpha2 . z and the layer-1 term alpha1 . W
  logic product_clock;
  logic signed [37:0] second_term;
  logic signed [33:0] first_term;
  logic [15:0] penalty_q;

  clock_gate u_gate_product (
    .clk(clk),
    .enable(metric_valid | reset),
    .test_enable(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    second_term <= ((38'(first_scaled) + 38'(second_scaled)) <<< 1)
                   + ((38'(first_scaled) * $signed({32'd0, first_energy})
                       + 38'(second_scaled) * $signed({32'd0, second_energy})) <<< 3)
                   - ((((38'(second_index[0]) * 38'(observed[0]) + 38'(second_index[1]) * 38'(observed[1])) <<< 1)
                       + 38'(observed[0]) + 38'(observed[1])) <<< 9);
    first_term <= ((34'(first_index_q[0]) * 34'(residual[0]) + 34'(first_index_q[1]) * 34'(residual[1])) <<< 1)
                  + 34'(residual[0]) + 34'(residual[1]);
    penalty_q <= penalty;
  end

  // mu = E (E G S - 2 alpha1 . W - 512 alpha2 . z); the result is
  // (mu + 2^15 + 2^16 (((n P) >>> 4) + 2)) >>> 18, the same integer
  logic sum_clock;
  logic signed [41:0] bracket;
  logic signed [41:0] total;

  always_comb begin
    bracket = 42'(second_term) - (42'(first_term) <<< 1);
    total = 42'(SCALE) * bracket + 42'sd32768 + (42'($signed({1'b0, penalty_q})) <<< 16);
  end

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_valid | reset),
    .test_enable(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    result <= 26'(total >>> 18);
  end

endmodule
