module gold_sequence
  import naics_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic sequence_valid,
  input  sequence_request_t sequence_request,
  output logic sequence_ready,
  output logic [1:0] sequence_bits,

  // a request that only moves the generator, with no answer
  input  logic sequence_warm
);

  localparam int LENGTH = 31;
  localparam int OFFSET = 1600;
  localparam int STEP = 64;
  localparam int EXTENDED = STEP + LENGTH;
  localparam logic [3:0] FIRST_TAPS = 4'b1001;
  localparam logic [3:0] SECOND_TAPS = 4'b1111;

  // masks of x(OFFSET + i) over the register x(0 .. 30), row i for bit i
  function automatic logic [LENGTH-1:0][LENGTH-1:0] start_masks(input logic [3:0] taps);
    logic [LENGTH-1:0][LENGTH-1:0] masks;
    logic [LENGTH-1:0] feedback;
    for (int i = 0; i < LENGTH; i++) begin
      masks[i] = LENGTH'(1) << i;
    end
    for (int n = 0; n < OFFSET; n++) begin
      feedback = '0;
      for (int t = 0; t < 4; t++) begin
        if (taps[t]) begin
          feedback = feedback ^ masks[t];
        end
      end
      for (int i = 0; i < LENGTH - 1; i++) begin
        masks[i] = masks[i+1];
      end
      masks[LENGTH-1] = feedback;
    end
    return masks;
  endfunction

  function automatic logic [LENGTH-1:0] first_start();
    logic [LENGTH-1:0][LENGTH-1:0] masks;
    logic [LENGTH-1:0] state;
    masks = start_masks(FIRST_TAPS);
    for (int i = 0; i < LENGTH; i++) begin
      state[i] = masks[i][0];
    end
    return state;
  endfunction

  localparam logic [LENGTH-1:0] FIRST_START = first_start();
  localparam logic [LENGTH-1:0][LENGTH-1:0] SECOND_MASKS = start_masks(SECOND_TAPS);

  // request
  logic [28:0] request_key;
  logic [7:0] request_chunk;
  logic [4:0] request_pair;

  assign request_key = {sequence_request.pilot_type, sequence_request.nid, sequence_request.slot, sequence_request.symbol};
  assign request_chunk = sequence_request.index[12:5];
  assign request_pair = sequence_request.index[4:0];

  // the generator holds both sequences at the start of the current 64-bit chunk
  logic key_valid;
  logic [28:0] key;
  logic window_valid;
  logic [7:0] window_chunk;
  logic [STEP-1:0] window;
  logic key_match;
  logic hit;

  assign key_match = key_valid & (key == request_key);
  assign hit = window_valid & key_match & (window_chunk == request_chunk);

  // registered answer, given once for each request
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_ready <= 1'b0;
    end else begin
      sequence_ready <= sequence_valid & hit & ~sequence_ready;
    end
  end

  always_ff @(posedge clk) begin
    sequence_bits <= window[{request_pair, 1'b0} +: 2];
  end

  // initial value from the request that restarts the sequence. For LTE below symbol 14,
  // 7 (2 slot + half + 1) + symbol mod 7 + 1 is 14 slot + symbol + 8, so both types add a constant
  logic [3:0] symbol;
  logic [7:0] slot;
  logic [3:0] constant;
  logic [11:0] factor;

  assign symbol = sequence_request.symbol;
  assign slot = sequence_request.slot;
  assign constant = (~sequence_request.pilot_type & (symbol < 4'd14)) ? 4'd8 : 4'd1;
  assign factor = {slot, 4'b0000} - {3'b000, slot, 1'b0} + 12'(symbol) + 12'(constant);

  logic busy;
  logic factor_valid;
  logic [11:0] factor_value;
  logic [15:0] factor_nid;
  logic factor_type;
  logic product_valid;
  logic [19:0] product;
  logic [LENGTH-1:0] initial_value;
  logic [20:0] scaled;
  logic [16:0] odd_nid;

  assign busy = factor_valid | product_valid;
  assign odd_nid = {factor_nid, 1'b1};
  assign scaled = {product, 1'b0} + 21'(factor_value);

  always_comb begin
    if (factor_type) begin
      initial_value = {scaled[13:0], 17'd0} + {14'd0, factor_nid, 1'b0};
    end else begin
      initial_value = {scaled[20:0], 10'd0} + {14'd0, odd_nid};
    end
  end

  // generator registers
  logic [LENGTH-1:0] first_state;
  logic [LENGTH-1:0] second_state;
  logic [EXTENDED-1:0] first_extended;
  logic [EXTENDED-1:0] second_extended;
  logic [LENGTH-1:0] second_start;

  // the next 64 positions, by the recursion unrolled
  function automatic logic [EXTENDED-1:0] extend(input logic [LENGTH-1:0] state, input logic [3:0] taps);
    logic [EXTENDED-1:0] positions;
    positions = EXTENDED'(state);
    for (int i = LENGTH; i < EXTENDED; i++) begin
      positions[i] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (taps[t]) begin
          positions[i] = positions[i] ^ positions[i - LENGTH + t];
        end
      end
    end
    return positions;
  endfunction

  assign first_extended = extend(first_state, FIRST_TAPS);
  assign second_extended = extend(second_state, SECOND_TAPS);
  assign window = first_extended[STEP-1:0] ^ second_extended[STEP-1:0];

  always_comb begin
    for (int i = 0; i < LENGTH; i++) begin
      second_start[i] = ^(SECOND_MASKS[i] & initial_value);
    end
  end

  logic restart;
  logic advance;

  assign restart = (sequence_valid | sequence_warm) & ~hit & ~busy & (~key_match | (window_valid & (request_chunk < window_chunk)));
  assign advance = (sequence_valid | sequence_warm) & ~hit & ~busy & ~restart & window_valid;

  // the request stays until it is answered, so the factor registers follow it
  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      window_valid <= 1'b0;
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      factor_valid <= restart;
      product_valid <= factor_valid;
      if (restart) begin
        key_valid <= 1'b1;
        window_valid <= 1'b0;
      end else if (product_valid) begin
        window_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      key <= request_key;
    end
    factor_value <= factor;
    factor_nid <= sequence_request.nid;
    factor_type <= sequence_request.pilot_type;
    // the initial value is taken modulo 2^31, so the low 20 bits of the product suffice
    product <= 20'(factor_value * factor_nid);
    if (product_valid) begin
      first_state <= FIRST_START;
      second_state <= second_start;
      window_chunk <= 8'd0;
    end else if (advance) begin
      first_state <= first_extended[EXTENDED-1:STEP];
      second_state <= second_extended[EXTENDED-1:STEP];
      window_chunk <= window_chunk + 8'd1;
    end
  end

endmodule
