module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

  reg enable_latched;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
