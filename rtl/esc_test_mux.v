module esc_test_mux (
    input  func_in,
    input  test_in,
    input  test_mode,
    output out
);

  // a kept cell, so that synthesis cannot fold the test input into the
  // function path (the reset bypass would otherwise reach flops in function)
  (* keep *) sg13g2_mux2_1 u_cell (
      .A0(func_in),
      .A1(test_in),
      .S (test_mode),
      .X (out)
  );

endmodule
