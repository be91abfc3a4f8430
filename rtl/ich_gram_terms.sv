module ich_gram_terms (
  input  logic [95:0] antennas,
  output logic [22:0] square [4],
  output logic signed [23:0] real_product [4],
  output logic signed [23:0] cross_product [4]
);

  // per antenna: the updated port's I and Q, then the other port's I and Q
  for (genvar j = 0; j < 2; j++) begin : g_antenna
    logic signed [11:0] updated_i;
    logic signed [11:0] updated_q;
    logic signed [11:0] other_i;
    logic signed [11:0] other_q;
    logic signed [22:0] square_i;
    logic signed [22:0] square_q;

    assign updated_i = antennas[48*j +: 12];
    assign updated_q = antennas[48*j + 12 +: 12];
    assign other_i = antennas[48*j + 24 +: 12];
    assign other_q = antennas[48*j + 36 +: 12];

    assign square_i = updated_i * updated_i;
    assign square_q = updated_q * updated_q;
    // a square of 12 bits fits 23 bits unsigned
    assign square[2*j] = square_i;
    assign square[2*j+1] = square_q;
    assign real_product[2*j] = updated_i * other_i;
    assign real_product[2*j+1] = updated_q * other_q;
    assign cross_product[2*j] = updated_i * other_q;
    assign cross_product[2*j+1] = updated_q * other_i;
  end

endmodule
