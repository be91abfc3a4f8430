module lane_accumulator (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // REs in flight by cycle t, with their flags
  input  logic [21:0] live,
  input  logic [21:0] first,
  input  logic [21:0] last,
  input  logic [21:0] pilot,

  // r of the QPSK unit and of the units of modulations 1 to 3
  input  logic signed [25:0] result [4],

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
    5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd19,
    5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd20,
    5'd15, 5'd16, 5'd17, 5'd18, 5'd19, 5'd21
  };
  localparam logic [4:0] ACC_HYPOTHESIS [24] = '{
    5'd1, 5'd5, 5'd9, 5'd13, 5'd17, 5'd21,
    5'd2, 5'd6, 5'd18, 5'd10, 5'd14, 5'd22,
    5'd3, 5'd7, 5'd11, 5'd19, 5'd15, 5'd23,
    5'd4, 5'd8, 5'd12, 5'd20, 5'd16, 5'd24
  };

  logic signed [25:0] sum [1:24];
  logic signed [23:0] row_sum [1:24];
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

  // one adder per unit, slots decoded a cycle ahead
  logic [SLOTS-1:0] unit_slot [4];
  logic unit_first [4];
  logic unit_pilot [4];

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      if (reset) begin
        unit_slot[unit] <= '0;
        unit_first[unit] <= 1'b0;
        unit_pilot[unit] <= 1'b0;
      end else begin
        unit_first[unit] <= 1'b0;
        unit_pilot[unit] <= 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          unit_slot[unit][slot] <= live[ACC_CYCLE[SLOTS*unit+slot]-1];
          if (live[ACC_CYCLE[SLOTS*unit+slot]-1]) begin
            unit_first[unit] <= first[ACC_CYCLE[SLOTS*unit+slot]-1];
            unit_pilot[unit] <= pilot[ACC_CYCLE[SLOTS*unit+slot]-1];
          end
        end
      end
    end
  end

  logic signed [25:0] old_sum [4];
  logic signed [23:0] old_row [4];
  logic signed [25:0] total [4];
  logic signed [23:0] folded [4];
  logic signed [26:0] with_row [4];

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      old_sum[unit] = '0;
      old_row[unit] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (unit_slot[unit][slot]) begin
          old_sum[unit] = sum[ACC_HYPOTHESIS[SLOTS*unit+slot]];
          old_row[unit] = row_sum[ACC_HYPOTHESIS[SLOTS*unit+slot]];
        end
      end
      total[unit] = (unit_first[unit] ? 26'sd0 : old_sum[unit])
                    + (unit_pilot[unit] ? 26'sd0 : result[unit]);
      with_row[unit] = (fresh ? 27'sd0 : 27'(old_row[unit])) + 27'(total[unit]);
      if (with_row[unit] > 27'sd8388607) begin
        folded[unit] = 24'sh7fffff;
      end else if (with_row[unit] < -27'sd8388608) begin
        folded[unit] = -24'sh800000;
      end else begin
        folded[unit] = 24'(with_row[unit]);
      end
    end
  end

  // sum and row registers of each hypothesis
  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int HYPOTHESIS = int'(ACC_HYPOTHESIS[SLOTS*unit+slot]);
      localparam int CYCLE = int'(ACC_CYCLE[SLOTS*unit+slot]);
      logic sum_clock;
      logic row_clock;
      logic fold;

      assign fold = live[CYCLE] & last[CYCLE];

      clock_gate u_gate_sum (
        .clk(clk),
        .enable((live[CYCLE] & ~last[CYCLE]) | reset),
        .test_enable(scan_en),
        .gclk(sum_clock)
      );

      clock_gate u_gate_row (
        .clk(clk),
        .enable(capture | fold | reset),
        .test_enable(scan_en),
        .gclk(row_clock)
      );

      logic signed [25:0] sum_q;
      logic signed [23:0] row_q;

      always_ff @(posedge sum_clock) begin
        sum_q <= total[unit];
      end

      always_ff @(posedge row_clock) begin
        if (fold) begin
          row_q <= folded[unit];
        end else begin
          row_q <= row_in[128*(HYPOTHESIS/5)+24*(HYPOTHESIS%5)+:24];
        end
      end

      assign sum[HYPOTHESIS] = sum_q;
      assign row_sum[HYPOTHESIS] = row_q;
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
