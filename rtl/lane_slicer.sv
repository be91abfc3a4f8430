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

  // thresholds passed, in increasing order; bit k of their count is set
  // where the code steps down between (2 m + 1) 2^k and (2 m + 2) 2^k
  function automatic logic [3:0] count_of(logic [15:1] above, int bits);
    logic [16:1] padded;
    logic [3:0] count;
    padded = {1'b0, above};
    count = '0;
    for (int k = 0; k < bits; k++) begin
      for (int m = 0; ((2 * m + 1) << k) < (1 << bits); m++) begin
        count[k] = count[k] | (padded[(2 * m + 1) << k] & ~padded[(2 * m + 2) << k]);
      end
    end
    return count;
  endfunction

  // level index k of alpha = 2 k + 1: QPSK, 16QAM, 64QAM, 256QAM; every
  // threshold lies within the 9-bit range of the value
  logic [15:1] above_16;
  logic [15:1] above_64;
  logic [15:1] above_256;
  logic [3:0] count_16;
  logic [3:0] count_64;
  logic [3:0] count_256;
  logic index_qpsk;
  logic signed [1:0] index_16;
  logic signed [2:0] index_64;
  logic signed [3:0] index_256;

  always_comb begin
    above_16 = '0;
    above_64 = '0;
    above_256 = '0;
    for (int index = 1; index < 4; index++) begin
      above_16[index] = int'(value) >= threshold(575, index - 2);
    end
    for (int index = 1; index < 8; index++) begin
      above_64[index] = int'(value) >= threshold(1170, index - 4);
    end
    for (int index = 1; index < 16; index++) begin
      above_256[index] = int'(value) >= threshold(2341, index - 8);
    end
    count_16 = count_of(above_16, 2);
    count_64 = count_of(above_64, 3);
    count_256 = count_of(above_256, 4);
    index_qpsk = value[8];
    index_16 = {~count_16[1], count_16[0]};
    index_64 = {~count_64[2], count_64[1:0]};
    index_256 = {~count_256[3], count_256[2:0]};
  end

  assign level = {index_256, index_64, index_16, index_qpsk};

endmodule
