module lane_slicer (
  input  logic signed [8:0] value,
  output logic [9:0] level
);

  // The slicer index floor(t K / 2^16) reaches j exactly when t is at least
  // ceil(j 2^16 / K), so each modulation compares t with fixed thresholds.
  function automatic int threshold(int factor, int index);
    int scaled;
    scaled = index * 65536;
    if (scaled >= 0) begin
      return (scaled + factor - 1) / factor;
    end
    return scaled / factor;
  endfunction

  // level index k of alpha = 2 k + 1: QPSK, 16QAM, 64QAM, 256QAM; every
  // threshold lies within the 9-bit range of the value
  logic index_qpsk;
  logic signed [1:0] index_16;
  logic signed [2:0] index_64;
  logic signed [3:0] index_256;

  always_comb begin
    index_qpsk = value[8];
    index_16 = -2'sd2;
    for (int index = -1; index < 2; index++) begin
      if (int'(value) >= threshold(575, index)) begin
        index_16 = index_16 + 2'sd1;
      end
    end
    index_64 = -3'sd4;
    for (int index = -3; index < 4; index++) begin
      if (int'(value) >= threshold(1170, index)) begin
        index_64 = index_64 + 3'sd1;
      end
    end
    index_256 = -4'sd8;
    for (int index = -7; index < 8; index++) begin
      if (int'(value) >= threshold(2341, index)) begin
        index_256 = index_256 + 4'sd1;
      end
    end
  end

  assign level = {index_256, index_64, index_16, index_qpsk};

endmodule
