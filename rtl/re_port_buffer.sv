module re_port_buffer #(
  parameter int WIDTH = 136
) (
  input  logic clk,
  input  logic reset,
  input  logic hold,

  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic in_ready,

  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_take
);

  // the skid entry catches the beat that a registered ready lets in after a stall
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic accept;
  logic main_free;
  logic skid_valid_next;

  assign accept = in_valid & in_ready;
  assign main_free = ~out_valid | out_take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~hold & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
    if (~main_free & accept) begin
      skid_data <= in_data;
    end
  end

endmodule
