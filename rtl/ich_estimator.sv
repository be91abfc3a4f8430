module ich_estimator
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic sequence_load,
  input  sequence_request_t sequence_request,
  output logic [1:0] sequence_bits,

  input  logic [LANES-1:0] pilot_valid,
  input  pilot_item_t pilot_item [LANES],
  output logic [LANES-1:0] pilot_ready,
  output logic [LANES-1:0] pilot_written,
  output logic [INTERFERER_BITS-1:0] pilot_row [LANES],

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

  // an engine serves two lanes or one, with two units (the I and Q parts of one antenna),
  // and so takes a pilot per four cycles; a PRB stays with its lane, so no PRB is in two
  // engines
  localparam int ENGINES = (LANES + 1) / 2;
  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  gold_sequence u_gold_sequence (
    .clk(clk),
    .sequence_load(sequence_load),
    .sequence_request(sequence_request),
    .sequence_bits(sequence_bits)
  );

  // bank ports of the engines
  logic [ENGINES-1:0] engine_rd_valid;
  logic [9:0] engine_rd_prb [ENGINES];
  logic [ENGINES-1:0] engine_rd_ready;
  logic [ENGINES-1:0] engine_rsp_valid;
  logic [ENGINES-1:0] engine_wr_valid;
  logic [9:0] engine_wr_prb [ENGINES];
  logic [INTERFERER_BITS-1:0] engine_wr_data [ENGINES];
  logic [ENGINES-1:0] engine_wr_ready;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int FIRST = 2 * e;
    localparam int SERVED = (LANES - FIRST > 1) ? 2 : 1;
    localparam int UNITS = 2;
    localparam int STEPS = 8 / UNITS;
    localparam int STEP_BITS = $clog2(STEPS);
    localparam int FIRST_STEPS = 3 - UNITS;

    // lane choice and pilot estimate
    logic lane;
    logic lane_valid;
    logic other_valid;
    logic busy;
    logic [STEP_BITS-1:0] step;
    logic last;
    logic [SERVED-1:0] ready;
    pilot_item_t item;
    logic [12*UNITS-1:0] estimate_values;
    logic store;
    logic [STEP_BITS-1:0] store_step;

    // the pilot waiting for the row stage
    logic occupied;
    logic entry_estimated;
    logic [9:0] entry_prb;
    logic entry_port;
    logic entry_lane;
    logic [95:0] entry_estimate;
    logic allocate;
    logic head_ready;
    logic load;
    logic [191:0] load_source;

    // its source
    logic waiting;
    logic match_row;
    logic match_write;
    logic row_item;
    logic row_entry;
    logic write_item;
    logic write_entry;
    logic entry_item;
    logic ready_held;
    logic ready_response;
    logic land;
    logic [15:0] other_next;
    logic other_wait;

    // row stage
    logic row_valid;
    logic [STEP_BITS-1:0] row_step;
    logic [191:0] row_channel;
    logic [191:0] row_turned;
    logic [9:0] row_prb;
    logic row_lane;
    logic row_port;
    logic row_free;
    logic turn;
    logic issue;
    logic move;
    logic moved;
    logic [191:0] row_next;
    logic [15:0] row_other;
    logic row_other_wait;
    logic [12*UNITS-1:0] gram_first;
    logic [12*UNITS-1:0] gram_second;
    logic [12*UNITS-1:0] gram_crossed;
    logic [12*UNITS-1:0] gram_squared;
    logic [47:0] terms;

    // write register
    logic write_valid;
    logic write_summed;
    logic write_held;
    logic write_landed;
    logic write_port;
    logic write_lane;
    logic [191:0] write_channel;
    logic [63:0] write_terms;
    logic [9:0] write_prb;
    logic write_transfer;
    logic [SERVED-1:0] written;

    assign load = head_ready & row_free;
    assign row_free = ~row_valid | move;
    assign write_transfer = engine_wr_valid[e] & engine_wr_ready[e];

    // the estimate reads the item that the lane holds, and the transfer is its last
    // step; a lane stays chosen until the other one has a pilot, so that a lone lane
    // starts its next pilot at once
    if (SERVED > 1) begin : g_pair
      assign item = lane ? pilot_item[FIRST + 1] : pilot_item[FIRST];
      assign lane_valid = lane ? pilot_valid[FIRST + 1] : pilot_valid[FIRST];
      assign other_valid = lane ? pilot_valid[FIRST] : pilot_valid[FIRST + 1];
    end else begin : g_lone
      assign item = pilot_item[FIRST];
      assign lane_valid = pilot_valid[FIRST];
      assign other_valid = 1'b0;
    end

    for (genvar u = 0; u < UNITS; u++) begin : g_estimate
      logic [YP_BITS-1:0] received_i;
      logic [YP_BITS-1:0] received_q;

      always_comb begin
        received_i = '0;
        received_q = '0;
        for (int s = 0; s < STEPS; s++) begin
          if (step == STEP_BITS'(s)) begin
            received_i = item.yp[30*((s*UNITS + u) / 2) +: YP_BITS];
            received_q = item.yp[30*((s*UNITS + u) / 2) + YP_BITS +: YP_BITS];
          end
        end
      end

      ich_pilot_estimate u_pilot_estimate (
        .clk(clk),
        .received_i(received_i),
        .received_q(received_q),
        .quadrature(1'(u)),
        .bits(item.bits),
        .estimate(estimate_values[12*u +: 12])
      );
    end

    assign allocate = ~busy & lane_valid & (~occupied | load);
    assign last = busy & (step == STEP_BITS'(STEPS - 1));

    always_ff @(posedge clk) begin
      if (reset) begin
        busy <= 1'b0;
        step <= '0;
        lane <= 1'b0;
        ready <= '0;
        store <= 1'b0;
        occupied <= 1'b0;
        entry_estimated <= 1'b0;
      end else begin
        if (allocate) begin
          busy <= 1'b1;
        end else if (last) begin
          busy <= 1'b0;
        end
        if (last) begin
          step <= '0;
        end else if (allocate | busy) begin
          step <= step + 1'b1;
        end
        if ((last | (~busy & ~lane_valid)) & other_valid) begin
          lane <= ~lane;
        end
        for (int k = 0; k < SERVED; k++) begin
          ready[k] <= (lane == 1'(k)) & busy & (step == STEP_BITS'(STEPS - 2));
        end
        store <= allocate | busy;
        if (allocate) begin
          occupied <= 1'b1;
        end else if (load) begin
          occupied <= 1'b0;
        end
        if (allocate) begin
          entry_estimated <= 1'b0;
        end else if (store & (store_step == STEP_BITS'(FIRST_STEPS - 1))) begin
          entry_estimated <= 1'b1;
        end
      end
    end

    assign pilot_ready[FIRST +: SERVED] = ready;

    always_ff @(posedge clk) begin
      store_step <= step;
      if (allocate) begin
        entry_prb <= item.prb;
        entry_port <= item.port;
        entry_lane <= lane;
      end
      for (int t = 0; t < STEPS; t++) begin
        if (store & (store_step == STEP_BITS'(t))) begin
          entry_estimate[12*UNITS*t +: 12*UNITS] <= estimate_values;
        end
      end
    end

    // the entry's row comes from the row stage as it leaves, else from the write
    // register, else from the bank; a response that the row stage cannot take waits in
    // the free write register, or is read again
    assign engine_rd_valid[e] = occupied & ~match_row & ~match_write & ~waiting;
    assign engine_rd_prb[e] = entry_prb;

    // late response last
    assign ready_held = occupied & entry_estimated & (match_row ? move : (match_write & (write_summed | write_landed)));
    assign ready_response = occupied & entry_estimated & ~match_row & ~match_write & waiting & row_free;
    assign head_ready = ready_held | (ready_response & engine_rsp_valid[e]);
    // nothing lands in a transfer, so that the lane can take the written row a cycle later
    assign land = engine_rsp_valid[e] & waiting & ~ready_response & ~write_valid & ~move;

    // only the pilot's own diagonal is summed; the other port's does not change, and
    // every write keeps a row consistent, so it comes with the source row
    always_comb begin
      other_wait = 1'b0;
      if (match_row) begin
        load_source = row_turned;
        other_next = row_other;
        other_wait = row_port != entry_port;
      end else if (match_write) begin
        load_source = write_channel;
        other_next = entry_port ? write_terms[15:0] : write_terms[31:16];
      end else begin
        load_source = rsp_data[191:0];
        other_next = entry_port ? rsp_data[207:192] : rsp_data[223:208];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting <= 1'b0;
      end else begin
        waiting <= (waiting | (engine_rd_valid[e] & engine_rd_ready[e])) & ~engine_rsp_valid[e];
      end
    end

    // matches registered from the PRBs to come, the late choices last
    assign row_item = row_prb == item.prb;
    assign row_entry = row_prb == entry_prb;
    assign write_item = write_prb == item.prb;
    assign write_entry = write_prb == entry_prb;
    assign entry_item = entry_prb == item.prb;

    always_ff @(posedge clk) begin
      if (reset) begin
        match_row <= 1'b0;
        match_write <= 1'b0;
      end else begin
        if (load) begin
          match_row <= ~allocate | entry_item;
        end else begin
          match_row <= row_valid & ~move & (allocate ? row_item : row_entry);
        end
        if (move) begin
          match_write <= allocate ? row_item : row_entry;
        end else if (land) begin
          match_write <= 1'b1;
        end else begin
          match_write <= (write_held | (write_landed & ~load)) & (allocate ? write_item : write_entry);
        end
      end
    end

    // the row turns by an antenna after each antenna's steps, so that the parts in use
    // and the antenna to update are at the bottom; one more turn puts it in order as it
    // leaves, and the last step waits for the move
    assign move = row_valid & (row_step == STEP_BITS'(STEPS - 1)) & ~write_valid;
    assign issue = row_valid & ((row_step != STEP_BITS'(STEPS - 1)) | move);
    assign turn = row_valid & (row_step != STEP_BITS'(STEPS - 1));
    assign row_turned = {row_channel[47:0], row_channel[191:48]};

    always_comb begin
      logic [191:0] source;
      logic [23:0] estimate;
      logic port;
      logic [23:0] entry;
      logic signed [12:0] sum_i;
      logic signed [12:0] sum_q;
      if (turn) begin
        source = row_turned;
        estimate = '0;
        for (int a = 1; a < 4; a++) begin
          if (int'(row_step) == a - 1) begin
            estimate = entry_estimate[24*a +: 24];
          end
        end
        port = row_port;
      end else begin
        source = load_source;
        estimate = entry_estimate[23:0];
        port = entry_port;
      end
      entry = port ? source[47:24] : source[23:0];
      sum_i = 13'(signed'(entry[11:0])) + 13'(signed'(estimate[11:0]));
      sum_q = 13'(signed'(entry[23:12])) + 13'(signed'(estimate[23:12]));
      row_next = source;
      if (port) begin
        row_next[47:24] = {12'(sum_q >>> 1), 12'(sum_i >>> 1)};
      end else begin
        row_next[23:0] = {12'(sum_q >>> 1), 12'(sum_i >>> 1)};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid <= 1'b0;
        row_step <= '0;
        row_other_wait <= 1'b0;
        moved <= 1'b0;
      end else begin
        if (load) begin
          row_valid <= 1'b1;
        end else if (move) begin
          row_valid <= 1'b0;
        end
        if (load) begin
          row_step <= '0;
        end else if (row_valid & (row_step != STEP_BITS'(STEPS - 1))) begin
          row_step <= row_step + 1'b1;
        end
        if (load) begin
          row_other_wait <= other_wait;
        end else if (moved) begin
          row_other_wait <= 1'b0;
        end
        moved <= move;
      end
    end

    // a row taken as it leaves with the other port gets its diagonal with the terms
    always_ff @(posedge clk) begin
      if (load | turn) begin
        row_channel <= row_next;
      end
      if (load) begin
        row_prb <= entry_prb;
        row_lane <= entry_lane;
        row_port <= entry_port;
        row_other <= other_next;
      end else if (moved & row_other_wait) begin
        row_other <= terms[15:0];
      end
    end

    // I and Q parts of the bottom antenna
    always_comb begin
      for (int u = 0; u < UNITS; u++) begin
        logic part;
        part = 1'(u);
        gram_first[12*u +: 12] = part ? row_channel[23:12] : row_channel[11:0];
        gram_second[12*u +: 12] = part ? row_channel[47:36] : row_channel[35:24];
        gram_crossed[12*u +: 12] = part ? row_channel[35:24] : row_channel[47:36];
        gram_squared[12*u +: 12] = row_port ? gram_second[12*u +: 12] : gram_first[12*u +: 12];
      end
    end

    ich_gram_terms #(
      .PARTS(UNITS)
    ) u_gram_terms (
      .clk(clk),
      .reset(reset),
      .issue(issue),
      .issue_first(row_step == '0),
      .issue_last(row_step == STEP_BITS'(STEPS - 1)),
      .first(gram_first),
      .second(gram_second),
      .crossed(gram_crossed),
      .squared(gram_squared),
      .terms(terms)
    );

    // the terms come the cycle after the move; a move waits for an empty register,
    // which keeps wr_ready off the row stage
    assign engine_wr_valid[e] = write_valid & write_summed;
    assign engine_wr_prb[e] = write_prb;
    assign engine_wr_data[e] = {write_terms, write_channel};

    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid <= 1'b0;
        write_summed <= 1'b0;
        write_held <= 1'b0;
        write_landed <= 1'b0;
      end else begin
        if (move) begin
          write_valid <= 1'b1;
          write_summed <= 1'b0;
          write_held <= 1'b1;
          write_landed <= 1'b0;
        end else begin
          if (write_transfer) begin
            write_valid <= 1'b0;
          end
          if (moved) begin
            write_summed <= 1'b1;
          end
          if (land) begin
            write_held <= 1'b0;
            write_landed <= 1'b1;
          end else if (load) begin
            write_landed <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (move) begin
        write_channel <= row_turned;
        write_prb <= row_prb;
        write_lane <= row_lane;
        write_port <= row_port;
      end else if (land) begin
        write_channel <= rsp_data[191:0];
        write_prb <= entry_prb;
      end
      if (land) begin
        write_terms <= rsp_data[255:192];
      end else begin
        if (move & row_port) begin
          write_terms[15:0] <= row_other;
        end
        if (move & ~row_port) begin
          write_terms[31:16] <= row_other;
        end
        if (moved & write_port) begin
          write_terms[31:16] <= terms[15:0];
        end
        if (moved & ~write_port) begin
          write_terms[15:0] <= terms[15:0];
        end
        if (moved) begin
          write_terms[63:32] <= terms[47:16];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        written <= '0;
      end else begin
        for (int k = 0; k < SERVED; k++) begin
          written[k] <= write_transfer & (write_lane == 1'(k));
        end
      end
    end

    assign pilot_written[FIRST +: SERVED] = written;

    // written rows for the lanes' set-up
    for (genvar k = 0; k < SERVED; k++) begin : g_row
      assign pilot_row[FIRST + k] = engine_wr_data[e];
    end
  end

  // bank ports shared by the engines
  if (ENGINES == 1) begin : g_alone
    assign rd_valid = engine_rd_valid[0];
    assign rd_prb = engine_rd_prb[0];
    assign engine_rd_ready[0] = rd_ready;
    assign engine_rsp_valid[0] = rsp_valid;
    assign wr_valid = engine_wr_valid[0];
    assign wr_prb = engine_wr_prb[0];
    assign wr_data = engine_wr_data[0];
    assign engine_wr_ready[0] = wr_ready;
  end else begin : g_shared
    // a request keeps the port until it is transferred, and the port then goes round;
    // responses come in read order
    logic read_held;
    logic [ENGINE_BITS-1:0] read_owner;
    logic [ENGINE_BITS-1:0] read_choice;
    logic write_held;
    logic [ENGINE_BITS-1:0] write_owner;
    logic [ENGINE_BITS-1:0] write_choice;
    logic [ENGINE_BITS-1:0] order [ENGINES];
    logic [ENGINE_BITS:0] order_count;

    function automatic logic [ENGINE_BITS-1:0] next_owner(input logic [ENGINES-1:0] requests, input logic [ENGINE_BITS-1:0] owner);
      logic found;
      logic [ENGINE_BITS-1:0] choice;
      found = 1'b0;
      choice = owner;
      for (int i = 1; i <= ENGINES; i++) begin
        for (int k = 0; k < ENGINES; k++) begin
          if (~found & requests[k] & ((int'(owner) + i) % ENGINES == k)) begin
            found = 1'b1;
            choice = ENGINE_BITS'(k);
          end
        end
      end
      return choice;
    endfunction

    assign read_choice = read_held ? read_owner : next_owner(engine_rd_valid, read_owner);
    assign write_choice = write_held ? write_owner : next_owner(engine_wr_valid, write_owner);
    assign rd_valid = |engine_rd_valid;
    assign wr_valid = |engine_wr_valid;

    always_comb begin
      rd_prb = engine_rd_prb[0];
      wr_prb = engine_wr_prb[0];
      wr_data = engine_wr_data[0];
      for (int k = 1; k < ENGINES; k++) begin
        if (read_choice == ENGINE_BITS'(k)) begin
          rd_prb = engine_rd_prb[k];
        end
        if (write_choice == ENGINE_BITS'(k)) begin
          wr_prb = engine_wr_prb[k];
          wr_data = engine_wr_data[k];
        end
      end
      for (int k = 0; k < ENGINES; k++) begin
        engine_rd_ready[k] = rd_ready & (read_choice == ENGINE_BITS'(k));
        engine_wr_ready[k] = wr_ready & (write_choice == ENGINE_BITS'(k));
        engine_rsp_valid[k] = rsp_valid & (order[0] == ENGINE_BITS'(k));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_held <= 1'b0;
        read_owner <= '0;
        write_held <= 1'b0;
        write_owner <= '0;
        order_count <= '0;
      end else begin
        read_held <= rd_valid & ~rd_ready;
        read_owner <= read_choice;
        write_held <= wr_valid & ~wr_ready;
        write_owner <= write_choice;
        order_count <= order_count + (ENGINE_BITS + 1)'(rd_valid & rd_ready) - (ENGINE_BITS + 1)'(rsp_valid);
      end
    end

    // engines of the reads in flight, oldest first
    always_ff @(posedge clk) begin
      for (int i = 0; i < ENGINES; i++) begin
        if (rd_valid & rd_ready & (int'(order_count) - int'(rsp_valid) == i)) begin
          order[i] <= read_choice;
        end else if (rsp_valid & (i < ENGINES - 1)) begin
          order[i] <= order[(i + 1) % ENGINES];
        end
      end
    end
  end

endmodule
