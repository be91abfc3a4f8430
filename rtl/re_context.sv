module re_context
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // beat at the head of the port buffer
  input  logic take,
  input  logic configuration,
  input  logic [1:0] carrier,
  input  logic first_symbol,
  input  logic symbol_last_beat,
  input  logic [9:0] prb,
  input  logic [3:0] packet_group_minus_one,
  input  logic [9:0] packet_base,
  input  logic packet_type,
  input  logic [15:0] packet_nid,
  input  logic [15:0] packet_noise,
  input  logic [7:0] packet_slot,
  input  logic [7:0] packet_slots_per_frame,
  input  logic packet_enable,

  // values that apply to the beat
  output logic enable,
  output logic [3:0] group_minus_one,
  output logic [9:0] offset,
  output logic pilot_type,
  output logic [15:0] nid,
  output logic [15:0] noise,
  output logic [7:0] slot,
  output logic [WINDOW_BITS-1:0] window,
  output logic [3:0] symbol
);

  // pending configuration, written by packets
  logic [CARRIERS-1:0] pending_enable;
  logic [CARRIERS-1:0] fresh;
  logic [3:0] pending_group [CARRIERS];
  logic [9:0] pending_base [CARRIERS];
  logic [CARRIERS-1:0] pending_type;
  logic [15:0] pending_nid [CARRIERS];
  logic [15:0] pending_noise [CARRIERS];
  logic [7:0] pending_slot [CARRIERS];
  logic [7:0] pending_slots_per_frame [CARRIERS];

  // active configuration, latched at a window start
  logic [CARRIERS-1:0] active_enable;
  logic [3:0] active_group [CARRIERS];
  logic [9:0] active_base [CARRIERS];
  logic [CARRIERS-1:0] active_type;
  logic [15:0] active_nid [CARRIERS];
  logic [15:0] active_noise [CARRIERS];
  logic [7:0] current_slot [CARRIERS];
  logic [WINDOW_BITS-1:0] current_window [CARRIERS];
  logic [3:0] current_symbol [CARRIERS];

  logic [WINDOW_BITS-1:0] window_counter;
  logic in_symbol;

  logic data_beat;
  logic symbol_start;
  logic window_start;
  logic [7:0] start_slot;

  assign data_beat = ~configuration;
  assign symbol_start = data_beat & ~in_symbol;
  assign window_start = symbol_start & first_symbol;

  // slot of a new window, for every carrier before the carrier is chosen
  logic [7:0] carrier_start_slot [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_slot
    logic [8:0] slot_plus_one;
    logic [8:0] slots_per_frame;
    logic [7:0] advanced_slot;

    assign slot_plus_one = {1'b0, current_slot[c]} + 9'd1;
    assign slots_per_frame = {1'b0, pending_slots_per_frame[c]};

    always_comb begin
      if (slot_plus_one >= slots_per_frame) begin
        advanced_slot = 8'(slot_plus_one - slots_per_frame);
      end else begin
        advanced_slot = slot_plus_one[7:0];
      end
    end

    assign carrier_start_slot[c] = fresh[c] ? pending_slot[c] : advanced_slot;
  end

  assign start_slot = carrier_start_slot[carrier];

  // PRB less each base, before the carrier is chosen
  logic [9:0] pending_offset [CARRIERS];
  logic [9:0] active_offset [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_offset
    assign pending_offset[c] = prb - pending_base[c];
    assign active_offset[c] = prb - active_base[c];
  end

  // values for this beat
  always_comb begin
    if (window_start) begin
      enable = pending_enable[carrier];
      group_minus_one = pending_group[carrier];
      offset = pending_offset[carrier];
      pilot_type = pending_type[carrier];
      nid = pending_nid[carrier];
      noise = pending_noise[carrier];
      slot = start_slot;
      window = window_counter;
      symbol = 4'd0;
    end else begin
      enable = active_enable[carrier];
      group_minus_one = active_group[carrier];
      offset = active_offset[carrier];
      pilot_type = active_type[carrier];
      nid = active_nid[carrier];
      noise = active_noise[carrier];
      slot = current_slot[carrier];
      window = current_window[carrier];
      if (symbol_start) begin
        symbol = current_symbol[carrier] + 4'd1;
      end else begin
        symbol = current_symbol[carrier];
      end
    end
  end

  // symbol tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      in_symbol <= 1'b0;
      window_counter <= WINDOW_BITS'(1);
    end else if (take & data_beat) begin
      in_symbol <= ~symbol_last_beat;
      if (window_start) begin
        window_counter <= window_counter + WINDOW_BITS'(1);
      end
    end
  end

  // carrier table
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic selected;

    assign selected = take & (carrier == 2'(c));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_enable[c] <= 1'b0;
        fresh[c] <= 1'b0;
        active_enable[c] <= 1'b0;
      end else if (selected) begin
        if (configuration) begin
          pending_enable[c] <= packet_enable;
          fresh[c] <= 1'b1;
        end else if (window_start) begin
          fresh[c] <= 1'b0;
          active_enable[c] <= pending_enable[c];
        end
      end
    end

    // fields matter only after a packet has set them, so they need no reset
    always_ff @(posedge clk) begin
      if (selected & configuration) begin
        pending_group[c] <= packet_group_minus_one;
        pending_base[c] <= packet_base;
        pending_type[c] <= packet_type;
        pending_nid[c] <= packet_nid;
        pending_noise[c] <= packet_noise;
        pending_slot[c] <= packet_slot;
        pending_slots_per_frame[c] <= packet_slots_per_frame;
      end
      if (selected & data_beat) begin
        current_symbol[c] <= symbol;
      end
      if (selected & window_start) begin
        current_slot[c] <= start_slot;
        current_window[c] <= window_counter;
        active_group[c] <= pending_group[c];
        active_base[c] <= pending_base[c];
        active_type[c] <= pending_type[c];
        active_nid[c] <= pending_nid[c];
        active_noise[c] <= pending_noise[c];
      end
    end
  end

endmodule
