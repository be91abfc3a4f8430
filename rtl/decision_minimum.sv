module decision_minimum
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,
  input  logic signed [GROUP_SUM_BITS-1:0] sums [HYPOTHESES-1],
  output logic valid,
  output logic [4:0] index
);

  typedef struct packed {
    logic signed [GROUP_SUM_BITS-1:0] value;
    logic [4:0] which;
  } candidate_t;

  // Candidates carry the complement of their sums, which the flip-flops give
  // without an inverter, so the smallest sum has the largest value. The right
  // candidate always holds the higher indexes, so it wins only when strictly
  // above and a tie keeps the lower index.
  function automatic candidate_t better(input candidate_t left, input candidate_t right);
    return (right.value > left.value) ? right : left;
  endfunction

  // pairs from 25 to 13, 7 and 4 candidates, then the last four after the register
  candidate_t leaves [25];
  candidate_t level_1 [13];
  candidate_t level_2 [7];
  candidate_t level_3 [4];
  candidate_t stage [4];

  // absent is always 0, so its complement is all ones
  always_comb begin
    leaves[0] = '{value: '1, which: 5'd0};
    for (int h = 1; h < HYPOTHESES; h++) begin
      leaves[h] = '{value: ~sums[h-1], which: 5'(h)};
    end
    for (int i = 0; i < 12; i++) begin
      level_1[i] = better(leaves[2*i], leaves[2*i+1]);
    end
    level_1[12] = leaves[24];
    for (int i = 0; i < 6; i++) begin
      level_2[i] = better(level_1[2*i], level_1[2*i+1]);
    end
    level_2[6] = level_1[12];
    for (int i = 0; i < 3; i++) begin
      level_3[i] = better(level_2[2*i], level_2[2*i+1]);
    end
    level_3[3] = level_2[6];
  end

  logic stage_clock;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(start | reset),
    .test_enable(scan_en),
    .gclk(stage_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= start;
    end
  end

  always_ff @(posedge stage_clock) begin
    stage <= level_3;
  end

  // Each of the last four is compared with the others at once. It wins when it
  // is above every earlier one and no later one is above it.
  logic [3:0] wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i && !(stage[i].value > stage[j].value)) begin
          wins[i] = 1'b0;
        end
        if (j > i && stage[j].value > stage[i].value) begin
          wins[i] = 1'b0;
        end
      end
    end
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (wins[i]) begin
        index = index | stage[i].which;
      end
    end
  end

endmodule
