module lane_qpsk_unit (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // rank one: alpha is the sign of z', so mu = 2^15 g' - 2^16 (|z'I| + |z'Q|)
  input  logic rank_one_load,
  input  logic signed [18:0] precoded [2],
  input  logic signed [18:0] gain,
  input  logic [15:3] noise,

  // rank two, first cycle: W = 256 z1 - 128 (b alpha2) and the sign of u1
  input  logic link_load,
  input  logic signed [18:0] first_filtered [2],
  input  logic signed [16:0] coupling [2],
  input  logic [1:0] link_negative,

  // rank two, second cycle
  input  logic rank_two_load,
  input  logic signed [18:0] first_gain,
  input  logic signed [18:0] second_gain,
  input  logic signed [18:0] second_filtered [2],
  input  logic [1:0] second_negative,

  output logic signed [19:0] result
);

  // rank-one metric, (g' - 2 (|z'I| + |z'Q|) + 2 (P >>> 4) + 5) >>> 3, with
  // |x| = (x ^ s) + s for the sign s of x
  logic [17:0] magnitude [2];
  logic signed [23:0] rank_one_total;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      magnitude[axis] = precoded[axis][17:0] ^ {18{precoded[axis][18]}};
    end
    rank_one_total = 24'(gain)
                     - (24'($signed({1'b0, magnitude[0]})) <<< 1)
                     - (24'($signed({1'b0, magnitude[1]})) <<< 1)
                     + (24'($signed({1'b0, noise[15:4]})) <<< 1)
                     + 24'sd5
                     - (24'(precoded[0][18]) <<< 1)
                     - (24'(precoded[1][18]) <<< 1);
  end

  // layer coupling p = 128 (b alpha2), W' = 256 z1 + 255 - p, u1 = W' >>> 8
  logic signed [17:0] coupled [2];
  logic signed [27:0] link [2];

  always_comb begin
    coupled[0] = (link_negative[0] ? -18'(coupling[0]) : 18'(coupling[0]))
                 - (link_negative[1] ? -18'(coupling[1]) : 18'(coupling[1]));
    coupled[1] = (link_negative[1] ? -18'(coupling[0]) : 18'(coupling[0]))
                 + (link_negative[0] ? -18'(coupling[1]) : 18'(coupling[1]));
    for (int axis = 0; axis < 2; axis++) begin
      link[axis] = $signed({first_filtered[axis][18], first_filtered[axis], 8'hff}) - (28'(coupled[axis]) <<< 7);
    end
  end

  // W' is held as W' XOR sign(W'), so that alpha1 . W = sum (W' ^ s) + (s ? 256 : -255)
  logic link_clock;
  logic [27:0] folded_link [2];
  logic [1:0] link_sign;

  clock_gate u_gate_link (
    .clk(clk),
    .enable(link_load | reset),
    .test_enable(scan_en),
    .gclk(link_clock)
  );

  always_ff @(posedge link_clock) begin
    for (int axis = 0; axis < 2; axis++) begin
      folded_link[axis] <= link[axis] ^ {28{link[axis][27]}};
      link_sign[axis] <= link[axis][27];
    end
  end

  // rank-two metric, (2^7 (a + c + 1) - alpha1 . W - 2^8 alpha2 . z2
  // + 2^8 ((P >>> 3) + 2)) >>> 10, with alpha1 the sign of W' and W = W' - 255
  logic signed [35:0] rank_two_total;
  logic signed [35:0] constant;

  always_comb begin
    constant = 36'sd128 + 36'sd512;
    for (int axis = 0; axis < 2; axis++) begin
      constant = constant - (link_sign[axis] ? 36'sd256 : -36'sd255);
      constant = constant - (second_negative[axis] ? 36'sd256 : 36'sd0);
    end
    rank_two_total = ((36'(first_gain) + 36'(second_gain)) <<< 7)
                     - 36'($signed({1'b0, folded_link[0]}))
                     - 36'($signed({1'b0, folded_link[1]}))
                     - (36'($signed(second_filtered[0] ^ {19{second_negative[0]}})) <<< 8)
                     - (36'($signed(second_filtered[1] ^ {19{second_negative[1]}})) <<< 8)
                     + (36'($signed({1'b0, noise[15:3]})) <<< 8)
                     + constant;
  end

  logic result_clock;

  clock_gate u_gate_result (
    .clk(clk),
    .enable(rank_one_load | rank_two_load | reset),
    .test_enable(scan_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rank_two_load) begin
      result <= 20'(rank_two_total >>> 10);
    end else begin
      result <= 20'(rank_one_total >>> 3);
    end
  end

endmodule
