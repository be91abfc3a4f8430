module ich_pilot_estimate
  import naics_pkg::*;
(
  input  logic clk,
  input  logic [YP_BITS-1:0] received_i,
  input  logic [YP_BITS-1:0] received_q,
  input  logic quadrature,
  input  logic [1:0] bits,
  output logic [11:0] estimate
);

  // y' times the conjugate pilot, a negation being the complement plus one
  logic signed [16:0] first;
  logic signed [16:0] second;
  logic first_negated;
  logic second_negated;
  logic signed [16:0] rotated;

  assign first = quadrature ? 17'(signed'(received_q)) : 17'(signed'(received_i));
  assign second = quadrature ? 17'(signed'(received_i)) : 17'(signed'(received_q));
  assign first_negated = bits[0];
  assign second_negated = bits[1] ^ quadrature;

  always_ff @(posedge clk) begin
    rotated <= (first ^ {17{first_negated}}) + (second ^ {17{second_negated}}) + 17'(first_negated) + 17'(second_negated);
  end

  // scale by 181/256 and clamp to 12 bits; the value leaves the range exactly when
  // |rotated| > 2896, so the clamp does not wait for the product
  always_comb begin
    if (rotated > 17'sd2896) begin
      estimate = 12'h7ff;
    end else if (rotated < -17'sd2896) begin
      estimate = 12'h800;
    end else begin
      estimate = 12'((25'(rotated) * 25'sd181) >>> 8);
    end
  end

endmodule
