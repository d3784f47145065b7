module esc_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  // in test mode the raw reset also clears the stages, so a hold flop
  // shifting in a scan chain cannot reset them
  wire stage_rst_n;

  esc_test_mux u_stage_bypass (
      .func_in  (arst_n),
      .test_in  (rst_n),
      .test_mode(test_mode),
      .out      (stage_rst_n)
  );

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  esc_test_mux u_output_bypass (
      .func_in  (stage2),
      .test_in  (rst_n),
      .test_mode(test_mode),
      .out      (rst_sync_n)
  );

endmodule
