module lane_accumulator (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // REs in flight by cycle t, with their flags
  input  logic [22:0] live,
  input  logic [22:0] first,
  input  logic [22:0] last,
  input  logic [22:0] pilot,

  // r of the QPSK unit, the two rank-one units and the rank-two unit
  input  logic signed [19:0] result [4],

  // metric row as read, and the window of the PRB
  input  logic capture,
  input  logic [639:0] row_in,
  input  logic [39:0] window,

  output logic [639:0] row_out
);

  // accumulation cycle (t) and hypothesis of each unit's six metrics
  localparam int SLOTS = 6;
  localparam logic [4:0] ACC_CYCLE [24] = '{
    5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16,
    5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18,
    5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18,
    5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22
  };
  localparam logic [4:0] ACC_HYPOTHESIS [24] = '{
    5'd1, 5'd9, 5'd17, 5'd5, 5'd13, 5'd21,
    5'd2, 5'd10, 5'd6, 5'd14, 5'd3, 5'd11,
    5'd4, 5'd12, 5'd8, 5'd16, 5'd7, 5'd15,
    5'd18, 5'd19, 5'd20, 5'd22, 5'd23, 5'd24
  };

  // Each unit's six sums and six row values form a ring that turns once per
  // metric, so that the value at the head is always the one of the metric
  // in hand; after six turns each value is back in its place. Both rings
  // stay within 24 bits, which hold the RE sum of 12 REs.
  logic [39:0] window_q;
  logic fresh;

  // window check at the read
  logic [39:0] stored_window;

  always_comb begin
    for (int macro = 0; macro < 5; macro++) begin
      stored_window[8*macro+:8] = row_in[128*macro+120+:8];
    end
  end

  logic window_clock;

  clock_gate u_gate_window (
    .clk(clk),
    .enable(capture | reset),
    .test_enable(scan_en),
    .gclk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_q <= window;
    fresh <= (stored_window != window);
  end

  logic signed [23:0] row_sum [1:24];

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    // metric of this unit in hand, decoded a cycle ahead
    logic active;
    logic active_first;
    logic active_last;
    logic active_pilot;

    always_ff @(posedge clk) begin
      if (reset) begin
        active <= 1'b0;
        active_first <= 1'b0;
        active_last <= 1'b0;
        active_pilot <= 1'b0;
      end else begin
        active <= 1'b0;
        active_first <= 1'b0;
        active_last <= 1'b0;
        active_pilot <= 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (live[ACC_CYCLE[SLOTS*unit+slot]-1]) begin
            active <= 1'b1;
            active_first <= first[ACC_CYCLE[SLOTS*unit+slot]-1];
            active_last <= last[ACC_CYCLE[SLOTS*unit+slot]-1];
            active_pilot <= pilot[ACC_CYCLE[SLOTS*unit+slot]-1];
          end
        end
      end
    end

    logic signed [23:0] sum [SLOTS];
    logic signed [23:0] row [SLOTS];
    logic signed [23:0] total;
    logic signed [24:0] with_row;
    logic signed [23:0] folded;

    always_comb begin
      total = (active_first ? 24'sd0 : sum[0]) + (active_pilot ? 24'sd0 : 24'(result[unit]));
      with_row = (fresh ? 25'sd0 : 25'(row[0])) + 25'(total);
      if (with_row > 25'sd8388607) begin
        folded = 24'sh7fffff;
      end else if (with_row < -25'sd8388608) begin
        folded = -24'sh800000;
      end else begin
        folded = 24'(with_row);
      end
    end

    logic sum_clock;
    logic row_clock;

    clock_gate u_gate_sum (
      .clk(clk),
      .enable(active | reset),
      .test_enable(scan_en),
      .gclk(sum_clock)
    );

    clock_gate u_gate_row (
      .clk(clk),
      .enable(capture | (active & active_last) | reset),
      .test_enable(scan_en),
      .gclk(row_clock)
    );

    always_ff @(posedge sum_clock) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        sum[slot] <= sum[slot+1];
      end
      sum[SLOTS-1] <= total;
    end

    always_ff @(posedge row_clock) begin
      if (active & active_last) begin
        for (int slot = 0; slot < SLOTS - 1; slot++) begin
          row[slot] <= row[slot+1];
        end
        row[SLOTS-1] <= folded;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          row[slot] <= row_in[128*(int'(ACC_HYPOTHESIS[SLOTS*unit+slot])/5)+24*(int'(ACC_HYPOTHESIS[SLOTS*unit+slot])%5)+:24];
        end
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign row_sum[ACC_HYPOTHESIS[SLOTS*unit+slot]] = row[slot];
    end
  end

  // the row as written: sum 0 is always 0
  always_comb begin
    row_out = '0;
    for (int h = 1; h < 25; h++) begin
      row_out[128*(h/5)+24*(h%5)+:24] = row_sum[h];
    end
    for (int macro = 0; macro < 5; macro++) begin
      row_out[128*macro+120+:8] = window_q[8*macro+:8];
    end
  end

endmodule
