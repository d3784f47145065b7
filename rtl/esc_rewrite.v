module esc_rewrite (
    input             clk_core,
    input             rst_n,
    input      [63:0] in_data,
    input             in_sof,
    input             in_eof,
    input      [2:0]  in_beats,
    input             in_odd,
    input      [7:0]  in_fcs,
    input             in_fcs_ok,
    input             in_cut,
    input             in_valid,
    input      [1:0]  in_cmd,
    input             in_acc_clear,
    input      [7:0]  in_wkc_lo,
    input      [7:0]  in_wkc_hi,
    input             in_any_read,
    input             in_any_write,
    output reg [63:0] out_data,
    output reg        out_sof,
    output reg        out_eof,
    output reg [2:0]  out_beats,
    output reg        out_odd,
    output reg [7:0]  out_fcs,
    output reg        out_fcs_ok,
    output reg        out_cut,
    output reg        out_valid,
    output reg        sync_pulse,
    input             sync_read,
    input             scan_en
);

  localparam LRD = 2'd1;
  localparam LWR = 2'd2;
  localparam LRW = 2'd3;

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  value;
    integer      bit_index;
    begin
      crc_byte = crc;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (crc_byte[0] ^ value[bit_index]) begin
          crc_byte = {1'b0, crc_byte[31:1]} ^ 32'hEDB88320;
        end else begin
          crc_byte = {1'b0, crc_byte[31:1]};
        end
      end
    end
  endfunction

  reg        busy;
  reg [1:0]  step;
  reg [7:0]  live;
  reg        acc_read;
  reg        acc_write;
  reg        carry;
  reg        frame_write;
  reg        frame_read;
  reg [31:0] crc;
  reg [1:0]  fcs_seen;

  // working counter
  wire       acc_read_next  = (acc_read & ~in_acc_clear) | in_any_read;
  wire       acc_write_next = (acc_write & ~in_acc_clear) | in_any_write;
  reg  [1:0] increment;

  always @(*) begin
    case (in_cmd)
      LRD:     increment = {1'b0, acc_read_next};
      LWR:     increment = {1'b0, acc_write_next};
      LRW:     increment = {acc_write_next, acc_read_next};
      default: increment = 2'd0;
    endcase
  end

  reg  [7:0] low_old;
  reg  [7:0] high_old;
  integer    lane;

  always @(*) begin
    low_old  = 8'd0;
    high_old = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      low_old  = low_old | (in_data[8*lane +: 8] & {8{in_wkc_lo[lane]}});
      high_old = high_old | (in_data[8*lane +: 8] & {8{in_wkc_hi[lane]}});
    end
  end

  wire [8:0] low_sum    = {1'b0, low_old} + {7'd0, increment};
  wire       high_carry = (|in_wkc_lo) ? low_sum[8] : carry;
  wire [7:0] high_new   = high_old + {7'd0, high_carry};

  reg [63:0] counted;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (in_wkc_lo[lane]) begin
        counted[8*lane +: 8] = low_sum[7:0];
      end else if (in_wkc_hi[lane]) begin
        counted[8*lane +: 8] = high_new;
      end else begin
        counted[8*lane +: 8] = in_data[8*lane +: 8];
      end
    end
  end

  reg [3:0] byte_count;
  reg [7:0] live_next;

  always @(*) begin
    byte_count = {in_beats, 1'b0} - {3'b000, in_odd};
    for (lane = 0; lane < 8; lane = lane + 1) begin
      live_next[lane] = (lane < byte_count) & ~in_fcs[lane];
    end
  end

  // crc, two bytes a cycle
  wire [15:0] pair_data = out_data[16*step +: 16];
  wire [1:0]  pair_live = live[2*step +: 2];
  wire [31:0] crc_first = pair_live[0] ? crc_byte(crc, pair_data[7:0]) : crc;
  wire [31:0] crc_second = pair_live[1] ? crc_byte(crc_first, pair_data[15:8]) : crc_first;
  wire        finish = busy & (step == 2'd3);

  // fcs insertion; a bad or cut frame gets the crc register itself, which is
  // the inverted fcs
  wire [31:0] fcs_value = (out_fcs_ok & ~out_cut) ? ~crc_second : crc_second;
  wire [1:0]  fcs_base = out_cut ? 2'd0 : fcs_seen;
  reg  [1:0]  fcs_position;
  reg  [63:0] finished;

  always @(*) begin
    fcs_position = fcs_base;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (out_fcs[lane]) begin
        finished[8*lane +: 8] = fcs_value[8*fcs_position +: 8];
      end else begin
        finished[8*lane +: 8] = out_data[8*lane +: 8];
      end
      fcs_position = fcs_position + {1'b0, out_fcs[lane]};
    end
  end

  // gates also open in reset, since a simulation that starts in reset sees no
  // reset edge and loads reset values only on clock edges
  wire resetting = ~rst_n;

  // frame registers
  wire crc_load = in_valid ? in_sof : busy;
  wire side_clk;
  wire data_clk;
  wire crc_clk;

  esc_clock_gate u_side_gate (
      .clk      (clk_core),
      .enable   (resetting | in_valid),
      .scan_en  (scan_en),
      .gated_clk(side_clk)
  );

  esc_clock_gate u_data_gate (
      .clk      (clk_core),
      .enable   (resetting | in_valid | finish),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
  );

  esc_clock_gate u_crc_gate (
      .clk      (clk_core),
      .enable   (resetting | crc_load),
      .scan_en  (scan_en),
      .gated_clk(crc_clk)
  );

  always @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sof     <= 1'b0;
      out_eof     <= 1'b0;
      out_beats   <= 3'd0;
      out_odd     <= 1'b0;
      out_fcs     <= 8'd0;
      out_fcs_ok  <= 1'b0;
      out_cut     <= 1'b0;
      live        <= 8'd0;
      acc_read    <= 1'b0;
      acc_write   <= 1'b0;
      carry       <= 1'b0;
      frame_write <= 1'b0;
      frame_read  <= 1'b0;
    end else begin
      out_sof     <= in_sof;
      out_eof     <= in_eof;
      out_beats   <= in_beats;
      out_odd     <= in_odd;
      out_fcs     <= in_fcs;
      out_fcs_ok  <= in_fcs_ok;
      out_cut     <= in_cut;
      live        <= live_next;
      acc_read    <= acc_read_next;
      acc_write   <= acc_write_next;
      carry       <= (|in_wkc_lo) & ~(|in_wkc_hi) & low_sum[8];
      frame_write <= (frame_write & ~in_sof) | in_any_write;
      frame_read  <= (frame_read & ~in_sof) | in_any_read;
    end
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 64'd0;
    end else if (in_valid) begin
      out_data <= counted;
    end else begin
      out_data <= finished;
    end
  end

  always @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 32'd0;
    end else if (in_valid) begin
      crc <= 32'hFFFFFFFF;
    end else begin
      crc <= crc_second;
    end
  end

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      sync_pulse <= 1'b0;
      busy       <= 1'b0;
      step       <= 2'd0;
      fcs_seen   <= 2'd0;
    end else begin
      out_valid  <= finish;
      sync_pulse <= finish & out_eof & (frame_write | (sync_read & frame_read)) & out_fcs_ok & ~out_cut;
      if (in_valid) begin
        busy <= 1'b1;
        step <= 2'd0;
        if (in_sof) begin
          fcs_seen <= 2'd0;
        end
      end else if (busy) begin
        step <= step + 2'd1;
        if (finish) begin
          busy     <= 1'b0;
          fcs_seen <= fcs_position;
        end
      end
    end
  end

endmodule
