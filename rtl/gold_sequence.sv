module gold_sequence
  import naics_pkg::*;
(
  input  logic clk,

  // request of the beat at the head of the port buffer, loaded as the beat
  // moves to the ingress's second stage
  input  logic sequence_load,
  input  sequence_request_t sequence_request,

  // bits of the request loaded last, valid from the second cycle after its
  // load while no other request is loaded
  output logic [1:0] sequence_bits
);

  // Every pair is computed afresh from its own symbol and index, so no pilot
  // waits for a restart. Tables by chunk of 64 bits give x1's state and the
  // mask of x2's first bit over c_init, and the mask is stepped to the pair.
  localparam int LENGTH = 31;
  localparam int OFFSET = 1600;
  localparam int STEP = 64;
  localparam int CHUNKS = 192;
  localparam logic [LENGTH-1:0] FIRST_TAPS = LENGTH'(4'b1001);
  localparam logic [LENGTH-1:0] SECOND_TAPS = LENGTH'(4'b1111);

  // the mask of x(n + 1) from the mask of x(n), both over x(0 .. 30)
  function automatic logic [LENGTH-1:0] step(input logic [LENGTH-1:0] mask, input logic [LENGTH-1:0] taps);
    return {mask[LENGTH-2:0], 1'b0} ^ (mask[LENGTH-1] ? taps : '0);
  endfunction

  // x1 from its fixed start, by chunk
  function automatic logic [CHUNKS-1:0][LENGTH-1:0] first_table();
    logic [CHUNKS-1:0][LENGTH-1:0] table_value;
    logic [LENGTH-1:0] state;
    state = LENGTH'(1);
    for (int n = 0; n < OFFSET + STEP * (CHUNKS - 1) + 1; n++) begin
      if (n >= OFFSET && (n - OFFSET) % STEP == 0) begin
        table_value[(n - OFFSET) / STEP] = state;
      end
      state = {^(state & FIRST_TAPS), state[LENGTH-1:1]};
    end
    return table_value;
  endfunction

  // mask of x2(1600 + 64 c) over c_init, by chunk c
  function automatic logic [CHUNKS-1:0][LENGTH-1:0] second_table();
    logic [CHUNKS-1:0][LENGTH-1:0] table_value;
    logic [LENGTH-1:0] mask;
    mask = LENGTH'(1);
    for (int n = 0; n < OFFSET + STEP * (CHUNKS - 1) + 1; n++) begin
      if (n >= OFFSET && (n - OFFSET) % STEP == 0) begin
        table_value[(n - OFFSET) / STEP] = mask;
      end
      mask = step(mask, SECOND_TAPS);
    end
    return table_value;
  endfunction

  // mask after 2^k steps, as a matrix: row i is the image of bit i
  function automatic logic [LENGTH-1:0][LENGTH-1:0] power(input int steps);
    logic [LENGTH-1:0][LENGTH-1:0] rows;
    for (int i = 0; i < LENGTH; i++) begin
      rows[i] = LENGTH'(1) << i;
      for (int n = 0; n < steps; n++) begin
        rows[i] = step(rows[i], SECOND_TAPS);
      end
    end
    return rows;
  endfunction

  function automatic logic [LENGTH-1:0] apply(input logic [LENGTH-1:0] mask, input logic [LENGTH-1:0][LENGTH-1:0] rows);
    logic [LENGTH-1:0] result;
    result = '0;
    for (int i = 0; i < LENGTH; i++) begin
      if (mask[i]) begin
        result = result ^ rows[i];
      end
    end
    return result;
  endfunction

  function automatic logic [STEP-1:0] extend(input logic [LENGTH-1:0] state);
    logic [STEP-1:0] positions;
    positions = STEP'(state);
    for (int i = LENGTH; i < STEP; i++) begin
      positions[i] = positions[i - LENGTH] ^ positions[i - LENGTH + 3];
    end
    return positions;
  endfunction

  localparam logic [CHUNKS-1:0][LENGTH-1:0] FIRST_TABLE = first_table();
  localparam logic [CHUNKS-1:0][LENGTH-1:0] SECOND_TABLE = second_table();

  // stage one, on the head beat: table look-up and the factor of c_init.
  // For LTE below symbol 14, 7 (2 slot + half + 1) + symbol mod 7 + 1 is
  // 14 slot + symbol + 8, so both types add a constant.
  logic [7:0] chunk;
  logic [3:0] constant;
  logic [11:0] factor;

  assign chunk = (sequence_request.index[12:5] < 8'(CHUNKS)) ? sequence_request.index[12:5] : 8'(CHUNKS - 1);
  assign constant = (~sequence_request.pilot_type & (sequence_request.symbol < 4'd14)) ? 4'd8 : 4'd1;
  assign factor = {sequence_request.slot, 4'b0000} - {3'b000, sequence_request.slot, 1'b0} + 12'(sequence_request.symbol) + 12'(constant);

  logic [LENGTH-1:0] first_state;
  logic [LENGTH-1:0] second_mask;
  logic [4:0] pair;
  logic [11:0] factor_value;
  logic [15:0] nid;
  logic pilot_type;

  always_ff @(posedge clk) begin
    if (sequence_load) begin
      first_state <= FIRST_TABLE[chunk];
      second_mask <= SECOND_TABLE[chunk];
      pair <= sequence_request.index[4:0];
      factor_value <= factor;
      nid <= sequence_request.nid;
      pilot_type <= sequence_request.pilot_type;
    end
  end

  // stage two, in the beat's first cycle in the ingress's second stage:
  // c_init, taken modulo 2^31, so the low 20 bits of the product suffice,
  // and x2's masks of the pair. Its registers load in every cycle from stage
  // one, which holds while the beat waits, so they are the beat's from its
  // second cycle in that stage on.
  logic [19:0] product;
  logic [20:0] scaled;
  logic [LENGTH-1:0] initial_value;

  assign product = 20'(factor_value * nid);
  assign scaled = {product, 1'b0} + 21'(factor_value);

  always_comb begin
    if (pilot_type) begin
      initial_value = {scaled[13:0], 17'd0} + {14'd0, nid, 1'b0};
    end else begin
      initial_value = {scaled[20:0], 10'd0} + {14'd0, nid, 1'b1};
    end
  end

  // the pair is 2 pair steps from the chunk's first bit: the high two bits
  // of the pair and the low three each select one constant matrix
  function automatic logic [3:0][LENGTH-1:0][LENGTH-1:0] high_powers();
    logic [3:0][LENGTH-1:0][LENGTH-1:0] table_value;
    for (int k = 0; k < 4; k++) begin
      table_value[k] = power(2 * 8 * k);
    end
    return table_value;
  endfunction

  function automatic logic [7:0][LENGTH-1:0][LENGTH-1:0] low_powers();
    logic [7:0][LENGTH-1:0][LENGTH-1:0] table_value;
    for (int k = 0; k < 8; k++) begin
      table_value[k] = power(2 * k);
    end
    return table_value;
  endfunction

  localparam logic [3:0][LENGTH-1:0][LENGTH-1:0] HIGH_POWERS = high_powers();
  localparam logic [7:0][LENGTH-1:0][LENGTH-1:0] LOW_POWERS = low_powers();

  logic [LENGTH-1:0] high_mask;
  logic [LENGTH-1:0] next_even_mask;

  assign high_mask = apply(second_mask, HIGH_POWERS[pair[4:3]]);
  assign next_even_mask = apply(high_mask, LOW_POWERS[pair[2:0]]);

  // x1's pair from the chunk's 64 positions
  logic [STEP-1:0] first_positions;
  logic [1:0] next_first_bits;

  assign first_positions = extend(first_state);
  assign next_first_bits = first_positions[{pair, 1'b0} +: 2];

  logic [LENGTH-1:0] even_mask;
  logic [LENGTH-1:0] odd_mask;
  logic [LENGTH-1:0] initial_held;
  logic [1:0] first_bits;

  always_ff @(posedge clk) begin
    even_mask <= next_even_mask;
    odd_mask <= step(next_even_mask, SECOND_TAPS);
    initial_held <= initial_value;
    first_bits <= next_first_bits;
  end

  // stage three: the two parities
  assign sequence_bits = {^(odd_mask & initial_held), ^(even_mask & initial_held)} ^ first_bits;

endmodule
