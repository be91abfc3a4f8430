module lane_prb_terms (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // the channel rows arrive this cycle, with the PRB's noise term
  input  logic start,
  input  logic [63:0] gram_in,
  input  logic [15:0] noise_in,

  // per-PRB terms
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
  output logic [15:0] noise
);

  // One set of terms serves two PRBs in turn. Each term is written in the
  // phase (cycle c after the rows arrive) that lies after the last read of
  // the previous PRB's RE 11 and before the first read of the new RE 0,
  // which holds because the rows arrive five or more cycles after RE 11 is
  // taken and RE 0 is taken seven cycles after them.
  localparam int BETA_PHASE = 6;
  localparam int GAIN_INVERSE_PHASE = 6;
  localparam int A_INVERSE_PHASE = 10;
  localparam int GAIN_PHASE = 12;
  localparam int E_INVERSE_PHASE = 13;
  localparam int GRAM_PHASE = 14;

  logic [14:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= {phase[13:0], start};
    end
  end

  // gram terms and noise of the PRB being set up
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

  // reciprocal issue: a of both precoders, the four gains, a again for the
  // set registers, then e of both precoders
  logic issue_clock;
  logic issue_load;
  logic signed [18:0] issue_value;
  logic signed [18:0] issue_next;
  logic signed [18:0] schur;
  logic [1:0] unused_schur_high;

  assign issue_load = start | (|phase[6:0]) | phase[8] | phase[9];

  always_comb begin
    issue_next = 19'(gram_in[15:0]);
    if (phase[0] | phase[6]) begin
      issue_next = a_next[1];
    end
    if (phase[5]) begin
      issue_next = a_next[0];
    end
    for (int precoder = 0; precoder < 4; precoder++) begin
      if (phase[precoder+1]) begin
        issue_next = gain_next[precoder];
      end
    end
    if (phase[8] | phase[9]) begin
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
  logic reciprocal_done;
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
    .done(reciprocal_done),
    .inverse(inverse),
    .shift(shift)
  );

  // beta = b / a and e = c - (beta . b) / 2^14 on one product unit, from
  // the first reciprocals of a (phases 4 and 5)
  logic product_load;
  logic signed [20:0] multiplicand [2];
  logic signed [16:0] multiplier [2];
  logic [4:0] product_shift;
  logic signed [20:0] product_base;
  logic signed [20:0] combined;
  logic signed [15:0] quotient [2];
  logic [9:0] unused_level [2];

  assign product_load = |phase[7:4];

  always_comb begin
    multiplicand[0] = 21'(b_next[0][0]);
    multiplicand[1] = 21'(b_next[0][1]);
    multiplier[0] = 17'({1'b0, inverse});
    multiplier[1] = 17'({1'b0, inverse});
    product_base = 21'(c_next[0]);
    if (phase[5] | phase[7]) begin
      multiplicand[0] = 21'(b_next[1][0]);
      multiplicand[1] = 21'(b_next[1][1]);
      product_base = 21'(c_next[1]);
    end
    if (phase[6] | phase[7]) begin
      multiplier[0] = 17'(quotient[0]);
      multiplier[1] = 17'(quotient[1]);
    end
    product_shift = 5'd19 - shift;
  end

  assign schur = combined[18:0];
  assign unused_schur_high = combined[20:19];

  lane_product_unit u_product (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(product_load),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .shift(product_shift),
    .base(product_base),
    .difference(1'b0),
    .combined(combined),
    .quotient(quotient),
    .level(unused_level)
  );

  // term registers, each group clocked in its phase
  logic gain_clock;
  logic gram_term_clock;

  clock_gate u_gate_gain (
    .clk(clk),
    .enable(phase[GAIN_PHASE] | reset),
    .test_enable(scan_en),
    .gclk(gain_clock)
  );

  clock_gate u_gate_gram_term (
    .clk(clk),
    .enable(phase[GRAM_PHASE] | reset),
    .test_enable(scan_en),
    .gclk(gram_term_clock)
  );

  always_ff @(posedge gain_clock) begin
    gain <= gain_next;
    b_term <= b_next;
  end

  always_ff @(posedge gram_term_clock) begin
    a_term <= a_next;
    c_term <= c_next;
    noise <= noise_next;
  end

  for (genvar precoder = 0; precoder < 4; precoder++) begin : g_gain
    logic inverse_clock;
    clock_gate u_gate (
      .clk(clk),
      .enable((reciprocal_done & phase[GAIN_INVERSE_PHASE+precoder]) | reset),
      .test_enable(scan_en),
      .gclk(inverse_clock)
    );
    logic [15:0] inverse_q;
    logic [4:0] shift_q;
    always_ff @(posedge inverse_clock) begin
      inverse_q <= inverse;
      shift_q <= shift;
    end
    assign gain_inverse[precoder] = inverse_q;
    assign gain_shift[precoder] = shift_q;
  end

  for (genvar precoder = 0; precoder < 2; precoder++) begin : g_rank_two
    logic a_clock;
    logic beta_clock;
    logic e_clock;
    clock_gate u_gate_a (
      .clk(clk),
      .enable(phase[A_INVERSE_PHASE+precoder] | reset),
      .test_enable(scan_en),
      .gclk(a_clock)
    );
    clock_gate u_gate_beta (
      .clk(clk),
      .enable(phase[BETA_PHASE+precoder] | reset),
      .test_enable(scan_en),
      .gclk(beta_clock)
    );
    clock_gate u_gate_e (
      .clk(clk),
      .enable(phase[E_INVERSE_PHASE+precoder] | reset),
      .test_enable(scan_en),
      .gclk(e_clock)
    );
    logic [15:0] a_inverse_q;
    logic [4:0] a_shift_q;
    logic signed [15:0] beta_q [2];
    logic [15:0] e_inverse_q;
    logic [4:0] e_shift_q;
    always_ff @(posedge a_clock) begin
      a_inverse_q <= inverse;
      a_shift_q <= shift;
    end
    always_ff @(posedge beta_clock) begin
      beta_q <= quotient;
    end
    always_ff @(posedge e_clock) begin
      e_inverse_q <= inverse;
      e_shift_q <= shift;
    end
    assign a_inverse[precoder] = a_inverse_q;
    assign a_shift[precoder] = a_shift_q;
    assign beta[precoder] = beta_q;
    assign e_inverse[precoder] = e_inverse_q;
    assign e_shift[precoder] = e_shift_q;
  end

endmodule
