package naics_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int QUARTERS = 4;
  localparam int CARRIERS = 4;
  // At most LANE_DEPTH + 2 REs wait ahead of an RE at the full rate, 11
  // with 9, which the full-rate latency bound counts on.
  localparam int LANE_DEPTH = 9;
  localparam int HYPOTHESES = 25;

  // row widths
  localparam int SUM_BITS = 24;
  localparam int GROUP_SUM_BITS = 28;
  localparam int WINDOW_BITS = 40;
  localparam int SERVING_BITS = 192;
  localparam int INTERFERER_BITS = 256;
  localparam int CHANNEL_BITS = 192;
  localparam int METRIC_BITS = 640;
  localparam int YP_BITS = 15;

  // a lane reaches quarter q when lane and quarter agree modulo gcd(LANES, QUARTERS)
  localparam int LANE_STRIDE = (LANES % 4 == 0) ? 4 : ((LANES % 2 == 0) ? 2 : 1);

  // RE as steered to a lane
  typedef struct packed {
    logic [95:0] y;
    logic [15:0] xs;
    logic [9:0] prb;
    logic [3:0] re_index;
    logic pilot;
    logic pilot_port;
    logic [1:0] pilot_bits;
    logic last_symbol;
    logic [WINDOW_BITS-1:0] window;
    logic [15:0] noise;
  } re_item_t;

  // stream order of a last symbol, for the decision unit
  typedef struct packed {
    logic symbol_end;
    logic [1:0] carrier;
    logic [9:0] prb;
    logic [9:0] group;
    logic group_last;
  } close_item_t;

  // pilot sequence request from the ingress
  typedef struct packed {
    logic pilot_type;
    logic [15:0] nid;
    logic [7:0] slot;
    logic [3:0] symbol;
    logic [12:0] index;
  } sequence_request_t;

  // pilot y' from a lane to the estimator
  typedef struct packed {
    logic [9:0] prb;
    logic port;
    logic [1:0] bits;
    logic [4*2*YP_BITS-1:0] yp;
  } pilot_item_t;

endpackage
