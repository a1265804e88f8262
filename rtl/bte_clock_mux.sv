// Test clock select
module bte_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no MUX2, so an AO22 carries both clocks through matched arcs,
  // and the select inverter stays off the clock path because select is static.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
