module bank_quarter
  import naics_pkg::*;
#(
  parameter int QUARTER = 0
) (
  input  logic clk,
  input  logic reset,
  output logic clear_busy,

  input  logic [LANES-1:0] chan_req_valid,
  input  logic [9:0] chan_req_prb [LANES],
  output logic [LANES-1:0] chan_req_ready,
  output logic [LANES-1:0] chan_rsp_valid,
  output logic [SERVING_BITS+INTERFERER_BITS-1:0] chan_rsp_data [LANES],

  input  logic [LANES-1:0] met_rd_valid,
  input  logic [9:0] met_rd_prb [LANES],
  output logic [LANES-1:0] met_rd_ready,
  output logic [LANES-1:0] met_rsp_valid,
  output logic [METRIC_BITS-1:0] met_rsp_data [LANES],

  input  logic [LANES-1:0] met_wr_valid,
  input  logic [9:0] met_wr_prb [LANES],
  input  logic [METRIC_BITS-1:0] met_wr_data [LANES],
  output logic [LANES-1:0] met_wr_ready,

  input  logic dec_rd_valid,
  input  logic [9:0] dec_rd_prb,
  output logic dec_rd_ready,
  input  logic dec_chain_valid_in,
  input  logic [METRIC_BITS+CHANNEL_BITS-1:0] dec_chain_data_in,
  output logic dec_chain_valid_out,
  output logic [METRIC_BITS+CHANNEL_BITS-1:0] dec_chain_data_out,

  input  logic est_rd_valid,
  input  logic [9:0] est_rd_prb,
  output logic est_rd_ready,
  output logic est_rsp_valid,
  output logic [INTERFERER_BITS-1:0] est_rsp_data,
  input  logic est_wr_valid,
  input  logic [9:0] est_wr_prb,
  input  logic [INTERFERER_BITS-1:0] est_wr_data,
  output logic est_wr_ready,

  input  logic srv_wr_valid,
  input  logic [9:0] srv_wr_prb,
  input  logic [SERVING_BITS-1:0] srv_wr_data,
  output logic srv_wr_ready
);

  localparam logic [1:0] SELF = QUARTER[1:0];

  // at three or five lanes every lane reaches every quarter, and the row buses get a register stage
  localparam bit ROW_STAGE = (LANES % 2) == 1;

  localparam int METRIC_MACROS = METRIC_BITS / 128;

  function automatic logic [LANES-1:0] reachable_lanes();
    logic [LANES-1:0] result;
    for (int k = 0; k < LANES; k++) begin
      result[k] = (k % LANE_STRIDE) == (QUARTER % LANE_STRIDE);
    end
    return result;
  endfunction

  localparam logic [LANES-1:0] REACH = reachable_lanes();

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
  logic [SERVING_BITS-1:0] serving_wdata;
  logic interferer_ce;
  logic interferer_we;
  logic [7:0] interferer_address;
  logic [INTERFERER_BITS-1:0] interferer_wdata;

  always_comb begin
    metric_address = '0;
    metric_wdata = '0;
    serving_address = '0;
    interferer_address = '0;
    for (int k = 0; k < LANES; k++) begin
      if (met_wr_grant[k]) begin
        metric_address = metric_address | met_wr_prb[k][9:2];
        metric_wdata = metric_wdata | met_wr_data[k];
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

  assign metric_ce = sweep_active | metric_write_any | (|met_rd_grant) | dec_grant;
  assign metric_we = sweep_active | metric_write_any;
  assign serving_ce = sweep_active | channel_read_any | srv_grant;
  assign serving_we = sweep_active | srv_grant;
  assign serving_wdata = srv_grant ? srv_wr_data : '0;
  assign interferer_ce = sweep_active | channel_read_any | dec_grant | est_wr_grant | est_rd_grant;
  assign interferer_we = sweep_active | est_wr_grant;
  assign interferer_wdata = est_wr_grant ? est_wr_data : '0;

  // read tags at the transfer
  logic [LANES-1:0] chan_tag;
  logic [LANES-1:0] met_tag;
  logic dec_tag;
  logic est_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_tag <= '0;
      met_tag <= '0;
      dec_tag <= 1'b0;
      est_tag <= 1'b0;
    end else begin
      chan_tag <= chan_grant;
      met_tag <= met_rd_grant;
      dec_tag <= dec_grant;
      est_tag <= est_rd_grant;
    end
  end

  // macros
  logic macro_metric_ce;
  logic macro_metric_we;
  logic [7:0] macro_metric_address;
  logic [METRIC_BITS-1:0] macro_metric_wdata;
  logic macro_serving_ce;
  logic macro_serving_we;
  logic [7:0] macro_serving_address;
  logic [SERVING_BITS-1:0] macro_serving_wdata;
  logic macro_interferer_ce;
  logic macro_interferer_we;
  logic [7:0] macro_interferer_address;
  logic [INTERFERER_BITS-1:0] macro_interferer_wdata;
  logic [METRIC_BITS-1:0] metric_rdata;
  logic [SERVING_BITS-1:0] serving_rdata;
  logic [INTERFERER_BITS-1:0] interferer_rdata;

  for (genvar j = 0; j < METRIC_MACROS; j++) begin : g_metric
    sram_256x128 u_metric (
      .clk(clk),
      .ce(macro_metric_ce),
      .we(macro_metric_we),
      .addr(macro_metric_address),
      .wdata(macro_metric_wdata[128*j+:128]),
      .rdata(metric_rdata[128*j+:128])
    );
  end

  sram_256x128 u_serving_a (
    .clk(clk),
    .ce(macro_serving_ce),
    .we(macro_serving_we),
    .addr(macro_serving_address),
    .wdata(macro_serving_wdata[127:0]),
    .rdata(serving_rdata[127:0])
  );

  sram_256x64 u_serving_b (
    .clk(clk),
    .ce(macro_serving_ce),
    .we(macro_serving_we),
    .addr(macro_serving_address),
    .wdata(macro_serving_wdata[191:128]),
    .rdata(serving_rdata[191:128])
  );

  sram_256x256 u_interferer (
    .clk(clk),
    .ce(macro_interferer_ce),
    .we(macro_interferer_we),
    .addr(macro_interferer_address),
    .wdata(macro_interferer_wdata),
    .rdata(interferer_rdata)
  );

  // read data and its owner, as the requesters see them
  logic [LANES-1:0] chan_out_tag;
  logic [LANES-1:0] met_out_tag;
  logic est_out_tag;
  logic [METRIC_BITS-1:0] metric_out;
  logic [SERVING_BITS-1:0] serving_out;
  logic [INTERFERER_BITS-1:0] interferer_out;
  logic dec_out_tag;
  logic [METRIC_BITS-1:0] dec_metric;
  logic [CHANNEL_BITS-1:0] dec_channel;

  if (ROW_STAGE) begin : g_row_stage
    logic [LANES-1:0] chan_macro_tag;
    logic [LANES-1:0] met_macro_tag;
    logic dec_macro_tag;
    logic est_macro_tag;
    logic [LANES-1:0] chan_data_tag;
    logic [LANES-1:0] met_data_tag;
    logic dec_data_tag;
    logic est_data_tag;
    logic [METRIC_BITS-1:0] metric_q;
    logic [SERVING_BITS-1:0] serving_q;
    logic [INTERFERER_BITS-1:0] interferer_q;

    // command register
    always_ff @(posedge clk) begin
      if (reset) begin
        macro_metric_ce <= 1'b0;
        macro_serving_ce <= 1'b0;
        macro_interferer_ce <= 1'b0;
      end else begin
        macro_metric_ce <= metric_ce;
        macro_serving_ce <= serving_ce;
        macro_interferer_ce <= interferer_ce;
      end
    end

    always_ff @(posedge clk) begin
      macro_metric_we <= metric_we;
      macro_metric_address <= metric_address;
      macro_metric_wdata <= metric_wdata;
      macro_serving_we <= serving_we;
      macro_serving_address <= serving_address;
      macro_serving_wdata <= serving_wdata;
      macro_interferer_we <= interferer_we;
      macro_interferer_address <= interferer_address;
      macro_interferer_wdata <= interferer_wdata;
    end

    // read data register
    always_ff @(posedge clk) begin
      metric_q <= metric_rdata;
      serving_q <= serving_rdata;
      interferer_q <= interferer_rdata;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        chan_macro_tag <= '0;
        met_macro_tag <= '0;
        dec_macro_tag <= 1'b0;
        est_macro_tag <= 1'b0;
        chan_data_tag <= '0;
        met_data_tag <= '0;
        dec_data_tag <= 1'b0;
        est_data_tag <= 1'b0;
      end else begin
        chan_macro_tag <= chan_tag;
        met_macro_tag <= met_tag;
        dec_macro_tag <= dec_tag;
        est_macro_tag <= est_tag;
        chan_data_tag <= chan_macro_tag;
        met_data_tag <= met_macro_tag;
        dec_data_tag <= dec_macro_tag;
        est_data_tag <= est_macro_tag;
      end
    end

    assign chan_out_tag = chan_data_tag;
    assign met_out_tag = met_data_tag;
    assign est_out_tag = est_data_tag;
    assign metric_out = metric_q;
    assign serving_out = serving_q;
    assign interferer_out = interferer_q;
    assign dec_out_tag = dec_data_tag;
    assign dec_metric = metric_q;
    assign dec_channel = interferer_q[CHANNEL_BITS-1:0];
  end else begin : g_direct
    assign macro_metric_ce = metric_ce;
    assign macro_metric_we = metric_we;
    assign macro_metric_address = metric_address;
    assign macro_metric_wdata = metric_wdata;
    assign macro_serving_ce = serving_ce;
    assign macro_serving_we = serving_we;
    assign macro_serving_address = serving_address;
    assign macro_serving_wdata = serving_wdata;
    assign macro_interferer_ce = interferer_ce;
    assign macro_interferer_we = interferer_we;
    assign macro_interferer_address = interferer_address;
    assign macro_interferer_wdata = interferer_wdata;

    assign chan_out_tag = chan_tag;
    assign met_out_tag = met_tag;
    assign est_out_tag = est_tag;
    assign metric_out = metric_rdata;
    assign serving_out = serving_rdata;
    assign interferer_out = interferer_rdata;
    assign dec_out_tag = dec_tag;
    assign dec_metric = metric_rdata;
    assign dec_channel = interferer_rdata[CHANNEL_BITS-1:0];
  end

  // responses, zero when not valid
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      chan_rsp_valid[k] = chan_out_tag[k];
      met_rsp_valid[k] = met_out_tag[k];
      chan_rsp_data[k] = chan_out_tag[k] ? {interferer_out, serving_out} : '0;
      met_rsp_data[k] = met_out_tag[k] ? metric_out : '0;
    end
  end

  assign est_rsp_valid = est_out_tag;
  assign est_rsp_data = est_out_tag ? interferer_out : '0;

  // decision chain
  // Without the row stage the chain is registered once, at the middle quarter, so a
  // read of the western quarters takes one cycle more. The decision unit keeps one
  // read in flight, so responses never meet on the chain.
  logic chain_valid;
  logic [METRIC_BITS+CHANNEL_BITS-1:0] chain_data;

  if (!ROW_STAGE && QUARTER == QUARTERS / 2) begin : g_chain_stage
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

  assign dec_chain_valid_out = chain_valid | dec_out_tag;
  assign dec_chain_data_out = chain_data | (dec_out_tag ? {dec_channel, dec_metric} : '0);

endmodule
