module ich_pilot_estimate
  import naics_pkg::*;
(
  input  logic clk,
  input  logic load,
  input  logic [4*2*YP_BITS-1:0] yp,
  input  logic [1:0] bits,
  output logic [95:0] estimate
);

  // first stage: y' times the conjugate pilot, I at even and Q at odd places
  logic signed [16:0] rotated [8];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int a = 0; a < 4; a++) begin
        logic signed [16:0] received_i;
        logic signed [16:0] received_q;
        received_i = 17'(signed'(yp[30*a +: YP_BITS]));
        received_q = 17'(signed'(yp[30*a + YP_BITS +: YP_BITS]));
        case (bits)
          2'b00: begin
            rotated[2*a] <= received_i + received_q;
            rotated[2*a+1] <= received_q - received_i;
          end
          2'b01: begin
            rotated[2*a] <= received_q - received_i;
            rotated[2*a+1] <= -received_q - received_i;
          end
          2'b10: begin
            rotated[2*a] <= received_i - received_q;
            rotated[2*a+1] <= received_q + received_i;
          end
          default: begin
            rotated[2*a] <= -received_i - received_q;
            rotated[2*a+1] <= received_i - received_q;
          end
        endcase
      end
    end
  end

  // second stage: scale by 181/256 and clamp to 12 bits
  for (genvar j = 0; j < 8; j++) begin : g_value
    logic signed [24:0] scaled;
    logic signed [16:0] shifted;
    logic signed [11:0] value;

    assign scaled = 25'(rotated[j]) * 25'sd181;
    assign shifted = 17'(scaled >>> 8);

    always_comb begin
      if (shifted > 17'sd2047) begin
        value = 12'sd2047;
      end else if (shifted < -17'sd2048) begin
        value = -12'sd2048;
      end else begin
        value = 12'(shifted);
      end
    end

    assign estimate[12*j +: 12] = value;
  end

endmodule
