module esc_window_bank #(
    parameter NUM_WINDOWS = 6
) (
    input                         clk_core,
    input                         rst_n,

    input  [63:0]                 in_data,
    input                         in_sof,
    input                         in_eof,
    input  [2:0]                  in_beats,
    input                         in_odd,
    input  [7:0]                  in_fcs,
    input                         in_fcs_ok,
    input                         in_cut,
    input                         in_valid,
    input  [7:0]                  in_data_mask,
    input  [1:0]                  in_cmd,
    input  [31:0]                 in_log_base,
    input                         in_acc_clear,
    input  [7:0]                  in_wkc_lo,
    input  [7:0]                  in_wkc_hi,

    input  [32*NUM_WINDOWS-1:0]   win_start,
    input  [16*NUM_WINDOWS-1:0]   win_length,
    input  [16*NUM_WINDOWS-1:0]   win_phys,
    input  [3*NUM_WINDOWS-1:0]    win_start_bit,
    input  [3*NUM_WINDOWS-1:0]    win_stop_bit,
    input  [NUM_WINDOWS-1:0]      win_enable,
    input  [NUM_WINDOWS-1:0]      win_write,

    output reg [63:0]             out_data,
    output reg                    out_sof,
    output reg                    out_eof,
    output reg [2:0]              out_beats,
    output reg                    out_odd,
    output reg [7:0]              out_fcs,
    output reg                    out_fcs_ok,
    output reg                    out_cut,
    output reg                    out_valid,
    output reg [7:0]              out_data_mask,
    output reg [1:0]              out_cmd,
    output reg [31:0]             out_log_base,
    output reg                    out_acc_clear,
    output reg [7:0]              out_wkc_lo,
    output reg [7:0]              out_wkc_hi,

    output reg [3:0]              lane_valid,
    output reg [3:0]              lane_write,
    output reg [11:0]             lane_offset,
    output reg [51:0]             lane_word,
    output reg [7:0]              lane_half,
    output reg [255:0]            lane_mask,
    output reg                    any_read,
    output reg                    any_write,
    output reg                    drop_pulse
);

    // compare stage, registered one cycle after in_valid
    reg                           compare_valid;
    reg [63:0]                    compare_data;
    reg [7:0]                     compare_data_mask;
    reg [66:0]                    compare_side;

    wire [8*NUM_WINDOWS-1:0]      live;
    wire [8*NUM_WINDOWS-1:0]      head;
    wire [8*NUM_WINDOWS-1:0]      tail;
    wire [3*NUM_WINDOWS-1:0]      start_bit;
    wire [3*NUM_WINDOWS-1:0]      stop_bit;
    wire [NUM_WINDOWS-1:0]        hit;
    wire [NUM_WINDOWS-1:0]        write;
    wire [16*NUM_WINDOWS-1:0]     phys;
    wire [2*NUM_WINDOWS-1:0]      half;

    genvar w;
    genvar i;
    generate
        for (w = 0; w < NUM_WINDOWS; w = w + 1) begin : g_window
            wire [31:0] distance = in_log_base - win_start[32*w +: 32];
            wire [15:0] length = win_length[16*w +: 16];

            // bytes of the two aligned groups that hold frame bytes 0 to 8
            wire        near = ~|distance[31:16];
            wire        behind = &distance[31:3];
            wire [13:0] ahead = {1'b0, length[15:3]} - {1'b0, distance[15:3]};
            wire        ahead_zero = ~|ahead;
            wire        ahead_one = (ahead == 14'd1);
            wire        ahead_some = ~ahead[13] & ~ahead_zero;
            wire        ahead_more = ahead_some & ~ahead_one;
            wire        short = ~|length[15:3];
            wire        full_0 = near & ahead_some;
            wire        part_0 = near & ahead_zero;
            wire        full_1 = (near & ahead_more) | (behind & ~short);
            wire        part_1 = (near & ahead_one) | (behind & short);
            wire [7:0]  rest = ~(8'hff << length[2:0]);
            wire [7:0]  group_0 = {8{full_0}} | ({8{part_0}} & rest);
            wire [7:0]  group_1 = {8{full_1}} | ({8{part_1}} & rest);
            wire [15:0] reach = {group_1, group_0};
            wire [8:0]  covered;

            for (i = 0; i < 9; i = i + 1) begin : g_byte
                assign covered[i] = reach[distance[2:0] + i];
            end

            // first byte of the window where distance + i wraps to 0
            wire        first_here = ~|distance | (behind & |distance[2:0]);
            wire [7:0]  first = first_here ? (8'd1 << (3'd0 - distance[2:0])) : 8'd0;
            wire        allowed = win_write[w] ? in_cmd[1] : in_cmd[0];

            reg  [8:0]  covered_q;
            reg  [7:0]  first_q;
            reg         allowed_q;
            reg  [2:0]  start_q;
            reg  [2:0]  stop_q;
            reg         write_q;
            reg  [15:0] phys_q;

            always @(posedge clk_core) begin
                covered_q <= covered;
                first_q <= first;
                allowed_q <= win_enable[w] & allowed;
                start_q <= win_start_bit[3*w +: 3];
                stop_q <= win_stop_bit[3*w +: 3];
                write_q <= win_write[w];
                phys_q <= win_phys[16*w +: 16] + distance[15:0];
            end

            // bytes holding window bits, and the halves they fall in
            wire [7:0]  last = covered_q[7:0] & ~covered_q[8:1];
            wire        empty = start_q > stop_q;
            wire [7:0]  live_here = compare_data_mask & covered_q[7:0] & ~(first_q & last & {8{empty}});
            wire [7:0]  lower = 8'hff >> phys_q[2:0];

            assign live[8*w +: 8] = live_here;
            assign head[8*w +: 8] = first_q & live_here;
            assign tail[8*w +: 8] = last & live_here;
            assign start_bit[3*w +: 3] = start_q;
            assign stop_bit[3*w +: 3] = stop_q;
            assign hit[w] = allowed_q & |live_here;
            assign write[w] = write_q;
            assign phys[16*w +: 16] = phys_q;
            assign half[2*w +: 2] = {|(live_here & ~lower), |(live_here & lower)};
        end
    endgenerate

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= in_valid;
        end
    end

    always @(posedge clk_core) begin
        compare_data <= in_data;
        compare_data_mask <= in_data_mask;
        compare_side <= {in_sof, in_eof, in_beats, in_odd, in_fcs, in_fcs_ok, in_cut,
                         in_cmd, in_log_base, in_acc_clear, in_wkc_lo, in_wkc_hi};
    end

    // window bit masks
    reg [64*NUM_WINDOWS-1:0] window_mask;
    reg [7:0]                from_start;
    reg [7:0]                to_stop;
    integer                  m;
    integer                  m_byte;

    always @(*) begin
        for (m = 0; m < NUM_WINDOWS; m = m + 1) begin
            from_start = 8'hff << start_bit[3*m +: 3];
            to_stop = 8'hff >> (3'd7 - stop_bit[3*m +: 3]);
            for (m_byte = 0; m_byte < 8; m_byte = m_byte + 1) begin
                window_mask[64*m + 8*m_byte +: 8] = {8{live[8*m + m_byte]}}
                                                   & ({8{~head[8*m + m_byte]}} | from_start)
                                                   & ({8{~tail[8*m + m_byte]}} | to_stop);
            end
        end
    end

    // first four hits in window order
    reg [4*NUM_WINDOWS-1:0] chosen;
    reg [3:0]               seen;
    reg                     drop;
    integer                 p;

    always @(*) begin
        seen = 4'd0;
        drop = 1'b0;
        for (p = 0; p < NUM_WINDOWS; p = p + 1) begin
            chosen[4*p +: 4] = {4{hit[p]}} & {seen[2:0], 1'b1} & ~seen;
            drop = drop | (hit[p] & seen[3]);
            seen = hit[p] ? {seen[2:0], 1'b1} : seen;
        end
    end

    reg [255:0] pick_mask;
    reg [3:0]   pick_valid;
    reg [3:0]   pick_write;
    reg [63:0]  pick_phys;
    reg [7:0]   pick_half;
    integer     k;
    integer     s;

    always @(*) begin
        pick_mask = 256'd0;
        pick_valid = 4'd0;
        pick_write = 4'd0;
        pick_phys = 64'd0;
        pick_half = 8'd0;
        for (k = 0; k < 4; k = k + 1) begin
            for (s = 0; s < NUM_WINDOWS; s = s + 1) begin
                pick_mask[64*k +: 64] = pick_mask[64*k +: 64] | ({64{chosen[4*s + k]}} & window_mask[64*s +: 64]);
                pick_valid[k] = pick_valid[k] | chosen[4*s + k];
                pick_write[k] = pick_write[k] | (chosen[4*s + k] & write[s]);
                pick_phys[16*k +: 16] = pick_phys[16*k +: 16] | ({16{chosen[4*s + k]}} & phys[16*s +: 16]);
                pick_half[2*k +: 2] = pick_half[2*k +: 2] | ({2{chosen[4*s + k]}} & half[2*s +: 2]);
            end
        end
    end

    // read ownership, a higher read lane takes the shared bits
    wire [3:0]  pick_read = pick_valid & ~pick_write;
    wire [63:0] read_3 = {64{pick_read[3]}} & pick_mask[255:192];
    wire [63:0] read_2 = {64{pick_read[2]}} & pick_mask[191:128];
    wire [63:0] read_1 = {64{pick_read[1]}} & pick_mask[127:64];
    wire [63:0] above_2 = read_3;
    wire [63:0] above_1 = read_3 | read_2;
    wire [63:0] above_0 = read_3 | read_2 | read_1;

    wire [255:0] owned_mask = {
        pick_mask[255:192],
        pick_mask[191:128] & ~({64{pick_read[2]}} & above_2),
        pick_mask[127:64] & ~({64{pick_read[1]}} & above_1),
        pick_mask[63:0] & ~({64{pick_read[0]}} & above_0)
    };

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            drop_pulse <= 1'b0;
        end else begin
            out_valid <= compare_valid;
            drop_pulse <= compare_valid & drop;
        end
    end

    // loaded every cycle, so lanes and word are valid only while out_valid is high
    always @(posedge clk_core) begin
        lane_valid <= pick_valid;
        lane_write <= pick_write;
        lane_half <= pick_half;
        any_read <= |pick_read;
        any_write <= |(pick_valid & pick_write);
        lane_offset <= {pick_phys[50:48], pick_phys[34:32], pick_phys[18:16], pick_phys[2:0]};
        lane_word <= {pick_phys[63:51], pick_phys[47:35], pick_phys[31:19], pick_phys[15:3]};
        lane_mask <= owned_mask;
        out_data <= compare_data;
        out_data_mask <= compare_data_mask;
        {out_sof, out_eof, out_beats, out_odd, out_fcs, out_fcs_ok, out_cut,
         out_cmd, out_log_base, out_acc_clear, out_wkc_lo, out_wkc_hi} <= compare_side;
    end

endmodule
