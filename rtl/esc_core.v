module esc_core #(
    parameter NUM_WINDOWS = 6
) (
    input         clk_core,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         p0_rx_clk,
    input  [15:0] p0_rx_data,
    input         p0_rx_valid,
    input         p1_rx_clk,
    input  [15:0] p1_rx_data,
    input         p1_rx_valid,
    input         tx_ref_clk,
    output        p0_tx_clk,
    output [15:0] p0_tx_data,
    output        p0_tx_valid,
    output        p1_tx_clk,
    output [15:0] p1_tx_data,
    output        p1_tx_valid,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        sync_out
);

  // forwarded transmit clocks
  assign p0_tx_clk = tx_ref_clk;
  assign p1_tx_clk = tx_ref_clk;

  // resets
  wire       core_rst_n;
  wire       pipe_rst_n;
  wire [5:0] control;
  reg        pipe_run;
  reg        p0_rx_run;
  reg        p1_rx_run;
  reg        p0_tx_run;
  reg        p1_tx_run;

  esc_reset_sync u_core_reset (
      .clk       (clk_core),
      .arst_n    (rst_n),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .rst_sync_n(core_rst_n)
  );

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_run  <= 1'b0;
      p0_rx_run <= 1'b0;
      p1_rx_run <= 1'b0;
      p0_tx_run <= 1'b0;
      p1_tx_run <= 1'b0;
    end else begin
      pipe_run  <= ~control[0];
      p0_rx_run <= ~(control[1] | control[0]);
      p1_rx_run <= ~(control[2] | control[0]);
      p0_tx_run <= ~(control[3] | control[0]);
      p1_tx_run <= ~(control[4] | control[0]);
    end
  end

  esc_reset_sync u_pipe_reset (
      .clk       (clk_core),
      .arst_n    (pipe_run),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .rst_sync_n(pipe_rst_n)
  );

  // PIPE out of reset, as a registered level for the SPI bridge
  reg pipe_up;

  always @(posedge clk_core or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      pipe_up <= 1'b0;
    end else begin
      pipe_up <= 1'b1;
    end
  end

  // port 0 receive
  wire [63:0] rx0_data;
  wire        rx0_sof;
  wire        rx0_eof;
  wire [2:0]  rx0_beats;
  wire        rx0_odd;
  wire [7:0]  rx0_fcs;
  wire        rx0_fcs_ok;
  wire        rx0_cut;
  wire        rx0_valid;
  wire        rx0_pop;
  wire        rx0_running;

  esc_rx_port u_rx0 (
      .rx_clk     (p0_rx_clk),
      .rx_data    (p0_rx_data),
      .rx_valid   (p0_rx_valid),
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .run        (p0_rx_run),
      .word_data  (rx0_data),
      .word_sof   (rx0_sof),
      .word_eof   (rx0_eof),
      .word_beats (rx0_beats),
      .word_odd   (rx0_odd),
      .word_fcs   (rx0_fcs),
      .word_fcs_ok(rx0_fcs_ok),
      .word_cut   (rx0_cut),
      .word_valid (rx0_valid),
      .word_pop   (rx0_pop),
      .running    (rx0_running),
      .scan_en    (scan_en)
  );

  // ingress
  wire [63:0] ingress_data;
  wire        ingress_sof;
  wire        ingress_eof;
  wire [2:0]  ingress_beats;
  wire        ingress_odd;
  wire [7:0]  ingress_fcs;
  wire        ingress_fcs_ok;
  wire        ingress_cut;
  wire        ingress_valid;
  wire        commit_pulse;
  wire        frame_p0_pulse;
  wire        fcs_err_p0_pulse;
  wire        cut_p0_pulse;

  esc_ingress u_ingress (
      .clk_core     (clk_core),
      .rst_n        (pipe_rst_n),
      .rx_data      (rx0_data),
      .rx_sof       (rx0_sof),
      .rx_eof       (rx0_eof),
      .rx_beats     (rx0_beats),
      .rx_odd       (rx0_odd),
      .rx_fcs       (rx0_fcs),
      .rx_fcs_ok    (rx0_fcs_ok),
      .rx_cut       (rx0_cut),
      .rx_valid     (rx0_valid),
      .rx_pop       (rx0_pop),
      .rx_running   (rx0_running),
      .out_data     (ingress_data),
      .out_sof      (ingress_sof),
      .out_eof      (ingress_eof),
      .out_beats    (ingress_beats),
      .out_odd      (ingress_odd),
      .out_fcs      (ingress_fcs),
      .out_fcs_ok   (ingress_fcs_ok),
      .out_cut      (ingress_cut),
      .out_valid    (ingress_valid),
      .commit_pulse (commit_pulse),
      .frame_pulse  (frame_p0_pulse),
      .fcs_err_pulse(fcs_err_p0_pulse),
      .cut_pulse    (cut_p0_pulse)
  );

  // parser
  wire [63:0] parser_data;
  wire        parser_sof;
  wire        parser_eof;
  wire [2:0]  parser_beats;
  wire        parser_odd;
  wire [7:0]  parser_fcs;
  wire        parser_fcs_ok;
  wire        parser_cut;
  wire        parser_valid;
  wire [7:0]  parser_data_mask;
  wire [1:0]  parser_cmd;
  wire [31:0] parser_log_base;
  wire        parser_acc_clear;
  wire [7:0]  parser_wkc_lo;
  wire [7:0]  parser_wkc_hi;
  wire        overrun_pulse;

  esc_parser u_parser (
      .clk_core     (clk_core),
      .rst_n        (pipe_rst_n),
      .in_data      (ingress_data),
      .in_sof       (ingress_sof),
      .in_eof       (ingress_eof),
      .in_beats     (ingress_beats),
      .in_odd       (ingress_odd),
      .in_fcs       (ingress_fcs),
      .in_fcs_ok    (ingress_fcs_ok),
      .in_cut       (ingress_cut),
      .in_valid     (ingress_valid),
      .out_data     (parser_data),
      .out_sof      (parser_sof),
      .out_eof      (parser_eof),
      .out_beats    (parser_beats),
      .out_odd      (parser_odd),
      .out_fcs      (parser_fcs),
      .out_fcs_ok   (parser_fcs_ok),
      .out_cut      (parser_cut),
      .out_valid    (parser_valid),
      .out_data_mask(parser_data_mask),
      .out_cmd      (parser_cmd),
      .out_log_base (parser_log_base),
      .out_acc_clear(parser_acc_clear),
      .out_wkc_lo   (parser_wkc_lo),
      .out_wkc_hi   (parser_wkc_hi),
      .overrun_pulse(overrun_pulse),
      .scan_en      (scan_en)
  );

  // windows
  wire [32*NUM_WINDOWS-1:0] win_start;
  wire [16*NUM_WINDOWS-1:0] win_length;
  wire [16*NUM_WINDOWS-1:0] win_phys;
  wire [3*NUM_WINDOWS-1:0]  win_start_bit;
  wire [3*NUM_WINDOWS-1:0]  win_stop_bit;
  wire [NUM_WINDOWS-1:0]    win_enable;
  wire [NUM_WINDOWS-1:0]    win_write;

  wire [63:0]  compare_data;
  wire         compare_sof;
  wire         compare_eof;
  wire [2:0]   compare_beats;
  wire         compare_odd;
  wire [7:0]   compare_fcs;
  wire         compare_fcs_ok;
  wire         compare_cut;
  wire         compare_valid;
  wire [7:0]   compare_data_mask;
  wire [1:0]   compare_cmd;
  wire [31:0]  compare_log_base;
  wire         compare_acc_clear;
  wire [7:0]   compare_wkc_lo;
  wire [7:0]   compare_wkc_hi;
  wire [3:0]   lane_valid;
  wire [3:0]   lane_write;
  wire [11:0]  lane_offset;
  wire [51:0]  lane_word;
  wire [7:0]   lane_half;
  wire [255:0] lane_mask;
  wire         any_read;
  wire         any_write;
  wire         drop_pulse;

  esc_window_bank #(
      .NUM_WINDOWS(NUM_WINDOWS)
  ) u_windows (
      .clk_core     (clk_core),
      .rst_n        (pipe_rst_n),
      .in_data      (parser_data),
      .in_sof       (parser_sof),
      .in_eof       (parser_eof),
      .in_beats     (parser_beats),
      .in_odd       (parser_odd),
      .in_fcs       (parser_fcs),
      .in_fcs_ok    (parser_fcs_ok),
      .in_cut       (parser_cut),
      .in_valid     (parser_valid),
      .in_data_mask (parser_data_mask),
      .in_cmd       (parser_cmd),
      .in_log_base  (parser_log_base),
      .in_acc_clear (parser_acc_clear),
      .in_wkc_lo    (parser_wkc_lo),
      .in_wkc_hi    (parser_wkc_hi),
      .win_start    (win_start),
      .win_length   (win_length),
      .win_phys     (win_phys),
      .win_start_bit(win_start_bit),
      .win_stop_bit (win_stop_bit),
      .win_enable   (win_enable),
      .win_write    (win_write),
      .out_data     (compare_data),
      .out_sof      (compare_sof),
      .out_eof      (compare_eof),
      .out_beats    (compare_beats),
      .out_odd      (compare_odd),
      .out_fcs      (compare_fcs),
      .out_fcs_ok   (compare_fcs_ok),
      .out_cut      (compare_cut),
      .out_valid    (compare_valid),
      .out_data_mask(compare_data_mask),
      .out_cmd      (compare_cmd),
      .out_log_base (compare_log_base),
      .out_acc_clear(compare_acc_clear),
      .out_wkc_lo   (compare_wkc_lo),
      .out_wkc_hi   (compare_wkc_hi),
      .lane_valid   (lane_valid),
      .lane_write   (lane_write),
      .lane_offset  (lane_offset),
      .lane_word    (lane_word),
      .lane_half    (lane_half),
      .lane_mask    (lane_mask),
      .any_read     (any_read),
      .any_write    (any_write),
      .drop_pulse   (drop_pulse)
  );

  // crossbar and banks
  wire [63:0]  merged_data;
  wire         merged_sof;
  wire         merged_eof;
  wire [2:0]   merged_beats;
  wire         merged_odd;
  wire [7:0]   merged_fcs;
  wire         merged_fcs_ok;
  wire         merged_cut;
  wire         merged_valid;
  wire [1:0]   merged_cmd;
  wire         merged_acc_clear;
  wire [7:0]   merged_wkc_lo;
  wire [7:0]   merged_wkc_hi;
  wire         merged_any_read;
  wire         merged_any_write;

  wire [7:0]   bank_valid;
  wire [7:0]   bank_write;
  wire [79:0]  bank_row;
  wire [511:0] bank_wdata;
  wire [511:0] bank_wmask;
  wire [511:0] bank_rdata;

  wire         host_valid;
  wire         host_done;
  wire [7:0]   host_rdata;

  wire         spi_req_valid;
  wire         spi_req_write;
  wire         spi_req_reg;
  wire [15:0]  spi_req_addr;
  wire [7:0]   spi_req_wdata;

  esc_xbar u_xbar (
      .clk_core     (clk_core),
      .rst_n        (pipe_rst_n),
      .in_data      (compare_data),
      .in_sof       (compare_sof),
      .in_eof       (compare_eof),
      .in_beats     (compare_beats),
      .in_odd       (compare_odd),
      .in_fcs       (compare_fcs),
      .in_fcs_ok    (compare_fcs_ok),
      .in_cut       (compare_cut),
      .in_valid     (compare_valid),
      .in_data_mask (compare_data_mask),
      .in_cmd       (compare_cmd),
      .in_log_base  (compare_log_base),
      .in_acc_clear (compare_acc_clear),
      .in_wkc_lo    (compare_wkc_lo),
      .in_wkc_hi    (compare_wkc_hi),
      .in_any_read  (any_read),
      .in_any_write (any_write),
      .lane_valid   (lane_valid),
      .lane_write   (lane_write),
      .lane_offset  (lane_offset),
      .lane_word    (lane_word),
      .lane_half    (lane_half),
      .lane_mask    (lane_mask),
      .out_data     (merged_data),
      .out_sof      (merged_sof),
      .out_eof      (merged_eof),
      .out_beats    (merged_beats),
      .out_odd      (merged_odd),
      .out_fcs      (merged_fcs),
      .out_fcs_ok   (merged_fcs_ok),
      .out_cut      (merged_cut),
      .out_valid    (merged_valid),
      .out_data_mask(),
      .out_cmd      (merged_cmd),
      .out_log_base (),
      .out_acc_clear(merged_acc_clear),
      .out_wkc_lo   (merged_wkc_lo),
      .out_wkc_hi   (merged_wkc_hi),
      .out_any_read (merged_any_read),
      .out_any_write(merged_any_write),
      .bank_valid   (bank_valid),
      .bank_write   (bank_write),
      .bank_row     (bank_row),
      .bank_wdata   (bank_wdata),
      .bank_wmask   (bank_wmask),
      .bank_rdata   (bank_rdata),
      .host_valid   (host_valid),
      .host_write   (spi_req_write),
      .host_addr    (spi_req_addr),
      .host_wdata   (spi_req_wdata),
      .host_done    (host_done),
      .host_rdata   (host_rdata),
      .scan_en      (scan_en)
  );

  esc_bank u_bank0 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[0]),
      .req_write(bank_write[0]),
      .req_row  (bank_row[9:0]),
      .req_wdata(bank_wdata[63:0]),
      .req_wmask(bank_wmask[63:0]),
      .rdata    (bank_rdata[63:0])
  );

  esc_bank u_bank1 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[1]),
      .req_write(bank_write[1]),
      .req_row  (bank_row[19:10]),
      .req_wdata(bank_wdata[127:64]),
      .req_wmask(bank_wmask[127:64]),
      .rdata    (bank_rdata[127:64])
  );

  esc_bank u_bank2 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[2]),
      .req_write(bank_write[2]),
      .req_row  (bank_row[29:20]),
      .req_wdata(bank_wdata[191:128]),
      .req_wmask(bank_wmask[191:128]),
      .rdata    (bank_rdata[191:128])
  );

  esc_bank u_bank3 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[3]),
      .req_write(bank_write[3]),
      .req_row  (bank_row[39:30]),
      .req_wdata(bank_wdata[255:192]),
      .req_wmask(bank_wmask[255:192]),
      .rdata    (bank_rdata[255:192])
  );

  esc_bank u_bank4 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[4]),
      .req_write(bank_write[4]),
      .req_row  (bank_row[49:40]),
      .req_wdata(bank_wdata[319:256]),
      .req_wmask(bank_wmask[319:256]),
      .rdata    (bank_rdata[319:256])
  );

  esc_bank u_bank5 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[5]),
      .req_write(bank_write[5]),
      .req_row  (bank_row[59:50]),
      .req_wdata(bank_wdata[383:320]),
      .req_wmask(bank_wmask[383:320]),
      .rdata    (bank_rdata[383:320])
  );

  esc_bank u_bank6 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[6]),
      .req_write(bank_write[6]),
      .req_row  (bank_row[69:60]),
      .req_wdata(bank_wdata[447:384]),
      .req_wmask(bank_wmask[447:384]),
      .rdata    (bank_rdata[447:384])
  );

  esc_bank u_bank7 (
      .clk_core (clk_core),
      .rst_n    (pipe_rst_n),
      .scan_en  (scan_en),
      .req_valid(bank_valid[7]),
      .req_write(bank_write[7]),
      .req_row  (bank_row[79:70]),
      .req_wdata(bank_wdata[511:448]),
      .req_wmask(bank_wmask[511:448]),
      .rdata    (bank_rdata[511:448])
  );

  // rewrite and port 1 transmit
  wire [63:0] egress_data;
  wire        egress_sof;
  wire        egress_eof;
  wire [2:0]  egress_beats;
  wire        egress_odd;
  wire [7:0]  egress_fcs;
  wire        egress_fcs_ok;
  wire        egress_cut;
  wire        egress_valid;
  wire        sync_pulse;
  wire        dry_p1_pulse;

  esc_rewrite u_rewrite (
      .clk_core    (clk_core),
      .rst_n       (pipe_rst_n),
      .in_data     (merged_data),
      .in_sof      (merged_sof),
      .in_eof      (merged_eof),
      .in_beats    (merged_beats),
      .in_odd      (merged_odd),
      .in_fcs      (merged_fcs),
      .in_fcs_ok   (merged_fcs_ok),
      .in_cut      (merged_cut),
      .in_valid    (merged_valid),
      .in_cmd      (merged_cmd),
      .in_acc_clear(merged_acc_clear),
      .in_wkc_lo   (merged_wkc_lo),
      .in_wkc_hi   (merged_wkc_hi),
      .in_any_read (merged_any_read),
      .in_any_write(merged_any_write),
      .out_data    (egress_data),
      .out_sof     (egress_sof),
      .out_eof     (egress_eof),
      .out_beats   (egress_beats),
      .out_odd     (egress_odd),
      .out_fcs     (egress_fcs),
      .out_fcs_ok  (egress_fcs_ok),
      .out_cut     (egress_cut),
      .out_valid   (egress_valid),
      .sync_pulse  (sync_pulse),
      .sync_read   (control[5]),
      .scan_en     (scan_en)
  );

  esc_tx_port u_tx1 (
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .run        (p1_tx_run),
      .word_data  (egress_data),
      .word_sof   (egress_sof),
      .word_eof   (egress_eof),
      .word_beats (egress_beats),
      .word_odd   (egress_odd),
      .word_fcs   (egress_fcs),
      .word_fcs_ok(egress_fcs_ok),
      .word_cut   (egress_cut),
      .word_push  (egress_valid),
      .tx_ref_clk (tx_ref_clk),
      .tx_data    (p1_tx_data),
      .tx_valid   (p1_tx_valid),
      .dry_pulse  (dry_p1_pulse),
      .scan_en    (scan_en)
  );

  // return path
  wire [63:0] rx1_data;
  wire        rx1_sof;
  wire        rx1_eof;
  wire [2:0]  rx1_beats;
  wire        rx1_odd;
  wire [7:0]  rx1_fcs;
  wire        rx1_fcs_ok;
  wire        rx1_cut;
  wire        rx1_valid;
  wire        rx1_pop;
  wire        rx1_running;

  esc_rx_port u_rx1 (
      .rx_clk     (p1_rx_clk),
      .rx_data    (p1_rx_data),
      .rx_valid   (p1_rx_valid),
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .run        (p1_rx_run),
      .word_data  (rx1_data),
      .word_sof   (rx1_sof),
      .word_eof   (rx1_eof),
      .word_beats (rx1_beats),
      .word_odd   (rx1_odd),
      .word_fcs   (rx1_fcs),
      .word_fcs_ok(rx1_fcs_ok),
      .word_cut   (rx1_cut),
      .word_valid (rx1_valid),
      .word_pop   (rx1_pop),
      .running    (rx1_running),
      .scan_en    (scan_en)
  );

  wire [63:0] return_data;
  wire        return_sof;
  wire        return_eof;
  wire [2:0]  return_beats;
  wire        return_odd;
  wire [7:0]  return_fcs;
  wire        return_fcs_ok;
  wire        return_cut;
  wire        return_valid;
  wire        frame_p1_pulse;
  wire        fcs_err_p1_pulse;
  wire        cut_p1_pulse;
  wire        dry_p0_pulse;

  esc_return u_return (
      .clk_core     (clk_core),
      .rst_n        (pipe_rst_n),
      .rx_data      (rx1_data),
      .rx_sof       (rx1_sof),
      .rx_eof       (rx1_eof),
      .rx_beats     (rx1_beats),
      .rx_odd       (rx1_odd),
      .rx_fcs       (rx1_fcs),
      .rx_fcs_ok    (rx1_fcs_ok),
      .rx_cut       (rx1_cut),
      .rx_valid     (rx1_valid),
      .rx_pop       (rx1_pop),
      .rx_running   (rx1_running),
      .out_data     (return_data),
      .out_sof      (return_sof),
      .out_eof      (return_eof),
      .out_beats    (return_beats),
      .out_odd      (return_odd),
      .out_fcs      (return_fcs),
      .out_fcs_ok   (return_fcs_ok),
      .out_cut      (return_cut),
      .out_valid    (return_valid),
      .frame_pulse  (frame_p1_pulse),
      .fcs_err_pulse(fcs_err_p1_pulse),
      .cut_pulse    (cut_p1_pulse),
      .scan_en      (scan_en)
  );

  esc_tx_port u_tx0 (
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .run        (p0_tx_run),
      .word_data  (return_data),
      .word_sof   (return_sof),
      .word_eof   (return_eof),
      .word_beats (return_beats),
      .word_odd   (return_odd),
      .word_fcs   (return_fcs),
      .word_fcs_ok(return_fcs_ok),
      .word_cut   (return_cut),
      .word_push  (return_valid),
      .tx_ref_clk (tx_ref_clk),
      .tx_data    (p0_tx_data),
      .tx_valid   (p0_tx_valid),
      .dry_pulse  (dry_p0_pulse),
      .scan_en    (scan_en)
  );

  // spi requests to the registers, or to the crossbar while PIPE runs
  wire       reg_done;
  wire [7:0] reg_rdata;
  wire       memory_refused = spi_req_valid & ~spi_req_reg & ~pipe_up;
  wire       spi_req_done   = reg_done | host_done | memory_refused;
  wire [7:0] spi_req_rdata  = reg_done ? reg_rdata : host_done ? host_rdata : 8'h00;

  assign host_valid = spi_req_valid & ~spi_req_reg & pipe_up;

  esc_spi u_spi (
      .spi_sclk  (spi_sclk),
      .spi_cs_n  (spi_cs_n),
      .spi_mosi  (spi_mosi),
      .spi_miso  (spi_miso),
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .core_rst_n(core_rst_n),
      .pipe_ready(pipe_up),
      .req_valid (spi_req_valid),
      .req_write (spi_req_write),
      .req_reg   (spi_req_reg),
      .req_addr  (spi_req_addr),
      .req_wdata (spi_req_wdata),
      .req_done  (spi_req_done),
      .req_rdata (spi_req_rdata),
      .scan_en   (scan_en)
  );

  esc_regs #(
      .NUM_WINDOWS(NUM_WINDOWS)
  ) u_regs (
      .clk_core        (clk_core),
      .rst_n           (core_rst_n),
      .reg_valid       (spi_req_valid & spi_req_reg),
      .reg_write       (spi_req_write),
      .reg_addr        (spi_req_addr),
      .reg_wdata       (spi_req_wdata),
      .reg_done        (reg_done),
      .reg_rdata       (reg_rdata),
      .control         (control),
      .win_start       (win_start),
      .win_length      (win_length),
      .win_phys        (win_phys),
      .win_start_bit   (win_start_bit),
      .win_stop_bit    (win_stop_bit),
      .win_enable      (win_enable),
      .win_write       (win_write),
      .commit_pulse    (commit_pulse),
      .frame_p0_pulse  (frame_p0_pulse),
      .frame_p1_pulse  (frame_p1_pulse),
      .fcs_err_p0_pulse(fcs_err_p0_pulse),
      .fcs_err_p1_pulse(fcs_err_p1_pulse),
      .cut_p0_pulse    (cut_p0_pulse),
      .cut_p1_pulse    (cut_p1_pulse),
      .overrun_pulse   (overrun_pulse),
      .drop_pulse      (drop_pulse),
      .dry_p0_pulse    (dry_p0_pulse),
      .dry_p1_pulse    (dry_p1_pulse),
      .sync_pulse      (sync_pulse),
      .sync_out        (sync_out),
      .scan_en         (scan_en)
  );

endmodule
