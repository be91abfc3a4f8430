module lane_fifo #(
  parameter int WIDTH = 120,
  parameter int DEPTH = 12
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic pop,
  output logic empty,
  output logic [WIDTH-1:0] head
);

  // the head is a register of its own, so that the RE taken next comes
  // straight from a flip-flop; the other entries form a ring
  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING);

  logic head_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] ring_count;
  logic ring_empty;
  logic head_load;
  logic ring_push;
  logic ring_pop;

  assign ring_empty = (ring_count == '0);
  assign head_load = push & (~head_valid | (pop & ring_empty));
  assign ring_push = push & ~head_load;
  assign ring_pop = pop & ~ring_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (head_load | ring_pop) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (ring_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RING - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (ring_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RING - 1)) ? '0 : read_pointer + 1'b1;
      end
      ring_count <= ring_count + (POINTER_BITS + 1)'(ring_push) - (POINTER_BITS + 1)'(ring_pop);
    end
  end

  assign empty = ~head_valid;

  // ring entries, one clock gate each
  logic [WIDTH-1:0] entry [RING];

  for (genvar slot = 0; slot < RING; slot++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] value;
    clock_gate u_gate (
      .clk(clk),
      .enable((ring_push & (write_pointer == POINTER_BITS'(slot))) | reset),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );
    always_ff @(posedge entry_clock) begin
      value <= push_entry;
    end
    assign entry[slot] = value;
  end

  // head register
  logic head_clock;

  clock_gate u_gate_head (
    .clk(clk),
    .enable(head_load | ring_pop | reset),
    .test_enable(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (ring_pop) begin
      head <= entry[read_pointer];
    end else begin
      head <= push_entry;
    end
  end

endmodule
