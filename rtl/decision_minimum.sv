module decision_minimum
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic signed [GROUP_SUM_BITS-1:0] sums [HYPOTHESES-1],
  output logic valid,
  output logic [4:0] index
);

  // five groups of five, each decided by one level of comparators
  localparam int WAYS = 5;

  typedef struct packed {
    logic signed [GROUP_SUM_BITS-1:0] value;
    logic [4:0] which;
  } candidate_t;

  // Every pair is compared at once. A candidate wins when it is below every
  // earlier one and no later one is below it, so a tie keeps the lower index.
  function automatic logic [WAYS-1:0] winner(input candidate_t candidates [WAYS]);
    logic [WAYS-1:0] wins;
    for (int i = 0; i < WAYS; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j < i && !(candidates[i].value < candidates[j].value)) begin
          wins[i] = 1'b0;
        end
        if (j > i && candidates[j].value < candidates[i].value) begin
          wins[i] = 1'b0;
        end
      end
    end
    return wins;
  endfunction

  candidate_t inputs [WAYS][WAYS];
  candidate_t group_best [WAYS];
  candidate_t stage [WAYS];
  logic [WAYS-1:0] group_wins [WAYS];
  logic [WAYS-1:0] final_wins;

  // absent is always 0
  always_comb begin
    for (int g = 0; g < WAYS; g++) begin
      for (int i = 0; i < WAYS; i++) begin
        if (g == 0 && i == 0) begin
          inputs[g][i] = '{value: '0, which: 5'd0};
        end else begin
          inputs[g][i] = '{value: sums[WAYS*g+i-1], which: 5'(WAYS * g + i)};
        end
      end
      group_wins[g] = winner(inputs[g]);
      group_best[g] = '0;
      for (int i = 0; i < WAYS; i++) begin
        if (group_wins[g][i]) begin
          group_best[g] = group_best[g] | inputs[g][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    stage <= group_best;
  end

  assign final_wins = winner(stage);

  always_comb begin
    index = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (final_wins[i]) begin
        index = index | stage[i].which;
      end
    end
  end

endmodule
