module esc_return #(
  parameter RETURN_LATENCY = 12
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire [63:0] rx_data,
  input  wire        rx_sof,
  input  wire        rx_eof,
  input  wire [2:0]  rx_beats,
  input  wire        rx_odd,
  input  wire [7:0]  rx_fcs,
  input  wire        rx_fcs_ok,
  input  wire        rx_cut,
  input  wire        rx_valid,
  output wire        rx_pop,
  input  wire        rx_running,
  output wire [63:0] out_data,
  output wire        out_sof,
  output wire        out_eof,
  output wire [2:0]  out_beats,
  output wire        out_odd,
  output wire [7:0]  out_fcs,
  output wire        out_fcs_ok,
  output wire        out_cut,
  output wire        out_valid,
  output reg         frame_pulse,
  output reg         fcs_err_pulse,
  output reg         cut_pulse,
  input  wire        scan_en
);

  // n words released by a receive port span at least 12 + 4 * (n - 5) beats,
  // less 20 ns of synchronizer jitter, so a queue of 4, 8 or 16 words keeps
  // the latency fixed up to 17, 42 or 93 cycles
  localparam QUEUE_BITS = (RETURN_LATENCY <= 17) ? 2 : ((RETURN_LATENCY <= 42) ? 3 : 4);
  localparam QUEUE_DEPTH = 1 << QUEUE_BITS;

  reg       in_frame;
  reg [3:0] quiet;

  reg  [QUEUE_BITS:0] queue_write;
  reg  [QUEUE_BITS:0] queue_read;
  wire [QUEUE_BITS:0] queue_used = queue_write - queue_read;
  wire                queue_room = queue_used != QUEUE_DEPTH;

  // cut decisions
  wire timed_out = in_frame & !rx_valid & (quiet == 4'd13);
  wire cut_now = in_frame & (!rx_running | timed_out | (rx_valid & rx_sof));
  wire take = rx_valid & queue_room & !cut_now;
  wire forward = take & (in_frame | rx_sof);
  wire start = take & !in_frame & rx_sof;

  assign rx_pop = take;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      quiet <= 4'd0;
    end else begin
      if (cut_now) begin
        in_frame <= 1'b0;
      end else if (forward) begin
        in_frame <= !(rx_eof | rx_cut);
      end

      if (!in_frame | rx_valid) begin
        quiet <= 4'd0;
      end else if (quiet != 4'd13) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  // fixed delay
  // only the valid and marker bits run the full latency, and the words wait
  // in the queue. Should the queue fill, words wait in the receive buffer.
  reg [RETURN_LATENCY-1:0] emit_line;
  reg [RETURN_LATENCY-1:0] marker_line;
  reg [79:0]               queue [0:QUEUE_DEPTH-1];
  integer                  stage;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      emit_line <= {RETURN_LATENCY{1'b0}};
      marker_line <= {RETURN_LATENCY{1'b0}};
      queue_write <= {(QUEUE_BITS + 1){1'b0}};
      queue_read <= {(QUEUE_BITS + 1){1'b0}};
    end else begin
      for (stage = RETURN_LATENCY - 1; stage > 0; stage = stage - 1) begin
        emit_line[stage] <= emit_line[stage - 1];
        marker_line[stage] <= marker_line[stage - 1];
      end
      emit_line[0] <= cut_now | forward;
      marker_line[0] <= cut_now;
      if (forward) begin
        queue_write <= queue_write + 1'b1;
      end
      if (out_valid & !marker_line[RETURN_LATENCY - 1]) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  wire [QUEUE_DEPTH-1:0] entry_clk;

  genvar entry;
  generate
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
      esc_clock_gate u_entry_gate (
        .clk       (clk_core),
        .enable    (forward & (queue_write[QUEUE_BITS-1:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[entry])
      );

      always @(posedge entry_clk[entry]) begin
        queue[entry] <= {rx_cut, rx_fcs_ok, rx_fcs, rx_odd, rx_beats, rx_eof, rx_sof, rx_data};
      end
    end
  endgenerate

  wire        marker = marker_line[RETURN_LATENCY - 1];
  wire [79:0] queued = queue[queue_read[QUEUE_BITS-1:0]];

  assign out_valid = emit_line[RETURN_LATENCY - 1];
  assign out_data = marker ? 64'd0 : queued[63:0];
  assign out_sof = !marker & queued[64];
  assign out_eof = marker | queued[65];
  assign out_beats = marker ? 3'd2 : queued[68:66];
  assign out_odd = !marker & queued[69];
  assign out_fcs = marker ? 8'h0F : queued[77:70];
  assign out_fcs_ok = !marker & queued[78];
  assign out_cut = marker | queued[79];

  // counter events
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_pulse <= 1'b0;
      fcs_err_pulse <= 1'b0;
      cut_pulse <= 1'b0;
    end else begin
      frame_pulse <= start;
      fcs_err_pulse <= forward & rx_eof & !rx_fcs_ok & !rx_cut;
      cut_pulse <= cut_now | (forward & rx_cut);
    end
  end

endmodule
