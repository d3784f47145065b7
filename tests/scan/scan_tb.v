`timescale 1ns / 1ps

module scan_tb;

  localparam integer PERIOD = 40;
  localparam integer CHAINS = 16;
  localparam integer EXTRA = 64;

  reg         clock;
  reg  [15:0] p0_rx_data;
  reg  [15:0] p1_rx_data;
  wire [15:0] p0_tx_data;
  wire [15:0] p1_tx_data;
  wire        p0_tx_valid;
  wire        p1_tx_valid;
  wire        p0_tx_clk;
  wire        p1_tx_clk;
  wire        sync_out;
  wire        spi_miso;

  gaspeite_esc dut (
      .p0_rx_data (p0_rx_data),
      .p0_rx_valid(1'b0),
      .p0_rx_clk  (clock),
      .clk_core   (clock),
      .rst_n      (1'b1),
      .p0_tx_data (p0_tx_data),
      .p0_tx_valid(p0_tx_valid),
      .p0_tx_clk  (p0_tx_clk),
      .tx_ref_clk (clock),
      .sync_out   (sync_out),
      .p1_tx_data (p1_tx_data),
      .p1_tx_valid(p1_tx_valid),
      .p1_tx_clk  (p1_tx_clk),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .p1_rx_data (p1_rx_data),
      .p1_rx_valid(1'b0),
      .p1_rx_clk  (clock),
      .spi_sclk   (clock),
      .spi_cs_n   (1'b0),
      .spi_mosi   (1'b0),
      .spi_miso   (spi_miso)
  );

  // each line of the chain file: scan input, scan output and length of one chain
  reg [31:0] chain_table[0:3*CHAINS-1];
  reg [31:0] scan_in[0:CHAINS-1];
  reg [31:0] scan_out[0:CHAINS-1];
  reg [31:0] length[0:CHAINS-1];
  integer    errors[0:CHAINS-1];
  integer    longest;
  integer    shifts;
  integer    chain;
  integer    passed;
  integer    failed;
  reg [1023:0] chain_file;

  function pattern(input integer port, input integer step);
    reg [31:0] mixed;
    begin
      mixed = (step + 1) * 32'h9E3779B1 ^ (port + 1) * 32'h85EBCA6B;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2C1B3C6D;
      pattern = mixed[17];
    end
  endfunction

  wire [15:0] scan_outputs = {p1_tx_data[7:0], p0_tx_data[7:0]};

  task drive_inputs(input integer step);
    integer port;
    begin
      for (port = 0; port < 16; port = port + 1) begin
        if (port < 8) p0_rx_data[port] = pattern(port, step);
        else p1_rx_data[port-8] = pattern(port, step);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan: no +chains=FILE");
      $fatal(1);
    end
    $readmemh(chain_file, chain_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain]  = chain_table[3*chain];
      scan_out[chain] = chain_table[3*chain+1];
      length[chain]   = chain_table[3*chain+2];
      errors[chain]   = 0;
      if (length[chain] > longest) longest = length[chain];
    end

    clock = 1'b0;
    p0_rx_data = 16'h0000;
    p1_rx_data = 16'h0000;
    drive_inputs(0);
    #(PERIOD / 2);

    // inputs change and outputs are read half a period away from the rising edges
    for (shifts = 1; shifts <= longest + EXTRA; shifts = shifts + 1) begin
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shifts >= length[chain] && scan_outputs[scan_out[chain]] !== pattern(scan_in[chain], shifts - length[chain])) begin
          if (errors[chain] < 4)
            $display("scan: chain %0d, shift %0d: out %b, expected %b", chain, shifts, scan_outputs[scan_out[chain]],
                     pattern(scan_in[chain], shifts - length[chain]));
          errors[chain] = errors[chain] + 1;
        end
      end
      drive_inputs(shifts);
      #(PERIOD / 2);
    end

    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0) passed = passed + 1;
      else failed = failed + 1;
      $display("scan: chain %0d from input %0d to output %0d, %0d flops: %0s", chain, scan_in[chain], scan_out[chain],
               length[chain], errors[chain] == 0 ? "shifts" : "broken");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan: %0d chains broken", failed);
    $finish;
  end

endmodule
