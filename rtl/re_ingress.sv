module re_ingress
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic quiet,
  input  logic clear_busy,

  input  logic [127:0] re_tdata,
  input  logic [7:0] re_tuser,
  input  logic re_tlast,
  input  logic re_tvalid,
  output logic re_tready,

  output logic [LANES-1:0] lane_valid,
  output re_item_t lane_item [LANES],
  input  logic [LANES-1:0] lane_credit,

  output logic sequence_load,
  output sequence_request_t sequence_request,
  input  logic [1:0] sequence_bits,

  output logic close_valid,
  output close_item_t close_item,
  input  logic close_ready
);

  localparam int BEAT_BITS = 126 + 7 + 1;
  localparam int CREDIT_BITS = $clog2(LANE_DEPTH + 1);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // port register slice
  logic head_valid;
  logic [BEAT_BITS-1:0] head;
  logic take;

  re_port_buffer #(
    .WIDTH(BEAT_BITS)
  ) u_port_buffer (
    .clk(clk),
    .reset(reset),
    .hold(quiet | reset | clear_busy),
    .in_data({re_tlast, re_tuser[6:0], re_tdata[125:0]}),
    .in_valid(re_tvalid),
    .in_ready(re_tready),
    .out_valid(head_valid),
    .out_data(head),
    .out_take(take)
  );

  // beat fields
  logic [125:0] data;
  logic [6:0] user;
  logic last_beat;
  logic configuration;
  logic first_symbol;
  logic last_symbol;
  logic [1:0] carrier;
  logic [9:0] prb;
  logic [3:0] re_index;

  assign data = head[125:0];
  assign user = head[132:126];
  assign last_beat = head[133];
  assign configuration = user[0];
  assign first_symbol = user[1];
  assign last_symbol = user[2];
  assign carrier = user[5:4];
  assign prb = data[121:112];
  assign re_index = data[125:122];

  // carrier context
  logic enable;
  logic [3:0] group_minus_one;
  logic [9:0] offset;
  logic pilot_type;
  logic [15:0] nid;
  logic [15:0] noise;
  logic [7:0] slot;
  logic [WINDOW_BITS-1:0] window;
  logic [3:0] symbol;

  re_context u_context (
    .clk(clk),
    .reset(reset),
    .take(take),
    .configuration(configuration),
    .carrier(carrier),
    .first_symbol(first_symbol),
    .symbol_last_beat(last_beat),
    .prb(prb),
    .packet_group_minus_one(data[3:0]),
    .packet_base(data[13:4]),
    .packet_type(data[14]),
    .packet_nid(data[31:16]),
    .packet_noise(data[47:32]),
    .packet_slot(data[55:48]),
    .packet_slots_per_frame(data[63:56]),
    .packet_enable(data[64]),
    .enable(enable),
    .group_minus_one(group_minus_one),
    .offset(offset),
    .pilot_type(pilot_type),
    .nid(nid),
    .noise(noise),
    .slot(slot),
    .window(window),
    .symbol(symbol)
  );

  // sequence index of a pilot
  logic keep;
  logic [12:0] index;

  assign keep = ~configuration & enable;

  always_comb begin
    if (pilot_type) begin
      index = {1'b0, offset, 2'b00} + {2'b00, offset, 1'b0} + 13'(re_index[3:1]);
    end else if (re_index >= 4'd12) begin
      index = {2'b00, offset, 1'b0} + 13'd2;
    end else if (re_index >= 4'd6) begin
      index = {2'b00, offset, 1'b0} + 13'd1;
    end else begin
      index = {2'b00, offset, 1'b0};
    end
  end

  // lane of the PRB
  logic [LANES-1:0] lane_select;

  always_comb begin
    lane_select = '0;
    lane_select[LANE_BITS'(prb % 10'(LANES))] = 1'b1;
  end

  // stage two: the RE with its values
  logic second_valid;
  re_item_t second_item;
  logic [LANES-1:0] second_lane;
  logic second_send;
  logic second_free;
  logic credit_available;
  logic close_space;
  logic [LANES-1:0] credit_nonzero;
  logic second_waited;
  logic bits_ready;

  // the sequence bits follow the beat into the second stage; a pilot's are
  // there from its second cycle in it
  assign sequence_load = second_free & head_valid;
  assign sequence_request.pilot_type = pilot_type;
  assign sequence_request.nid = nid;
  assign sequence_request.slot = slot;
  assign sequence_request.symbol = symbol;
  assign sequence_request.index = index;
  assign credit_available = |(second_lane & credit_nonzero);
  assign bits_ready = ~second_item.pilot | second_waited;
  assign second_send = second_valid & credit_available & bits_ready;
  assign second_free = ~second_valid | second_send;
  assign take = head_valid & second_free & (close_space | configuration | ~last_symbol);

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
      second_waited <= 1'b0;
    end else begin
      if (second_free) begin
        second_valid <= take & keep;
      end
      second_waited <= second_valid & ~second_send;
    end
  end

  always_ff @(posedge clk) begin
    if (second_free & head_valid) begin
      second_item.y <= data[95:0];
      second_item.xs <= data[111:96];
      second_item.prb <= prb;
      second_item.re_index <= re_index;
      second_item.pilot <= user[3];
      second_item.pilot_port <= user[6];
      second_item.pilot_bits <= 2'b00;
      second_item.last_symbol <= last_symbol;
      second_item.window <= window;
      second_item.noise <= noise;
      second_lane <= lane_select;
    end
  end

  // close order
  // A PRB is queued at its RE 0, so that the decision unit sees the next
  // group's first PRB and closes the open group without waiting for its RE 11.
  re_close_queue u_close_queue (
    .clk(clk),
    .reset(reset),
    .push_prb(take & keep & last_symbol & (re_index == 4'd0)),
    .push_end(take & keep & last_symbol & last_beat),
    .carrier(carrier),
    .prb(prb),
    .offset(offset),
    .group_minus_one(group_minus_one),
    .space(close_space),
    .close_valid(close_valid),
    .close_item(close_item),
    .close_ready(close_ready)
  );

  // credits of the lane FIFOs
  logic [LANES-1:0] credit_return;
  logic [CREDIT_BITS-1:0] credit [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
      for (int k = 0; k < LANES; k++) begin
        credit[k] <= CREDIT_BITS'(LANE_DEPTH);
        credit_nonzero[k] <= 1'b1;
      end
    end else begin
      credit_return <= lane_credit;
      for (int k = 0; k < LANES; k++) begin
        if (credit_return[k] & ~(second_send & second_lane[k])) begin
          credit[k] <= credit[k] + CREDIT_BITS'(1);
          credit_nonzero[k] <= 1'b1;
        end else if (~credit_return[k] & second_send & second_lane[k]) begin
          credit[k] <= credit[k] - CREDIT_BITS'(1);
          credit_nonzero[k] <= (credit[k] != CREDIT_BITS'(1));
        end
      end
    end
  end

  // RE bus to the lanes
  re_item_t item;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= second_lane & {LANES{second_send}};
    end
  end

  always_ff @(posedge clk) begin
    if (second_send) begin
      item <= second_item;
      if (second_item.pilot) begin
        item.pilot_bits <= sequence_bits;
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_item[k] = item;
  end

endmodule
