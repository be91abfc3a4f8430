package naics_model_pkg;

  import naics_arith_pkg::*;

  typedef struct packed {
    logic enable;
    logic [7:0] slots_per_frame;
    logic [7:0] slot;
    logic [15:0] noise;
    logic [15:0] nid;
    logic pilot_type;
    logic [9:0] base;
    logic [4:0] group_size;
  } configuration_t;

  class naics_model;

    logic [256:0] expected[$];

    // banks
    logic [191:0] serving [1024];
    logic [255:0] interferer [1024];
    logic [639:0] metric [1024];

    // carrier context
    logic pending_valid [4];
    configuration_t pending [4];
    logic active_valid [4];
    configuration_t active [4];
    logic packet_seen [4];
    logic [7:0] slot [4];
    logic [39:0] window [4];
    logic [3:0] symbol [4];
    logic [39:0] window_counter;

    // symbol in progress
    logic symbol_open;
    logic [1:0] symbol_carrier;
    logic symbol_last;
    logic symbol_accepted;

    // rows held from re 0 and the re sums
    logic [191:0] serving_held [1024];
    logic [255:0] interferer_held [1024];
    metric_set_t re_sum [1024];

    // open group
    logic group_open;
    logic [1:0] group_carrier;
    logic [9:0] group_number;
    group_sum_set_t group_sums;
    logic [9:0] group_prb [$];
    logic [191:0] group_channel [$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int prb = 0; prb < 1024; prb++) begin
        serving[prb] = '0;
        interferer[prb] = '0;
        metric[prb] = '0;
        serving_held[prb] = '0;
        interferer_held[prb] = '0;
        for (int hypothesis = 0; hypothesis < 25; hypothesis++) begin
          re_sum[prb][hypothesis] = 0;
        end
      end
      for (int carrier = 0; carrier < 4; carrier++) begin
        pending_valid[carrier] = 1'b0;
        pending[carrier] = '0;
        active_valid[carrier] = 1'b0;
        active[carrier] = '0;
        packet_seen[carrier] = 1'b0;
        slot[carrier] = '0;
        window[carrier] = '0;
        symbol[carrier] = '0;
      end
      window_counter = 40'd1;
      symbol_open = 1'b0;
      symbol_carrier = '0;
      symbol_last = 1'b0;
      symbol_accepted = 1'b0;
      group_open = 1'b0;
      group_carrier = '0;
      group_number = '0;
      group_prb.delete();
      group_channel.delete();
      expected.delete();
    endfunction

    function void serving_row(int unsigned prb, logic [191:0] row);
      serving[prb % 1024] = row;
    endfunction

    function void beat(logic [127:0] data, logic [7:0] user, logic last);
      if (user[0]) begin
        configure(user[5:4], data);
        return;
      end
      if (!symbol_open) begin
        start_symbol(user[5:4], user[1], user[2]);
      end
      if (symbol_accepted) begin
        resource_element(data, user[3], user[6]);
      end
      if (last) begin
        if (symbol_accepted && symbol_last) begin
          close_group();
        end
        symbol_open = 1'b0;
      end
    endfunction

    // configuration packet
    function void configure(logic [1:0] carrier, logic [127:0] data);
      pending[carrier].group_size = 5'(data[3:0]) + 5'd1;
      pending[carrier].base = data[13:4];
      pending[carrier].pilot_type = data[14];
      pending[carrier].nid = data[31:16];
      pending[carrier].noise = data[47:32];
      pending[carrier].slot = data[55:48];
      pending[carrier].slots_per_frame = data[63:56];
      pending[carrier].enable = data[64];
      pending_valid[carrier] = 1'b1;
      packet_seen[carrier] = 1'b1;
    endfunction

    // symbol and window start
    function void start_symbol(logic [1:0] carrier, logic first, logic last);
      symbol_open = 1'b1;
      symbol_carrier = carrier;
      symbol_last = last;
      if (first) begin
        if (pending_valid[carrier]) begin
          active[carrier] = pending[carrier];
          active_valid[carrier] = 1'b1;
        end
        if (packet_seen[carrier]) begin
          slot[carrier] = active[carrier].slot;
        end else begin
          slot[carrier] = next_slot(slot[carrier], active[carrier].slots_per_frame);
        end
        packet_seen[carrier] = 1'b0;
        window[carrier] = window_counter;
        window_counter = window_counter + 40'd1;
        symbol[carrier] = '0;
      end else begin
        symbol[carrier] = symbol[carrier] + 4'd1;
      end
      symbol_accepted = active_valid[carrier] && active[carrier].enable;
    endfunction

    // slots per frame of 0 is outside the range and is taken as 256
    function logic [7:0] next_slot(logic [7:0] current, logic [7:0] slots_per_frame);
      logic [8:0] advanced;
      advanced = 9'(current) + 9'd1;
      if (slots_per_frame != 8'd0) begin
        advanced = advanced % 9'(slots_per_frame);
      end
      return advanced[7:0];
    endfunction

    // one re of an enabled carrier
    function void resource_element(logic [127:0] data, logic pilot, logic port);
      configuration_t settings;
      logic [9:0] prb;
      logic [3:0] index;
      logic [119:0] yp;
      logic [1:0] bits;
      int unsigned position;
      metric_set_t metrics;
      settings = active[symbol_carrier];
      prb = data[121:112];
      index = data[125:122];
      if (index == 4'd0) begin
        if (symbol_last) begin
          leave_group(prb);
        end
        serving_held[prb] = serving[prb];
        interferer_held[prb] = interferer[prb];
        for (int hypothesis = 0; hypothesis < 25; hypothesis++) begin
          re_sum[prb][hypothesis] = 0;
        end
      end
      yp = serving_cancel(data[95:0], data[111:96], serving_held[prb]);
      if (pilot) begin
        position = sequence_index(settings.pilot_type, prb, settings.base, index);
        bits = gold_bits(settings.pilot_type, settings.nid, slot[symbol_carrier], symbol[symbol_carrier], position);
        interferer[prb] = estimator_update(interferer[prb], yp, port, bits);
      end else begin
        metrics = re_metrics(yp, interferer_held[prb], settings.noise);
        for (int hypothesis = 0; hypothesis < 25; hypothesis++) begin
          re_sum[prb][hypothesis] = re_sum[prb][hypothesis] + metrics[hypothesis];
        end
      end
      if (index == 4'd11) begin
        metric[prb] = row_update(metric[prb], re_sum[prb], window[symbol_carrier]);
        if (symbol_last) begin
          decide(prb);
        end
      end
    endfunction

    // a prb of another group closes the open one at its first re
    function void leave_group(logic [9:0] prb);
      configuration_t settings;
      logic [9:0] group;
      settings = active[symbol_carrier];
      group = (prb - settings.base) / 10'(settings.group_size);
      if (group_open && (group != group_number || symbol_carrier != group_carrier)) begin
        close_group();
      end
    endfunction

    // close order entry of a prb
    function void decide(logic [9:0] prb);
      configuration_t settings;
      logic [9:0] offset;
      logic [9:0] group;
      logic group_last;
      settings = active[symbol_carrier];
      offset = prb - settings.base;
      group = offset / 10'(settings.group_size);
      group_last = offset % 10'(settings.group_size) == 10'(settings.group_size) - 10'd1;
      if (group_open && (group != group_number || symbol_carrier != group_carrier)) begin
        close_group();
      end
      if (!group_open) begin
        group_open = 1'b1;
        group_carrier = symbol_carrier;
        group_number = group;
        for (int hypothesis = 0; hypothesis < 25; hypothesis++) begin
          group_sums[hypothesis] = 0;
        end
      end
      group_sums = group_add(group_sums, metric[prb]);
      group_prb.push_back(prb);
      group_channel.push_back(interferer[prb][191:0]);
      if (group_last) begin
        close_group();
      end
    endfunction

    function void close_group();
      logic [4:0] winner;
      logic [255:0] data;
      if (!group_open) begin
        return;
      end
      winner = 5'(best_hypothesis(group_sums));
      for (int i = 0; i < group_prb.size(); i++) begin
        data = '0;
        data[191:0] = group_channel[i];
        data[201:192] = group_prb[i];
        data[206:202] = winner;
        data[209:208] = group_carrier;
        expected.push_back({i == group_prb.size() - 1, data});
      end
      group_prb.delete();
      group_channel.delete();
      group_open = 1'b0;
    endfunction

  endclass

endpackage
