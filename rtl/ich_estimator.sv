module ich_estimator
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic sequence_valid,
  input  sequence_request_t sequence_request,
  output logic sequence_ready,
  output logic [1:0] sequence_bits,

  input  logic [LANES-1:0] pilot_valid,
  input  pilot_item_t pilot_item [LANES],
  output logic [LANES-1:0] pilot_ready,
  output logic [LANES-1:0] pilot_written,

  output logic rd_valid,
  output logic [9:0] rd_prb,
  input  logic rd_ready,
  input  logic rsp_valid,
  input  logic [INTERFERER_BITS-1:0] rsp_data,

  output logic wr_valid,
  output logic [9:0] wr_prb,
  output logic [INTERFERER_BITS-1:0] wr_data,
  input  logic wr_ready
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  gold_sequence u_gold_sequence (
    .clk(clk),
    .reset(reset),
    .sequence_valid(sequence_valid),
    .sequence_request(sequence_request),
    .sequence_ready(sequence_ready),
    .sequence_bits(sequence_bits)
  );

  // a lane has one pilot ahead of the row stage, and its next pilot reads the row
  // only after the write of the one before has been transferred
  logic [LANES-1:0] busy;
  logic [LANES-1:0] transfer;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] grant;
  logic [LANE_BITS-1:0] last_grant;
  logic [LANE_BITS-1:0] grant_index;
  logic room;

  logic estimate_valid;
  logic estimate_next;
  logic read_transfer;
  pilot_item_t taken;
  logic [LANE_BITS-1:0] taken_lane;

  assign transfer = pilot_ready & pilot_valid;
  assign candidate = pilot_valid & ~busy & ~pilot_ready;

  // a pilot granted now lands a cycle after the next one, when the estimate stage is free
  assign estimate_next = (|transfer) | (estimate_valid & ~read_transfer);
  assign room = ~estimate_next;

  // round robin from the lane after the last grant
  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    grant_index = last_grant;
    for (int i = 1; i <= LANES; i++) begin
      for (int k = 0; k < LANES; k++) begin
        if (~found & candidate[k] & (int'(last_grant) + i == k + ((k <= int'(last_grant)) ? LANES : 0))) begin
          found = 1'b1;
          grant[k] = room;
          grant_index = LANE_BITS'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_ready <= '0;
      last_grant <= '0;
    end else begin
      pilot_ready <= grant;
      if (|grant) begin
        last_grant <= grant_index;
      end
    end
  end

  // pilot taken from its lane
  always_comb begin
    taken = pilot_item[0];
    taken_lane = '0;
    for (int k = 1; k < LANES; k++) begin
      if (pilot_ready[k]) begin
        taken = pilot_item[k];
        taken_lane = LANE_BITS'(k);
      end
    end
  end

  // channel estimate in two stages, the second issuing the row read
  logic [95:0] estimate;
  logic [9:0] estimate_prb;
  logic estimate_port;
  logic [LANE_BITS-1:0] estimate_lane;

  ich_pilot_estimate u_pilot_estimate (
    .clk(clk),
    .load(|transfer),
    .yp(taken.yp),
    .bits(taken.bits),
    .estimate(estimate)
  );

  always_ff @(posedge clk) begin
    if (|transfer) begin
      estimate_prb <= taken.prb;
      estimate_port <= taken.port;
      estimate_lane <= taken_lane;
    end
  end

  // pilots whose row read is out, oldest in entry 0
  localparam int QUEUE_DEPTH = 3;

  logic [95:0] queue_estimate [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_port;
  logic [LANE_BITS-1:0] queue_lane [QUEUE_DEPTH];
  logic [9:0] queue_prb [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic [1:0] queue_kept;

  // rows as read, registered before the update, oldest in entry 0
  logic [1:0] response_count;
  logic [1:0] response_kept;
  logic [191:0] response_row [2];
  logic [15:0] response_other [2];

  // row stage that feeds the multipliers, and the write stage behind it
  logic upper_valid;
  logic upper_phase;
  logic upper_held;
  logic upper_done;
  logic upper_load;
  logic [LANE_BITS-1:0] upper_lane;
  logic write_valid;
  logic write_free;
  logic [LANE_BITS-1:0] write_lane;

  // every read has a place for its row in a response entry or the row stage,
  // the latter counting as free in the cycle in which it is sure to leave
  assign upper_held = upper_valid & ~(upper_phase & ~write_valid);
  assign rd_valid = estimate_valid
                  & (3'(queue_count) + 3'(upper_held) < 3'd3)
                  & ~(upper_valid & (upper_lane == estimate_lane))
                  & ~(write_valid & (write_lane == estimate_lane));
  assign rd_prb = estimate_prb;
  assign read_transfer = rd_valid & rd_ready;
  assign upper_done = upper_valid & upper_phase & write_free;
  assign upper_load = (response_count != 2'd0) & (~upper_valid | upper_done);
  assign queue_kept = queue_count - 2'(upper_load);
  assign response_kept = response_count - 2'(upper_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_valid <= 1'b0;
      queue_count <= '0;
      response_count <= '0;
    end else begin
      if (|transfer) begin
        estimate_valid <= 1'b1;
      end else if (read_transfer) begin
        estimate_valid <= 1'b0;
      end
      queue_count <= queue_kept + 2'(read_transfer);
      response_count <= response_kept + 2'(rsp_valid);
    end
  end

  // the other port's diagonal is picked by the port of the pilot that the row belongs to
  logic response_port;

  always_comb begin
    case (response_count)
      2'd0: response_port = queue_port[0];
      2'd1: response_port = queue_port[1];
      default: response_port = queue_port[2];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rsp_valid & (response_kept == 2'(i))) begin
        response_row[i] <= rsp_data[191:0];
        response_other[i] <= response_port ? rsp_data[207:192] : rsp_data[223:208];
      end else if (upper_load & (i == 0)) begin
        response_row[i] <= response_row[1];
        response_other[i] <= response_other[1];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_transfer & (queue_kept == 2'(i))) begin
        queue_estimate[i] <= estimate;
        queue_port[i] <= estimate_port;
        queue_lane[i] <= estimate_lane;
        queue_prb[i] <= estimate_prb;
      end else if (upper_load & (i < QUEUE_DEPTH - 1)) begin
        queue_estimate[i] <= queue_estimate[(i + 1) % QUEUE_DEPTH];
        queue_port[i] <= queue_port[(i + 1) % QUEUE_DEPTH];
        queue_lane[i] <= queue_lane[(i + 1) % QUEUE_DEPTH];
        queue_prb[i] <= queue_prb[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // pilot applied to its port, which is then kept first in each antenna
  logic head_port;
  logic [95:0] head_estimate;
  logic [191:0] updated_row;

  assign head_port = queue_port[0];
  assign head_estimate = queue_estimate[0];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic signed [12:0] sum_i;
      logic signed [12:0] sum_q;
      logic [23:0] updated;
      logic [23:0] other;
      if (head_port) begin
        updated = response_row[0][48*a + 24 +: 24];
        other = response_row[0][48*a +: 24];
      end else begin
        updated = response_row[0][48*a +: 24];
        other = response_row[0][48*a + 24 +: 24];
      end
      sum_i = 13'(signed'(updated[11:0])) + 13'(signed'(head_estimate[24*a +: 12]));
      sum_q = 13'(signed'(updated[23:12])) + 13'(signed'(head_estimate[24*a + 12 +: 12]));
      updated_row[48*a +: 12] = 12'(sum_i >>> 1);
      updated_row[48*a + 12 +: 12] = 12'(sum_q >>> 1);
      updated_row[48*a + 24 +: 24] = other;
    end
  end

  logic [191:0] upper_row;
  logic [15:0] upper_other;
  logic upper_port;
  logic [9:0] upper_prb;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_valid <= 1'b0;
      upper_phase <= 1'b0;
    end else begin
      if (upper_load) begin
        upper_valid <= 1'b1;
        upper_phase <= 1'b0;
      end else if (upper_done) begin
        upper_valid <= 1'b0;
        upper_phase <= 1'b0;
      end else if (upper_valid) begin
        upper_phase <= 1'b1;
      end
    end
  end

  // after the first phase the antenna pairs swap, so the multipliers always read the low half
  always_ff @(posedge clk) begin
    if (upper_load) begin
      upper_row <= updated_row;
      upper_other <= response_other[0];
      upper_port <= head_port;
      upper_lane <= queue_lane[0];
      upper_prb <= queue_prb[0];
    end else if (upper_valid & ~upper_phase) begin
      upper_row <= {upper_row[95:0], upper_row[191:96]};
    end
  end

  // Gram products of two antennas a cycle, those of the first pair kept as partial sums
  logic [22:0] square [4];
  logic signed [23:0] real_product [4];
  logic signed [23:0] cross_product [4];
  logic [22:0] held_square [4];
  logic signed [23:0] held_real [4];
  logic signed [23:0] held_cross [4];
  logic products_first;
  logic [24:0] first_diagonal;
  logic signed [25:0] first_real;
  logic signed [25:0] first_imaginary;

  ich_gram_terms u_gram_terms (
    .antennas(upper_row[95:0]),
    .square(square),
    .real_product(real_product),
    .cross_product(cross_product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      products_first <= 1'b0;
    end else begin
      products_first <= upper_valid & ~upper_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_valid) begin
      held_square <= square;
      held_real <= real_product;
      held_cross <= cross_product;
    end
    if (products_first) begin
      first_diagonal <= 25'(held_square[0]) + 25'(held_square[1]) + 25'(held_square[2]) + 25'(held_square[3]);
      first_real <= 26'(held_real[0]) + 26'(held_real[1]) + 26'(held_real[2]) + 26'(held_real[3]);
      first_imaginary <= 26'(held_cross[0]) - 26'(held_cross[1]) + 26'(held_cross[2]) - 26'(held_cross[3]);
    end
  end

  // write stage, with the Gram terms in its first cycle
  logic write_summed;
  logic [191:0] write_row;
  logic [15:0] write_other;
  logic write_port;
  logic [9:0] write_prb;
  logic [15:0] write_g00;
  logic [15:0] write_g11;
  logic [15:0] write_real;
  logic [15:0] write_imaginary;
  logic write_transfer;
  logic [191:0] bank_row;

  assign write_transfer = wr_valid & wr_ready;
  assign write_free = ~write_valid | write_transfer;

  always_comb begin
    logic [191:0] antenna_order;
    antenna_order = {upper_row[95:0], upper_row[191:96]};
    for (int a = 0; a < 4; a++) begin
      if (upper_port) begin
        bank_row[48*a +: 48] = {antenna_order[48*a +: 24], antenna_order[48*a + 24 +: 24]};
      end else begin
        bank_row[48*a +: 48] = antenna_order[48*a +: 48];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_summed <= 1'b0;
      busy <= '0;
      pilot_written <= '0;
    end else begin
      if (upper_done) begin
        write_valid <= 1'b1;
        write_summed <= 1'b0;
      end else if (write_transfer) begin
        write_valid <= 1'b0;
        write_summed <= 1'b0;
      end else if (write_valid) begin
        write_summed <= 1'b1;
      end
      for (int k = 0; k < LANES; k++) begin
        if (transfer[k]) begin
          busy[k] <= 1'b1;
        end else if (upper_load & (queue_lane[0] == LANE_BITS'(k))) begin
          busy[k] <= 1'b0;
        end
        pilot_written[k] <= write_transfer & (write_lane == LANE_BITS'(k));
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // with the ports swapped the cross term comes out conjugated
  always_ff @(posedge clk) begin
    logic [25:0] diagonal_total;
    logic signed [26:0] real_total;
    logic signed [26:0] imaginary_total;
    logic [15:0] updated_diagonal;
    if (upper_done) begin
      write_row <= bank_row;
      write_other <= upper_other;
      write_port <= upper_port;
      write_lane <= upper_lane;
      write_prb <= upper_prb;
    end
    diagonal_total = 26'(first_diagonal) + 26'(held_square[0]) + 26'(held_square[1]) + 26'(held_square[2]) + 26'(held_square[3]);
    real_total = 27'(first_real) + 27'(held_real[0]) + 27'(held_real[1]) + 27'(held_real[2]) + 27'(held_real[3]);
    imaginary_total = 27'(first_imaginary) + 27'(held_cross[0]) - 27'(held_cross[1]) + 27'(held_cross[2]) - 27'(held_cross[3]);
    if (write_port) begin
      imaginary_total = -imaginary_total;
    end
    // eight 12-bit squares stay within 2^25, so the unsigned clamp is never reached
    updated_diagonal = 16'(diagonal_total >> 10);
    if (write_valid & ~write_summed) begin
      write_g00 <= write_port ? write_other : updated_diagonal;
      write_g11 <= write_port ? updated_diagonal : write_other;
      write_real <= saturate(17'(real_total >>> 10));
      write_imaginary <= saturate(17'(imaginary_total >>> 10));
    end
  end

  assign wr_valid = write_valid & write_summed;
  assign wr_prb = write_prb;
  assign wr_data = {write_imaginary, write_real, write_g11, write_g00, write_row};

endmodule
