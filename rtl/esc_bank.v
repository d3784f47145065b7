module esc_bank (
    input             clk_core,
    input             rst_n,
    input             scan_en,
    input             req_valid,
    input             req_write,
    input      [9:0]  req_row,
    input      [63:0] req_wdata,
    input      [63:0] req_wmask,
    output reg [63:0] rdata
);

    wire        sram_clk;
    wire [63:0] sram_rdata;

    esc_clock_gate u_clock_gate (
        .clk       (clk_core),
        .enable    (req_valid),
        .scan_en   (scan_en),
        .gated_clk (sram_clk)
    );

    esc_sram u_sram (
        .clk          (sram_clk),
        .mem_enable   (req_valid),
        .write_enable (req_write),
        .read_enable  (~req_write),
        .addr         (req_row),
        .wdata        (req_wdata),
        .wmask        (req_wmask),
        .rdata        (sram_rdata)
    );

    // loaded every cycle, the crossbar takes rdata only in the cycle after a read
    always @(posedge clk_core) begin
        rdata <= sram_rdata;
    end

endmodule
