module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic quiet,
  output logic reset
);

  logic request_meta;
  logic request_sync;
  logic reset_q;

  // two-flop synchronizer on the raw request
  always_ff @(posedge clk) begin
    request_meta <= ~rst_n;
    request_sync <= request_meta;
  end

  // logic reset follows the port quiet by one cycle
  always_ff @(posedge clk) begin
    reset_q <= request_sync;
  end

  assign quiet = request_sync;
  assign reset = reset_q;

endmodule
