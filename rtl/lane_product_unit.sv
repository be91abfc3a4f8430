module lane_product_unit (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // operands for the next cycle
  input  logic load,
  input  logic signed [20:0] multiplicand [2],
  input  logic signed [16:0] multiplier [2],
  input  logic [4:0] shift,
  input  logic signed [20:0] base,
  input  logic difference,

  // result of the operation loaded two cycles before
  output logic signed [20:0] combined,
  output logic signed [15:0] quotient [2],
  output logic [9:0] level [2]
);

  // stage flags
  logic operand_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load;
    end
  end

  // operand registers
  logic operand_clock;
  logic signed [20:0] multiplicand_q [2];
  logic signed [16:0] multiplier_q [2];
  logic [4:0] shift_q;
  logic signed [20:0] base_q;
  logic difference_q;

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(load | reset),
    .test_enable(scan_en),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    multiplicand_q <= multiplicand;
    multiplier_q <= multiplier;
    shift_q <= shift;
    base_q <= base;
    difference_q <= difference;
  end

  // partial products: low 11 bits and high 10 bits of the multiplicand
  logic product_clock;
  logic signed [27:0] low_product [2];
  logic signed [26:0] high_product [2];
  logic [4:0] shift_p;
  logic signed [20:0] base_p;
  logic difference_p;

  clock_gate u_gate_product (
    .clk(clk),
    .enable(operand_valid | reset),
    .test_enable(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int axis = 0; axis < 2; axis++) begin
      low_product[axis] <= $signed({1'b0, multiplicand_q[axis][10:0]}) * multiplier_q[axis];
      high_product[axis] <= $signed(multiplicand_q[axis][20:11]) * multiplier_q[axis];
    end
    shift_p <= shift_q;
    base_p <= base_q;
    difference_p <= difference_q;
  end

  // full products
  logic signed [37:0] product [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      product[axis] = 38'(low_product[axis]) + (38'(high_product[axis]) <<< 11);
    end
  end

  // base - ((p0 +- p1) >>> 14), taken as (2^14 base + 2^14 - 1 - (p0 +- p1)) >>> 14
  logic signed [39:0] folded;
  logic signed [39:0] rounded_base;

  assign rounded_base = $signed({base_p[20], base_p[20], base_p[20], base_p[20], base_p[20], base_p, 14'h3fff});

  always_comb begin
    if (difference_p) begin
      folded = rounded_base - 40'(product[0]) + 40'(product[1]);
    end else begin
      folded = rounded_base - 40'(product[0]) - 40'(product[1]);
    end
    combined = 21'(folded >>> 14);
  end

  // quotient and slicer levels
  logic signed [37:0] scaled [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      scaled[axis] = product[axis] >>> shift_p;
      if (scaled[axis] > 38'sd32767) begin
        quotient[axis] = 16'sh7fff;
      end else if (scaled[axis] < -38'sd32768) begin
        quotient[axis] = -16'sh8000;
      end else begin
        quotient[axis] = scaled[axis][15:0];
      end
    end
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_slicer
    lane_slicer u_slicer (
      .value(quotient[axis]),
      .level(level[axis])
    );
  end

endmodule
