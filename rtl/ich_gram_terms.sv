module ich_gram_terms #(
  parameter int PARTS = 2
) (
  input  logic clk,
  input  logic reset,

  // parts of one antenna, I then Q
  input  logic issue,
  input  logic issue_first,
  input  logic issue_last,
  input  logic [12*PARTS-1:0] first,
  input  logic [12*PARTS-1:0] second,
  input  logic [12*PARTS-1:0] crossed,
  input  logic [12*PARTS-1:0] squared,

  // Im, Re and the diagonal, in the cycle after the last step
  output logic [47:0] terms
);

  // port 0 and port 1 values of a part, the port 1 value of the other part, and the
  // value whose square goes to the diagonal
  logic [23:0] square;
  logic signed [24:0] real_product;
  logic signed [24:0] cross_product;

  always_comb begin
    square = '0;
    real_product = '0;
    cross_product = '0;
    for (int p = 0; p < PARTS; p++) begin
      logic signed [11:0] port_zero;
      logic signed [11:0] port_one;
      logic signed [11:0] other;
      logic signed [11:0] value;
      port_zero = first[12*p +: 12];
      port_one = second[12*p +: 12];
      other = crossed[12*p +: 12];
      value = squared[12*p +: 12];
      square = square + 24'(25'(value * value));
      real_product = real_product + 25'(port_zero * port_one);
      if (p == 1) begin
        cross_product = cross_product - 25'(port_zero * other);
      end else begin
        cross_product = cross_product + 25'(port_zero * other);
      end
    end
  end

  // product registers
  logic held_valid;
  logic held_first;
  logic held_last;
  logic [23:0] held_square;
  logic signed [24:0] held_real;
  logic signed [24:0] held_cross;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    held_first <= issue_first;
    held_last <= issue_last;
    held_square <= square;
    held_real <= real_product;
    held_cross <= cross_product;
  end

  // running sums
  logic [25:0] diagonal_sum;
  logic signed [26:0] real_sum;
  logic signed [26:0] cross_sum;
  logic [25:0] diagonal_total;
  logic signed [26:0] real_total;
  logic signed [26:0] cross_total;

  always_comb begin
    if (held_first) begin
      diagonal_total = 26'(held_square);
      real_total = 27'(held_real);
      cross_total = '0;
    end else begin
      diagonal_total = diagonal_sum + 26'(held_square);
      real_total = real_sum + 27'(held_real);
      cross_total = cross_sum;
    end
    cross_total = cross_total + 27'(held_cross);
  end

  always_ff @(posedge clk) begin
    if (held_valid & ~held_last) begin
      diagonal_sum <= diagonal_total;
      real_sum <= real_total;
      cross_sum <= cross_total;
    end
  end

  // Re and Im clamp to 16 bits; eight squares of 12 bits stay within 2^25, so the
  // diagonal needs no clamp
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign terms = {saturate(17'(cross_total >>> 10)), saturate(17'(real_total >>> 10)), diagonal_total[25:10]};

endmodule
