module lane_product_unit #(
  parameter bit FULL_QUOTIENT = 1'b0
) (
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

  // result of the operation loaded two cycles before; a quotient that only
  // feeds the slicer is limited to 9 bits, which hold every slicer threshold
  output logic signed [20:0] combined,
  output logic signed [15:0] quotient [2]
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

  // partial products of three 7-bit slices of the multiplicand
  logic product_clock;
  logic signed [23:0] partial [2][3];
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
      partial[axis][0] <= $signed({1'b0, multiplicand_q[axis][6:0]}) * multiplier_q[axis];
      partial[axis][1] <= $signed({1'b0, multiplicand_q[axis][13:7]}) * multiplier_q[axis];
      partial[axis][2] <= $signed(multiplicand_q[axis][20:14]) * multiplier_q[axis];
    end
    shift_p <= shift_q;
    base_p <= base_q;
    difference_p <= difference_q;
  end

  // full products
  logic signed [37:0] product [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      product[axis] = 38'(partial[axis][0]) + (38'(partial[axis][1]) <<< 7) + (38'(partial[axis][2]) <<< 14);
    end
  end

  // base - ((p0 +- p1) >>> 14), taken as (2^14 base + 2^14 - 1 - (p0 +- p1)) >>> 14
  logic signed [39:0] folded;
  logic signed [39:0] rounded_base;

  assign rounded_base = $signed({base_p[20], base_p[20], base_p[20], base_p[20], base_p[20], base_p, 14'h3fff});

  always_comb begin
    folded = rounded_base - 40'(partial[0][0]) - (40'(partial[0][1]) <<< 7) - (40'(partial[0][2]) <<< 14);
    if (difference_p) begin
      folded = folded + 40'(partial[1][0]) + (40'(partial[1][1]) <<< 7) + (40'(partial[1][2]) <<< 14);
    end else begin
      folded = folded - 40'(partial[1][0]) - (40'(partial[1][1]) <<< 7) - (40'(partial[1][2]) <<< 14);
    end
    combined = 21'(folded >>> 14);
  end

  // quotient p >>> shift
  logic signed [37:0] scaled [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      scaled[axis] = product[axis] >>> shift_p;
      if (FULL_QUOTIENT) begin
        if (scaled[axis] > 38'sd32767) begin
          quotient[axis] = 16'sh7fff;
        end else if (scaled[axis] < -38'sd32768) begin
          quotient[axis] = -16'sh8000;
        end else begin
          quotient[axis] = scaled[axis][15:0];
        end
      end else begin
        if (scaled[axis] > 38'sd255) begin
          quotient[axis] = 16'sd255;
        end else if (scaled[axis] < -38'sd256) begin
          quotient[axis] = -16'sd256;
        end else begin
          quotient[axis] = 16'($signed(scaled[axis][8:0]));
        end
      end
    end
  end

endmodule
