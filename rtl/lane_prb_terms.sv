module lane_prb_terms (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // the channel rows of the next PRB arrive this cycle, with its noise term
  input  logic start,
  input  logic [63:0] gram_in,
  input  logic [15:0] noise_in,

  // product unit Y is free for two cycles from the next one, and the REs
  // of the PRB in hand were all taken two or more cycles ago
  input  logic product_free,
  input  logic previous_taken,

  // RE 0 of the PRB in hand at cycle t = 4 to 12
  input  logic [12:4] opening,

  // RE 0 of the next PRB may be taken
  output logic ready,

  // per-PRB terms of the PRB in hand
  output logic signed [18:0] gain [4],
  output logic signed [18:0] a_term [2],
  output logic signed [18:0] c_term [2],
  output logic signed [16:0] b_term [2][2],
  output logic [15:0] gain_inverse [4],
  output logic [4:0] gain_shift [4],
  output logic [15:0] a_inverse [2],
  output logic [4:0] a_shift [2],
  output logic signed [15:0] beta [2][2],
  output logic [15:0] e_inverse [2],
  output logic [4:0] e_shift [2],
  output logic [15:0] noise,
  output logic [15:0] rank_two_noise,

  // beta and e are formed on product unit Y of the engine, in cycles that
  // the REs leave free
  output logic product_load,
  output logic signed [20:0] product_multiplicand [2],
  output logic signed [16:0] product_multiplier [2],
  output logic [4:0] product_shift,
  output logic signed [20:0] product_base,
  input  logic signed [20:0] combined,
  input  logic signed [15:0] quotient [2]
);

  // Each group of terms moves across in the cycle before RE 0 first reads
  // it, which is after the last read by the previous RE 11 since REs are
  // taken seven or more cycles apart. 1/e is written in place and can reach
  // RE 0 straight from the reciprocal.
  logic [9:0] phase;
  logic [2:0] unused_opening;

  assign unused_opening = {opening[10], opening[7:6]};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= {phase[8:0], start};
    end
  end

  // gram terms and noise of the next PRB
  logic gram_clock;
  logic [63:0] gram;
  logic [15:0] noise_next;

  clock_gate u_gate_gram (
    .clk(clk),
    .enable(start | reset),
    .test_enable(scan_en),
    .gclk(gram_clock)
  );

  always_ff @(posedge gram_clock) begin
    gram <= gram_in;
    noise_next <= noise_in;
  end

  logic signed [18:0] g00;
  logic signed [18:0] g11;
  logic signed [18:0] real_g01;
  logic signed [18:0] imag_g01;

  assign g00 = $signed({3'b000, gram[15:0]});
  assign g11 = $signed({3'b000, gram[31:16]});
  assign real_g01 = 19'($signed(gram[47:32]));
  assign imag_g01 = 19'($signed(gram[63:48]));

  // rank-one gains and the folded gram terms of precoder 1
  logic signed [18:0] gain_next [4];
  logic signed [18:0] a_next [2];
  logic signed [18:0] c_next [2];
  logic signed [16:0] g_difference;
  logic signed [16:0] b_next [2][2];

  always_comb begin
    gain_next[0] = g00 + g11 + (real_g01 <<< 1);
    gain_next[1] = g00 + g11 - (real_g01 <<< 1);
    gain_next[2] = g00 + g11 - (imag_g01 <<< 1);
    gain_next[3] = g00 + g11 + (imag_g01 <<< 1);
    a_next[0] = g00;
    c_next[0] = g11;
    a_next[1] = gain_next[2] >>> 1;
    c_next[1] = gain_next[3] >>> 1;
    g_difference = 17'((g00 - g11) >>> 1);
    b_next[0][0] = 17'(real_g01);
    b_next[0][1] = 17'(imag_g01);
    b_next[1][0] = 17'(g_difference);
    b_next[1][1] = -17'(real_g01);
  end

  // steps on product unit Y: beta of both precoders once 1/a is known, then
  // e of both once beta is held and the previous REs no longer read 1/e
  logic beta_wait;
  logic e_wait;
  logic e_issued;
  logic beta_go;
  logic e_go;
  logic [3:0] beta_step;
  logic [8:0] e_step;

  assign beta_go = (phase[3] | beta_wait) & product_free;
  assign e_go = (beta_step[2] | e_wait) & product_free & previous_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      beta_wait <= 1'b0;
      e_wait <= 1'b0;
      e_issued <= 1'b0;
      beta_step <= '0;
      e_step <= '0;
    end else begin
      beta_wait <= (phase[3] | beta_wait) & ~product_free;
      e_wait <= (beta_step[2] | e_wait) & ~(product_free & previous_taken);
      beta_step <= {beta_step[2:0], beta_go};
      e_step <= {e_step[7:0], e_go};
      if (start) begin
        e_issued <= 1'b0;
      end else if (e_go) begin
        e_issued <= 1'b1;
      end
    end
  end

  // RE 0 reads 1/e of precoder 0 seven cycles after it is taken, when the
  // reciprocal gives it at the earliest
  assign ready = e_go | e_issued;

  // reciprocal issue: a of both precoders, the four gains, then e of both
  logic issue_clock;
  logic issue_load;
  logic signed [18:0] issue_value;
  logic signed [18:0] issue_next;
  logic signed [18:0] schur;
  logic [1:0] unused_schur_high;

  assign issue_load = start | (|phase[4:0]) | e_step[2] | e_step[3];

  always_comb begin
    issue_next = 19'(gram_in[15:0]);
    if (phase[0]) begin
      issue_next = a_next[1];
    end
    for (int precoder = 0; precoder < 4; precoder++) begin
      if (phase[precoder+1]) begin
        issue_next = gain_next[precoder];
      end
    end
    if (e_step[2] | e_step[3]) begin
      issue_next = schur;
    end
  end

  clock_gate u_gate_issue (
    .clk(clk),
    .enable(issue_load | reset),
    .test_enable(scan_en),
    .gclk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_value <= issue_next;
  end

  logic reciprocal_start;
  logic [15:0] inverse;
  logic [4:0] shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      reciprocal_start <= 1'b0;
    end else begin
      reciprocal_start <= issue_load;
    end
  end

  lane_reciprocal u_reciprocal (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(reciprocal_start),
    .value(issue_value),
    .inverse(inverse),
    .shift(shift)
  );

  // 1/a and 1/g' of the next PRB
  logic [15:0] a_inverse_next [2];
  logic [4:0] a_shift_next [2];
  logic [15:0] gain_inverse_next [4];
  logic [4:0] gain_shift_next [4];

  for (genvar precoder = 0; precoder < 2; precoder++) begin : g_a_next
    logic a_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(phase[4+precoder] | reset),
      .test_enable(scan_en),
      .gclk(a_clock)
    );
    logic [15:0] inverse_q;
    logic [4:0] shift_q;
    always_ff @(posedge a_clock) begin
      inverse_q <= inverse;
      shift_q <= shift;
    end
    assign a_inverse_next[precoder] = inverse_q;
    assign a_shift_next[precoder] = shift_q;
  end

  for (genvar precoder = 0; precoder < 4; precoder++) begin : g_gain_next
    logic gain_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(phase[6+precoder] | reset),
      .test_enable(scan_en),
      .gclk(gain_clock)
    );
    logic [15:0] inverse_q;
    logic [4:0] shift_q;
    always_ff @(posedge gain_clock) begin
      inverse_q <= inverse;
      shift_q <= shift;
    end
    assign gain_inverse_next[precoder] = inverse_q;
    assign gain_shift_next[precoder] = shift_q;
  end

  // beta = b / a, from 1/a as the reciprocal gives it or as held; then
  // e = c - (beta . b) / 2^14
  logic second;
  logic use_result;
  logic signed [15:0] beta_next [2][2];

  assign second = beta_step[1] | e_step[1];
  assign use_result = (beta_step[0] & phase[4]) | (beta_step[1] & phase[5]);
  assign product_load = beta_step[0] | beta_step[1] | e_step[0] | e_step[1];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      product_multiplicand[axis] = 21'(b_next[second][axis]);
      product_multiplier[axis] = 17'({1'b0, inverse});
    end
    product_base = 21'(c_next[second]);
    product_shift = 5'd19 - shift;
    if ((beta_step[0] | beta_step[1]) & ~use_result) begin
      for (int axis = 0; axis < 2; axis++) begin
        product_multiplier[axis] = 17'({1'b0, a_inverse_next[second]});
      end
      product_shift = 5'd19 - a_shift_next[second];
    end
    if (e_step[0] | e_step[1]) begin
      for (int axis = 0; axis < 2; axis++) begin
        product_multiplier[axis] = 17'(beta_next[second][axis]);
      end
    end
  end

  assign schur = combined[18:0];
  assign unused_schur_high = combined[20:19];

  for (genvar precoder = 0; precoder < 2; precoder++) begin : g_beta_next
    logic beta_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(beta_step[2+precoder] | reset),
      .test_enable(scan_en),
      .gclk(beta_clock)
    );
    logic signed [15:0] quotient_q [2];
    always_ff @(posedge beta_clock) begin
      quotient_q <= quotient;
    end
    assign beta_next[precoder] = quotient_q;
  end

  // terms in hand, each group moved across as RE 0 reaches it
  logic beta_clock;
  logic gain_inverse_clock;
  logic coupling_clock;
  logic gain_clock;
  logic gram_term_clock;
  logic late_noise_clock;

  clock_gate u_gate_beta (
    .clk(clk),
    .enable(opening[4] | reset),
    .test_enable(scan_en),
    .gclk(beta_clock)
  );

  clock_gate u_gate_gain_inverse (
    .clk(clk),
    .enable(opening[5] | reset),
    .test_enable(scan_en),
    .gclk(gain_inverse_clock)
  );

  clock_gate u_gate_coupling (
    .clk(clk),
    .enable(opening[8] | reset),
    .test_enable(scan_en),
    .gclk(coupling_clock)
  );

  clock_gate u_gate_gain (
    .clk(clk),
    .enable(opening[9] | reset),
    .test_enable(scan_en),
    .gclk(gain_clock)
  );

  clock_gate u_gate_gram_term (
    .clk(clk),
    .enable(opening[11] | reset),
    .test_enable(scan_en),
    .gclk(gram_term_clock)
  );

  clock_gate u_gate_late_noise (
    .clk(clk),
    .enable(opening[12] | reset),
    .test_enable(scan_en),
    .gclk(late_noise_clock)
  );

  always_ff @(posedge beta_clock) begin
    beta <= beta_next;
  end

  always_ff @(posedge gain_inverse_clock) begin
    gain_inverse <= gain_inverse_next;
    gain_shift <= gain_shift_next;
  end

  always_ff @(posedge coupling_clock) begin
    b_term <= b_next;
  end

  always_ff @(posedge gain_clock) begin
    gain <= gain_next;
    a_inverse <= a_inverse_next;
    a_shift <= a_shift_next;
    noise <= noise_next;
  end

  always_ff @(posedge gram_term_clock) begin
    a_term <= a_next;
    c_term <= c_next;
  end

  always_ff @(posedge late_noise_clock) begin
    rank_two_noise <= noise_next;
  end

  // 1/e, written in place
  logic [15:0] e_inverse_q [2];
  logic [4:0] e_shift_q [2];

  for (genvar precoder = 0; precoder < 2; precoder++) begin : g_e
    logic e_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable(e_step[7+precoder] | reset),
      .test_enable(scan_en),
      .gclk(e_clock)
    );
    logic [15:0] inverse_q;
    logic [4:0] shift_q;
    always_ff @(posedge e_clock) begin
      inverse_q <= inverse;
      shift_q <= shift;
    end
    assign e_inverse_q[precoder] = inverse_q;
    assign e_shift_q[precoder] = shift_q;
  end

  assign e_inverse[0] = e_step[7] ? inverse : e_inverse_q[0];
  assign e_shift[0] = e_step[7] ? shift : e_shift_q[0];
  assign e_inverse[1] = e_inverse_q[1];
  assign e_shift[1] = e_shift_q[1];

endmodule
