module re_close_queue
  import naics_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,

  // entries of one beat, the PRB entry before the end of its symbol
  input  logic push_prb,
  input  logic push_end,
  input  logic [1:0] carrier,
  input  logic [9:0] prb,
  input  logic [9:0] offset,
  input  logic [3:0] group_minus_one,
  output logic space,

  output logic close_valid,
  output close_item_t close_item,
  input  logic close_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  // group of the PRB, in stages of 4, 3 and 3 quotient bits
  logic first_prb;
  logic first_end;
  logic [1:0] first_carrier;
  logic [9:0] first_prb_number;
  logic [9:0] first_offset;
  logic [4:0] first_divisor;

  logic second_prb;
  logic second_end;
  logic [1:0] second_carrier;
  logic [9:0] second_prb_number;
  logic [5:0] second_low;
  logic [4:0] second_divisor;
  logic [3:0] second_quotient;
  logic [3:0] second_remainder;

  logic third_prb;
  logic third_end;
  logic [1:0] third_carrier;
  logic [9:0] third_prb_number;
  logic [2:0] third_low;
  logic [4:0] third_divisor;
  logic [6:0] third_quotient;
  logic [3:0] third_remainder;

  // restoring division by one to sixteen
  logic [3:0] first_quotient;
  logic [3:0] first_remainder;
  logic [2:0] second_bits;
  logic [3:0] second_next_remainder;
  logic [2:0] third_bits;
  logic [3:0] third_next_remainder;

  always_comb begin
    logic [4:0] partial;
    partial = 5'd0;
    for (int i = 3; i >= 0; i--) begin
      partial = {partial[3:0], first_offset[6 + i]};
      first_quotient[i] = (partial >= first_divisor);
      if (first_quotient[i]) begin
        partial = partial - first_divisor;
      end
    end
    first_remainder = partial[3:0];
  end

  always_comb begin
    logic [4:0] partial;
    partial = {1'b0, second_remainder};
    for (int i = 2; i >= 0; i--) begin
      partial = {partial[3:0], second_low[3 + i]};
      second_bits[i] = (partial >= second_divisor);
      if (second_bits[i]) begin
        partial = partial - second_divisor;
      end
    end
    second_next_remainder = partial[3:0];
  end

  always_comb begin
    logic [4:0] partial;
    partial = {1'b0, third_remainder};
    for (int i = 2; i >= 0; i--) begin
      partial = {partial[3:0], third_low[i]};
      third_bits[i] = (partial >= third_divisor);
      if (third_bits[i]) begin
        partial = partial - third_divisor;
      end
    end
    third_next_remainder = partial[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_prb <= 1'b0;
      first_end <= 1'b0;
      second_prb <= 1'b0;
      second_end <= 1'b0;
      third_prb <= 1'b0;
      third_end <= 1'b0;
    end else begin
      first_prb <= push_prb;
      first_end <= push_end;
      second_prb <= first_prb;
      second_end <= first_end;
      third_prb <= second_prb;
      third_end <= second_end;
    end
  end

  always_ff @(posedge clk) begin
    first_carrier <= carrier;
    first_prb_number <= prb;
    first_offset <= offset;
    first_divisor <= {1'b0, group_minus_one} + 5'd1;
    second_carrier <= first_carrier;
    second_prb_number <= first_prb_number;
    second_low <= first_offset[5:0];
    second_divisor <= first_divisor;
    second_quotient <= first_quotient;
    second_remainder <= first_remainder;
    third_carrier <= second_carrier;
    third_prb_number <= second_prb_number;
    third_low <= second_low[2:0];
    third_divisor <= second_divisor;
    third_quotient <= {second_quotient, second_bits};
    third_remainder <= second_next_remainder;
  end

  // entries written by the last stage
  close_item_t prb_entry;
  close_item_t end_entry;

  always_comb begin
    prb_entry.symbol_end = 1'b0;
    prb_entry.carrier = third_carrier;
    prb_entry.prb = third_prb_number;
    prb_entry.group = {third_quotient, third_bits};
    prb_entry.group_last = ({1'b0, third_next_remainder} == third_divisor - 5'd1);
    end_entry = '0;
    end_entry.symbol_end = 1'b1;
    end_entry.carrier = third_carrier;
  end

  // queue with its head in entry 0
  close_item_t [DEPTH-1:0] entries;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;
  logic pop;
  logic [COUNT_BITS-1:0] kept;
  logic [COUNT_BITS-1:0] end_slot;
  logic [1:0] incoming;
  logic [1:0] completing;

  assign pop = close_valid & close_ready;
  assign kept = count - COUNT_BITS'(pop);
  assign end_slot = kept + COUNT_BITS'(third_prb);
  assign incoming = 2'(push_prb) + 2'(push_end);
  assign completing = 2'(third_prb) + 2'(third_end);
  assign close_item = entries[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (third_end & (end_slot == COUNT_BITS'(i))) begin
        entries[i] <= end_entry;
      end else if (third_prb & (kept == COUNT_BITS'(i))) begin
        entries[i] <= prb_entry;
      end else if (pop & (i < DEPTH - 1)) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

  // the reservation counts entries still in the divider
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      close_valid <= 1'b0;
      reserved <= '0;
      space <= 1'b0;
    end else begin
      count <= kept + COUNT_BITS'(completing);
      close_valid <= (kept + COUNT_BITS'(completing)) != '0;
      reserved <= reserved + COUNT_BITS'(incoming) - COUNT_BITS'(pop);
      space <= (reserved + COUNT_BITS'(incoming) - COUNT_BITS'(pop)) <= COUNT_BITS'(DEPTH - 2);
    end
  end

endmodule
