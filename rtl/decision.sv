module decision
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic quiet,
  input  logic scan_en,

  input  logic close_valid,
  input  close_item_t close_item,
  output logic close_ready,

  input  logic [LANES-1:0] done_valid,
  input  logic [9:0] done_prb [LANES],
  output logic [LANES-1:0] done_ready,

  output logic rd_valid,
  output logic [9:0] rd_prb,
  input  logic rd_ready,
  input  logic rsp_valid,
  input  logic [(HYPOTHESES-1)*SUM_BITS+CHANNEL_BITS-1:0] rsp_data,

  output logic [255:0] dec_tdata,
  output logic dec_tlast,
  output logic dec_tvalid,
  input  logic dec_tready
);

  localparam int SUMS = HYPOTHESES - 1;
  localparam int BEATS = 16;
  localparam int BEAT_BITS = 2 + 10 + CHANNEL_BITS;
  localparam int PORT_BITS = BEAT_BITS + 5;

  function automatic logic [LANES-1:0] lane_of(input logic [9:0] prb);
    logic [LANES-1:0] result;
    for (int k = 0; k < LANES; k++) begin
      result[k] = (int'(prb) % LANES) == k;
    end
    return result;
  endfunction

  // close-order entry
  close_item_t entry;
  logic entry_valid;
  logic entry_take;
  logic entry_consume;
  logic entry_clock;

  assign close_ready = ~entry_valid;
  assign entry_take = close_valid & ~entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (entry_take) begin
      entry_valid <= 1'b1;
    end else if (entry_consume) begin
      entry_valid <= 1'b0;
    end
  end

  clock_gate u_gate_entry (
    .clk(clk),
    .enable(entry_take | reset),
    .test_enable(scan_en),
    .gclk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= close_item;
  end

  // the entry's row is complete at the head of its lane
  logic [LANES-1:0] entry_lane;
  logic row_complete;

  assign entry_lane = lane_of(entry.prb);

  always_comb begin
    row_complete = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (entry_lane[k] & done_valid[k] & (done_prb[k] == entry.prb)) begin
        row_complete = 1'b1;
      end
    end
  end

  // A new read waits until the previous row is in. The quarter chain answers
  // the western quarters a cycle later, so two reads in flight could meet on it.
  logic in_flight;
  logic [9:0] row_prb;
  logic [1:0] row_carrier;
  logic [9:0] row_group;
  logic row_group_last;
  logic transfer;
  logic waiting;
  logic row_clock;

  assign transfer = rd_valid & rd_ready;
  assign rd_prb = entry.prb;

  clock_gate u_gate_row (
    .clk(clk),
    .enable(transfer | reset),
    .test_enable(scan_en),
    .gclk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_prb <= entry.prb;
    row_carrier <= entry.carrier;
    row_group <= entry.group;
    row_group_last <= entry.group_last;
  end

  // The response registers load in every cycle of a read and stop once the row
  // is in, so that the late valid of the chain drives no enable.
  logic row_done;
  logic response_clock;
  logic [SUMS-1:0][SUM_BITS-1:0] response_sums;

  assign waiting = in_flight & ~row_done;

  clock_gate u_gate_response (
    .clk(clk),
    .enable(waiting | reset),
    .test_enable(scan_en),
    .gclk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    for (int h = 0; h < SUMS; h++) begin
      response_sums[h] <= rsp_data[SUM_BITS*h+:SUM_BITS];
    end
  end

  // group state
  logic group_open;
  logic [1:0] open_carrier;
  logic [9:0] open_group;
  logic entry_leaves_open;
  logic entry_leaves_row;
  logic close_after;
  logic idle;
  logic close_open;
  logic issue;
  logic close_pulse;
  logic [4:0] beat_count;
  logic open_clock;

  assign entry_leaves_open = entry.symbol_end | (entry.carrier != open_carrier) | (entry.group != open_group);
  assign entry_leaves_row = entry.symbol_end | (entry.carrier != row_carrier) | (entry.group != row_group);
  assign close_after = row_group_last | (entry_valid & entry_leaves_row);
  assign idle = entry_valid & ~in_flight & ~rd_valid;
  assign close_open = idle & group_open & entry_leaves_open;
  assign issue = idle & ~close_open & ~entry.symbol_end & row_complete & (beat_count < 5'(BEATS));
  assign entry_consume = transfer | (entry.symbol_end & (idle | row_done));

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      in_flight <= 1'b0;
      row_done <= 1'b0;
      group_open <= 1'b0;
      close_pulse <= 1'b0;
      done_ready <= '0;
    end else begin
      done_ready <= transfer ? entry_lane : '0;
      row_done <= waiting & rsp_valid;
      close_pulse <= (row_done & close_after) | close_open;
      if (issue) begin
        rd_valid <= 1'b1;
      end else if (transfer) begin
        rd_valid <= 1'b0;
      end
      if (transfer) begin
        in_flight <= 1'b1;
      end else if (row_done) begin
        in_flight <= 1'b0;
      end
      if (row_done) begin
        group_open <= ~close_after;
      end else if (close_open) begin
        group_open <= 1'b0;
      end
    end
  end

  clock_gate u_gate_open (
    .clk(clk),
    .enable(row_done | reset),
    .test_enable(scan_en),
    .gclk(open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_carrier <= row_carrier;
    open_group <= row_group;
  end

  // group sums: the first row of a group starts them afresh
  logic signed [GROUP_SUM_BITS-1:0] sums [SUMS];
  logic sums_clock;

  clock_gate u_gate_sums (
    .clk(clk),
    .enable(row_done | reset),
    .test_enable(scan_en),
    .gclk(sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    for (int h = 0; h < SUMS; h++) begin
      if (group_open) begin
        sums[h] <= sums[h] + GROUP_SUM_BITS'($signed(response_sums[h]));
      end else begin
        sums[h] <= GROUP_SUM_BITS'($signed(response_sums[h]));
      end
    end
  end

  // minimum
  logic minimum_valid;
  logic [4:0] minimum_index;

  decision_minimum u_minimum (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(close_pulse),
    .sums(sums),
    .valid(minimum_valid),
    .index(minimum_index)
  );

  // beats waiting for their group's result; the channel comes straight off the chain
  logic [BEAT_BITS-1:0] head_beat;
  logic head_last;
  logic beats_present;
  logic beat_push;

  decision_beats #(
    .WIDTH(BEAT_BITS)
  ) u_beats (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .capture(waiting),
    .capture_data({row_carrier, row_prb, rsp_data[SUMS*SUM_BITS+:CHANNEL_BITS]}),
    .write(row_done),
    .write_last(close_after),
    .mark_last(close_open),
    .read(beat_push),
    .head_data(head_beat),
    .head_last(head_last),
    .present(beats_present),
    .count(beat_count)
  );

  // results of closed groups, with a bypass for the first beat
  logic [4:0] results [BEATS];
  logic [3:0] result_head;
  logic [3:0] result_tail;
  logic [4:0] result_count;
  logic [4:0] result_count_next;
  logic results_present;
  logic result_write;
  logic result_read;
  logic [4:0] hypothesis;
  logic output_ready;

  assign hypothesis = results_present ? results[result_head] : minimum_index;
  assign beat_push = beats_present & (minimum_valid | results_present) & output_ready;
  assign result_read = beat_push & head_last;
  assign result_write = minimum_valid;

  always_comb begin
    result_count_next = result_count;
    if (result_write & ~result_read) begin
      result_count_next = result_count + 5'd1;
    end else if (result_read & ~result_write) begin
      result_count_next = result_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_head <= '0;
      result_tail <= '0;
      result_count <= '0;
      results_present <= 1'b0;
    end else begin
      if (result_write) begin
        result_tail <= result_tail + 4'd1;
      end
      if (result_read) begin
        result_head <= result_head + 4'd1;
      end
      result_count <= result_count_next;
      results_present <= result_count_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      results[result_tail] <= minimum_index;
    end
  end

  // output stage: carrier, hypothesis, PRB and channel
  logic [PORT_BITS-1:0] port_beat;

  decision_output #(
    .WIDTH(PORT_BITS)
  ) u_output (
    .clk(clk),
    .reset(reset),
    .quiet(quiet),
    .scan_en(scan_en),
    .in_valid(beat_push),
    .in_data({head_beat[BEAT_BITS-1-:2], hypothesis, head_beat[CHANNEL_BITS+:10], head_beat[CHANNEL_BITS-1:0]}),
    .in_last(head_last),
    .in_ready(output_ready),
    .port_data(port_beat),
    .port_last(dec_tlast),
    .port_valid(dec_tvalid),
    .dec_tready(dec_tready)
  );

  assign dec_tdata = {46'd0, port_beat[PORT_BITS-1-:2], 1'b0, port_beat[CHANNEL_BITS+10+:5], port_beat[CHANNEL_BITS+:10], port_beat[CHANNEL_BITS-1:0]};

endmodule
