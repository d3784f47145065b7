module gaspeite_esc (
    input  clk_core,
    input  rst_n,
    input  test_mode,
    input  scan_en,
    input  p0_rx_clk,
    input  [15:0] p0_rx_data,
    input  p0_rx_valid,
    input  p1_rx_clk,
    input  [15:0] p1_rx_data,
    input  p1_rx_valid,
    input  tx_ref_clk,
    input  spi_sclk,
    input  spi_cs_n,
    input  spi_mosi,
    output p0_tx_clk,
    output [15:0] p0_tx_data,
    output p0_tx_valid,
    output p1_tx_clk,
    output [15:0] p1_tx_data,
    output p1_tx_valid,
    output spi_miso,
    output sync_out
);

  wire core_clk_core;
  wire core_rst_n;
  wire core_test_mode;
  wire core_scan_en;
  wire core_p0_rx_clk;
  wire [15:0] core_p0_rx_data;
  wire core_p0_rx_valid;
  wire core_p1_rx_clk;
  wire [15:0] core_p1_rx_data;
  wire core_p1_rx_valid;
  wire core_tx_ref_clk;
  wire core_spi_sclk;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire core_p0_tx_clk;
  wire [15:0] core_p0_tx_data;
  wire core_p0_tx_valid;
  wire core_p1_tx_clk;
  wire [15:0] core_p1_tx_data;
  wire core_p1_tx_valid;
  wire core_spi_miso;
  wire core_sync_out;
  wire [7:0] scan_out_p0;
  wire [7:0] scan_out_p1;

  // input pads
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_p0_rx_clk (.pad(p0_rx_clk), .p2c(core_p0_rx_clk));
  sg13g2_IOPadIn u_pad_p0_rx_data_0 (.pad(p0_rx_data[0]), .p2c(core_p0_rx_data[0]));
  sg13g2_IOPadIn u_pad_p0_rx_data_1 (.pad(p0_rx_data[1]), .p2c(core_p0_rx_data[1]));
  sg13g2_IOPadIn u_pad_p0_rx_data_2 (.pad(p0_rx_data[2]), .p2c(core_p0_rx_data[2]));
  sg13g2_IOPadIn u_pad_p0_rx_data_3 (.pad(p0_rx_data[3]), .p2c(core_p0_rx_data[3]));
  sg13g2_IOPadIn u_pad_p0_rx_data_4 (.pad(p0_rx_data[4]), .p2c(core_p0_rx_data[4]));
  sg13g2_IOPadIn u_pad_p0_rx_data_5 (.pad(p0_rx_data[5]), .p2c(core_p0_rx_data[5]));
  sg13g2_IOPadIn u_pad_p0_rx_data_6 (.pad(p0_rx_data[6]), .p2c(core_p0_rx_data[6]));
  sg13g2_IOPadIn u_pad_p0_rx_data_7 (.pad(p0_rx_data[7]), .p2c(core_p0_rx_data[7]));
  sg13g2_IOPadIn u_pad_p0_rx_data_8 (.pad(p0_rx_data[8]), .p2c(core_p0_rx_data[8]));
  sg13g2_IOPadIn u_pad_p0_rx_data_9 (.pad(p0_rx_data[9]), .p2c(core_p0_rx_data[9]));
  sg13g2_IOPadIn u_pad_p0_rx_data_10 (.pad(p0_rx_data[10]), .p2c(core_p0_rx_data[10]));
  sg13g2_IOPadIn u_pad_p0_rx_data_11 (.pad(p0_rx_data[11]), .p2c(core_p0_rx_data[11]));
  sg13g2_IOPadIn u_pad_p0_rx_data_12 (.pad(p0_rx_data[12]), .p2c(core_p0_rx_data[12]));
  sg13g2_IOPadIn u_pad_p0_rx_data_13 (.pad(p0_rx_data[13]), .p2c(core_p0_rx_data[13]));
  sg13g2_IOPadIn u_pad_p0_rx_data_14 (.pad(p0_rx_data[14]), .p2c(core_p0_rx_data[14]));
  sg13g2_IOPadIn u_pad_p0_rx_data_15 (.pad(p0_rx_data[15]), .p2c(core_p0_rx_data[15]));
  sg13g2_IOPadIn u_pad_p0_rx_valid (.pad(p0_rx_valid), .p2c(core_p0_rx_valid));
  sg13g2_IOPadIn u_pad_p1_rx_clk (.pad(p1_rx_clk), .p2c(core_p1_rx_clk));
  sg13g2_IOPadIn u_pad_p1_rx_data_0 (.pad(p1_rx_data[0]), .p2c(core_p1_rx_data[0]));
  sg13g2_IOPadIn u_pad_p1_rx_data_1 (.pad(p1_rx_data[1]), .p2c(core_p1_rx_data[1]));
  sg13g2_IOPadIn u_pad_p1_rx_data_2 (.pad(p1_rx_data[2]), .p2c(core_p1_rx_data[2]));
  sg13g2_IOPadIn u_pad_p1_rx_data_3 (.pad(p1_rx_data[3]), .p2c(core_p1_rx_data[3]));
  sg13g2_IOPadIn u_pad_p1_rx_data_4 (.pad(p1_rx_data[4]), .p2c(core_p1_rx_data[4]));
  sg13g2_IOPadIn u_pad_p1_rx_data_5 (.pad(p1_rx_data[5]), .p2c(core_p1_rx_data[5]));
  sg13g2_IOPadIn u_pad_p1_rx_data_6 (.pad(p1_rx_data[6]), .p2c(core_p1_rx_data[6]));
  sg13g2_IOPadIn u_pad_p1_rx_data_7 (.pad(p1_rx_data[7]), .p2c(core_p1_rx_data[7]));
  sg13g2_IOPadIn u_pad_p1_rx_data_8 (.pad(p1_rx_data[8]), .p2c(core_p1_rx_data[8]));
  sg13g2_IOPadIn u_pad_p1_rx_data_9 (.pad(p1_rx_data[9]), .p2c(core_p1_rx_data[9]));
  sg13g2_IOPadIn u_pad_p1_rx_data_10 (.pad(p1_rx_data[10]), .p2c(core_p1_rx_data[10]));
  sg13g2_IOPadIn u_pad_p1_rx_data_11 (.pad(p1_rx_data[11]), .p2c(core_p1_rx_data[11]));
  sg13g2_IOPadIn u_pad_p1_rx_data_12 (.pad(p1_rx_data[12]), .p2c(core_p1_rx_data[12]));
  sg13g2_IOPadIn u_pad_p1_rx_data_13 (.pad(p1_rx_data[13]), .p2c(core_p1_rx_data[13]));
  sg13g2_IOPadIn u_pad_p1_rx_data_14 (.pad(p1_rx_data[14]), .p2c(core_p1_rx_data[14]));
  sg13g2_IOPadIn u_pad_p1_rx_data_15 (.pad(p1_rx_data[15]), .p2c(core_p1_rx_data[15]));
  sg13g2_IOPadIn u_pad_p1_rx_valid (.pad(p1_rx_valid), .p2c(core_p1_rx_valid));
  sg13g2_IOPadIn u_pad_tx_ref_clk (.pad(tx_ref_clk), .p2c(core_tx_ref_clk));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));

  // output pads
  sg13g2_IOPadOut30mA u_pad_p0_tx_clk (.pad(p0_tx_clk), .c2p(core_p0_tx_clk));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_0 (.pad(p0_tx_data[0]), .c2p(scan_out_p0[0]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_1 (.pad(p0_tx_data[1]), .c2p(scan_out_p0[1]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_2 (.pad(p0_tx_data[2]), .c2p(scan_out_p0[2]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_3 (.pad(p0_tx_data[3]), .c2p(scan_out_p0[3]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_4 (.pad(p0_tx_data[4]), .c2p(scan_out_p0[4]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_5 (.pad(p0_tx_data[5]), .c2p(scan_out_p0[5]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_6 (.pad(p0_tx_data[6]), .c2p(scan_out_p0[6]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_7 (.pad(p0_tx_data[7]), .c2p(scan_out_p0[7]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_8 (.pad(p0_tx_data[8]), .c2p(core_p0_tx_data[8]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_9 (.pad(p0_tx_data[9]), .c2p(core_p0_tx_data[9]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_10 (.pad(p0_tx_data[10]), .c2p(core_p0_tx_data[10]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_11 (.pad(p0_tx_data[11]), .c2p(core_p0_tx_data[11]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_12 (.pad(p0_tx_data[12]), .c2p(core_p0_tx_data[12]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_13 (.pad(p0_tx_data[13]), .c2p(core_p0_tx_data[13]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_14 (.pad(p0_tx_data[14]), .c2p(core_p0_tx_data[14]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_data_15 (.pad(p0_tx_data[15]), .c2p(core_p0_tx_data[15]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_valid (.pad(p0_tx_valid), .c2p(core_p0_tx_valid));
  sg13g2_IOPadOut30mA u_pad_p1_tx_clk (.pad(p1_tx_clk), .c2p(core_p1_tx_clk));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_0 (.pad(p1_tx_data[0]), .c2p(scan_out_p1[0]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_1 (.pad(p1_tx_data[1]), .c2p(scan_out_p1[1]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_2 (.pad(p1_tx_data[2]), .c2p(scan_out_p1[2]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_3 (.pad(p1_tx_data[3]), .c2p(scan_out_p1[3]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_4 (.pad(p1_tx_data[4]), .c2p(scan_out_p1[4]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_5 (.pad(p1_tx_data[5]), .c2p(scan_out_p1[5]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_6 (.pad(p1_tx_data[6]), .c2p(scan_out_p1[6]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_7 (.pad(p1_tx_data[7]), .c2p(scan_out_p1[7]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_8 (.pad(p1_tx_data[8]), .c2p(core_p1_tx_data[8]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_9 (.pad(p1_tx_data[9]), .c2p(core_p1_tx_data[9]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_10 (.pad(p1_tx_data[10]), .c2p(core_p1_tx_data[10]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_11 (.pad(p1_tx_data[11]), .c2p(core_p1_tx_data[11]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_12 (.pad(p1_tx_data[12]), .c2p(core_p1_tx_data[12]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_13 (.pad(p1_tx_data[13]), .c2p(core_p1_tx_data[13]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_14 (.pad(p1_tx_data[14]), .c2p(core_p1_tx_data[14]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_data_15 (.pad(p1_tx_data[15]), .c2p(core_p1_tx_data[15]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_valid (.pad(p1_tx_valid), .c2p(core_p1_tx_valid));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut30mA u_pad_sync_out (.pad(sync_out), .c2p(core_sync_out));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // scan out, chain ends rewired at stitching
  esc_scan_mux u_scan_mux_p0_tx_data_0 (.func_data(core_p0_tx_data[0]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[0]));
  esc_scan_mux u_scan_mux_p0_tx_data_1 (.func_data(core_p0_tx_data[1]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[1]));
  esc_scan_mux u_scan_mux_p0_tx_data_2 (.func_data(core_p0_tx_data[2]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[2]));
  esc_scan_mux u_scan_mux_p0_tx_data_3 (.func_data(core_p0_tx_data[3]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[3]));
  esc_scan_mux u_scan_mux_p0_tx_data_4 (.func_data(core_p0_tx_data[4]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[4]));
  esc_scan_mux u_scan_mux_p0_tx_data_5 (.func_data(core_p0_tx_data[5]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[5]));
  esc_scan_mux u_scan_mux_p0_tx_data_6 (.func_data(core_p0_tx_data[6]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[6]));
  esc_scan_mux u_scan_mux_p0_tx_data_7 (.func_data(core_p0_tx_data[7]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p0[7]));
  esc_scan_mux u_scan_mux_p1_tx_data_0 (.func_data(core_p1_tx_data[0]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[0]));
  esc_scan_mux u_scan_mux_p1_tx_data_1 (.func_data(core_p1_tx_data[1]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[1]));
  esc_scan_mux u_scan_mux_p1_tx_data_2 (.func_data(core_p1_tx_data[2]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[2]));
  esc_scan_mux u_scan_mux_p1_tx_data_3 (.func_data(core_p1_tx_data[3]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[3]));
  esc_scan_mux u_scan_mux_p1_tx_data_4 (.func_data(core_p1_tx_data[4]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[4]));
  esc_scan_mux u_scan_mux_p1_tx_data_5 (.func_data(core_p1_tx_data[5]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[5]));
  esc_scan_mux u_scan_mux_p1_tx_data_6 (.func_data(core_p1_tx_data[6]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[6]));
  esc_scan_mux u_scan_mux_p1_tx_data_7 (.func_data(core_p1_tx_data[7]), .scan_data(1'b0), .test_mode(core_test_mode), .pad_data(scan_out_p1[7]));

  esc_core u_core (
      .clk_core(core_clk_core),
      .rst_n(core_rst_n),
      .test_mode(core_test_mode),
      .scan_en(core_scan_en),
      .p0_rx_clk(core_p0_rx_clk),
      .p0_rx_data(core_p0_rx_data),
      .p0_rx_valid(core_p0_rx_valid),
      .p1_rx_clk(core_p1_rx_clk),
      .p1_rx_data(core_p1_rx_data),
      .p1_rx_valid(core_p1_rx_valid),
      .tx_ref_clk(core_tx_ref_clk),
      .spi_sclk(core_spi_sclk),
      .spi_cs_n(core_spi_cs_n),
      .spi_mosi(core_spi_mosi),
      .p0_tx_clk(core_p0_tx_clk),
      .p0_tx_data(core_p0_tx_data),
      .p0_tx_valid(core_p0_tx_valid),
      .p1_tx_clk(core_p1_tx_clk),
      .p1_tx_data(core_p1_tx_data),
      .p1_tx_valid(core_p1_tx_valid),
      .spi_miso(core_spi_miso),
      .sync_out(core_sync_out)
  );

endmodule
