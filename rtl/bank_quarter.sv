module bank_quarter
  import naics_pkg::*;
#(
  parameter int QUARTER = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic clear_busy,

  input  logic [LANES-1:0] chan_req_valid,
  input  logic [9:0] chan_req_prb [LANES],
  output logic [LANES-1:0] chan_req_ready,
  output logic [LANES-1:0] chan_rsp_valid,

  input  logic [LANES-1:0] met_rd_valid,
  input  logic [9:0] met_rd_prb [LANES],
  output logic [LANES-1:0] met_rd_ready,
  output logic [LANES-1:0] met_rsp_valid,

  input  logic [LANES-1:0] met_wr_valid,
  input  logic [9:0] met_wr_prb [LANES],
  input  logic [METRIC_BITS-1:0] met_wr_data [LANES],
  output logic [LANES-1:0] met_wr_ready,

  input  logic dec_rd_valid,
  input  logic [9:0] dec_rd_prb,
  output logic dec_rd_ready,
  input  logic dec_chain_valid_in,
  input  logic [(HYPOTHESES-1)*SUM_BITS+CHANNEL_BITS-1:0] dec_chain_data_in,
  output logic dec_chain_valid_out,
  output logic [(HYPOTHESES-1)*SUM_BITS+CHANNEL_BITS-1:0] dec_chain_data_out,

  input  logic est_rd_valid,
  input  logic [9:0] est_rd_prb,
  output logic est_rd_ready,
  output logic est_rsp_valid,
  input  logic est_wr_valid,
  input  logic [9:0] est_wr_prb,
  input  logic [INTERFERER_BITS-1:0] est_wr_data,
  output logic est_wr_ready,

  input  logic srv_wr_valid,
  input  logic [9:0] srv_wr_prb,
  input  logic [SERVING_BITS-1:0] srv_wr_data,
  output logic srv_wr_ready,

  output logic [METRIC_BITS-1:0] metric_rdata,
  output logic [SERVING_BITS-1:0] serving_rdata,
  output logic [INTERFERER_BITS-1:0] interferer_rdata
);

  localparam logic [1:0] SELF = QUARTER[1:0];
  localparam int METRIC_MACROS = METRIC_BITS / 128;
  localparam int SUMS = HYPOTHESES - 1;
  localparam int DECISION_BITS = SUMS * SUM_BITS + CHANNEL_BITS;

  function automatic logic [LANES-1:0] reachable_lanes();
    logic [LANES-1:0] result;
    for (int k = 0; k < LANES; k++) begin
      result[k] = (k % LANE_STRIDE) == (QUARTER % LANE_STRIDE);
    end
    return result;
  endfunction

  localparam logic [LANES-1:0] REACH = reachable_lanes();

  // at one, two or four lanes a single lane writes the metric macros
  localparam bit ONE_WRITER = $countones(REACH) == 1;

  function automatic int first_lane();
    for (int k = 0; k < LANES; k++) begin
      if (REACH[k]) begin
        return k;
      end
    end
    return 0;
  endfunction

  localparam int WRITER = first_lane();

  // clearing sweep
  logic sweep_active;
  logic [7:0] sweep_address;
  logic busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign busy = reset | sweep_active;
  assign clear_busy = busy;

  // requests that name this quarter
  logic [LANES-1:0] chan_hit;
  logic [LANES-1:0] met_rd_hit;
  logic [LANES-1:0] met_wr_hit;
  logic dec_hit;
  logic est_rd_hit;
  logic est_wr_hit;
  logic srv_hit;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      chan_hit[k] = REACH[k] & chan_req_valid[k] & (chan_req_prb[k][1:0] == SELF);
      met_rd_hit[k] = REACH[k] & met_rd_valid[k] & (met_rd_prb[k][1:0] == SELF);
      met_wr_hit[k] = REACH[k] & met_wr_valid[k] & (met_wr_prb[k][1:0] == SELF);
    end
  end

  assign dec_hit = dec_rd_valid & (dec_rd_prb[1:0] == SELF);
  assign est_rd_hit = est_rd_valid & (est_rd_prb[1:0] == SELF);
  assign est_wr_hit = est_wr_valid & (est_wr_prb[1:0] == SELF);
  assign srv_hit = srv_wr_valid & (srv_wr_prb[1:0] == SELF);

  // fixed priority: metric writes, lane reads, decision, estimator, serving writer
  // A ready never depends on the valid or PRB of its own request, so a far requester
  // sees no round trip. The top selects each requester's ready by its PRB.
  logic [LANES-1:0] chan_grant;
  logic [LANES-1:0] met_rd_grant;
  logic [LANES-1:0] met_wr_grant;
  logic dec_grant;
  logic est_rd_grant;
  logic est_wr_grant;
  logic srv_grant;
  logic metric_write_any;
  logic metric_read_any;
  logic channel_read_any;

  assign metric_write_any = |met_wr_hit;
  assign metric_read_any = |met_rd_hit;
  assign channel_read_any = |chan_hit;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      met_wr_ready[k] = REACH[k] & ~busy;
      met_rd_ready[k] = REACH[k] & ~busy & ~metric_write_any;
      chan_req_ready[k] = REACH[k] & ~busy;
      for (int j = 0; j < k; j++) begin
        if (met_wr_hit[j]) begin
          met_wr_ready[k] = 1'b0;
        end
        if (met_rd_hit[j]) begin
          met_rd_ready[k] = 1'b0;
        end
        if (chan_hit[j]) begin
          chan_req_ready[k] = 1'b0;
        end
      end
    end
  end

  assign met_wr_grant = met_wr_hit & met_wr_ready;
  assign met_rd_grant = met_rd_hit & met_rd_ready;
  assign chan_grant = chan_hit & chan_req_ready;

  assign dec_rd_ready = ~busy & ~metric_write_any & ~metric_read_any & ~channel_read_any;
  assign dec_grant = dec_hit & dec_rd_ready;
  assign est_wr_ready = ~busy & ~channel_read_any & ~dec_grant;
  assign est_wr_grant = est_wr_hit & est_wr_ready;
  assign est_rd_ready = ~busy & ~channel_read_any & ~dec_grant & ~est_wr_hit;
  assign est_rd_grant = est_rd_hit & est_rd_ready;
  assign srv_wr_ready = ~busy & ~channel_read_any;
  assign srv_grant = srv_hit & srv_wr_ready;

  // macro commands
  logic metric_ce;
  logic metric_we;
  logic [7:0] metric_address;
  logic [METRIC_BITS-1:0] metric_wdata;
  logic serving_ce;
  logic serving_we;
  logic [7:0] serving_address;
  logic interferer_ce;
  logic interferer_we;
  logic [7:0] interferer_address;

  always_comb begin
    metric_address = '0;
    serving_address = '0;
    interferer_address = '0;
    for (int k = 0; k < LANES; k++) begin
      if (met_wr_grant[k]) begin
        metric_address = metric_address | met_wr_prb[k][9:2];
      end
      if (met_rd_grant[k]) begin
        metric_address = metric_address | met_rd_prb[k][9:2];
      end
      if (chan_grant[k]) begin
        serving_address = serving_address | chan_req_prb[k][9:2];
        interferer_address = interferer_address | chan_req_prb[k][9:2];
      end
    end
    if (dec_grant) begin
      metric_address = metric_address | dec_rd_prb[9:2];
      interferer_address = interferer_address | dec_rd_prb[9:2];
    end
    if (est_wr_grant) begin
      interferer_address = interferer_address | est_wr_prb[9:2];
    end
    if (est_rd_grant) begin
      interferer_address = interferer_address | est_rd_prb[9:2];
    end
    if (srv_grant) begin
      serving_address = serving_address | srv_wr_prb[9:2];
    end
    if (sweep_active) begin
      metric_address = sweep_address;
      serving_address = sweep_address;
      interferer_address = sweep_address;
    end
  end

  // Several writers of one macro group meet only at three or five lanes, where
  // the grants select.
  if (ONE_WRITER) begin : g_one_writer
    assign metric_wdata = met_wr_data[WRITER];
  end else begin : g_writers
    always_comb begin
      metric_wdata = '0;
      for (int k = 0; k < LANES; k++) begin
        if (met_wr_grant[k]) begin
          metric_wdata = metric_wdata | met_wr_data[k];
        end
      end
    end
  end

  // The sweep writes zeros, forced at each macro's data pins by a copy of
  // the sweep flag of its own. One flag would fan out to about 1,100 gates
  // spread over the quarter; each copy holds the same value as sweep_active
  // in every cycle.
  localparam int FLAG_COPIES = METRIC_MACROS + 3;
  localparam int SERVING_A_COPY = METRIC_MACROS;
  localparam int SERVING_B_COPY = METRIC_MACROS + 1;
  localparam int INTERFERER_COPY = METRIC_MACROS + 2;

  logic [FLAG_COPIES-1:0] sweep_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_copy <= '1;
    end else if (sweep_active && sweep_address == 8'd255) begin
      sweep_copy <= '0;
    end
  end

  logic [METRIC_BITS-1:0] metric_row;
  logic [SERVING_BITS-1:0] serving_row;
  logic [INTERFERER_BITS-1:0] interferer_row;

  always_comb begin
    for (int j = 0; j < METRIC_MACROS; j++) begin
      metric_row[128*j+:128] = sweep_copy[j] ? '0 : metric_wdata[128*j+:128];
    end
  end

  assign serving_row[127:0] = sweep_copy[SERVING_A_COPY] ? '0 : srv_wr_data[127:0];
  assign serving_row[SERVING_BITS-1:128] = sweep_copy[SERVING_B_COPY] ? '0 : srv_wr_data[SERVING_BITS-1:128];
  assign interferer_row = sweep_copy[INTERFERER_COPY] ? '0 : est_wr_data;

  assign metric_ce = sweep_active | metric_write_any | (|met_rd_grant) | dec_grant;
  assign metric_we = sweep_active | metric_write_any;
  assign serving_ce = sweep_active | channel_read_any | srv_grant;
  assign serving_we = sweep_active | srv_grant;
  assign interferer_ce = sweep_active | channel_read_any | dec_grant | est_wr_grant | est_rd_grant;
  assign interferer_we = sweep_active | est_wr_grant;

  // macros
  for (genvar j = 0; j < METRIC_MACROS; j++) begin : g_metric
    sram_256x128 u_metric (
      .clk(clk),
      .scan_en(scan_en),
      .ce(metric_ce),
      .we(metric_we),
      .addr(metric_address),
      .wdata(metric_row[128*j+:128]),
      .rdata(metric_rdata[128*j+:128])
    );
  end

  sram_256x128 u_serving_a (
    .clk(clk),
    .scan_en(scan_en),
    .ce(serving_ce),
    .we(serving_we),
    .addr(serving_address),
    .wdata(serving_row[127:0]),
    .rdata(serving_rdata[127:0])
  );

  sram_256x64 u_serving_b (
    .clk(clk),
    .scan_en(scan_en),
    .ce(serving_ce),
    .we(serving_we),
    .addr(serving_address),
    .wdata(serving_row[191:128]),
    .rdata(serving_rdata[191:128])
  );

  sram_256x256 u_interferer (
    .clk(clk),
    .scan_en(scan_en),
    .ce(interferer_ce),
    .we(interferer_we),
    .addr(interferer_address),
    .wdata(interferer_row),
    .rdata(interferer_rdata)
  );

  // Read data leaves on shared buses, and these tags say whose it is in the
  // cycle after the transfer. The top selects each requester's data by them.
  logic dec_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_rsp_valid <= '0;
      met_rsp_valid <= '0;
      dec_tag <= 1'b0;
      est_rsp_valid <= 1'b0;
    end else begin
      chan_rsp_valid <= chan_grant;
      met_rsp_valid <= met_rd_grant;
      dec_tag <= dec_grant;
      est_rsp_valid <= est_rd_grant;
    end
  end

  // decision chain: the 24 sums and the channel, zero between responses
  logic [DECISION_BITS-1:0] own_row;

  always_comb begin
    for (int h = 1; h <= SUMS; h++) begin
      own_row[SUM_BITS*(h-1)+:SUM_BITS] = metric_rdata[128*(h/5)+SUM_BITS*(h%5)+:SUM_BITS];
    end
    own_row[SUMS*SUM_BITS+:CHANNEL_BITS] = interferer_rdata[CHANNEL_BITS-1:0];
  end

  // The chain is registered once, at the middle quarter, so a read of the western
  // quarters takes one cycle more. The decision unit keeps one read in flight, so
  // responses never meet on the chain.
  logic chain_valid;
  logic [DECISION_BITS-1:0] chain_data;

  if (QUARTER == QUARTERS / 2) begin : g_chain_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        chain_valid <= 1'b0;
      end else begin
        chain_valid <= dec_chain_valid_in;
      end
    end

    always_ff @(posedge clk) begin
      chain_data <= dec_chain_data_in;
    end
  end else begin : g_chain_through
    assign chain_valid = dec_chain_valid_in;
    assign chain_data = dec_chain_data_in;
  end

  // Quarter 0 sends its row unmasked, and quarter 1 masks it with its valid,
  // which saves a gate a bit. Quarter 0's chain input is tied to zero.
  if (QUARTER == 0) begin : g_chain_first
    assign dec_chain_valid_out = chain_valid | dec_tag;
    assign dec_chain_data_out = chain_data | own_row;
  end else if (QUARTER == 1) begin : g_chain_second
    assign dec_chain_valid_out = chain_valid | dec_tag;
    assign dec_chain_data_out = (chain_valid ? chain_data : '0) | (dec_tag ? own_row : '0);
  end else begin : g_chain_rest
    assign dec_chain_valid_out = chain_valid | dec_tag;
    assign dec_chain_data_out = chain_data | (dec_tag ? own_row : '0);
  end

endmodule
