module lane_front_end (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // the RE taken in this cycle and the REs in flight, by cycle t = 0 to 5
  input  logic load,
  input  logic [95:0] y_in,
  input  logic [15:0] xs_in,
  input  logic [5:0] live,

  // channel rows of the PRB
  input  logic [191:0] serving,
  input  logic [191:0] interferer,

  // y' of the antenna cancelled in this cycle (t = 0 to 3)
  output logic [29:0] cancelled,

  // matched filter: computed at t = 5, held from t = 6
  output logic signed [17:0] filtered_next [4],
  output logic signed [17:0] filtered [4]
);

  // RE register
  logic re_clock;
  logic [95:0] y_q;
  logic [15:0] xs_q;

  clock_gate u_gate_re (
    .clk(clk),
    .enable(load | reset),
    .test_enable(scan_en),
    .gclk(re_clock)
  );

  always_ff @(posedge re_clock) begin
    y_q <= y_in;
    xs_q <= xs_in;
  end

  // serving levels, s = 2 idx - 15
  logic signed [4:0] level_in_phase [2];
  logic signed [4:0] level_quadrature [2];

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      level_in_phase[layer] = $signed({xs_q[8*layer+:4], 1'b0}) - 5'sd15;
      level_quadrature[layer] = $signed({xs_q[8*layer+4+:4], 1'b0}) - 5'sd15;
    end
  end

  // sample and serving channel of the antenna cancelled next, chosen a cycle
  // ahead: antenna 0 when the RE is taken, antenna t + 1 at t = 0 to 2
  logic [23:0] sample_next;
  logic [47:0] serving_next;

  always_comb begin
    sample_next = y_in[23:0];
    serving_next = serving[47:0];
    for (int antenna = 1; antenna < 4; antenna++) begin
      if (live[antenna-1]) begin
        sample_next = y_q[24*antenna+:24];
        serving_next = serving[48*antenna+:48];
      end
    end
  end

  logic select_clock;
  logic [23:0] sample;
  logic [47:0] serving_entry;

  clock_gate u_gate_select (
    .clk(clk),
    .enable(load | (|live[2:0]) | reset),
    .test_enable(scan_en),
    .gclk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    sample <= sample_next;
    serving_entry <= serving_next;
  end

  // serving cancellation, one antenna per cycle; y - (p >>> 4) is taken as
  // (16 y + 15 - p) >>> 4
  logic signed [20:0] residual_in_phase;
  logic signed [20:0] residual_quadrature;

  always_comb begin
    residual_in_phase = 21'($signed({sample[11:0], 4'hf}));
    residual_quadrature = 21'($signed({sample[23:12], 4'hf}));
    for (int layer = 0; layer < 2; layer++) begin
      residual_in_phase = residual_in_phase
                          - 21'($signed(serving_entry[24*layer+:12])) * 21'(level_in_phase[layer])
                          + 21'($signed(serving_entry[24*layer+12+:12])) * 21'(level_quadrature[layer]);
      residual_quadrature = residual_quadrature
                            - 21'($signed(serving_entry[24*layer+:12])) * 21'(level_quadrature[layer])
                            - 21'($signed(serving_entry[24*layer+12+:12])) * 21'(level_in_phase[layer]);
    end
  end

  logic signed [14:0] cancelled_in_phase;
  logic signed [14:0] cancelled_quadrature;

  assign cancelled_in_phase = 15'(residual_in_phase >>> 4);
  assign cancelled_quadrature = 15'(residual_quadrature >>> 4);
  assign cancelled = {cancelled_quadrature, cancelled_in_phase};

  // y' and the interferer channel of the same antenna, for the products
  logic [47:0] interferer_next;

  always_comb begin
    interferer_next = interferer[47:0];
    for (int antenna = 1; antenna < 4; antenna++) begin
      if (live[antenna]) begin
        interferer_next = interferer[48*antenna+:48];
      end
    end
  end

  logic cancel_clock;
  logic signed [14:0] sample_in_phase;
  logic signed [14:0] sample_quadrature;
  logic [23:0] interferer_entry [2];

  clock_gate u_gate_cancel (
    .clk(clk),
    .enable((|live[3:0]) | reset),
    .test_enable(scan_en),
    .gclk(cancel_clock)
  );

  always_ff @(posedge cancel_clock) begin
    sample_in_phase <= cancelled_in_phase;
    sample_quadrature <= cancelled_quadrature;
    interferer_entry[0] <= interferer_next[23:0];
    interferer_entry[1] <= interferer_next[47:24];
  end

  // matched filter terms of the previous antenna, per port
  // HiI y'I + HiQ y'Q and HiI y'Q - HiQ y'I
  logic product_clock;
  logic signed [26:0] product [4];

  clock_gate u_gate_product (
    .clk(clk),
    .enable((|live[4:1]) | reset),
    .test_enable(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int port = 0; port < 2; port++) begin
      product[2*port] <= 27'($signed(interferer_entry[port][11:0])) * 27'(sample_in_phase)
                         + 27'($signed(interferer_entry[port][23:12])) * 27'(sample_quadrature);
      product[2*port+1] <= 27'($signed(interferer_entry[port][11:0])) * 27'(sample_quadrature)
                           - 27'($signed(interferer_entry[port][23:12])) * 27'(sample_in_phase);
    end
  end

  // accumulation over antennas: zI0, zQ0, zI1, zQ1; the sum is cleared at
  // t = 5, ready for the next RE
  logic signed [28:0] total [4];
  logic signed [28:0] sum [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      total[index] = sum[index] + 29'(product[index]);
    end
  end

  logic sum_clock;

  clock_gate u_gate_sum (
    .clk(clk),
    .enable((|live[5:2]) | reset),
    .test_enable(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int index = 0; index < 4; index++) begin
      if (live[5] | reset) begin
        sum[index] <= '0;
      end else begin
        sum[index] <= total[index];
      end
    end
  end

  // z = sat18(sum >>> 10)
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if ((total[index] >>> 10) > 29'sd131071) begin
        filtered_next[index] = 18'sd131071;
      end else if ((total[index] >>> 10) < -29'sd131072) begin
        filtered_next[index] = -18'sd131072;
      end else begin
        filtered_next[index] = 18'(total[index] >>> 10);
      end
    end
  end

  logic filter_clock;

  clock_gate u_gate_filter (
    .clk(clk),
    .enable(live[5] | reset),
    .test_enable(scan_en),
    .gclk(filter_clock)
  );

  always_ff @(posedge filter_clock) begin
    filtered <= filtered_next;
  end

endmodule
