module lane
  import naics_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // REs from the ingress, and a credit for each RE taken
  input  logic in_valid,
  input  re_item_t in_item,
  output logic credit,

  // channel rows
  output logic chan_req_valid,
  output logic [9:0] chan_req_prb,
  input  logic chan_req_ready,
  input  logic chan_rsp_valid,
  input  logic [SERVING_BITS+INTERFERER_BITS-1:0] chan_rsp_data,

  // metric rows
  output logic met_rd_valid,
  output logic [9:0] met_rd_prb,
  input  logic met_rd_ready,
  input  logic met_rsp_valid,
  input  logic [METRIC_BITS-1:0] met_rsp_data,
  output logic met_wr_valid,
  output logic [9:0] met_wr_prb,
  output logic [METRIC_BITS-1:0] met_wr_data,
  input  logic met_wr_ready,

  // pilot REs to the estimator
  output logic pilot_valid,
  output pilot_item_t pilot_item,
  input  logic pilot_ready,
  input  logic pilot_written,
  input  logic [INTERFERER_BITS-1:0] pilot_row,

  // completed rows of last symbols
  output logic done_valid,
  output logic [9:0] done_prb,
  input  logic done_ready
);

  // PRBs are steered to lane prb mod LANES
  always_ff @(posedge clk) begin
    if (!reset && in_valid) begin
      assert (32'(in_item.prb) % LANES == INDEX);
    end
  end

  // Pilots other than RE 0 and RE 11 skip the evaluation. An RE is taken at
  // least seven cycles after the last evaluated RE, whose z the front end
  // holds that long, and at least five after any RE. A token count keeps the
  // average at one RE per eight cycles, so that a lane held back at the start
  // of a PRB catches up.
  localparam int SPACING = 7;
  localparam int FRONT_SPACING = 5;
  localparam int TOKENS = 7;

  localparam int STAGES = 23;
  localparam int ENTRY_BITS = 120;

  // REs in flight by cycle t
  logic [STAGES-1:0] live;
  logic [STAGES-1:0] first;
  logic [STAGES-1:0] last;
  logic [STAGES-1:0] pilot;
  logic [STAGES-1:0] evaluated;

  // the RE to be taken next
  logic fifo_empty;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] next_entry;
  logic next_valid;
  logic [95:0] next_y;
  logic [15:0] next_xs;
  logic [3:0] next_index;
  logic next_pilot;
  logic next_port;
  logic [1:0] next_bits;

  assign in_entry = {in_item.y, in_item.xs, in_item.re_index, in_item.pilot, in_item.pilot_port, in_item.pilot_bits};
  assign next_entry = fifo_empty ? in_entry : fifo_head;
  assign next_valid = ~fifo_empty | in_valid;
  assign {next_y, next_xs, next_index, next_pilot, next_port, next_bits} = next_entry;

  // PRB of the RE 0 in the FIFO; a lane holds at most one RE 0 that is not
  // yet taken, since it holds fewer REs than a PRB sends
  logic info_clock;
  logic [9:0] waiting_prb;
  logic [WINDOW_BITS-1:0] waiting_window;
  logic [15:0] waiting_noise;
  logic waiting_last;

  clock_gate u_gate_info (
    .clk(clk),
    .enable((in_valid & (in_item.re_index == 4'd0)) | reset),
    .test_enable(scan_en),
    .gclk(info_clock)
  );

  always_ff @(posedge info_clock) begin
    waiting_prb <= in_item.prb;
    waiting_window <= in_item.window;
    waiting_noise <= in_item.noise;
    waiting_last <= in_item.last_symbol;
  end

  // token count
  logic [2:0] token_phase;
  logic [2:0] tokens;
  logic take;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_phase <= '0;
      tokens <= 3'(TOKENS);
    end else begin
      token_phase <= token_phase + 1'b1;
      if ((token_phase == 3'd7) && (tokens != 3'(TOKENS)) && !take) begin
        tokens <= tokens + 1'b1;
      end else if (!((token_phase == 3'd7) && (tokens != 3'(TOKENS))) && take) begin
        tokens <= tokens - 1'b1;
      end
    end
  end

  // PRB in hand, whose REs are being taken
  logic context_clock;
  logic [9:0] context_prb;
  logic [WINDOW_BITS-1:0] context_window;
  logic context_last;

  clock_gate u_gate_context (
    .clk(clk),
    .enable((take & (next_index == 4'd0)) | reset),
    .test_enable(scan_en),
    .gclk(context_clock)
  );

  always_ff @(posedge context_clock) begin
    context_prb <= waiting_prb;
    context_window <= waiting_window;
    context_last <= waiting_last;
  end

  // its RE 0 is taken and its RE 11 not yet
  logic current_open;
  logic previous_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_open <= 1'b0;
      previous_taken <= 1'b1;
    end else begin
      if (take & (next_index == 4'd0)) begin
        current_open <= 1'b1;
      end else if (take & (next_index == 4'd11)) begin
        current_open <= 1'b0;
      end
      previous_taken <= ~current_open;
    end
  end

  // the next PRB to set up: the RE 0 in the FIFO, or arriving
  logic waiting_valid;
  logic candidate_valid;
  logic [9:0] candidate_prb;
  logic [15:0] candidate_noise;
  logic candidate_last;

  assign candidate_valid = waiting_valid | (in_valid & (in_item.re_index == 4'd0));
  assign candidate_prb = waiting_valid ? waiting_prb : in_item.prb;
  assign candidate_noise = waiting_valid ? waiting_noise : in_item.noise;
  assign candidate_last = waiting_valid ? waiting_last : in_item.last_symbol;

  // PRB set-up, overlapping the REs of the PRB in hand. A PRB that follows
  // itself waits until its previous REs are all taken, so that the tracker
  // knows their pilots.
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_REQUEST,
    SETUP_WAIT,
    SETUP_FORWARD,
    SETUP_BUILD
  } setup_state_t;

  setup_state_t setup_state;
  logic [1:0] pilot_hit;
  logic done_space;
  logic setup_start;
  logic capture;
  logic terms_ready;
  logic pending_full;
  logic row_ready;

  assign setup_start = (setup_state == SETUP_IDLE) & candidate_valid
                       & ~(|(live[12:0] & first[12:0]))
                       & ~(current_open & (candidate_prb == context_prb))
                       & (~candidate_last | done_space);

  // The rows are read without waiting for the PRB's pilots. Where one is
  // still outstanding at the read, the interferer row and its terms come
  // instead from the estimator's write of the last one, which pilot_row
  // holds in the cycle of pilot_written.
  logic forward_needed;
  logic forward;
  logic response;

  assign response = (setup_state == SETUP_WAIT) & chan_rsp_valid;
  assign forward = forward_needed & pilot_written & ~pilot_hit[0];
  assign capture = (response & (~forward_needed | forward)) | ((setup_state == SETUP_FORWARD) & forward);

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_needed <= 1'b0;
    end else begin
      if ((setup_state == SETUP_REQUEST) & chan_req_ready) begin
        forward_needed <= pilot_hit[0];
      end else if (capture) begin
        forward_needed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= candidate_valid & ~setup_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(waiting_valid & in_valid & (in_item.re_index == 4'd0)));
      assert (!(capture & pending_full));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_state <= SETUP_IDLE;
      chan_req_valid <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (setup_start) begin
            setup_state <= SETUP_REQUEST;
            chan_req_valid <= 1'b1;
          end
        end
        SETUP_REQUEST: begin
          if (chan_req_ready) begin
            setup_state <= SETUP_WAIT;
            chan_req_valid <= 1'b0;
          end
        end
        SETUP_WAIT: begin
          if (capture) begin
            setup_state <= SETUP_BUILD;
          end else if (chan_rsp_valid) begin
            setup_state <= SETUP_FORWARD;
          end
        end
        SETUP_FORWARD: begin
          if (capture) begin
            setup_state <= SETUP_BUILD;
          end
        end
        default: begin
          if (take & (next_index == 4'd0)) begin
            setup_state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  // Completed rows of the same PRB from earlier windows that the decision
  // unit has not yet read. The PRB's metric-row write and its pilots' writes
  // wait until these are read, so that the decision unit reads each row and
  // channel as its window left them.
  localparam int ROWS = 4;

  logic [ROWS-1:0] older_found;
  logic [ROWS-1:0] rows_read;
  logic [ROWS-1:0] head_slot;
  logic [ROWS-1:0] setup_older;
  logic [ROWS-1:0] context_older;
  logic [ROWS-1:0] row_older;
  logic [ROWS-1:0] take_older;
  logic [ROWS-1:0] staging_older;
  logic [ROWS-1:0] output_older;

  // PRB being set up
  logic setup_clock;
  logic [15:0] setup_noise;

  clock_gate u_gate_setup (
    .clk(clk),
    .enable(setup_start | reset),
    .test_enable(scan_en),
    .gclk(setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    chan_req_prb <= candidate_prb;
    setup_noise <= candidate_noise;
  end

  // channel rows of the next PRB, moved across once the REs of the PRB in
  // hand have passed their last read of them, four cycles after RE 11
  logic row_move;
  logic pending_clock;
  logic row_clock;
  logic [SERVING_BITS+CHANNEL_BITS-1:0] pending_row;
  logic [SERVING_BITS+CHANNEL_BITS-1:0] channel_row;

  assign row_move = pending_full & ~current_open & ~(|live[2:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_full <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      if (capture) begin
        pending_full <= 1'b1;
      end else if (row_move) begin
        pending_full <= 1'b0;
      end
      if (row_move) begin
        row_ready <= 1'b1;
      end else if (take & (next_index == 4'd0)) begin
        row_ready <= 1'b0;
      end
    end
  end

  clock_gate u_gate_pending (
    .clk(clk),
    .enable(response | (forward_needed & pilot_written) | reset),
    .test_enable(scan_en),
    .gclk(pending_clock)
  );

  clock_gate u_gate_row (
    .clk(clk),
    .enable(row_move | reset),
    .test_enable(scan_en),
    .gclk(row_clock)
  );

  // a forwarded row is taken at every write while one is needed, the last
  // being the PRB's own
  always_ff @(posedge pending_clock) begin
    if (response) begin
      pending_row[SERVING_BITS-1:0] <= chan_rsp_data[SERVING_BITS-1:0];
    end
    if (forward_needed) begin
      pending_row[SERVING_BITS+:CHANNEL_BITS] <= pilot_row[CHANNEL_BITS-1:0];
    end else begin
      pending_row[SERVING_BITS+:CHANNEL_BITS] <= chan_rsp_data[SERVING_BITS+:CHANNEL_BITS];
    end
  end

  always_ff @(posedge row_clock) begin
    channel_row <= pending_row;
  end

  // per-PRB terms
  logic signed [18:0] gain [4];
  logic signed [18:0] a_term [2];
  logic signed [18:0] c_term [2];
  logic signed [16:0] b_term [2][2];
  logic [15:0] gain_inverse [4];
  logic [4:0] gain_shift [4];
  logic [15:0] a_inverse [2];
  logic [4:0] a_shift [2];
  logic signed [15:0] beta [2][2];
  logic [15:0] e_inverse [2];
  logic [4:0] e_shift [2];
  logic [15:0] noise;
  logic [15:0] rank_two_noise;
  logic product_free;
  logic setup_load;
  logic signed [20:0] setup_multiplicand [2];
  logic signed [16:0] setup_multiplier [2];
  logic [4:0] setup_shift;
  logic signed [20:0] setup_base;
  logic signed [20:0] setup_combined;
  logic signed [15:0] setup_quotient [2];

  // product unit Y takes the set-up's operations in cycles that no RE
  // taken so far uses
  assign product_free = ~(|evaluated[8:3]);

  lane_prb_terms u_prb_terms (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(capture),
    .gram_in(forward_needed ? pilot_row[INTERFERER_BITS-1:CHANNEL_BITS] : chan_rsp_data[447:384]),
    .noise_in(setup_noise),
    .product_free(product_free),
    .previous_taken(previous_taken),
    .opening(live[12:4] & first[12:4]),
    .ready(terms_ready),
    .gain(gain),
    .a_term(a_term),
    .c_term(c_term),
    .b_term(b_term),
    .gain_inverse(gain_inverse),
    .gain_shift(gain_shift),
    .a_inverse(a_inverse),
    .a_shift(a_shift),
    .beta(beta),
    .e_inverse(e_inverse),
    .e_shift(e_shift),
    .noise(noise),
    .rank_two_noise(rank_two_noise),
    .product_load(setup_load),
    .product_multiplicand(setup_multiplicand),
    .product_multiplier(setup_multiplier),
    .product_shift(setup_shift),
    .product_base(setup_base),
    .combined(setup_combined),
    .quotient(setup_quotient)
  );

  // metric row: read before RE 11, folded at each hypothesis of the last
  // RE, written back
  typedef enum logic [2:0] {
    ROW_FREE,
    ROW_READ,
    ROW_WAIT,
    ROW_HELD,
    ROW_WRITE
  } row_state_t;

  row_state_t row_state;
  logic read_pending;
  logic row_last;
  logic [WINDOW_BITS-1:0] row_window;
  logic row_capture;
  logic write_done;

  assign row_capture = (row_state == ROW_WAIT) & met_rsp_valid;
  assign write_done = met_wr_valid & met_wr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_state <= ROW_FREE;
      read_pending <= 1'b0;
      met_rd_valid <= 1'b0;
    end else begin
      if ((take & (next_index == 4'd10))
          | (next_valid & (next_index == 4'd11) & (row_state == ROW_FREE) & ~read_pending)) begin
        read_pending <= 1'b1;
      end
      case (row_state)
        ROW_FREE: begin
          if (read_pending) begin
            row_state <= ROW_READ;
            read_pending <= 1'b0;
            met_rd_valid <= 1'b1;
          end
        end
        ROW_READ: begin
          if (met_rd_ready) begin
            row_state <= ROW_WAIT;
            met_rd_valid <= 1'b0;
          end
        end
        ROW_WAIT: begin
          if (met_rsp_valid) begin
            row_state <= ROW_HELD;
          end
        end
        ROW_HELD: begin
          if (live[STAGES-1] & last[STAGES-1]) begin
            row_state <= ROW_WRITE;
          end
        end
        default: begin
          if (write_done) begin
            row_state <= ROW_FREE;
          end
        end
      endcase
    end
  end

  // the row's write is offered once the older rows of its PRB are read
  assign met_wr_valid = (row_state == ROW_WRITE) & ~(|row_older);

  logic row_info_clock;

  clock_gate u_gate_row_info (
    .clk(clk),
    .enable(((row_state == ROW_FREE) & read_pending) | reset),
    .test_enable(scan_en),
    .gclk(row_info_clock)
  );

  always_ff @(posedge row_info_clock) begin
    met_rd_prb <= context_prb;
    row_last <= context_last;
    row_window <= context_window;
  end

  assign met_wr_prb = met_rd_prb;

  // pilot staging and output
  // A pilot is held in staging from its take, and its antennas arrive one a
  // cycle from the next cycle on. It moves to the output once the output is
  // free or handed off in the same cycle, from the cycle of its first antenna
  // on: what has arrived moves with it, and the antennas still to come go
  // straight to the output. The estimator reads antenna a in its step a, so an
  // antenna is always written before it is read. A pilot taken while the
  // output is free moves in the cycle after its take, and is offered from the
  // cycle after that.
  logic staged;
  logic staging_clock;
  logic [4*2*YP_BITS-1:0] staging_yp;
  logic [9:0] staging_prb;
  logic staging_port;
  logic [1:0] staging_bits;
  logic [29:0] cancelled;
  logic move;
  logic tracker_full;
  logic pilot_full;
  logic next_pilot_full;
  logic [ROWS-1:0] next_output_older;

  assign move = staged & (~pilot_full | (pilot_valid & pilot_ready));

  // antennas of the moved pilot still to arrive, by pipeline stage
  logic [3:0] follow;
  logic [3:0] arriving;
  logic [3:0] to_output;

  assign arriving = live[3:0] & pilot[3:0];
  assign to_output = arriving & (follow | {4{move}});

  always_ff @(posedge clk) begin
    if (reset) begin
      follow <= '0;
    end else begin
      follow <= {follow[2:0] | (arriving[2:0] & {3{move}}), 1'b0};
    end
  end

  always_comb begin
    if (move) begin
      next_pilot_full = 1'b1;
    end else if (pilot_valid & pilot_ready) begin
      next_pilot_full = 1'b0;
    end else begin
      next_pilot_full = pilot_full;
    end
  end

  // the offer is registered apart from the pilot it holds, so that take and
  // the clock gates behind it see a flip-flop
  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
      pilot_full <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      if (take & next_pilot) begin
        staged <= 1'b1;
      end else if (move) begin
        staged <= 1'b0;
      end
      pilot_full <= next_pilot_full;
      pilot_valid <= next_pilot_full & ~(|next_output_older);
    end
  end

  clock_gate u_gate_staging (
    .clk(clk),
    .enable((take & next_pilot) | (|arriving) | reset),
    .test_enable(scan_en),
    .gclk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (take & next_pilot) begin
      staging_prb <= (next_index == 4'd0) ? waiting_prb : context_prb;
      staging_port <= next_port;
      staging_bits <= next_bits;
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (arriving[antenna]) begin
        staging_yp[30*antenna+:30] <= cancelled;
      end
    end
  end

  logic output_clock;

  clock_gate u_gate_output (
    .clk(clk),
    .enable(move | (|to_output) | reset),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (move) begin
      pilot_item.prb <= staging_prb;
      pilot_item.port <= staging_port;
      pilot_item.bits <= staging_bits;
      pilot_item.yp <= staging_yp;
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (to_output[antenna]) begin
        pilot_item.yp[30*antenna+:30] <= cancelled;
      end
    end
  end

  // taking an RE
  logic take_prb_ready;
  logic next_evaluated;
  logic spaced;

  assign take_prb_ready = (next_index != 4'd0) | ((setup_state == SETUP_BUILD) & terms_ready & row_ready);
  assign next_evaluated = ~next_pilot | (next_index == 4'd0) | (next_index == 4'd11);
  assign spaced = ~(|live[FRONT_SPACING-2:0]) & ~(|evaluated[SPACING-2:0]);

  // a pilot may follow another once the staged one moves out in this cycle
  assign take = next_valid & (tokens != 3'd0) & spaced & take_prb_ready
                & ((next_index != 4'd11) | (row_state == ROW_HELD))
                & (~next_pilot | ((~staged | move) & ~tracker_full));

  lane_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(LANE_DEPTH)
  ) u_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(in_valid & ~(fifo_empty & take)),
    .push_entry(in_entry),
    .pop(take & ~fifo_empty),
    .empty(fifo_empty),
    .head(fifo_head)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
      evaluated <= '0;
      credit <= 1'b0;
    end else begin
      live <= {live[STAGES-2:0], take};
      evaluated <= {evaluated[STAGES-2:0], take & next_evaluated};
      credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[STAGES-2:0], next_index == 4'd0};
    last <= {last[STAGES-2:0], next_index == 4'd11};
    pilot <= {pilot[STAGES-2:0], next_pilot};
  end

  // front end
  logic signed [17:0] filtered_next [4];
  logic signed [17:0] filtered [4];

  lane_front_end u_front_end (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(take),
    .y_in(next_y),
    .xs_in(next_xs),
    .live(live[5:0]),
    .serving(channel_row[SERVING_BITS-1:0]),
    .interferer(channel_row[SERVING_BITS+CHANNEL_BITS-1:SERVING_BITS]),
    .cancelled(cancelled),
    .filtered_next(filtered_next),
    .filtered(filtered)
  );

  // metrics, RE sums and the row update
  lane_engine u_engine (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .live(evaluated),
    .first(first),
    .last(last),
    .pilot(pilot),
    .filtered_next(filtered_next),
    .filtered(filtered),
    .gain(gain),
    .a_term(a_term),
    .c_term(c_term),
    .b_term(b_term),
    .gain_inverse(gain_inverse),
    .gain_shift(gain_shift),
    .a_inverse(a_inverse),
    .a_shift(a_shift),
    .beta(beta),
    .e_inverse(e_inverse),
    .e_shift(e_shift),
    .noise(noise),
    .rank_two_noise(rank_two_noise),
    .setup_load(setup_load),
    .setup_multiplicand(setup_multiplicand),
    .setup_multiplier(setup_multiplier),
    .setup_shift(setup_shift),
    .setup_base(setup_base),
    .setup_combined(setup_combined),
    .setup_quotient(setup_quotient),
    .capture(row_capture),
    .row_in(met_rsp_data),
    .window(row_window),
    .row_out(met_wr_data)
  );

  // older rows of the PRB being set up, the PRB in hand, its metric row and
  // its pilots; each drops a row once it is read
  assign take_older = ((next_index == 4'd0) ? setup_older : context_older) & ~rows_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_older <= '0;
      context_older <= '0;
      row_older <= '0;
      staging_older <= '0;
      output_older <= '0;
    end else begin
      setup_older <= (setup_start ? older_found : setup_older) & ~rows_read;
      context_older <= ((take & (next_index == 4'd0)) ? setup_older : context_older) & ~rows_read;
      row_older <= (((row_state == ROW_FREE) & read_pending) ? context_older : row_older) & ~rows_read;
      staging_older <= ((take & next_pilot) ? take_older : staging_older) & ~rows_read;
      output_older <= next_output_older;
    end
  end

  always_comb begin
    if (move) begin
      next_output_older = staging_older & ~rows_read;
    end else begin
      next_output_older = output_older & ~rows_read;
    end
  end

  // pilots sent and not yet written, and completed rows
  logic [9:0] query_prb [2];
  logic [9:0] head_prb;

  assign query_prb[0] = chan_req_prb;
  assign query_prb[1] = head_prb;

  logic [ROWS-1:0] query_skip [2];

  assign query_skip[0] = '0;
  assign query_skip[1] = head_slot;

  lane_pilot_tracker #(
    .ROWS(ROWS)
  ) u_pilot_tracker (
    .clk(clk),
    .reset(reset),
    .push(take & next_pilot),
    .push_prb((next_index == 4'd0) ? waiting_prb : context_prb),
    .pop(pilot_written),
    .full(tracker_full),
    .push_rows(take_older),
    .rows_read(rows_read),
    .query_prb(query_prb),
    .query_skip(query_skip),
    .query_hit(pilot_hit)
  );

  lane_done_queue #(
    .DEPTH(ROWS)
  ) u_done_queue (
    .clk(clk),
    .reset(reset),
    .allocate(setup_start & candidate_last),
    .allocate_prb(candidate_prb),
    .space(done_space),
    .mark(write_done & row_last),
    .query_prb(candidate_prb),
    .query_slots(older_found),
    .freed(rows_read),
    .head_prb(head_prb),
    .head_slot(head_slot),
    .head_pilot_hit(pilot_hit[1]),
    .done_valid(done_valid),
    .done_prb(done_prb),
    .done_ready(done_ready)
  );

endmodule
