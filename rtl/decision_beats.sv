module decision_beats #(
  parameter int WIDTH = 204
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic capture,
  input  logic [WIDTH-1:0] capture_data,
  input  logic write,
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

  // The free entry at the tail takes the data while capture is high, and the
  // write then adds it to the queue.
  for (genvar slot = 0; slot < 16; slot++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable((capture & (tail == 4'(slot))) | reset),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= capture_data;
    end

    assign entries[slot] = value;
  end

  // a group closed after its newest beat was written marks that beat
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
