module decision_output #(
  parameter int WIDTH = 209
) (
  input  logic clk,
  input  logic reset,
  input  logic quiet,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_last,
  output logic in_ready,
  output logic [WIDTH-1:0] port_data,
  output logic port_last,
  output logic port_valid,
  input  logic dec_tready
);

  // Two entries presented in turn. dec_tready reaches only the valid flags
  // and the read pointer, so the port's third of a cycle carries no fanout to
  // the data registers, and an entry is written only while it is empty.
  logic [1:0] entry_valid;
  logic read_pointer;
  logic write_pointer;

  // The read pointer has a copy for each slice of the port, each placed
  // beside the multiplexers that it steers at the east edge.
  localparam int SLICES = 8;
  localparam int SLICE_BITS = (WIDTH + SLICES - 1) / SLICES;
  logic [SLICES-1:0] read_copy;
  logic push;
  logic pop;

  assign in_ready = ~entry_valid[write_pointer];
  assign push = in_valid & ~entry_valid[write_pointer];
  assign port_valid = entry_valid[read_pointer];
  assign pop = port_valid & dec_tready;

  always_ff @(posedge clk) begin
    if (reset | quiet) begin
      entry_valid <= 2'b00;
      read_pointer <= 1'b0;
      read_copy <= '0;
      write_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push & (write_pointer == 1'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (pop & (read_pointer == 1'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
        read_copy <= ~read_copy;
      end
    end
  end

  // The data registers hold the complement, because the kit's flip-flop has an
  // inverted output only and synthesis keeps the polarity of each register.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] complement;
    logic last;

    clock_gate u_gate (
      .clk(clk),
      .enable((push & (write_pointer == 1'(e))) | reset),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      complement <= ~in_data;
      last <= in_last;
    end
  end

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      port_data[b] = read_copy[b / SLICE_BITS] ? ~g_entry[1].complement[b] : ~g_entry[0].complement[b];
    end
  end
  // the flag reads low with no beat, also while the entries fill in reset
  assign port_last = port_valid & (read_pointer ? g_entry[1].last : g_entry[0].last);

endmodule
