module test_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // the kit has no mux cell, so an and-or gate takes an inverted select
  INVx1_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_test),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
