module decision_beats #(
  parameter int WIDTH = 204
) (
  input  logic clk,
  input  logic reset,
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  input  logic write_last,
  input  logic mark_last,
  input  logic read,
  output logic [WIDTH-1:0] head_data,
  output logic head_last,
  output logic present,
  output logic [4:0] count
);

  logic [WIDTH-1:0] entries [16];
  logic [15:0] last_flags;
  logic [3:0] head;
  logic [3:0] tail;
  logic [3:0] newest;
  logic [4:0] count_next;

  assign newest = tail - 4'd1;

  always_comb begin
    count_next = count;
    if (write & ~read) begin
      count_next = count + 5'd1;
    end else if (read & ~write) begin
      count_next = count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      present <= 1'b0;
    end else begin
      if (write) begin
        tail <= tail + 4'd1;
      end
      if (read) begin
        head <= head + 4'd1;
      end
      count <= count_next;
      present <= count_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[tail] <= write_data;
    end
  end

  // a group closed by a later entry marks its newest beat
  always_ff @(posedge clk) begin
    if (reset) begin
      last_flags <= '0;
    end else if (write) begin
      last_flags[tail] <= write_last;
    end else if (mark_last) begin
      last_flags[newest] <= 1'b1;
    end
  end

  assign head_data = entries[head];
  assign head_last = last_flags[head];

endmodule
