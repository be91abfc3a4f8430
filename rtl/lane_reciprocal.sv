module lane_reciprocal (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,
  input  logic signed [18:0] value,
  output logic [15:0] inverse,
  output logic [4:0] shift
);

  // 2^31 / n by radix-4 restoring division, two digits per stage; the
  // result is given four cycles after the start
  logic [2:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], start};
    end
  end

  // normalize
  logic [17:0] clipped;
  logic [4:0] leading;
  logic [15:0] divisor_next;

  always_comb begin
    if (value < 19'sd1) begin
      clipped = 18'd1;
    end else begin
      clipped = value[17:0];
    end
    leading = 5'd17;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (clipped[bit_index]) begin
        leading = 5'(17 - bit_index);
      end
    end
    divisor_next = 16'((clipped << leading) >> 2);
  end

  logic [15:0] divisor [4];
  logic [17:0] triple [4];
  logic [4:0] shift_stage [4];
  logic [15:0] remainder [4];
  logic [15:0] quotient [4];
  logic [15:0] quotient_next [4];
  logic [15:0] remainder_next [4];

  // two radix-4 digits
  function automatic logic [31:0] digit_pair(logic [15:0] partial, logic [15:0] n, logic [17:0] n3, logic [15:0] q_in);
    logic [15:0] rest;
    logic [15:0] q;
    logic [17:0] widened;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    rest = partial;
    q = q_in;
    for (int step = 0; step < 2; step++) begin
      widened = {rest, 2'b00};
      less_one = {1'b0, widened} - {3'b000, n};
      less_two = {1'b0, widened} - {2'b00, n, 1'b0};
      less_three = {1'b0, widened} - {1'b0, n3};
      if (less_three[18:16] == 3'b000) begin
        rest = 16'(less_three);
        q = {q[13:0], 2'd3};
      end else if (less_two[18:16] == 3'b000) begin
        rest = 16'(less_two);
        q = {q[13:0], 2'd2};
      end else if (less_one[18:16] == 3'b000) begin
        rest = 16'(less_one);
        q = {q[13:0], 2'd1};
      end else begin
        rest = widened[15:0];
        q = {q[13:0], 2'd0};
      end
    end
    return {rest, q};
  endfunction

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      {remainder_next[stage], quotient_next[stage]} = digit_pair(remainder[stage], divisor[stage], triple[stage], quotient[stage]);
    end
  end

  // stage registers
  logic [3:0] stage_clock;

  clock_gate u_gate_normal (
    .clk(clk),
    .enable(start | reset),
    .test_enable(scan_en),
    .gclk(stage_clock[0])
  );

  for (genvar stage = 1; stage < 4; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage-1] | reset),
      .test_enable(scan_en),
      .gclk(stage_clock[stage])
    );
  end

  logic [15:0] divisor_first;
  logic [17:0] triple_first;
  logic [4:0] shift_first;

  always_ff @(posedge stage_clock[0]) begin
    divisor_first <= divisor_next;
    triple_first <= {2'b00, divisor_next} + {1'b0, divisor_next, 1'b0};
    shift_first <= leading;
  end

  assign divisor[0] = divisor_first;
  assign triple[0] = triple_first;
  assign shift_stage[0] = shift_first;
  assign remainder[0] = 16'h8000;
  assign quotient[0] = '0;

  for (genvar stage = 1; stage < 4; stage++) begin : g_stage
    logic [15:0] divisor_q;
    logic [17:0] triple_q;
    logic [4:0] shift_q;
    logic [15:0] remainder_q;
    logic [15:0] quotient_q;
    always_ff @(posedge stage_clock[stage]) begin
      divisor_q <= divisor[stage-1];
      triple_q <= triple[stage-1];
      shift_q <= shift_stage[stage-1];
      remainder_q <= remainder_next[stage-1];
      quotient_q <= quotient_next[stage-1];
    end
    assign divisor[stage] = divisor_q;
    assign triple[stage] = triple_q;
    assign shift_stage[stage] = shift_q;
    assign remainder[stage] = remainder_q;
    assign quotient[stage] = quotient_q;
  end

  // a divisor of exactly 2^15 gives 2^16, which is clamped
  assign inverse = (divisor[3] == 16'h8000) ? 16'hffff : quotient_next[3];
  assign shift = shift_stage[3];

endmodule
