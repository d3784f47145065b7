module esc_tx_port #(
  // covers 26 ns of core write jitter, the transmit synchronizer with a late
  // first stage, 2.5 ns of drift and the head register, plus one beat spare
  parameter TX_START_DELAY = 7
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        run,
  input  wire [63:0] word_data,
  input  wire        word_sof,
  input  wire        word_eof,
  input  wire [2:0]  word_beats,
  input  wire        word_odd,
  input  wire [7:0]  word_fcs,
  input  wire        word_fcs_ok,
  input  wire        word_cut,
  input  wire        word_push,
  input  wire        tx_ref_clk,
  output reg  [15:0] tx_data,
  output reg         tx_valid,
  output reg         dry_pulse,
  input  wire        scan_en
);

  function integer count_bits;
    input integer value;
    integer remaining;
    begin
      count_bits = 1;
      for (remaining = value >> 1; remaining > 0; remaining = remaining >> 1)
        count_bits = count_bits + 1;
    end
  endfunction

  localparam START_LOAD = TX_START_DELAY - 2;
  localparam COUNT_BITS = count_bits(START_LOAD);

  // resets
  // run holds the buffer as a whole, while the transmit logic and the dry
  // count follow rst_n alone, so a buffer reset in mid-frame is seen as the
  // buffer running dry. The read side is cleared and released at tx_ref_clk
  // edges: run reaches it through a two-flop synchronizer in tx_ref_clk, so
  // the send flops, which rst_n alone clears, never sample a clear in flight.
  wire core_rst_n;
  wire line_rst_n;
  wire line_run;
  wire count_rst_n;
  wire send_rst_n;

  esc_reset_sync u_core_reset (
    .clk        (clk_core),
    .arst_n     (run),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  esc_sync u_line_sync (
    .clk   (tx_ref_clk),
    .rst_n (send_rst_n),
    .d     (run),
    .q     (line_run)
  );

  esc_test_mux u_line_bypass (
    .func_in   (line_run),
    .test_in   (rst_n),
    .test_mode (test_mode),
    .out       (line_rst_n)
  );

  esc_reset_sync u_count_reset (
    .clk        (clk_core),
    .arst_n     (rst_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (count_rst_n)
  );

  esc_reset_sync u_send_reset (
    .clk        (tx_ref_clk),
    .arst_n     (rst_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (send_rst_n)
  );

  // core side
  wire write_ready;
  wire write_running;
  wire dry_seen;
  reg  skipping;
  reg  start_toggle;
  reg  dry_seen_last;
  reg  dry_carry;

  wire push_allowed = word_push & write_running & (word_sof | !skipping);
  wire push_take = push_allowed & write_ready;
  wire push_lost = push_allowed & !write_ready;
  wire frame_lost = push_lost & word_sof;
  wire dry_event = dry_seen ^ dry_seen_last;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skipping <= 1'b0;
      start_toggle <= 1'b0;
    end else begin
      if (push_lost) begin
        skipping <= 1'b1;
      end else if (push_take & word_sof) begin
        skipping <= 1'b0;
      end
      if (push_take & word_sof) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  // dry count
  always @(posedge clk_core or negedge count_rst_n) begin
    if (!count_rst_n) begin
      dry_seen_last <= 1'b0;
      dry_carry <= 1'b0;
      dry_pulse <= 1'b0;
    end else begin
      dry_seen_last <= dry_seen;
      // a lost frame and a dry end in one cycle give two pulses
      dry_carry <= frame_lost & dry_event;
      dry_pulse <= frame_lost | dry_event | dry_carry;
    end
  end

  // transmit buffer
  wire [68:0] head;
  wire        head_valid;
  wire        pop;

  esc_async_fifo #(
    .WIDTH (69),
    .DEPTH (8)
  ) u_buffer (
    .write_clk     (clk_core),
    .write_rst_n   (core_rst_n),
    .write_en      (push_allowed),
    .write_data    ({word_beats, word_eof, word_sof, word_data}),
    .write_ready   (write_ready),
    .write_running (write_running),
    .read_clk      (tx_ref_clk),
    .read_rst_n    (line_rst_n),
    .read_pop      (pop),
    .read_data     (head),
    .read_valid    (head_valid),
    .read_running  (),
    .scan_en       (scan_en)
  );

  wire [63:0] head_data = head[63:0];
  wire        head_sof = head[64];
  wire        head_eof = head[65];
  wire [2:0]  head_beats = head[68:66];

  // transmit side
  wire                  start_seen;
  reg                   start_seen_last;
  reg                   start_armed;
  reg  [COUNT_BITS-1:0] start_count;
  reg                   sending;
  reg  [1:0]            beat;
  reg  [2:0]            gap_left;
  reg                   dry_toggle;

  esc_sync u_start_sync (
    .clk   (tx_ref_clk),
    .rst_n (line_rst_n),
    .d     (start_toggle),
    .q     (start_seen)
  );

  esc_sync u_dry_sync (
    .clk   (clk_core),
    .rst_n (count_rst_n),
    .d     (dry_toggle),
    .q     (dry_seen)
  );

  wire start_event = start_seen ^ start_seen_last;
  wire last_beat = (beat == 2'd3) | ({1'b0, beat} + 3'd1 == head_beats);
  wire continue_frame = sending & head_valid & ((beat != 2'd0) | !head_sof);
  wire start_frame = !sending & head_valid & head_sof & start_armed & (start_count == 0) & (gap_left == 3'd0);
  wire launch = continue_frame | start_frame;
  wire discard = !sending & head_valid & !head_sof;
  wire run_dry = sending & !continue_frame;

  assign pop = (launch & last_beat) | discard;

  always @(posedge tx_ref_clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      tx_data <= 16'd0;
      tx_valid <= 1'b0;
      sending <= 1'b0;
      beat <= 2'd0;
      gap_left <= 3'd0;
      dry_toggle <= 1'b0;
    end else begin
      tx_data <= launch ? head_data[16 * beat +: 16] : 16'd0;
      tx_valid <= launch;
      sending <= launch & !(last_beat & head_eof);
      beat <= (launch & !last_beat) ? beat + 2'd1 : 2'd0;

      if (launch) begin
        gap_left <= 3'd4;
      end else if (gap_left != 3'd0) begin
        gap_left <= gap_left - 3'd1;
      end

      if (run_dry) begin
        dry_toggle <= !dry_toggle;
      end
    end
  end

  // start timing
  always @(posedge tx_ref_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      start_seen_last <= 1'b0;
      start_armed <= 1'b0;
      start_count <= {COUNT_BITS{1'b0}};
    end else begin
      start_seen_last <= start_seen;
      if (start_event) begin
        start_armed <= 1'b1;
        start_count <= START_LOAD;
      end else begin
        if (start_frame) begin
          start_armed <= 1'b0;
        end
        if (start_count != 0) begin
          start_count <= start_count - 1'b1;
        end
      end
    end
  end

endmodule
