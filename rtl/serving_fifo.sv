module serving_fifo (
  // packet side
  input  logic srv_clk,
  input  logic srv_reset,
  input  logic write_enable,
  input  logic [1:0] write_beat,
  input  logic [63:0] write_data,
  input  logic commit,
  output logic room,

  // row side
  input  logic clk,
  input  logic fifo_reset,
  output logic read_valid,
  output logic [201:0] read_data,
  input  logic read_take
);

  localparam int DEPTH = 4;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    logic [2:0] result;
    result[2] = value[2];
    result[1] = value[2] ^ value[1];
    result[0] = value[2] ^ value[1] ^ value[0];
    return result;
  endfunction

  // entry with the PRB at 201:192 and the serving row below
  logic [201:0] memory [DEPTH];

  // beats go straight into the open slot, and a commit publishes it
  logic [2:0] write_pointer;
  logic [2:0] write_gray;
  logic [2:0] read_gray_synced;
  logic [2:0] occupied;
  logic [2:0] read_pointer;
  logic [2:0] read_gray;
  logic [2:0] write_gray_synced;

  bit_sync #(
    .WIDTH(3)
  ) u_read_pointer_sync (
    .clk(srv_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign occupied = write_pointer - from_gray(read_gray_synced);
  assign room = (occupied + 3'(commit)) <= 3'd2;

  always_ff @(posedge srv_clk) begin
    if (srv_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (commit) begin
      write_pointer <= write_pointer + 3'd1;
      write_gray <= to_gray(write_pointer + 3'd1);
    end
  end

  always_ff @(posedge srv_clk) begin
    if (write_enable) begin
      case (write_beat)
        2'd0: memory[write_pointer[1:0]][201:192] <= write_data[9:0];
        2'd1: memory[write_pointer[1:0]][63:0] <= write_data;
        2'd2: memory[write_pointer[1:0]][127:64] <= write_data;
        default: memory[write_pointer[1:0]][191:128] <= write_data;
      endcase
    end
  end

  // row side
  bit_sync #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clk(clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_valid = (read_gray != write_gray_synced);
  assign read_data = memory[read_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_pointer <= read_pointer + 3'd1;
      read_gray <= to_gray(read_pointer + 3'd1);
    end
  end

endmodule
