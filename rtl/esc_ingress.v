module esc_ingress (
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
  output reg  [63:0] out_data,
  output reg         out_sof,
  output reg         out_eof,
  output reg  [2:0]  out_beats,
  output reg         out_odd,
  output reg  [7:0]  out_fcs,
  output reg         out_fcs_ok,
  output reg         out_cut,
  output reg         out_valid,
  output wire        commit_pulse,
  output reg         frame_pulse,
  output reg         fcs_err_pulse,
  output reg         cut_pulse
);

  reg       in_frame;
  reg       cut_owed;
  reg [2:0] spacing;
  reg [3:0] quiet;

  // slots and cut decisions
  wire slot = spacing == 3'd0;
  wire timed_out = in_frame & !rx_valid & (quiet == 4'd13);
  wire lost = in_frame & (cut_owed | !rx_running | timed_out | (rx_valid & rx_sof));
  wire cut_now = slot & lost;
  wire take = slot & rx_valid & !lost;
  wire forward = take & (in_frame | rx_sof);
  wire start = take & !in_frame & rx_sof;

  assign rx_pop = take;
  assign commit_pulse = start;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      cut_owed <= 1'b0;
      spacing <= 3'd0;
      quiet <= 4'd0;
    end else begin
      if (cut_now) begin
        in_frame <= 1'b0;
      end else if (forward) begin
        in_frame <= !(rx_eof | rx_cut);
      end

      cut_owed <= lost & !slot & (cut_owed | !rx_running | timed_out);

      if (cut_now | take) begin
        spacing <= 3'd5;
      end else if (!slot) begin
        spacing <= spacing - 3'd1;
      end

      if (!in_frame | rx_valid) begin
        quiet <= 4'd0;
      end else if (quiet != 4'd13) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  // output word, or a cut marker in its place
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 64'd0;
      out_sof <= 1'b0;
      out_eof <= 1'b0;
      out_beats <= 3'd0;
      out_odd <= 1'b0;
      out_fcs <= 8'd0;
      out_fcs_ok <= 1'b0;
      out_cut <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_data <= cut_now ? 64'd0 : rx_data;
      out_sof <= !cut_now & rx_sof;
      out_eof <= cut_now | rx_eof;
      out_beats <= cut_now ? 3'd2 : rx_beats;
      out_odd <= !cut_now & rx_odd;
      out_fcs <= cut_now ? 8'h0F : rx_fcs;
      out_fcs_ok <= !cut_now & rx_fcs_ok;
      out_cut <= cut_now | rx_cut;
      out_valid <= cut_now | forward;
    end
  end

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
