module esc_sram (
    input         clk,
    input         mem_enable,
    input         write_enable,
    input         read_enable,
    input  [9:0]  addr,
    input  [63:0] wdata,
    input  [63:0] wmask,
    output [63:0] rdata
);

    // the 32 KB chip's 512-word macro takes row bits 8:0, so address bit 15 is ignored and its memory
    // appears twice in the 64 KB physical space; the 64 KB chip's 1024-word macro takes all ten
`ifdef ESC_MEMORY_32K
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr[8:0]),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );
`else
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );
`endif

endmodule
