`timescale 1ns / 1ps

module latency_tb;

    localparam NUM_WINDOWS = 8;
    localparam BOUND = 7;

    reg clk_core = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk_core = ~clk_core;

    // word and window table
    reg  [63:0]                 in_data = 64'd0;
    reg                         in_valid = 1'b0;
    reg  [7:0]                  in_data_mask = 8'hff;
    reg  [1:0]                  in_cmd = 2'd1;
    reg  [31:0]                 in_log_base = 32'h0000_0100;
    reg  [32*NUM_WINDOWS-1:0]   win_start = 0;
    reg  [16*NUM_WINDOWS-1:0]   win_length = 0;
    reg  [16*NUM_WINDOWS-1:0]   win_phys = 0;
    reg  [3*NUM_WINDOWS-1:0]    win_start_bit = 0;
    reg  [3*NUM_WINDOWS-1:0]    win_stop_bit = 0;
    reg  [NUM_WINDOWS-1:0]      win_enable = 0;
    reg  [NUM_WINDOWS-1:0]      win_write = 0;

    reg                         host_valid = 1'b0;
    reg                         host_write = 1'b0;
    reg  [15:0]                 host_addr = 16'd0;
    reg  [7:0]                  host_wdata = 8'd0;
    wire                        host_done;
    wire [7:0]                  host_rdata;

    // compare to crossbar
    wire [63:0]  c_data;
    wire         c_sof;
    wire         c_eof;
    wire [2:0]   c_beats;
    wire         c_odd;
    wire [7:0]   c_fcs;
    wire         c_fcs_ok;
    wire         c_cut;
    wire         c_valid;
    wire [7:0]   c_data_mask;
    wire [1:0]   c_cmd;
    wire [31:0]  c_log_base;
    wire         c_acc_clear;
    wire [7:0]   c_wkc_lo;
    wire [7:0]   c_wkc_hi;
    wire [3:0]   lane_valid;
    wire [3:0]   lane_write;
    wire [11:0]  lane_offset;
    wire [51:0]  lane_word;
    wire [7:0]   lane_half;
    wire [255:0] lane_mask;
    wire         any_read;
    wire         any_write;
    wire         drop_pulse;

    // crossbar to rewrite
    wire [63:0]  out_data;
    wire         out_valid;

    // crossbar to banks
    wire [7:0]   bank_valid;
    wire [7:0]   bank_write;
    wire [79:0]  bank_row;
    wire [511:0] bank_wdata;
    wire [511:0] bank_wmask;
    wire [511:0] bank_rdata;

    esc_window_bank #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_windows (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .in_data       (in_data),
        .in_sof        (1'b0),
        .in_eof        (1'b0),
        .in_beats      (3'd4),
        .in_odd        (1'b0),
        .in_fcs        (8'd0),
        .in_fcs_ok     (1'b0),
        .in_cut        (1'b0),
        .in_valid      (in_valid),
        .in_data_mask  (in_data_mask),
        .in_cmd        (in_cmd),
        .in_log_base   (in_log_base),
        .in_acc_clear  (1'b0),
        .in_wkc_lo     (8'd0),
        .in_wkc_hi     (8'd0),
        .win_start     (win_start),
        .win_length    (win_length),
        .win_phys      (win_phys),
        .win_start_bit (win_start_bit),
        .win_stop_bit  (win_stop_bit),
        .win_enable    (win_enable),
        .win_write     (win_write),
        .out_data      (c_data),
        .out_sof       (c_sof),
        .out_eof       (c_eof),
        .out_beats     (c_beats),
        .out_odd       (c_odd),
        .out_fcs       (c_fcs),
        .out_fcs_ok    (c_fcs_ok),
        .out_cut       (c_cut),
        .out_valid     (c_valid),
        .out_data_mask (c_data_mask),
        .out_cmd       (c_cmd),
        .out_log_base  (c_log_base),
        .out_acc_clear (c_acc_clear),
        .out_wkc_lo    (c_wkc_lo),
        .out_wkc_hi    (c_wkc_hi),
        .lane_valid    (lane_valid),
        .lane_write    (lane_write),
        .lane_offset   (lane_offset),
        .lane_word     (lane_word),
        .lane_half     (lane_half),
        .lane_mask     (lane_mask),
        .any_read      (any_read),
        .any_write     (any_write),
        .drop_pulse    (drop_pulse)
    );

    esc_xbar u_xbar (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .in_data       (c_data),
        .in_sof        (c_sof),
        .in_eof        (c_eof),
        .in_beats      (c_beats),
        .in_odd        (c_odd),
        .in_fcs        (c_fcs),
        .in_fcs_ok     (c_fcs_ok),
        .in_cut        (c_cut),
        .in_valid      (c_valid),
        .in_data_mask  (c_data_mask),
        .in_cmd        (c_cmd),
        .in_log_base   (c_log_base),
        .in_acc_clear  (c_acc_clear),
        .in_wkc_lo     (c_wkc_lo),
        .in_wkc_hi     (c_wkc_hi),
        .in_any_read   (any_read),
        .in_any_write  (any_write),
        .lane_valid    (lane_valid),
        .lane_write    (lane_write),
        .lane_offset   (lane_offset),
        .lane_word     (lane_word),
        .lane_half     (lane_half),
        .lane_mask     (lane_mask),
        .out_data      (out_data),
        .out_sof       (),
        .out_eof       (),
        .out_beats     (),
        .out_odd       (),
        .out_fcs       (),
        .out_fcs_ok    (),
        .out_cut       (),
        .out_valid     (out_valid),
        .out_data_mask (),
        .out_cmd       (),
        .out_log_base  (),
        .out_acc_clear (),
        .out_wkc_lo    (),
        .out_wkc_hi    (),
        .out_any_read  (),
        .out_any_write (),
        .bank_valid    (bank_valid),
        .bank_write    (bank_write),
        .bank_row      (bank_row),
        .bank_wdata    (bank_wdata),
        .bank_wmask    (bank_wmask),
        .bank_rdata    (bank_rdata),
        .host_valid    (host_valid),
        .host_write    (host_write),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_done     (host_done),
        .host_rdata    (host_rdata),
        .scan_en       (1'b0)
    );

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_bank
            esc_bank u_bank (
                .clk_core  (clk_core),
                .rst_n     (rst_n),
                .scan_en   (1'b0),
                .req_valid (bank_valid[g]),
                .req_write (bank_write[g]),
                .req_row   (bank_row[10*g +: 10]),
                .req_wdata (bank_wdata[64*g +: 64]),
                .req_wmask (bank_wmask[64*g +: 64]),
                .rdata     (bank_rdata[64*g +: 64])
            );
        end
    endgenerate

    // the word for bank b has four read windows whose data lies in bank b at
    // rows row_of(b, 0) to row_of(b, 3), so its requests there have ranks 0 to 3
    function [9:0] row_of;
        input [2:0] bank;
        input [1:0] rank;
        begin
            row_of = 10'd100 + {5'd0, bank, rank};
        end
    endfunction

    function [7:0] byte_of;
        input [2:0] bank;
        input [9:0] row;
        input [2:0] place;
        begin
            byte_of = {bank, place, 2'b01} ^ row[7:0];
        end
    endfunction

    function [63:0] row_data;
        input [2:0] bank;
        input [9:0] row;
        integer     p;
        begin
            for (p = 0; p < 8; p = p + 1) begin
                row_data[8*p +: 8] = byte_of(bank, row, p[2:0]);
            end
        end
    endfunction

    // frame bytes 2k and 2k+1 come from rank k, at the same physical bytes
    function [63:0] merged_word;
        input [2:0] bank;
        reg   [63:0] data;
        integer      k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                data = row_data(bank, row_of(bank, k[1:0]));
                merged_word[16*k +: 16] = data[16*k +: 16];
            end
        end
    endfunction

    integer extra_stage;
    integer cycle = 0;
    integer errors = 0;
    integer words_out = 0;
    integer compare_cycle [0:7];
    integer access_cycle [0:31];
    integer merge_cycle [0:31];
    integer word_seen = 0;
    integer b;
    integer j;
    integer p;

    initial begin
        if (!$value$plusargs("extra_stage=%d", extra_stage)) begin
            extra_stage = 0;
        end
        for (j = 0; j < 32; j = j + 1) begin
            access_cycle[j] = -1;
            merge_cycle[j] = -1;
        end
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    task host_store;
        input [15:0] addr;
        input [7:0]  data;
        begin
            @(negedge clk_core);
            host_valid = 1'b1;
            host_write = 1'b1;
            host_addr = addr;
            host_wdata = data;
            @(negedge clk_core);
            while (!host_done) begin
                @(negedge clk_core);
            end
            host_valid = 1'b0;
        end
    endtask

    task send_word;
        input [2:0] bank;
        integer     k;
        reg [15:0]  phys;
        begin
            win_enable = 0;
            win_write = 0;
            for (k = 0; k < 4; k = k + 1) begin
                phys = {row_of(bank, k[1:0]), bank, 3'd0} + 16'd2 * k;
                win_start[32*k +: 32] = in_log_base + 2 * k;
                win_length[16*k +: 16] = 16'd2;
                win_phys[16*k +: 16] = phys;
                win_start_bit[3*k +: 3] = 3'd0;
                win_stop_bit[3*k +: 3] = 3'd7;
                win_enable[k] = 1'b1;
            end
            in_valid = 1'b1;
            @(negedge clk_core);
            in_valid = 1'b0;
        end
    endtask

    // stimulus
    initial begin
        repeat (3) @(negedge clk_core);
        rst_n = 1'b1;
        for (b = 0; b < 8; b = b + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                for (p = 0; p < 8; p = p + 1) begin
                    host_store({row_of(b[2:0], j[1:0]), b[2:0], p[2:0]}, byte_of(b[2:0], row_of(b[2:0], j[1:0]), p[2:0]));
                end
            end
        end
        @(negedge clk_core);
        for (b = 0; b < 8; b = b + 1) begin
            send_word(b[2:0]);
            repeat (5) @(negedge clk_core);
        end
        repeat (20) @(negedge clk_core);
        report;
    end

    // schedule monitor, from the request at the bank to the read data beside it
    integer m_bank;
    integer m_rank;
    integer m_word;

    always @(negedge clk_core) begin
        if (rst_n) begin
            if (^{c_valid, drop_pulse, bank_valid, out_valid, host_done} === 1'bx) begin
                $display("cycle %0d: unknown control output", cycle);
                errors = errors + 1;
            end
            if (c_valid) begin
                compare_cycle[word_seen] = cycle;
                word_seen = word_seen + 1;
            end
            for (m_bank = 0; m_bank < 8; m_bank = m_bank + 1) begin
                for (m_rank = 0; m_rank < 4; m_rank = m_rank + 1) begin
                    if (bank_valid[m_bank] && !bank_write[m_bank]
                        && bank_row[10*m_bank +: 10] == row_of(m_bank[2:0], m_rank[1:0])) begin
                        access_cycle[4*m_bank + m_rank] = cycle;
                    end
                    if (access_cycle[4*m_bank + m_rank] >= 0 && merge_cycle[4*m_bank + m_rank] < 0
                        && cycle > access_cycle[4*m_bank + m_rank]
                        && bank_rdata[64*m_bank +: 64] == row_data(m_bank[2:0], row_of(m_bank[2:0], m_rank[1:0]))) begin
                        merge_cycle[4*m_bank + m_rank] = cycle + extra_stage;
                    end
                end
            end
            if (out_valid) begin
                m_word = words_out;
                if (out_data != merged_word(m_word[2:0])) begin
                    $display("bank %0d: merged word %h is wrong", m_word, out_data);
                    errors = errors + 1;
                end
                if (cycle != compare_cycle[m_word] + 8) begin
                    $display("bank %0d: word out at C+%0d", m_word, cycle - compare_cycle[m_word]);
                    errors = errors + 1;
                end
                words_out = words_out + 1;
            end
        end
    end

    task report;
        integer latency;
        begin
            for (b = 0; b < 8; b = b + 1) begin
                $write("bank %0d: C to merge", b);
                for (j = 0; j < 4; j = j + 1) begin
                    latency = merge_cycle[4*b + j] - compare_cycle[b];
                    $write("  j%0d %0d", j, latency);
                    if (access_cycle[4*b + j] < 0 || merge_cycle[4*b + j] < 0) begin
                        $write(" (missing)");
                        errors = errors + 1;
                    end else if (latency > BOUND) begin
                        $write(" (over %0d)", BOUND);
                        errors = errors + 1;
                    end
                end
                $write("\n");
            end
            if (words_out != 8) begin
                $display("%0d of 8 words came out", words_out);
                errors = errors + 1;
            end
            if (errors != 0) begin
                $display("FAIL: %0d errors", errors);
                $fatal(1);
            end
            $display("PASS: every read merged within %0d cycles of C", BOUND);
            $finish;
        end
    endtask

endmodule
