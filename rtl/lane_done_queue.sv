module lane_done_queue #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,

  // an entry is taken when the set-up of a last-symbol PRB starts
  input  logic allocate,
  input  logic [9:0] allocate_prb,
  output logic space,

  // the oldest unwritten entry is written
  input  logic mark,

  // entries of this PRB, and the entry freed in this cycle
  input  logic [9:0] query_prb,
  output logic [DEPTH-1:0] query_slots,
  output logic [DEPTH-1:0] freed,

  // head, complete once written and without pilots outstanding
  output logic [9:0] head_prb,
  output logic [DEPTH-1:0] head_slot,
  input  logic head_pilot_hit,
  output logic done_valid,
  output logic [9:0] done_prb,
  input  logic done_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [9:0] entry_prb [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_written;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] mark_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_written <= '0;
      write_pointer <= '0;
      mark_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (done_ready) begin
        entry_valid[read_pointer] <= 1'b0;
        entry_written[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      if (mark) begin
        entry_written[mark_pointer] <= 1'b1;
        mark_pointer <= mark_pointer + 1'b1;
      end
      if (allocate) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_prb[write_pointer] <= allocate_prb;
    end
  end

  assign space = ~entry_valid[write_pointer];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      query_slots[slot] = entry_valid[slot] && (entry_prb[slot] == query_prb);
      head_slot[slot] = read_pointer == POINTER_BITS'(slot);
      freed[slot] = done_ready && (read_pointer == POINTER_BITS'(slot));
    end
  end

  // head state: registered, and low in the cycle after a pop
  logic head_written;

  assign head_written = entry_written[read_pointer] | (mark & (mark_pointer == read_pointer));
  assign head_prb = entry_prb[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= ~done_ready & entry_valid[read_pointer] & head_written & ~head_pilot_hit;
    end
  end

  always_ff @(posedge clk) begin
    done_prb <= head_prb;
  end

endmodule
