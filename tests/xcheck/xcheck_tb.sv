`timescale 1ns / 1ps

module xcheck_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic p0_rx_clk = 1'b0;
  logic p1_rx_clk = 1'b0;
  logic tx_ref_clk = 1'b0;
  logic [15:0] p0_rx_data = 16'h0;
  logic [15:0] p1_rx_data = 16'h0;
  logic p0_rx_valid = 1'b0;
  logic p1_rx_valid = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire p0_tx_clk;
  wire p1_tx_clk;
  wire [15:0] p0_tx_data;
  wire [15:0] p1_tx_data;
  wire p0_tx_valid;
  wire p1_tx_valid;
  wire spi_miso;
  wire sync_out;

  gaspeite_esc dut (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .p0_rx_clk(p0_rx_clk),
      .p0_rx_data(p0_rx_data),
      .p0_rx_valid(p0_rx_valid),
      .p1_rx_clk(p1_rx_clk),
      .p1_rx_data(p1_rx_data),
      .p1_rx_valid(p1_rx_valid),
      .tx_ref_clk(tx_ref_clk),
      .spi_sclk(spi_sclk),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .p0_tx_clk(p0_tx_clk),
      .p0_tx_data(p0_tx_data),
      .p0_tx_valid(p0_tx_valid),
      .p1_tx_clk(p1_tx_clk),
      .p1_tx_data(p1_tx_data),
      .p1_tx_valid(p1_tx_valid),
      .spi_miso(spi_miso),
      .sync_out(sync_out)
  );

  always #5.0 clk_core = ~clk_core;
  always #8.0 tx_ref_clk = ~tx_ref_clk;
  initial #1.3 forever #8.0 p0_rx_clk = ~p0_rx_clk;
  initial #6.1 forever #8.0 p1_rx_clk = ~p1_rx_clk;

  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown({p0_tx_valid, p1_tx_valid, spi_miso, sync_out})) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown control output at %0.1f ns: p0_tx_valid %b p1_tx_valid %b spi_miso %b sync_out %b",
                   $realtime, p0_tx_valid, p1_tx_valid, spi_miso, sync_out);
      end
    end
  end

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // one 64-byte frame that the core passes on unchanged
  task automatic send_frame(input int port);
    logic [7:0] frame[64];
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 60; i++) begin
      frame[i] = (i == 12) ? 8'h08 : (i == 13) ? 8'h00 : 8'(i * 37 + port);
      crc = crc_next(crc, frame[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame[60+i] = crc[8*i+:8];
    for (int beat = 0; beat < 33; beat++) begin
      if (port == 0) @(posedge p0_rx_clk);
      else @(posedge p1_rx_clk);
      #3.0;
      if (port == 0) begin
        p0_rx_valid = beat < 32;
        p0_rx_data = beat < 32 ? {frame[2*beat+1], frame[2*beat]} : 16'h0;
      end else begin
        p1_rx_valid = beat < 32;
        p1_rx_data = beat < 32 ? {frame[2*beat+1], frame[2*beat]} : 16'h0;
      end
    end
  endtask

  // READ_REG of the ID register
  task automatic spi_read_id();
    logic [7:0] mosi[8] = '{8'h83, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    spi_cs_n = 1'b0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 7; k >= 0; k--) begin
        spi_mosi = mosi[b][k];
        #25.0 spi_sclk = 1'b1;
        #25.0 spi_sclk = 1'b0;
      end
    end
    #25.0 spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // edges at 1 ns, so that asynchronous resets act
  initial begin
    #1.0;
    if (!$test$plusargs("no_reset")) rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #399.0;
    rst_n = 1'b1;
    checking = 1'b1;
    #500.0;
    fork
      send_frame(0);
      send_frame(1);
      spi_read_id();
    join
    #3000.0;
    $display("%0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown != 0) begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
