module lane_pilot_tracker #(
  parameter int DEPTH = 8,
  parameter int ROWS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [9:0] push_prb,
  input  logic pop,
  output logic full,

  // completed rows of the pilot's PRB that it must not overtake, dropped as
  // they are read
  input  logic [ROWS-1:0] push_rows,
  input  logic [ROWS-1:0] rows_read,

  // is a pilot of these PRBs still outstanding after this cycle's pop, not
  // counting pilots that wait for one of the skipped rows
  input  logic [9:0] query_prb [2],
  input  logic [ROWS-1:0] query_skip [2],
  output logic [1:0] query_hit
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [9:0] entry_prb [DEPTH];
  logic [DEPTH-1:0][ROWS-1:0] entry_rows;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry_rows[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && (write_pointer == POINTER_BITS'(slot))) begin
          entry_rows[slot] <= push_rows & ~rows_read;
        end else begin
          entry_rows[slot] <= entry_rows[slot] & ~rows_read;
        end
      end
    end
  end

  assign full = &entry_valid;

  always_comb begin
    for (int query = 0; query < 2; query++) begin
      query_hit[query] = 1'b0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (entry_valid[slot] && !(pop && (read_pointer == POINTER_BITS'(slot))) && (entry_prb[slot] == query_prb[query])
            && !(|(entry_rows[slot] & query_skip[query]))) begin
          query_hit[query] = 1'b1;
        end
      end
    end
  end

endmodule
