module naics
  import naics_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [127:0] re_tdata,
  input  logic [7:0] re_tuser,
  input  logic re_tlast,
  input  logic re_tvalid,
  output logic re_tready,

  input  logic srv_clk,
  input  logic srv_rst_n,
  input  logic [63:0] srv_tdata,
  input  logic srv_tlast,
  input  logic srv_tvalid,
  output logic srv_tready,

  output logic [255:0] dec_tdata,
  output logic dec_tlast,
  output logic dec_tvalid,
  input  logic dec_tready,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // the decision unit reads the 24 sums and the channel of a row
  localparam int DECISION_BITS = (HYPOTHESES - 1) * SUM_BITS + CHANNEL_BITS;

  // at one, three or five lanes every lane reaches every quarter
  localparam bit ROW_STAGE = (LANES != 2) && (LANES != 4);

  // test clock: the serving domain shifts on clk
  logic srv_clk_int;

  test_clock_mux u_srv_clock_mux (
    .clk_func(srv_clk),
    .clk_test(clk),
    .test_mode(scan_mode),
    .clk_out(srv_clk_int)
  );

  // resets
  logic main_quiet;
  logic main_reset;
  logic srv_own_quiet;
  logic srv_own_reset;
  logic main_in_srv_quiet;
  logic main_in_srv_reset;
  logic srv_in_main_reset;
  logic serving_fifo_reset;

  reset_sync u_main_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .quiet(main_quiet),
    .reset(main_reset)
  );

  reset_sync u_srv_reset_sync (
    .clk(srv_clk_int),
    .rst_n(srv_rst_n),
    .quiet(srv_own_quiet),
    .reset(srv_own_reset)
  );

  reset_sync u_main_in_srv_sync (
    .clk(srv_clk_int),
    .rst_n(rst_n),
    .quiet(main_in_srv_quiet),
    .reset(main_in_srv_reset)
  );

  reset_sync u_srv_in_main_sync (
    .clk(clk),
    .rst_n(srv_rst_n),
    .quiet(),
    .reset(srv_in_main_reset)
  );

  assign serving_fifo_reset = main_reset | srv_in_main_reset;

  // ingress to lanes
  logic [LANES-1:0] lane_in_valid;
  re_item_t lane_in_item [LANES];
  logic [LANES-1:0] lane_credit;

  // pilot sequence
  logic sequence_load;
  sequence_request_t sequence_request;
  logic [1:0] sequence_bits;

  // stream order of last symbols
  logic close_valid;
  close_item_t close_item;
  logic close_ready;

  // lanes to banks
  logic [LANES-1:0] chan_req_valid;
  logic [9:0] chan_req_prb [LANES];
  logic [LANES-1:0] chan_req_ready;
  logic [LANES-1:0] chan_rsp_valid;
  logic [SERVING_BITS+INTERFERER_BITS-1:0] chan_rsp_data [LANES];
  logic [LANES-1:0] met_rd_valid;
  logic [9:0] met_rd_prb [LANES];
  logic [LANES-1:0] met_rd_ready;
  logic [LANES-1:0] met_rsp_valid;
  logic [METRIC_BITS-1:0] met_rsp_data [LANES];
  logic [LANES-1:0] met_wr_valid;
  logic [9:0] met_wr_prb [LANES];
  logic [METRIC_BITS-1:0] met_wr_data [LANES];
  logic [LANES-1:0] met_wr_ready;

  // lanes to estimator
  logic [LANES-1:0] pilot_valid;
  pilot_item_t pilot_item [LANES];
  logic [LANES-1:0] pilot_ready;
  logic [LANES-1:0] pilot_written;
  logic [INTERFERER_BITS-1:0] pilot_row [LANES];

  // lanes to decision
  logic [LANES-1:0] done_valid;
  logic [9:0] done_prb [LANES];
  logic [LANES-1:0] done_ready;

  // estimator to banks
  logic est_rd_valid;
  logic [9:0] est_rd_prb;
  logic est_rd_ready;
  logic est_rsp_valid;
  logic [INTERFERER_BITS-1:0] est_rsp_data;
  logic est_wr_valid;
  logic [9:0] est_wr_prb;
  logic [INTERFERER_BITS-1:0] est_wr_data;
  logic est_wr_ready;

  // serving writer to banks
  logic srv_wr_valid;
  logic [9:0] srv_wr_prb;
  logic [SERVING_BITS-1:0] srv_wr_data;
  logic srv_wr_ready;

  // decision to banks
  logic dec_rd_valid;
  logic [9:0] dec_rd_prb;
  logic dec_rd_ready;
  logic dec_rsp_valid;
  logic [DECISION_BITS-1:0] dec_rsp_data;

  logic clear_busy;

  re_ingress u_re_ingress (
    .clk(clk),
    .reset(main_reset),
    .quiet(main_quiet),
    .clear_busy(clear_busy),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tlast(re_tlast),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .lane_valid(lane_in_valid),
    .lane_item(lane_in_item),
    .lane_credit(lane_credit),
    .sequence_load(sequence_load),
    .sequence_request(sequence_request),
    .sequence_bits(sequence_bits),
    .close_valid(close_valid),
    .close_item(close_item),
    .close_ready(close_ready)
  );

  srv_ingress u_srv_ingress (
    .srv_clk(srv_clk_int),
    .srv_reset(srv_own_reset),
    .srv_quiet(srv_own_quiet),
    .peer_reset(main_in_srv_reset),
    .peer_quiet(main_in_srv_quiet),
    .srv_tdata(srv_tdata),
    .srv_tlast(srv_tlast),
    .srv_tvalid(srv_tvalid),
    .srv_tready(srv_tready),
    .clk(clk),
    .fifo_reset(serving_fifo_reset),
    .main_busy(main_reset | clear_busy),
    .wr_valid(srv_wr_valid),
    .wr_prb(srv_wr_prb),
    .wr_data(srv_wr_data),
    .wr_ready(srv_wr_ready)
  );

  ich_estimator u_ich_estimator (
    .clk(clk),
    .reset(main_reset),
    .sequence_load(sequence_load),
    .sequence_request(sequence_request),
    .sequence_bits(sequence_bits),
    .pilot_valid(pilot_valid),
    .pilot_item(pilot_item),
    .pilot_ready(pilot_ready),
    .pilot_written(pilot_written),
    .pilot_row(pilot_row),
    .rd_valid(est_rd_valid),
    .rd_prb(est_rd_prb),
    .rd_ready(est_rd_ready),
    .rsp_valid(est_rsp_valid),
    .rsp_data(est_rsp_data),
    .wr_valid(est_wr_valid),
    .wr_prb(est_wr_prb),
    .wr_data(est_wr_data),
    .wr_ready(est_wr_ready)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane #(
      .INDEX(k)
    ) u_lane (
      .clk(clk),
      .reset(main_reset),
      .scan_en(scan_en),
      .in_valid(lane_in_valid[k]),
      .in_item(lane_in_item[k]),
      .credit(lane_credit[k]),
      .chan_req_valid(chan_req_valid[k]),
      .chan_req_prb(chan_req_prb[k]),
      .chan_req_ready(chan_req_ready[k]),
      .chan_rsp_valid(chan_rsp_valid[k]),
      .chan_rsp_data(chan_rsp_data[k]),
      .met_rd_valid(met_rd_valid[k]),
      .met_rd_prb(met_rd_prb[k]),
      .met_rd_ready(met_rd_ready[k]),
      .met_rsp_valid(met_rsp_valid[k]),
      .met_rsp_data(met_rsp_data[k]),
      .met_wr_valid(met_wr_valid[k]),
      .met_wr_prb(met_wr_prb[k]),
      .met_wr_data(met_wr_data[k]),
      .met_wr_ready(met_wr_ready[k]),
      .pilot_valid(pilot_valid[k]),
      .pilot_item(pilot_item[k]),
      .pilot_ready(pilot_ready[k]),
      .pilot_written(pilot_written[k]),
      .pilot_row(pilot_row[k]),
      .done_valid(done_valid[k]),
      .done_prb(done_prb[k]),
      .done_ready(done_ready[k])
    );
  end

  // quarters: each request names its PRB, and the quarter that holds it answers
  logic [QUARTERS-1:0] q_clear_busy;
  logic [LANES-1:0] q_chan_req_ready [QUARTERS];
  logic [LANES-1:0] q_chan_rsp_valid [QUARTERS];
  logic [LANES-1:0] q_met_rd_ready [QUARTERS];
  logic [LANES-1:0] q_met_rsp_valid [QUARTERS];
  logic [LANES-1:0] q_met_wr_ready [QUARTERS];
  logic [QUARTERS-1:0] q_est_rd_ready;
  logic [QUARTERS-1:0] q_est_rsp_valid;
  logic [QUARTERS-1:0] q_est_wr_ready;
  logic [QUARTERS-1:0] q_srv_wr_ready;
  logic [QUARTERS-1:0] q_dec_rd_ready;
  logic [METRIC_BITS-1:0] q_metric_rdata [QUARTERS];
  logic [SERVING_BITS-1:0] q_serving_rdata [QUARTERS];
  logic [INTERFERER_BITS-1:0] q_interferer_rdata [QUARTERS];
  logic [QUARTERS:0] dec_chain_valid;
  logic [DECISION_BITS-1:0] dec_chain_data [QUARTERS+1];

  assign dec_chain_valid[0] = 1'b0;
  assign dec_chain_data[0] = '0;

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    bank_quarter #(
      .QUARTER(q)
    ) u_bank_quarter (
      .clk(clk),
      .reset(main_reset),
      .scan_en(scan_en),
      .clear_busy(q_clear_busy[q]),
      .chan_req_valid(chan_req_valid),
      .chan_req_prb(chan_req_prb),
      .chan_req_ready(q_chan_req_ready[q]),
      .chan_rsp_valid(q_chan_rsp_valid[q]),
      .met_rd_valid(met_rd_valid),
      .met_rd_prb(met_rd_prb),
      .met_rd_ready(q_met_rd_ready[q]),
      .met_rsp_valid(q_met_rsp_valid[q]),
      .met_wr_valid(met_wr_valid),
      .met_wr_prb(met_wr_prb),
      .met_wr_data(met_wr_data),
      .met_wr_ready(q_met_wr_ready[q]),
      .dec_rd_valid(dec_rd_valid),
      .dec_rd_prb(dec_rd_prb),
      .dec_rd_ready(q_dec_rd_ready[q]),
      .dec_chain_valid_in(dec_chain_valid[q]),
      .dec_chain_data_in(dec_chain_data[q]),
      .dec_chain_valid_out(dec_chain_valid[q+1]),
      .dec_chain_data_out(dec_chain_data[q+1]),
      .est_rd_valid(est_rd_valid),
      .est_rd_prb(est_rd_prb),
      .est_rd_ready(q_est_rd_ready[q]),
      .est_rsp_valid(q_est_rsp_valid[q]),
      .est_wr_valid(est_wr_valid),
      .est_wr_prb(est_wr_prb),
      .est_wr_data(est_wr_data),
      .est_wr_ready(q_est_wr_ready[q]),
      .srv_wr_valid(srv_wr_valid),
      .srv_wr_prb(srv_wr_prb),
      .srv_wr_data(srv_wr_data),
      .srv_wr_ready(q_srv_wr_ready[q]),
      .metric_rdata(q_metric_rdata[q]),
      .serving_rdata(q_serving_rdata[q]),
      .interferer_rdata(q_interferer_rdata[q])
    );
  end

  // The sweep flag is registered once for the RE ingress and the serving writer.
  // It rises with the quarters' flags, at the edge that sees the reset, and falls
  // one cycle after them. No write can be granted in that cycle, because no RE
  // has reached the lanes or the estimator and the serving FIFO has stayed empty
  // since the reset.
  always_ff @(posedge clk) begin
    clear_busy <= |q_clear_busy;
  end

  // readies from the quarter that each request names
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      chan_req_ready[k] = q_chan_req_ready[chan_req_prb[k][1:0]][k];
      met_rd_ready[k] = q_met_rd_ready[met_rd_prb[k][1:0]][k];
      met_wr_ready[k] = q_met_wr_ready[met_wr_prb[k][1:0]][k];
    end
    est_rd_ready = q_est_rd_ready[est_rd_prb[1:0]];
    est_wr_ready = q_est_wr_ready[est_wr_prb[1:0]];
    srv_wr_ready = q_srv_wr_ready[srv_wr_prb[1:0]];
    dec_rd_ready = q_dec_rd_ready[dec_rd_prb[1:0]];
  end

  // estimator answers, selected by the quarters' tags
  always_comb begin
    est_rsp_valid = |q_est_rsp_valid;
    est_rsp_data = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      if (q_est_rsp_valid[q]) begin
        est_rsp_data = est_rsp_data | q_interferer_rdata[q];
      end
    end
  end

  // lane answers
  // Where every lane reaches every quarter, the row buses get one register stage,
  // once per lane behind the selection.
  for (genvar k = 0; k < LANES; k++) begin : g_answer
    logic channel_valid;
    logic [SERVING_BITS+INTERFERER_BITS-1:0] channel_row;
    logic metric_valid;
    logic [METRIC_BITS-1:0] metric_row;

    if (LANE_STRIDE == QUARTERS) begin : g_own
      // lane k alone reads quarter k, so its buses need no selection
      assign channel_valid = q_chan_rsp_valid[k][k];
      assign channel_row = {q_interferer_rdata[k], q_serving_rdata[k]};
      assign metric_valid = q_met_rsp_valid[k][k];
      assign metric_row = q_metric_rdata[k];
    end else begin : g_select
      always_comb begin
        channel_valid = 1'b0;
        channel_row = '0;
        metric_valid = 1'b0;
        metric_row = '0;
        for (int q = 0; q < QUARTERS; q++) begin
          if (q % LANE_STRIDE == k % LANE_STRIDE) begin
            channel_valid = channel_valid | q_chan_rsp_valid[q][k];
            metric_valid = metric_valid | q_met_rsp_valid[q][k];
            if (q_chan_rsp_valid[q][k]) begin
              channel_row = channel_row | {q_interferer_rdata[q], q_serving_rdata[q]};
            end
            if (q_met_rsp_valid[q][k]) begin
              metric_row = metric_row | q_metric_rdata[q];
            end
          end
        end
      end
    end

    if (ROW_STAGE) begin : g_row_stage
      logic channel_clock;
      logic metric_clock;
      logic channel_valid_q;
      logic metric_valid_q;
      logic [SERVING_BITS+INTERFERER_BITS-1:0] channel_row_q;
      logic [METRIC_BITS-1:0] metric_row_q;

      clock_gate u_gate_channel (
        .clk(clk),
        .enable(channel_valid | main_reset),
        .test_enable(scan_en),
        .gclk(channel_clock)
      );

      clock_gate u_gate_metric (
        .clk(clk),
        .enable(metric_valid | main_reset),
        .test_enable(scan_en),
        .gclk(metric_clock)
      );

      always_ff @(posedge clk) begin
        if (main_reset) begin
          channel_valid_q <= 1'b0;
          metric_valid_q <= 1'b0;
        end else begin
          channel_valid_q <= channel_valid;
          metric_valid_q <= metric_valid;
        end
      end

      always_ff @(posedge channel_clock) begin
        channel_row_q <= channel_row;
      end

      always_ff @(posedge metric_clock) begin
        metric_row_q <= metric_row;
      end

      assign chan_rsp_valid[k] = channel_valid_q;
      assign chan_rsp_data[k] = channel_row_q;
      assign met_rsp_valid[k] = metric_valid_q;
      assign met_rsp_data[k] = metric_row_q;
    end else begin : g_direct
      assign chan_rsp_valid[k] = channel_valid;
      assign chan_rsp_data[k] = channel_row;
      assign met_rsp_valid[k] = metric_valid;
      assign met_rsp_data[k] = metric_row;
    end
  end

  assign dec_rsp_valid = dec_chain_valid[QUARTERS];
  assign dec_rsp_data = dec_chain_data[QUARTERS];

  decision u_decision (
    .clk(clk),
    .reset(main_reset),
    .quiet(main_quiet),
    .scan_en(scan_en),
    .close_valid(close_valid),
    .close_item(close_item),
    .close_ready(close_ready),
    .done_valid(done_valid),
    .done_prb(done_prb),
    .done_ready(done_ready),
    .rd_valid(dec_rd_valid),
    .rd_prb(dec_rd_prb),
    .rd_ready(dec_rd_ready),
    .rsp_valid(dec_rsp_valid),
    .rsp_data(dec_rsp_data),
    .dec_tdata(dec_tdata),
    .dec_tlast(dec_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
