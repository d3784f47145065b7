module esc_scan_mux (
    input  func_data,
    input  scan_data,
    input  test_mode,
    output pad_data
);

  (* keep *) sg13g2_mux2_1 u_cell (
      .A0(func_data),
      .A1(scan_data),
      .S (test_mode),
      .X (pad_data)
  );

endmodule
