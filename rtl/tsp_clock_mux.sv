module tsp_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock
);

  logic functional_select;

  // the kit has no mux cell, so the root mux is an and-or of the two clocks, instantiated so that synthesis keeps it
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clock),
    .A2 (functional_select),
    .B1 (scan_clock),
    .B2 (test_mode),
    .Y  (clock)
  );

endmodule
