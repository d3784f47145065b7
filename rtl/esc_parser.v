module esc_parser (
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
    output reg [63:0] out_data,
    output reg        out_sof,
    output reg        out_eof,
    output reg [2:0]  out_beats,
    output reg        out_odd,
    output reg [7:0]  out_fcs,
    output reg        out_fcs_ok,
    output reg        out_cut,
    output reg        out_valid,
    output reg [7:0]  out_data_mask,
    output reg [1:0]  out_cmd,
    output reg [31:0] out_log_base,
    output reg        out_acc_clear,
    output reg [7:0]  out_wkc_lo,
    output reg [7:0]  out_wkc_hi,
    output reg        overrun_pulse,
    input             scan_en
);

  localparam IDLE    = 3'd0;
  localparam PRE     = 3'd1;
  localparam HEADER  = 3'd2;
  localparam DATA    = 3'd3;
  localparam COUNTER = 3'd4;

  // held word
  reg [63:0] word;
  reg        word_sof;
  reg        word_eof;
  reg [2:0]  word_beats;
  reg        word_odd;
  reg [7:0]  word_fcs;
  reg        word_fcs_ok;
  reg        word_cut;
  reg [7:0]  word_live;
  reg [7:0]  word_index;

  // two bytes a cycle for four cycles, then the outputs
  reg        busy;
  reg [1:0]  step;
  reg        finish;

  // parse state
  reg [2:0]  phase;
  reg [3:0]  index;
  reg [10:0] remaining;
  reg [1:0]  kind;
  reg        more;
  reg        fresh;
  reg [31:0] address;
  reg [7:0]  length_low;
  reg [31:0] base_address;
  reg [10:0] base_start;
  reg [11:0] base_low;
  reg [1:0]  base_carry;

  // per-word results
  reg [7:0]  data_bits;
  reg [7:0]  low_bits;
  reg [7:0]  high_bits;
  reg [1:0]  word_cmd;
  reg        word_clear;
  reg        word_overrun;
  reg        overrun_seen;

  reg  [3:0] byte_count;
  reg  [7:0] live_next;
  integer    position;

  always @(*) begin
    byte_count = {in_beats, 1'b0} - {3'b000, in_odd};
    for (position = 0; position < 8; position = position + 1) begin
      live_next[position] = (position < byte_count) & ~in_fcs[position];
    end
  end

  wire [15:0] pair_data = word[16*step +: 16];
  wire [1:0]  pair_live = word_live[2*step +: 2];
  wire        last_step = busy & (step == 2'd3);

  // EtherType and EtherCAT type, in word 1
  wire ethercat = (word[39:32] == 8'h88) & (word[47:40] == 8'hA4) & (word[63:60] == 4'h1) & (&word_live[7:4]);

  // two parse steps, one a byte
  reg [2:0]  phase_step;
  reg [3:0]  index_step;
  reg [10:0] remaining_step;
  reg [1:0]  kind_step;
  reg        more_step;
  reg        fresh_step;
  reg [31:0] address_step;
  reg [7:0]  length_low_step;
  reg [31:0] base_address_step;
  reg [10:0] base_start_step;
  reg [1:0]  cmd_step;
  reg [1:0]  data_step;
  reg [1:0]  low_step;
  reg [1:0]  high_step;
  reg        clear_step;
  reg        overrun_step;
  reg [7:0]  value;
  reg        live;
  reg        logical;
  integer    lane;

  always @(*) begin
    phase_step        = phase;
    index_step        = index;
    remaining_step    = remaining;
    kind_step         = kind;
    more_step         = more;
    fresh_step        = fresh;
    address_step      = address;
    length_low_step   = length_low;
    base_address_step = base_address;
    base_start_step   = base_start;
    cmd_step          = word_cmd;
    data_step         = 2'b00;
    low_step          = 2'b00;
    high_step         = 2'b00;
    clear_step        = 1'b0;
    overrun_step      = 1'b0;

    for (lane = 0; lane < 2; lane = lane + 1) begin
      value   = pair_data[8*lane +: 8];
      live    = pair_live[lane];
      logical = (kind_step != 2'd0);

      if (((phase_step == HEADER) | (phase_step == DATA) | (phase_step == COUNTER)) & ~live) begin
        overrun_step = 1'b1;
        phase_step   = IDLE;
      end else if (phase_step == HEADER) begin
        index_step = index_step + 4'd1;
        case (index_step)
          4'd1: begin
            if (value == 8'h0A) begin
              kind_step = 2'd1;
            end else if (value == 8'h0B) begin
              kind_step = 2'd2;
            end else if (value == 8'h0C) begin
              kind_step = 2'd3;
            end else begin
              kind_step = 2'd0;
            end
          end
          4'd3: address_step[7:0]   = value;
          4'd4: address_step[15:8]  = value;
          4'd5: address_step[23:16] = value;
          4'd6: address_step[31:24] = value;
          4'd7: length_low_step     = value;
          4'd8: begin
            remaining_step    = {value[2:0], length_low_step};
            more_step         = value[7];
            base_address_step = address_step;
            base_start_step   = {word_index, step, lane[0]} + 11'd3;
          end
          4'd10: begin
            index_step = 4'd0;
            fresh_step = 1'b1;
            if (remaining_step == 11'd0) begin
              phase_step = COUNTER;
            end else begin
              phase_step = DATA;
            end
          end
          default: begin
          end
        endcase
      end else if (phase_step == DATA) begin
        data_step[lane] = logical;
        clear_step      = clear_step | (logical & fresh_step);
        fresh_step      = 1'b0;
        remaining_step  = remaining_step - 11'd1;
        if (remaining_step == 11'd0) begin
          phase_step = COUNTER;
        end
      end else if (phase_step == COUNTER) begin
        if (index_step == 4'd0) begin
          low_step[lane] = logical;
          clear_step     = clear_step | (logical & fresh_step);
          fresh_step     = 1'b0;
          index_step     = 4'd1;
        end else begin
          high_step[lane] = logical;
          index_step      = 4'd0;
          if (more_step) begin
            phase_step = HEADER;
          end else begin
            phase_step = IDLE;
          end
        end
      end

      if (data_step[lane] | low_step[lane] | high_step[lane]) begin
        cmd_step = kind_step;
      end
    end
  end

  // word end
  wire       within_end = (phase_step == HEADER) | (phase_step == DATA) | (phase_step == COUNTER);
  reg  [2:0] phase_end;

  always @(*) begin
    if (word_eof) begin
      phase_end = IDLE;
    end else if (phase_step == PRE) begin
      if (word_index == 8'd0) begin
        phase_end = PRE;
      end else if (ethercat) begin
        phase_end = HEADER;
      end else begin
        phase_end = IDLE;
      end
    end else begin
      phase_end = phase_step;
    end
  end


  // low part of the word's logical base, with a carry of -1, 0 or +1 for the
  // high part
  wire [13:0] base_sum = {2'b00, base_address[11:0]} + {3'b000, word_index, 3'b000} - {3'b000, base_start};

  // gates also open in reset, since a simulation that starts in reset sees no
  // reset edge and loads reset values only on clock edges
  wire resetting = ~rst_n;

  // capture and step registers
  wire parse_step = ~in_valid & busy;
  wire word_clk;
  wire parse_clk;
  wire base_clk;

  esc_clock_gate u_word_gate (
      .clk      (clk_core),
      .enable   (resetting | in_valid),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
  );

  esc_clock_gate u_parse_gate (
      .clk      (clk_core),
      .enable   (resetting | parse_step),
      .scan_en  (scan_en),
      .gated_clk(parse_clk)
  );

  esc_clock_gate u_base_gate (
      .clk      (clk_core),
      .enable   (resetting | (parse_step & last_step)),
      .scan_en  (scan_en),
      .gated_clk(base_clk)
  );

  always @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word        <= 64'd0;
      word_sof    <= 1'b0;
      word_eof    <= 1'b0;
      word_beats  <= 3'd0;
      word_odd    <= 1'b0;
      word_fcs    <= 8'd0;
      word_fcs_ok <= 1'b0;
      word_cut    <= 1'b0;
      word_live   <= 8'd0;
      word_index  <= 8'd0;
    end else begin
      word        <= in_data;
      word_sof    <= in_sof;
      word_eof    <= in_eof;
      word_beats  <= in_beats;
      word_odd    <= in_odd;
      word_fcs    <= in_fcs;
      word_fcs_ok <= in_fcs_ok;
      word_cut    <= in_cut;
      word_live   <= live_next;
      if (in_sof) begin
        word_index <= 8'd0;
      end else begin
        word_index <= word_index + 8'd1;
      end
    end
  end

  always @(posedge parse_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= 11'd0;
      kind         <= 2'd0;
      more         <= 1'b0;
      address      <= 32'd0;
      length_low   <= 8'd0;
      base_address <= 32'd0;
      base_start   <= 11'd0;
    end else begin
      remaining    <= remaining_step;
      kind         <= kind_step;
      more         <= more_step;
      address      <= address_step;
      length_low   <= length_low_step;
      base_address <= base_address_step;
      base_start   <= base_start_step;
    end
  end

  always @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_low   <= 12'd0;
      base_carry <= 2'd0;
    end else begin
      base_low   <= base_sum[11:0];
      base_carry <= base_sum[13:12];
    end
  end

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      step         <= 2'd0;
      finish       <= 1'b0;
      phase        <= IDLE;
      index        <= 4'd0;
      fresh        <= 1'b0;
      data_bits    <= 8'd0;
      low_bits     <= 8'd0;
      high_bits    <= 8'd0;
      word_cmd     <= 2'd0;
      word_clear   <= 1'b0;
      word_overrun <= 1'b0;
      overrun_seen <= 1'b0;
    end else if (in_valid) begin
      busy         <= 1'b1;
      step         <= 2'd0;
      data_bits    <= 8'd0;
      low_bits     <= 8'd0;
      high_bits    <= 8'd0;
      word_cmd     <= 2'd0;
      word_clear   <= 1'b0;
      word_overrun <= 1'b0;
      if (in_sof) begin
        phase        <= PRE;
        index        <= 4'd0;
        fresh        <= 1'b0;
        overrun_seen <= 1'b0;
      end
    end else if (busy) begin
      step                   <= step + 2'd1;
      finish                 <= last_step;
      index                  <= index_step;
      fresh                  <= fresh_step;
      word_cmd               <= cmd_step;
      word_clear             <= word_clear | clear_step;
      data_bits[2*step +: 2] <= data_step;
      low_bits[2*step +: 2]  <= low_step;
      high_bits[2*step +: 2] <= high_step;
      if (last_step) begin
        busy         <= 1'b0;
        phase        <= phase_end;
        word_overrun <= word_overrun | overrun_step | (word_eof & within_end);
      end else begin
        phase        <= phase_step;
        word_overrun <= word_overrun | overrun_step;
      end
    end else begin
      finish       <= 1'b0;
      overrun_seen <= overrun_seen | (finish & word_overrun);
    end
  end

  // outputs
  wire out_clk;

  esc_clock_gate u_out_gate (
      .clk      (clk_core),
      .enable   (resetting | finish),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
  );

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      out_valid     <= finish;
      overrun_pulse <= finish & word_eof & ~word_cut & (overrun_seen | word_overrun);
    end
  end

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data      <= 64'd0;
      out_sof       <= 1'b0;
      out_eof       <= 1'b0;
      out_beats     <= 3'd0;
      out_odd       <= 1'b0;
      out_fcs       <= 8'd0;
      out_fcs_ok    <= 1'b0;
      out_cut       <= 1'b0;
      out_data_mask <= 8'd0;
      out_cmd       <= 2'd0;
      out_log_base  <= 32'd0;
      out_acc_clear <= 1'b0;
      out_wkc_lo    <= 8'd0;
      out_wkc_hi    <= 8'd0;
    end else begin
      out_data      <= word;
      out_sof       <= word_sof;
      out_eof       <= word_eof;
      out_beats     <= word_beats;
      out_odd       <= word_odd;
      out_fcs       <= word_fcs;
      out_fcs_ok    <= word_fcs_ok;
      out_cut       <= word_cut;
      out_data_mask <= data_bits;
      out_cmd       <= word_cmd;
      out_log_base  <= {base_address[31:12] + {{18{base_carry[1]}}, base_carry}, base_low};
      out_acc_clear <= word_clear;
      out_wkc_lo    <= low_bits;
      out_wkc_hi    <= high_bits;
    end
  end

endmodule
