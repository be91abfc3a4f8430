module lane_pilot_tracker #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [9:0] push_prb,
  input  logic pop,
  output logic full,

  // is a pilot of these PRBs still outstanding after this cycle's pop
  input  logic [9:0] query_prb [2],
  output logic [1:0] query_hit
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [9:0] entry_prb [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_prb[write_pointer] <= push_prb;
    end
  end

  assign full = &entry_valid;

  always_comb begin
    for (int query = 0; query < 2; query++) begin
      query_hit[query] = 1'b0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (entry_valid[slot] && !(pop && (read_pointer == POINTER_BITS'(slot))) && (entry_prb[slot] == query_prb[query])) begin
          query_hit[query] = 1'b1;
        end
      end
    end
  end

endmodule
