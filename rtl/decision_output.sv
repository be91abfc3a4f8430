module decision_output (
  input  logic clk,
  input  logic reset,
  input  logic quiet,
  input  logic in_valid,
  input  logic [255:0] in_data,
  input  logic in_last,
  output logic in_ready,
  output logic [255:0] dec_tdata,
  output logic dec_tlast,
  output logic dec_tvalid,
  input  logic dec_tready
);

  logic port_valid;
  logic port_last;
  logic [255:0] port_data;
  logic skid_valid;
  logic skid_last;
  logic [255:0] skid_data;
  logic port_load;
  logic push;

  // dec_tready drives only the enables below
  assign port_load = dec_tready | ~port_valid;
  assign in_ready = ~skid_valid;
  assign push = in_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (reset | quiet) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= skid_valid | push;
      end
      skid_valid <= ~port_load & (skid_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | quiet) begin
      port_last <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (port_load) begin
        port_last <= skid_valid ? skid_last : (push & in_last);
      end
      if (~skid_valid) begin
        skid_last <= push & in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= skid_valid ? skid_data : in_data;
    end
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign dec_tvalid = port_valid;
  assign dec_tlast = port_last;
  assign dec_tdata = port_data;

endmodule
