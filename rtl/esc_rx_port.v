module esc_rx_port (
  input  wire        rx_clk,
  input  wire [15:0] rx_data,
  input  wire        rx_valid,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        run,
  output wire [63:0] word_data,
  output wire        word_sof,
  output wire        word_eof,
  output wire [2:0]  word_beats,
  output wire        word_odd,
  output wire [7:0]  word_fcs,
  output wire        word_fcs_ok,
  output wire        word_cut,
  output wire        word_valid,
  input  wire        word_pop,
  output wire        running,
  input  wire        scan_en
);

  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer      bit_index;
    begin
      crc_byte = crc ^ {24'd0, data};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
    end
  endfunction

  // resets
  wire line_rst_n;
  wire core_rst_n;

  esc_reset_sync u_line_reset (
    .clk        (rx_clk),
    .arst_n     (run),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (line_rst_n)
  );

  esc_reset_sync u_core_reset (
    .clk        (clk_core),
    .arst_n     (run),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // gates also open in reset, since a simulation that starts in reset sees no
  // reset edge and loads reset values only on clock edges
  wire resetting = ~line_rst_n;

  // capture at the pads
  reg [15:0] beat_data;
  reg        beat_valid;
  reg        beat_valid_last;

  always @(posedge rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      beat_data <= 16'd0;
      beat_valid <= 1'b0;
      beat_valid_last <= 1'b0;
    end else begin
      beat_data <= rx_data;
      beat_valid <= rx_valid;
      beat_valid_last <= beat_valid;
    end
  end

  wire frame_begin = beat_valid & !beat_valid_last;

  // crc at both candidate ends
  reg  [31:0] crc;
  reg  [31:0] crc_low;
  wire [31:0] crc_base = frame_begin ? 32'hFFFFFFFF : crc;
  wire [31:0] crc_low_next = crc_byte(crc_base, beat_data[7:0]);
  wire [31:0] crc_next = crc_byte(crc_low_next, beat_data[15:8]);
  wire        crc_clk;

  esc_clock_gate u_crc_gate (
    .clk       (rx_clk),
    .enable    (resetting | beat_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always @(posedge crc_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      crc <= 32'd0;
      crc_low <= 32'd0;
    end else begin
      crc <= crc_next;
      crc_low <= crc_low_next;
    end
  end

  wire even_good = crc == CRC_RESIDUE;
  wire odd_good = crc_low == CRC_RESIDUE;
  wire end_odd = !even_good & odd_good;
  wire frame_good = even_good | odd_good;

  // word assembly
  reg        in_frame;
  reg  [1:0] fill;
  reg        current;
  reg        first;
  reg        held;
  reg        held_first;
  reg        cut_owed;
  reg [63:0] assembly0;
  reg [63:0] assembly1;

  wire        write_ready;
  wire        write_running;

  // a burst already under way at release looks like a frame start in the
  // first cycle, which is refused because write_running is still low then
  wire        frame_start = frame_begin & write_running & !cut_owed;
  wire        beat_take = frame_begin ? frame_start : beat_valid & in_frame;
  wire [1:0]  lane = frame_begin ? 2'd0 : fill;
  wire        word_done = beat_take & (lane == 2'd3);
  wire        closing = in_frame & !beat_valid;

  wire        release_mid = beat_take & !frame_begin & held & (lane == 2'd2);
  wire        release_held_end = closing & held;
  wire        release_current_end = closing & !held & (fill != 2'd0);
  wire        write_held = release_mid | release_held_end;
  wire        write_word = write_held | release_current_end;
  wire        write_end = release_current_end | (release_held_end & (fill == 2'd0));
  wire        write_marker = cut_owed;
  wire        overflow = write_word & !write_ready;

  wire [63:0] held_word = current ? assembly0 : assembly1;
  wire [63:0] current_word = current ? assembly1 : assembly0;

  // flags of the released word
  wire [2:0]  end_beats = (fill == 2'd0) ? 3'd4 : {1'b0, fill};
  reg  [7:0]  end_fcs;
  reg  [7:0]  held_fcs;

  always @(*) begin
    case ({end_beats, end_odd})
      4'b0010: end_fcs = 8'h03;
      4'b0011: end_fcs = 8'h01;
      4'b0100: end_fcs = 8'h0F;
      4'b0101: end_fcs = 8'h07;
      4'b0110: end_fcs = 8'h3C;
      4'b0111: end_fcs = 8'h1E;
      4'b1000: end_fcs = 8'hF0;
      4'b1001: end_fcs = 8'h78;
      default: end_fcs = 8'h00;
    endcase
  end

  always @(*) begin
    case ({fill, end_odd})
      3'b010:  held_fcs = 8'hC0;
      3'b011:  held_fcs = 8'hE0;
      3'b101:  held_fcs = 8'h80;
      default: held_fcs = 8'h00;
    endcase
  end

  // lanes past the end of a short end word are sent as zero
  wire [63:0] end_lanes = {16'h0000, {16{fill == 2'd3}}, {16{fill != 2'd1}}, 16'hFFFF};
  wire [63:0] entry_data = write_held ? held_word : (release_current_end ? current_word & end_lanes : 64'd0);
  wire        entry_sof = write_held ? held_first : release_current_end & first;
  wire        entry_eof = write_end | write_marker;
  wire [2:0]  entry_beats = write_marker ? 3'd2 : (write_end ? end_beats : 3'd4);
  wire        entry_odd = write_end & end_odd;
  wire [7:0]  entry_fcs = write_marker ? 8'h0F : (write_end ? end_fcs : (release_held_end ? held_fcs : 8'h00));
  wire        entry_fcs_ok = closing & frame_good;
  wire        entry_cut = write_marker;

  always @(posedge rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      in_frame <= 1'b0;
      fill <= 2'd0;
      current <= 1'b0;
      first <= 1'b0;
      held <= 1'b0;
      held_first <= 1'b0;
      cut_owed <= 1'b0;
    end else begin
      if (frame_begin) begin
        in_frame <= frame_start;
      end else if (overflow | write_end) begin
        in_frame <= 1'b0;
      end

      if (overflow) begin
        fill <= 2'd0;
      end else if (beat_take) begin
        fill <= lane + 2'd1;
      end else if (release_current_end) begin
        fill <= 2'd0;
      end

      if (word_done) begin
        current <= !current;
      end

      if (frame_begin) begin
        first <= 1'b1;
      end else if (word_done) begin
        first <= 1'b0;
      end

      if (word_done) begin
        held_first <= first;
      end

      if (word_done & !overflow) begin
        held <= 1'b1;
      end else if (frame_begin | write_held | overflow) begin
        held <= 1'b0;
      end

      if (overflow) begin
        cut_owed <= 1'b1;
      end else if (write_ready) begin
        cut_owed <= 1'b0;
      end
    end
  end

  // assembly lanes, one gate each
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_lane
      wire       lane_take = beat_take & (lane == slot);
      wire [1:0] lane_clk;

      esc_clock_gate u_assembly0_gate (
        .clk       (rx_clk),
        .enable    (resetting | (lane_take & !current)),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[0])
      );

      esc_clock_gate u_assembly1_gate (
        .clk       (rx_clk),
        .enable    (resetting | (lane_take & current)),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[1])
      );

      always @(posedge lane_clk[0] or negedge line_rst_n) begin
        if (!line_rst_n) begin
          assembly0[16 * slot +: 16] <= 16'd0;
        end else begin
          assembly0[16 * slot +: 16] <= beat_data;
        end
      end

      always @(posedge lane_clk[1] or negedge line_rst_n) begin
        if (!line_rst_n) begin
          assembly1[16 * slot +: 16] <= 16'd0;
        end else begin
          assembly1[16 * slot +: 16] <= beat_data;
        end
      end
    end
  endgenerate

  // receive buffer
  wire [79:0] buffer_head;

  esc_async_fifo #(
    .WIDTH (80),
    .DEPTH (8)
  ) u_buffer (
    .write_clk     (rx_clk),
    .write_rst_n   (line_rst_n),
    .write_en      (write_word | write_marker),
    .write_data    ({entry_cut, entry_fcs_ok, entry_fcs, entry_odd, entry_beats, entry_eof, entry_sof, entry_data}),
    .write_ready   (write_ready),
    .write_running (write_running),
    .read_clk      (clk_core),
    .read_rst_n    (core_rst_n),
    .read_pop      (word_pop),
    .read_data     (buffer_head),
    .read_valid    (word_valid),
    .read_running  (running),
    .scan_en       (scan_en)
  );

  assign word_data = buffer_head[63:0];
  assign word_sof = buffer_head[64];
  assign word_eof = buffer_head[65];
  assign word_beats = buffer_head[68:66];
  assign word_odd = buffer_head[69];
  assign word_fcs = buffer_head[77:70];
  assign word_fcs_ok = buffer_head[78];
  assign word_cut = buffer_head[79];

endmodule
