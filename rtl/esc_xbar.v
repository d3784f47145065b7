module esc_xbar (
    input              clk_core,
    input              rst_n,

    input  [63:0]      in_data,
    input              in_sof,
    input              in_eof,
    input  [2:0]       in_beats,
    input              in_odd,
    input  [7:0]       in_fcs,
    input              in_fcs_ok,
    input              in_cut,
    input              in_valid,
    input  [7:0]       in_data_mask,
    input  [1:0]       in_cmd,
    input  [31:0]      in_log_base,
    input              in_acc_clear,
    input  [7:0]       in_wkc_lo,
    input  [7:0]       in_wkc_hi,
    input              in_any_read,
    input              in_any_write,

    input  [3:0]       lane_valid,
    input  [3:0]       lane_write,
    input  [11:0]      lane_offset,
    input  [51:0]      lane_word,
    input  [7:0]       lane_half,
    input  [255:0]     lane_mask,

    output reg [63:0]  out_data,
    output reg         out_sof,
    output reg         out_eof,
    output reg [2:0]   out_beats,
    output reg         out_odd,
    output reg [7:0]   out_fcs,
    output reg         out_fcs_ok,
    output reg         out_cut,
    output reg         out_valid,
    output reg [7:0]   out_data_mask,
    output reg [1:0]   out_cmd,
    output reg [31:0]  out_log_base,
    output reg         out_acc_clear,
    output reg [7:0]   out_wkc_lo,
    output reg [7:0]   out_wkc_hi,
    output reg         out_any_read,
    output reg         out_any_write,

    output [7:0]       bank_valid,
    output [7:0]       bank_write,
    output [79:0]      bank_row,
    output [511:0]     bank_wdata,
    output [511:0]     bank_wmask,
    input  [511:0]     bank_rdata,

    input              host_valid,
    input              host_write,
    input  [15:0]      host_addr,
    input  [7:0]       host_wdata,
    output reg         host_done,
    output reg [7:0]   host_rdata,
    input              scan_en
);

    function [63:0] rotate_left;
        input [63:0] value;
        input [2:0]  shift;
        reg   [63:0] by_1;
        reg   [63:0] by_2;
        begin
            by_1 = shift[0] ? {value[55:0], value[63:56]} : value;
            by_2 = shift[1] ? {by_1[47:0], by_1[63:48]} : by_1;
            rotate_left = shift[2] ? {by_2[31:0], by_2[63:32]} : by_2;
        end
    endfunction

    function [63:0] rotate_right;
        input [63:0] value;
        input [2:0]  shift;
        reg   [63:0] by_1;
        reg   [63:0] by_2;
        begin
            by_1 = shift[0] ? {value[7:0], value[63:8]} : value;
            by_2 = shift[1] ? {by_1[15:0], by_1[63:16]} : by_1;
            rotate_right = shift[2] ? {by_2[31:0], by_2[63:32]} : by_2;
        end
    endfunction

    function [63:0] expand;
        input [7:0] bytes;
        integer     i;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                expand[8*i +: 8] = {8{bytes[i]}};
            end
        end
    endfunction

    // word stage, one flop for each cycle from C+1 to C+7
    reg [7:1] stage;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 7'd0;
            out_valid <= 1'b0;
        end else begin
            stage <= {stage[6:1], in_valid};
            out_valid <= stage[7];
        end
    end

    // rank of each lane half among the earlier lanes' requests to its bank
    reg [7:0]  arrival_active;
    reg [23:0] arrival_bank;
    reg [15:0] arrival_rank;
    integer    a;
    integer    a_prior;

    always @(*) begin
        for (a = 0; a < 4; a = a + 1) begin
            arrival_active[2*a +: 2] = {2{lane_valid[a]}} & lane_half[2*a +: 2];
            arrival_bank[6*a +: 3] = lane_word[13*a +: 3];
            arrival_bank[6*a + 3 +: 3] = lane_word[13*a +: 3] + 3'd1;
        end
        for (a = 0; a < 8; a = a + 1) begin
            arrival_rank[2*a +: 2] = 2'd0;
            for (a_prior = 0; a_prior < 2 * (a / 2); a_prior = a_prior + 1) begin
                if (arrival_active[a_prior] && arrival_bank[3*a_prior +: 3] == arrival_bank[3*a +: 3]) begin
                    arrival_rank[2*a +: 2] = arrival_rank[2*a +: 2] + 2'd1;
                end
            end
        end
    end

    // request side, held from C+1 to C+6
    reg [63:0]  frame_data;
    reg [76:0]  frame_side;
    reg [7:0]   held_active;
    reg [15:0]  held_rank;
    reg [3:0]   held_write;
    reg [11:0]  held_offset;
    reg [51:0]  held_word;
    reg [255:0] held_mask;
    wire        request_clk;

    esc_clock_gate u_request_gate (
        .clk      (clk_core),
        .enable   (in_valid),
        .scan_en  (scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_active <= 8'd0;
        end else begin
            held_active <= arrival_active;
        end
    end

    always @(posedge request_clk) begin
        frame_data <= in_data;
        frame_side <= {in_sof, in_eof, in_beats, in_odd, in_fcs, in_fcs_ok, in_cut,
                       in_data_mask, in_cmd, in_log_base, in_acc_clear, in_wkc_lo,
                       in_wkc_hi, in_any_read, in_any_write};
        held_rank <= arrival_rank;
        held_write <= lane_write;
        held_offset <= lane_offset;
        held_word <= lane_word;
        held_mask <= lane_mask;
    end

    // lane 3 alone can return at C+7, after the next word has taken the lane registers
    reg [63:0] last_mask;
    reg [2:0]  last_offset;
    reg [1:0]  last_fetch;
    reg [3:0]  last_rank;
    reg [2:0]  last_bank;
    wire       last_clk;

    esc_clock_gate u_last_gate (
        .clk      (clk_core),
        .enable   (stage[3]),
        .scan_en  (scan_en),
        .gated_clk(last_clk)
    );

    always @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_fetch <= 2'd0;
        end else begin
            last_fetch <= held_active[7:6] & {2{~held_write[3]}};
        end
    end

    always @(posedge last_clk) begin
        last_mask <= held_mask[255:192];
        last_offset <= held_offset[11:9];
        last_rank <= held_rank[15:12];
        last_bank <= held_word[41:39];
    end

    wire [255:0] merge_mask = {last_mask, held_mask[191:0]};
    wire [11:0]  merge_offset = {last_offset, held_offset[8:0]};
    wire [7:0]   merge_fetch = {last_fetch, held_active[5:0] & ~{{2{held_write[2]}}, {2{held_write[1]}}, {2{held_write[0]}}}};
    wire [15:0]  merge_rank = {last_rank, held_rank[11:0]};
    wire [11:0]  merge_bank = {last_bank, held_word[28:26], held_word[15:13], held_word[2:0]};

    // lane halves due for a request, and reads returning
    reg [7:0]   issue;
    reg [7:0]   back;
    reg [23:0]  issue_bank;
    reg [23:0]  back_bank;
    reg [79:0]  row_half;
    reg [31:0]  lower_range;
    reg [255:0] turned_mask;
    integer     r;

    always @(*) begin
        for (r = 0; r < 8; r = r + 1) begin
            issue[r] = held_active[r] & stage[1 + held_rank[2*r +: 2]];
            back[r] = merge_fetch[r] & stage[4 + merge_rank[2*r +: 2]];
        end
        for (r = 0; r < 4; r = r + 1) begin
            issue_bank[6*r +: 3] = held_word[13*r +: 3];
            issue_bank[6*r + 3 +: 3] = held_word[13*r +: 3] + 3'd1;
            back_bank[6*r +: 3] = merge_bank[3*r +: 3];
            back_bank[6*r + 3 +: 3] = merge_bank[3*r +: 3] + 3'd1;
            row_half[20*r +: 10] = held_word[13*r + 3 +: 10];
            row_half[20*r + 10 +: 10] = held_word[13*r + 3 +: 10] + {9'd0, &held_word[13*r +: 3]};
            lower_range[8*r +: 8] = 8'hff << held_offset[3*r +: 3];
            turned_mask[64*r +: 64] = rotate_left(held_mask[64*r +: 64], held_offset[3*r +: 3]);
        end
    end

    // host access, from issue to done
    wire [2:0]  host_bank = host_addr[5:3];
    reg  [3:1]  host_stage;
    wire [7:0]  lane_request;
    wire        host_issue = host_valid & ~(|host_stage) & ~host_done & ~lane_request[host_bank];

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            host_stage <= 3'd0;
            host_done <= 1'b0;
        end else begin
            host_stage <= {host_stage[2:1], host_issue};
            host_done <= host_stage[3];
        end
    end

    always @(posedge clk_core) begin
        host_rdata <= bank_rdata[8*host_addr[5:0] +: 8];
    end

    // request registers, frame byte f to physical byte offset + f
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire       host_here = host_issue & (host_bank == b);
            reg  [3:0] pick;
            reg  [3:0] pick_upper;
            reg  [2:0] offset;
            reg  [9:0] row;
            reg        write;
            reg  [63:0] wmask;
            integer    l;
            integer    k;

            always @(*) begin
                for (l = 0; l < 4; l = l + 1) begin
                    pick_upper[l] = issue[2*l + 1] && issue_bank[6*l + 3 +: 3] == b;
                    pick[l] = pick_upper[l] || (issue[2*l] && issue_bank[6*l +: 3] == b);
                end
            end

            always @(*) begin
                offset = {3{host_here}} & host_addr[2:0];
                row = {10{host_here}} & host_addr[15:6];
                write = host_here & host_write;
                wmask = {64{host_here}} & expand(8'd1 << host_addr[2:0]);
                for (k = 0; k < 4; k = k + 1) begin
                    offset = offset | ({3{pick[k]}} & held_offset[3*k +: 3]);
                    row = row | ({10{pick[k] & ~pick_upper[k]}} & row_half[20*k +: 10])
                              | ({10{pick_upper[k]}} & row_half[20*k + 10 +: 10]);
                    write = write | (pick[k] & held_write[k]);
                    wmask = wmask | ({64{pick[k]}} & turned_mask[64*k +: 64]
                                     & expand(pick_upper[k] ? ~lower_range[8*k +: 8] : lower_range[8*k +: 8]));
                end
            end

            assign lane_request[b] = |pick;

            // the host byte rides in frame byte 0 and is turned to host_addr[2:0]
            wire [63:0] source = {frame_data[63:8], host_here ? host_wdata : frame_data[7:0]};

            reg         valid_q;
            reg         write_q;
            reg [9:0]   row_q;
            reg [63:0]  wdata_q;
            reg [63:0]  wmask_q;

            always @(posedge clk_core or negedge rst_n) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= lane_request[b] | host_here;
                end
            end

            always @(posedge clk_core) begin
                write_q <= write;
                row_q <= row;
                wdata_q <= rotate_left(source, offset);
                wmask_q <= wmask;
            end

            assign bank_valid[b] = valid_q;
            assign bank_write[b] = write_q;
            assign bank_row[10*b +: 10] = row_q;
            assign bank_wdata[64*b +: 64] = wdata_q;
            assign bank_wmask[64*b +: 64] = wmask_q;
        end
    endgenerate

    // read return, each lane gathers its two halves and turns them back to frame order
    reg [63:0] take;
    reg [63:0] value;
    reg [63:0] gathered;
    reg [7:0]  arrived;
    reg [7:0]  upper_bytes;
    reg        picked;
    integer    g;
    integer    g_byte;
    integer    g_source;

    always @(*) begin
        take = 64'd0;
        value = 64'd0;
        for (g = 0; g < 4; g = g + 1) begin
            upper_bytes = ~(8'hff << merge_offset[3*g +: 3]);
            gathered = 64'd0;
            for (g_byte = 0; g_byte < 8; g_byte = g_byte + 1) begin
                arrived[g_byte] = upper_bytes[g_byte] ? back[2*g + 1] : back[2*g];
                for (g_source = 0; g_source < 8; g_source = g_source + 1) begin
                    picked = upper_bytes[g_byte] ? (back[2*g + 1] && back_bank[6*g + 3 +: 3] == g_source[2:0])
                                                 : (back[2*g] && back_bank[6*g +: 3] == g_source[2:0]);
                    gathered[8*g_byte +: 8] = gathered[8*g_byte +: 8] | ({8{picked}} & bank_rdata[64*g_source + 8*g_byte +: 8]);
                end
            end
            take = take | (merge_mask[64*g +: 64] & rotate_right(expand(arrived), merge_offset[3*g +: 3]));
            value = value | (merge_mask[64*g +: 64] & rotate_right(gathered, merge_offset[3*g +: 3]));
        end
    end

    wire [63:0] merge_base = stage[4] ? frame_data : out_data;
    wire        side_clk;

    esc_clock_gate u_side_gate (
        .clk      (clk_core),
        .enable   (stage[6]),
        .scan_en  (scan_en),
        .gated_clk(side_clk)
    );

    always @(posedge clk_core) begin
        out_data <= (merge_base & ~take) | value;
    end

    always @(posedge side_clk) begin
        {out_sof, out_eof, out_beats, out_odd, out_fcs, out_fcs_ok, out_cut,
         out_data_mask, out_cmd, out_log_base, out_acc_clear, out_wkc_lo,
         out_wkc_hi, out_any_read, out_any_write} <= frame_side;
    end

endmodule
