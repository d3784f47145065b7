`timescale 1ns / 1ps

module esc_tb;

  // stream opcodes, as written by model/stimulus.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_WAIT_MARK = 8'h02;
  localparam logic [7:0] OP_FRAME = 8'h10;
  localparam logic [7:0] OP_LIT = 8'h11;
  localparam logic [7:0] OP_RND = 8'h12;
  localparam logic [7:0] OP_FCS = 8'h13;
  localparam logic [7:0] OP_STOP = 8'h14;
  localparam logic [7:0] OP_ALT = 8'h15;
  localparam logic [7:0] OP_SAME = 8'h16;
  localparam logic [7:0] OP_HEAD = 8'h17;
  localparam logic [7:0] OP_FRAME_END = 8'h1F;
  localparam logic [7:0] OP_EXPECT = 8'h20;

  localparam logic [7:0] OP_WAIT_NS = 8'h01;
  localparam logic [7:0] OP_MARK = 8'h02;
  localparam logic [7:0] OP_WAIT_START = 8'h03;
  localparam logic [7:0] OP_WAIT_DONE = 8'h04;
  localparam logic [7:0] OP_WAIT_QUIET = 8'h05;
  localparam logic [7:0] OP_RSTN = 8'h06;
  localparam logic [7:0] OP_RST_PULSE = 8'h07;
  localparam logic [7:0] OP_CORE_PERIOD = 8'h08;
  localparam logic [7:0] OP_RX_PPM = 8'h09;
  localparam logic [7:0] OP_WATCHDOG = 8'h0A;
  localparam logic [7:0] OP_DELAY_SEGMENT = 8'h0B;
  localparam logic [7:0] OP_FIGURES = 8'h0C;
  localparam logic [7:0] OP_TEST_MODE = 8'h0D;
  localparam logic [7:0] OP_SCAN = 8'h0E;
  localparam logic [7:0] OP_FORCED_MIN = 8'h0F;
  localparam logic [7:0] OP_SPI = 8'h10;
  localparam logic [7:0] OP_SYNC_CHECK = 8'h12;
  localparam logic [7:0] OP_SYNC_LOW = 8'h13;

  localparam int F_OPTIONAL = 1;
  localparam int F_MAYCUT = 2;
  localparam int F_MUSTCUT = 4;
  localparam int F_RETURN = 8;
  localparam int F_ABSENT = 16;
  localparam int F_DRY = 32;

  localparam int DEPTH = 1 << 17;
  localparam int MAX_BYTES = 4096;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_ERRORS = 20;
  localparam real DELAY_RANGE_NS = 32.0;

  // pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic p0_rx_clk = 1'b0;
  logic p1_rx_clk = 1'b0;
  logic tx_ref_clk = 1'b0;
  logic [15:0] p0_rx_data = 16'h0;
  logic [15:0] p1_rx_data = 16'h0;
  logic p0_rx_valid = 1'b0;
  logic p1_rx_valid = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire p0_tx_clk;
  wire p1_tx_clk;
  wire [15:0] p0_tx_data;
  wire [15:0] p1_tx_data;
  wire p0_tx_valid;
  wire p1_tx_valid;
  wire spi_miso;
  wire sync_out;

  gaspeite_esc dut (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .p0_rx_clk(p0_rx_clk),
      .p0_rx_data(p0_rx_data),
      .p0_rx_valid(p0_rx_valid),
      .p1_rx_clk(p1_rx_clk),
      .p1_rx_data(p1_rx_data),
      .p1_rx_valid(p1_rx_valid),
      .tx_ref_clk(tx_ref_clk),
      .spi_sclk(spi_sclk),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .p0_tx_clk(p0_tx_clk),
      .p0_tx_data(p0_tx_data),
      .p0_tx_valid(p0_tx_valid),
      .p1_tx_clk(p1_tx_clk),
      .p1_tx_data(p1_tx_data),
      .p1_tx_valid(p1_tx_valid),
      .spi_miso(spi_miso),
      .sync_out(sync_out)
  );

  // streams
  logic [31:0] rx0_mem[DEPTH];
  logic [31:0] rx1_mem[DEPTH];
  logic [31:0] tx0_mem[DEPTH];
  logic [31:0] tx1_mem[DEPTH];
  logic [31:0] ctrl_mem[DEPTH];

  string test_name = "";
  string case_dir = "";
  string case_root = "tests/cases";
  int errors = 0;
  bit armed = 1'b0;
  bit finished = 1'b0;

  function automatic logic [31:0] rx_word(input int port, input int index);
    return port == 0 ? rx0_mem[index] : rx1_mem[index];
  endfunction

  function automatic logic [31:0] tx_word(input int port, input int index);
    return port == 0 ? tx0_mem[index] : tx1_mem[index];
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.1f ns %s", $realtime, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [7:0] rnd_byte(input logic [31:0] seed, input logic [31:0] index);
    logic [31:0] x;
    x = seed ^ (index * 32'h9E3779B1);
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // clocks
  real core_half = 5.0;
  real rx_half[2] = '{8.0, 8.0};
  real rx_stop_ns[2] = '{0.0, 0.0};
  real tx_half = 8.0;

  initial begin : core_clock
    real next;
    next = 0.37;
    forever begin
      #(next - $realtime);
      clk_core = ~clk_core;
      next += core_half;
    end
  end

  initial begin : tx_clock
    real next;
    next = 2.9;
    forever begin
      #(next - $realtime);
      tx_ref_clk = ~tx_ref_clk;
      next += tx_half;
    end
  end

  initial begin : rx0_clock
    real next;
    next = 1.3;
    forever begin
      #(next - $realtime);
      p0_rx_clk = 1'b1;
      next += rx_half[0];
      #(next - $realtime);
      p0_rx_clk = 1'b0;
      next += rx_half[0] + rx_stop_ns[0];
      rx_stop_ns[0] = 0.0;
    end
  end

  initial begin : rx1_clock
    real next;
    next = 6.1;
    forever begin
      #(next - $realtime);
      p1_rx_clk = 1'b1;
      next += rx_half[1];
      #(next - $realtime);
      p1_rx_clk = 1'b0;
      next += rx_half[1] + rx_stop_ns[1];
      rx_stop_ns[1] = 0.0;
    end
  end

  // receive drivers
  int marker = 0;
  bit port_idle[2] = '{1'b0, 1'b0};
  int frames_started[2] = '{0, 0};
  int frames_done[2] = '{0, 0};
  logic [31:0] drive_lfsr[2] = '{32'h1234_5678, 32'h8765_4321};
  real in_time[65536] = '{default: 0.0};
  int in_gap[65536] = '{default: 0};
  int in_base[65536] = '{default: 0};
  logic [7:0] in_bytes[1 << 21];
  int in_used = 0;
  logic [7:0] rx_buf[2][MAX_BYTES];

  function automatic logic [31:0] lfsr_step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic rx_beat(input int port, input bit valid, input logic [15:0] data,
                         output real edge_time);
    real delay;
    if (port == 0) @(posedge p0_rx_clk);
    else @(posedge p1_rx_clk);
    edge_time = $realtime;
    drive_lfsr[port] = lfsr_step(drive_lfsr[port]);
    delay = 2.0 + 0.1 * real'(drive_lfsr[port] % 33);
    #(delay);
    if (scan_en) data[7:0] = 8'h00;
    if (port == 0) begin
      p0_rx_valid = valid;
      p0_rx_data = data;
    end else begin
      p1_rx_valid = valid;
      p1_rx_data = data;
    end
  endtask

  task automatic rx_idle(input int port);
    real unused;
    drive_lfsr[port] = lfsr_step(drive_lfsr[port]);
    rx_beat(port, 1'b0, drive_lfsr[port][15:0], unused);
  endtask

  task automatic run_port(input int port);
    int pc;
    int idle;
    logic [31:0] w;
    pc = 0;
    idle = 100;
    forever begin
      w = rx_word(port, pc);
      pc++;
      case (w[31:24])
        OP_END: begin
          rx_idle(port);
          port_idle[port] = 1'b1;
          return;
        end
        OP_IDLE: begin
          for (int i = 0; i < int'(w[23:0]); i++) begin
            rx_idle(port);
            idle++;
          end
        end
        OP_WAIT_MARK: begin
          port_idle[port] = 1'b1;
          while (marker < int'(w[23:0])) begin
            rx_idle(port);
            idle++;
          end
          port_idle[port] = 1'b0;
        end
        OP_FRAME: begin
          int length;
          int stop_at;
          int stop_ns;
          int id;
          logic [31:0] crc;
          real edge_time;
          id = int'(w[15:0]);
          for (int i = 0; i < int'(w[23:16]); i++) begin
            rx_idle(port);
            idle++;
          end
          length = 0;
          stop_at = -1;
          stop_ns = 0;
          crc = 32'hFFFF_FFFF;
          forever begin
            w = rx_word(port, pc);
            pc++;
            if (w[31:24] == OP_FRAME_END) break;
            case (w[31:24])
              OP_LIT: begin
                for (int i = 0; i < int'(w[23:0]); i++) begin
                  logic [31:0] packed_bytes;
                  packed_bytes = rx_word(port, pc + i / 4);
                  rx_buf[port][length] = packed_bytes[8*(i%4)+:8];
                  crc = crc_next(crc, rx_buf[port][length]);
                  length++;
                end
                pc += (int'(w[23:0]) + 3) / 4;
              end
              OP_HEAD: begin
                logic [7:0] head[12];
                head = '{8'h02, 8'h00, 8'(id), 8'(id >> 8), w[7:0], {7'h0, w[8]},
                         8'h02, 8'h10 + {7'h0, w[8]}, 8'h5A, 8'hC3, 8'(id >> 8), 8'(id)};
                for (int i = 0; i < 12; i++) begin
                  rx_buf[port][length] = head[i];
                  crc = crc_next(crc, rx_buf[port][length]);
                  length++;
                end
              end
              OP_RND: begin
                logic [31:0] seed;
                logic [31:0] start;
                seed = rx_word(port, pc);
                start = rx_word(port, pc + 1);
                pc += 2;
                for (int i = 0; i < int'(w[23:0]); i++) begin
                  rx_buf[port][length] = rnd_byte(seed, start + i);
                  crc = crc_next(crc, rx_buf[port][length]);
                  length++;
                end
              end
              OP_FCS: begin
                logic [31:0] fcs;
                fcs = ~crc;
                if (w[1]) fcs = crc;
                if (w[0]) begin
                  fcs = fcs ^ rx_word(port, pc);
                  pc++;
                end
                for (int i = 0; i < 4; i++) begin
                  rx_buf[port][length] = fcs[8*i+:8];
                  crc = crc_next(crc, rx_buf[port][length]);
                  length++;
                end
              end
              OP_STOP: begin
                stop_at = length;
                stop_ns = int'(w[23:0]);
              end
              default: begin
                fail($sformatf("port %0d stream: bad opcode %h at %0d", port, w, pc - 1));
                return;
              end
            endcase
          end
          if (length % 2 != 0) fail($sformatf("port %0d frame %0d: odd byte count", port, id));
          if (in_used + length > (1 << 21)) in_used = 0;
          in_base[id] = in_used;
          for (int i = 0; i < length; i++) in_bytes[in_used+i] = rx_buf[port][i];
          in_used += length;
          for (int beat = 0; beat < length / 2; beat++) begin
            rx_beat(port, 1'b1, {rx_buf[port][2*beat+1], rx_buf[port][2*beat]}, edge_time);
            if (beat == 0) begin
              in_time[id] = edge_time;
              in_gap[id] = idle;
              frames_started[port]++;
            end
            if (stop_at == 2 * beat + 2) rx_stop_ns[port] = real'(stop_ns);
          end
          idle = 0;
          frames_done[port]++;
        end
        default: begin
          fail($sformatf("port %0d stream: bad opcode %h at %0d", port, w, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // transmit monitors
  // copies 50 ps late, so that sampling at a clock edge sees the value before it
  logic [16:0] p0_tx_late = '0;
  logic [16:0] p1_tx_late = '0;
  logic sync_late = 1'b0;

  always @(p0_tx_data or p0_tx_valid) p0_tx_late <= #0.05 {p0_tx_valid, p0_tx_data};
  always @(p1_tx_data or p1_tx_valid) p1_tx_late <= #0.05 {p1_tx_valid, p1_tx_data};
  always @(sync_out) sync_late <= #0.05 sync_out;

  logic [7:0] tx_buf[2][MAX_BYTES];
  bit tx_hidden[2][MAX_BYTES];
  bit tx_scan_judged[2][MAX_BYTES];
  int tx_len[2] = '{0, 0};
  bit tx_in_frame[2] = '{1'b0, 1'b0};
  bit tx_seen[2] = '{1'b0, 1'b0};
  int tx_idle[2] = '{0, 0};
  int tx_min_gap[2] = '{1000, 1000};
  real tx_start[2] = '{0.0, 0.0};
  int tx_gap_before[2] = '{-1, -1};
  real tx_last_beat[2] = '{0.0, 0.0};
  real tx_last_active[2] = '{0.0, 0.0};

  // expected frames, indexed at start
  int exp_count[2] = '{0, 0};
  int exp_next[2] = '{0, 0};
  int exp_pc[2][MAX_FRAMES];
  int exp_id[2][MAX_FRAMES];
  int exp_flags[2][MAX_FRAMES];

  logic [7:0] exp_value[MAX_BYTES];
  logic [7:0] exp_alt[MAX_BYTES];
  logic [7:0] exp_care[MAX_BYTES];
  int fcs_at = -1;
  logic [31:0] fcs_xor = '0;
  int exp_len = 0;
  int cut_min = 0;
  int cut_max = 0;

  longint words_total = 0;
  longint words_good = 0;
  int frames_good[2] = '{0, 0};
  int frames_cut[2] = '{0, 0};
  int frames_short[2] = '{0, 0};
  int frames_dry[2] = '{0, 0};
  int frames_missing[2] = '{0, 0};
  real delay_min[2] = '{1.0e9, 1.0e9};
  real delay_max[2] = '{-1.0e9, -1.0e9};
  bit delay_failed[2] = '{1'b0, 1'b0};

  // forwarding delay over the run, frames after five or more idle beats
  int judged_frames[2] = '{0, 0};
  real judged_min[2] = '{1.0e9, 1.0e9};
  real judged_max[2] = '{-1.0e9, -1.0e9};
  real judged_spread[2] = '{0.0, 0.0};

  // every good frame of the current segment, for the forced start count
  int forced_min = 0;
  int segment_frames[2] = '{0, 0};
  real segment_delay[2][MAX_FRAMES];
  int segment_gap[2][MAX_FRAMES];
  bit forced_seen = 1'b0;
  real forced_spread = 0.0;
  int long_beats = 0;
  real long_span = 0.0;

  task automatic load_expected(input int port, input int index);
    int pc;
    int source;
    logic [31:0] w;
    pc = exp_pc[port][index];
    source = in_base[exp_id[port][index]];
    w = tx_word(port, pc + 1);
    cut_min = int'(w[31:16]);
    cut_max = int'(w[15:0]);
    pc += 2;
    exp_len = 0;
    fcs_at = -1;
    fcs_xor = 0;
    forever begin
      w = tx_word(port, pc);
      pc++;
      if (w[31:24] == OP_FRAME_END) break;
      case (w[31:24])
        OP_LIT: begin
          for (int i = 0; i < int'(w[23:0]); i++) begin
            logic [31:0] packed_bytes;
            packed_bytes = tx_word(port, pc + i / 4);
            exp_value[exp_len] = packed_bytes[8*(i%4)+:8];
            exp_alt[exp_len] = exp_value[exp_len];
            exp_care[exp_len] = 8'hFF;
            exp_len++;
          end
          pc += (int'(w[23:0]) + 3) / 4;
        end
        OP_RND: begin
          logic [31:0] seed;
          logic [31:0] start;
          seed = tx_word(port, pc);
          start = tx_word(port, pc + 1);
          pc += 2;
          for (int i = 0; i < int'(w[23:0]); i++) begin
            exp_value[exp_len] = rnd_byte(seed, start + i);
            exp_alt[exp_len] = exp_value[exp_len];
            exp_care[exp_len] = 8'hFF;
            exp_len++;
          end
        end
        OP_SAME: begin
          for (int i = 0; i < int'(w[23:0]); i++) begin
            exp_value[exp_len] = in_bytes[source+exp_len];
            exp_alt[exp_len] = exp_value[exp_len];
            exp_care[exp_len] = 8'hFF;
            exp_len++;
          end
        end
        OP_ALT: begin
          for (int i = 0; i < int'(w[23:0]); i++) begin
            logic [31:0] entry;
            entry = tx_word(port, pc + i);
            exp_value[exp_len] = entry[7:0];
            exp_alt[exp_len] = entry[15:8];
            exp_care[exp_len] = entry[23:16];
            exp_len++;
          end
          pc += int'(w[23:0]);
        end
        OP_FCS: begin
          fcs_at = exp_len;
          fcs_xor = w[1] ? 32'hFFFF_FFFF : 32'h0;
          if (w[0]) begin
            fcs_xor = tx_word(port, pc);
            pc++;
          end
          for (int i = 0; i < 4; i++) begin
            exp_care[exp_len] = 8'hFF;
            exp_len++;
          end
        end
        default: begin
          fail($sformatf("expected stream %0d: bad opcode %h", port, w));
          return;
        end
      endcase
    end
  endtask

  function automatic logic [31:0] fcs_over(input int port, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) crc = crc_next(crc, tx_buf[port][i]);
    return ~crc;
  endfunction

  // a netlist with scan stitched drives data[7:0] of both transmit ports from
  // its scan chains while test_mode is 1, so the frame checks skip those bits
  real test_mode_changed = -1.0e9;

  function automatic bit scan_out_shown();
    return test_mode || $realtime - test_mode_changed < 20.0;
  endfunction

  function automatic bit scan_out_judged();
    return armed && test_mode && !scan_en && $realtime - test_mode_changed >= 20.0;
  endfunction

  // hidden bytes take their expected values, the FCS bytes last
  task automatic fill_hidden(input int port, input int count);
    logic [31:0] fcs;
    for (int i = 0; i < count && i < exp_len; i++) begin
      if (tx_hidden[port][i] && !(fcs_at >= 0 && i >= fcs_at && i < fcs_at + 4))
        tx_buf[port][i] = exp_value[i];
    end
    if (fcs_at < 0 || fcs_at >= count) return;
    fcs = fcs_over(port, fcs_at) ^ fcs_xor;
    for (int i = fcs_at; i < fcs_at + 4 && i < count; i++) begin
      if (tx_hidden[port][i]) tx_buf[port][i] = fcs[8*(i-fcs_at)+:8];
    end
  endtask

  // first differing byte among count, or -1
  function automatic int first_mismatch(input int port, input int count);
    logic [31:0] fcs;
    if (fcs_at >= 0 && fcs_at < count) fcs = fcs_over(port, fcs_at) ^ fcs_xor;
    for (int i = 0; i < count; i++) begin
      logic [7:0] got;
      got = tx_buf[port][i];
      if (fcs_at >= 0 && i >= fcs_at && i < fcs_at + 4) begin
        if (got != fcs[8*(i-fcs_at)+:8]) return i;
      end else if (((got ^ exp_value[i]) & exp_care[i]) != 0 &&
                   ((got ^ exp_alt[i]) & exp_care[i]) != 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int good_words(input int port, input int count);
    int good;
    int bad_at;
    good = 0;
    for (int start = 0; start < count; start += 8) begin
      int stop;
      stop = start + 8 < count ? start + 8 : count;
      bad_at = first_mismatch(port, stop);
      if (bad_at < 0 || bad_at < start) begin
        if (bad_at < 0) good++;
      end
    end
    return good;
  endfunction

  task automatic check_frame(input int port);
    int n;
    int id;
    int index;
    int flags;
    int bad_at;
    string path;
    n = tx_len[port];
    path = port == 1 ? "p1_tx" : "p0_tx";
    if (n < 8) begin
      if (exp_next[port] < exp_count[port] &&
          (exp_flags[port][exp_next[port]] & (F_OPTIONAL | F_MAYCUT)) != 0) begin
        frames_short[port]++;
      end else begin
        fail($sformatf("%s: fragment of %0d bytes", path, n));
      end
      return;
    end
    id = {24'h0, tx_buf[port][3], tx_buf[port][2]};
    // the address bytes repeat the frame number in byte 11
    if (tx_hidden[port][2] && n >= 12) id = {24'h0, tx_buf[port][3], tx_buf[port][11]};
    index = exp_next[port];
    while (index < exp_count[port] && exp_id[port][index] != id) index++;
    if (index == exp_count[port]) begin
      fail($sformatf("%s: unexpected frame id %0d, %0d bytes", path, id, n));
      return;
    end
    for (int i = exp_next[port]; i < index; i++) begin
      if ((exp_flags[port][i] & F_OPTIONAL) == 0) begin
        fail($sformatf("%s: frame %0d missing", path, exp_id[port][i]));
        frames_missing[port]++;
      end
    end
    exp_next[port] = index + 1;
    flags = exp_flags[port][index];
    if ((flags & F_ABSENT) != 0) begin
      fail($sformatf("%s: frame %0d sent although it arrived during a reset", path, id));
      return;
    end
    load_expected(port, index);
    fill_hidden(port, n);
    for (int i = 0; i < n; i += 2) begin
      if (tx_scan_judged[port][i] && tx_buf[port][i] != 8'h00) nonzero_beats[port]++;
    end
    if ((flags & F_DRY) != 0) begin
      if (n % 8 == 0 && n / 8 >= cut_min && n / 8 <= cut_max && n < exp_len &&
          first_mismatch(port, n) < 0) begin
        frames_dry[port]++;
      end else begin
        fail($sformatf("%s: frame %0d should end dry after %0d to %0d words, %0d bytes seen (first difference at %0d)",
                       path, id, cut_min, cut_max, n, first_mismatch(port, n < exp_len ? n : exp_len)));
      end
      return;
    end
    bad_at = n == exp_len ? first_mismatch(port, n) : -2;
    if (bad_at == -1 && (flags & F_MUSTCUT) == 0) begin
      frames_good[port]++;
      if ((flags & F_OPTIONAL) == 0) begin
        real delay;
        words_good += (n + 7) / 8;
        delay = tx_start[port] - in_time[id];
        if (segment_frames[port] < MAX_FRAMES) begin
          segment_delay[port][segment_frames[port]] = delay;
          segment_gap[port][segment_frames[port]] = tx_gap_before[port];
          segment_frames[port]++;
        end
        if (in_gap[id] >= 5) begin
          if (delay < delay_min[port]) delay_min[port] = delay;
          if (delay > delay_max[port]) delay_max[port] = delay;
          if (delay_max[port] - delay_min[port] > DELAY_RANGE_NS && !delay_failed[port]) begin
            delay_failed[port] = 1'b1;
            fail($sformatf("%s: frame %0d forwarding delay %0.1f ns, earlier frames %0.1f to %0.1f ns",
                           path, id, delay, delay_min[port], delay_max[port]));
          end
          judged_frames[port]++;
          if (delay < judged_min[port]) judged_min[port] = delay;
          if (delay > judged_max[port]) judged_max[port] = delay;
          if (delay_max[port] - delay_min[port] > judged_spread[port])
            judged_spread[port] = delay_max[port] - delay_min[port];
        end
        if (port == 1 && n / 2 > long_beats) begin
          long_beats = n / 2;
          long_span = tx_last_beat[port] - tx_start[port];
        end
      end
      return;
    end
    if ((flags & (F_MUSTCUT | F_MAYCUT)) != 0 && n % 8 == 4 && n <= exp_len) begin
      int k;
      logic [31:0] tail;
      logic [31:0] fcs;
      k = n / 8;
      tail = {tx_buf[port][n-1], tx_buf[port][n-2], tx_buf[port][n-3], tx_buf[port][n-4]};
      fcs = fcs_over(port, n - 4);
      if (first_mismatch(port, n - 4) < 0 &&
          ((flags & F_MUSTCUT) == 0 || (k >= cut_min && k <= cut_max)) &&
          ((flags & F_RETURN) != 0 ? tail != fcs : tail == ~fcs)) begin
        frames_cut[port]++;
        return;
      end
    end
    if ((flags & F_MAYCUT) != 0 && n < exp_len && first_mismatch(port, n) < 0) begin
      frames_cut[port]++;
      return;
    end
    if ((flags & F_OPTIONAL) == 0) words_good += good_words(port, n < exp_len ? n : exp_len);
    if ((flags & F_MUSTCUT) != 0) begin
      fail($sformatf("%s: frame %0d should end cut after %0d to %0d words, %0d bytes seen",
                     path, id, cut_min, cut_max, n));
    end else if (n != exp_len) begin
      fail($sformatf("%s: frame %0d has %0d bytes, expected %0d (first difference at %0d)",
                     path, id, n, exp_len, first_mismatch(port, n < exp_len ? n : exp_len)));
    end else begin
      logic [7:0] want;
      want = exp_value[bad_at];
      if (fcs_at >= 0 && bad_at >= fcs_at && bad_at < fcs_at + 4) begin
        logic [31:0] fcs;
        fcs = fcs_over(port, fcs_at) ^ fcs_xor;
        want = fcs[8*(bad_at-fcs_at)+:8];
      end
      fail($sformatf("%s: frame %0d byte %0d is %02h, expected %02h (alt %02h care %02h)",
                     path, id, bad_at, tx_buf[port][bad_at], want, exp_alt[bad_at],
                     exp_care[bad_at]));
    end
  endtask

  real reset_from = 0.0;

  always @(negedge rst_n) reset_from = $realtime;

  task automatic tx_sample(input int port, input logic valid, input logic [15:0] data);
    if (!rst_n && $realtime - reset_from >= 5.0 && valid !== 1'b0)
      fail($sformatf("p%0d_tx_valid is %b during the chip reset", port, valid));
    if (!armed) return;
    if (valid) begin
      tx_last_active[port] = $realtime;
      if (!tx_in_frame[port]) begin
        tx_in_frame[port] = 1'b1;
        tx_len[port] = 0;
        tx_start[port] = $realtime;
        if (tx_seen[port] && tx_idle[port] < 4)
          fail($sformatf("p%0d_tx: gap of %0d idle beats", port, tx_idle[port]));
        if (tx_seen[port] && tx_idle[port] < tx_min_gap[port]) tx_min_gap[port] = tx_idle[port];
        tx_gap_before[port] = tx_seen[port] ? tx_idle[port] : -1;
      end
      if (tx_len[port] < MAX_BYTES - 2) begin
        tx_buf[port][tx_len[port]] = data[7:0];
        tx_buf[port][tx_len[port]+1] = data[15:8];
        tx_hidden[port][tx_len[port]] = scan_out_shown();
        tx_hidden[port][tx_len[port]+1] = 1'b0;
        tx_scan_judged[port][tx_len[port]] = scan_out_judged();
        tx_len[port] += 2;
      end else begin
        fail($sformatf("p%0d_tx: frame longer than %0d bytes", port, MAX_BYTES));
      end
      tx_last_beat[port] = $realtime;
    end else if (tx_in_frame[port]) begin
      tx_in_frame[port] = 1'b0;
      tx_seen[port] = 1'b1;
      tx_idle[port] = 1;
      check_frame(port);
    end else begin
      tx_idle[port]++;
    end
  endtask

  always @(posedge p0_tx_clk) tx_sample(0, p0_tx_late[16], p0_tx_late[15:0]);
  always @(posedge p1_tx_clk) tx_sample(1, p1_tx_late[16], p1_tx_late[15:0]);

  // sync pulses in core cycles
  int sync_run = 0;
  int sync_pulses = 0;
  int sync_min = 0;
  int sync_max = 0;
  int sync_low = 0;
  int sync_gaps = 0;
  int sync_gap_min = 0;

  // low time between two pulses, counted from the first low cycle after a pulse
  always @(posedge clk_core) begin
    if (armed) begin
      if (sync_late) begin
        if (sync_run == 0 && sync_low > 0) begin
          if (sync_gaps == 0 || sync_low < sync_gap_min) sync_gap_min = sync_low;
          sync_gaps++;
        end
        sync_low = 0;
        sync_run++;
      end else if (sync_run > 0) begin
        if (sync_pulses == 0 || sync_run < sync_min) sync_min = sync_run;
        if (sync_pulses == 0 || sync_run > sync_max) sync_max = sync_run;
        sync_pulses++;
        sync_run = 0;
        sync_low = 1;
      end else if (sync_low > 0) begin
        sync_low++;
      end
    end
  end

  // SPI master, mode 0; MISO is taken just before each rising edge
  logic [7:0] miso_bytes[MAX_BYTES];

  task automatic spi_transfer(input int pc, input int count, input int cs_delay);
    logic [7:0] mosi;
    int sample;
    sample = 0;
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    spi_cs_n = 1'b0;
    for (int b = 0; b < count; b++) begin
      logic [31:0] w;
      w = ctrl_mem[pc + b];
      mosi = w[7:0];
      miso_bytes[b] = 8'h00;
      for (int k = 7; k >= 0; k--) begin
        spi_mosi = mosi[k];
        #25.0;
        miso_bytes[sample/8][7-sample%8] = spi_miso;
        sample++;
        spi_sclk = 1'b1;
        #25.0;
        spi_sclk = 1'b0;
      end
    end
    if (cs_delay > 25) #(real'(cs_delay - 25));
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
  endtask

  task automatic spi_check(input int pc, input int count);
    for (int b = 0; b < count; b++) begin
      logic [31:0] w;
      logic [7:0] want;
      logic [7:0] alt;
      logic [7:0] care;
      w = ctrl_mem[pc + b];
      want = w[15:8];
      care = w[23:16];
      alt = w[31:24];
      if (((miso_bytes[b] ^ want) & care) != 0 && ((miso_bytes[b] ^ alt) & care) != 0)
        fail($sformatf("SPI %02h %02h%02h byte %0d: MISO %02h, expected %02h (alt %02h care %02h)",
                       ctrl_mem[pc][7:0], ctrl_mem[pc+1][7:0], ctrl_mem[pc+2][7:0], b,
                       miso_bytes[b], want, alt, care));
    end
  endtask

  // scan out
  // zeros shift in while scan_en is high, and every scan-out bit must then be 0
  bit scan_checking = 1'b0;
  bit scan_flushing = 1'b0;
  int scan_samples = 0;
  int flush_ones = 0;

  // in test mode with frames running, the scan data of the RTL is tied low
  int test_mode_edges = 0;
  int test_mode_wrong = 0;
  string test_mode_first = "";
  int nonzero_beats[2] = '{0, 0};

  always @(posedge tx_ref_clk) begin
    if (scan_checking) begin
      scan_samples++;
      if (p0_tx_late[7:0] !== 8'h00 || p1_tx_late[7:0] !== 8'h00)
        fail($sformatf("scan out %h and %h, expected 00", p0_tx_late[7:0], p1_tx_late[7:0]));
    end
    if (scan_flushing && (p0_tx_late[7:0] !== 8'h00 || p1_tx_late[7:0] !== 8'h00)) flush_ones++;
    if (scan_out_judged()) begin
      test_mode_edges++;
      if (p0_tx_late[7:0] !== 8'h00 || p1_tx_late[7:0] !== 8'h00) begin
        if (test_mode_wrong == 0)
          test_mode_first = $sformatf("scan out %h and %h in test mode at %0.1f ns, expected 00",
                                      p0_tx_late[7:0], p1_tx_late[7:0], $realtime);
        test_mode_wrong++;
      end
    end
  end

  // stitched chains shift out the ones they hold, and their ends in test mode
  // are then flop states that the bench cannot know
  task automatic scan_out_verdict();
    if (test_mode_edges == 0) return;
    $display("scan out in test mode: %0d edges, %0d not 00; bits 7:0 nonzero in %0d beats of p0_tx and %0d of p1_tx; %0d edges with ones in the flush",
             test_mode_edges, test_mode_wrong, nonzero_beats[0], nonzero_beats[1], flush_ones);
    for (int port = 0; port < 2; port++) begin
      if (nonzero_beats[port] < 50)
        fail($sformatf("p%0d_tx: bits 7:0 nonzero in only %0d beats in test mode", port,
                       nonzero_beats[port]));
    end
    if (test_mode_wrong > 0 && flush_ones == 0)
      fail($sformatf("%s (%0d of %0d edges not 00)", test_mode_first, test_mode_wrong,
                     test_mode_edges));
    else if (test_mode_wrong > 0)
      $display("scan out in test mode not judged, since the chains are stitched");
  endtask

  task automatic scan_out(input real flush, input real span);
    armed = 1'b0;
    test_mode = 1'b1;
    test_mode_changed = $realtime;
    #100.0;
    scan_en = 1'b1;

    // the receive streams may have ended with data on the pins, which no beat then clears
    p0_rx_data[7:0] = 8'h00;
    p1_rx_data[7:0] = 8'h00;
    fork
      begin
        real stop;
        stop = $realtime + flush + span;
        while ($realtime < stop) begin
          #25.0 spi_sclk = 1'b1;
          #25.0 spi_sclk = 1'b0;
        end
      end
    join_none
    scan_flushing = 1'b1;
    #(flush);
    scan_flushing = 1'b0;
    scan_samples = 0;
    scan_checking = 1'b1;
    #(span);
    scan_checking = 1'b0;
    if (scan_samples == 0) fail("scan out never sampled");
    #100.0;
    scan_en = 1'b0;
  endtask

  // forced starts
  // a frame was held back by the gap rule when it left after exactly four idle
  // beats and later than any fixed-time start allows, which is the smallest
  // delay of the segment's frames after five or more idle beats plus the range
  task automatic forced_verdict();
    for (int port = 1; port >= 0; port--) begin
      string path;
      real low;
      real high;
      int held;
      path = port == 1 ? "p0 to p1" : "p1 to p0";
      if (segment_frames[port] == 0) begin
        fail($sformatf("forced starts %s: no frame in the segment", path));
        continue;
      end
      low = 1.0e9;
      high = -1.0e9;
      held = 0;
      for (int i = 0; i < segment_frames[port]; i++) begin
        if (segment_delay[port][i] < low) low = segment_delay[port][i];
        if (segment_delay[port][i] > high) high = segment_delay[port][i];
        if (segment_gap[port][i] == 4 && segment_delay[port][i] > delay_min[port] + DELAY_RANGE_NS)
          held++;
      end
      $display("forced starts %s: %0d frames, delay %0.3f to %0.3f ns, variation %0.3f ns, %0d held back (%0d required)",
               path, segment_frames[port], low, high, high - low, held, forced_min);
      if (!forced_seen || high - low > forced_spread) forced_spread = high - low;
      forced_seen = 1'b1;
      if (delay_max[port] < delay_min[port])
        fail($sformatf("forced starts %s: no frame after five or more idle beats to compare with",
                       path));
      else if (held < forced_min)
        fail($sformatf("forced starts %s: %0d frames held back, at least %0d required", path,
                       held, forced_min));
    end
  endtask

  task automatic close_segment();
    if (forced_min > 0) forced_verdict();
    forced_min = 0;
    segment_frames = '{0, 0};
    delay_min = '{1.0e9, 1.0e9};
    delay_max = '{-1.0e9, -1.0e9};
  endtask

  // control thread
  real watchdog_us = 1000.0;
  real quiet_from = 0.0;
  int figures = 0;

  task automatic wait_quiet(input real span);
    forever begin
      if (port_idle[0] && port_idle[1] && !tx_in_frame[0] && !tx_in_frame[1] &&
          $realtime - tx_last_active[0] >= span && $realtime - tx_last_active[1] >= span &&
          $realtime - quiet_from >= span)
        break;
      #100.0;
    end
  endtask

  task automatic run_control();
    int pc;
    logic [31:0] w;
    pc = 0;
    forever begin
      w = ctrl_mem[pc];
      pc++;
      case (w[31:24])
        OP_END: return;
        OP_WAIT_NS: #(real'(w[23:0]));
        OP_MARK: marker = int'(w[23:0]);
        OP_WAIT_START: wait (frames_started[w[23:20]] >= int'(w[19:0]));
        OP_WAIT_DONE: wait (frames_done[w[23:20]] >= int'(w[19:0]));
        OP_WAIT_QUIET: begin
          quiet_from = $realtime;
          wait_quiet(real'(w[23:0]));
        end
        OP_RSTN: begin
          rst_n = w[0];
          if (w[0] && !armed) begin
            p0_tx_late = {p0_tx_valid, p0_tx_data};
            p1_tx_late = {p1_tx_valid, p1_tx_data};
            sync_late = sync_out;
            armed = 1'b1;
          end
        end
        OP_RST_PULSE: begin
          real delay;
          real width;
          delay = real'(ctrl_mem[pc]);
          width = real'(ctrl_mem[pc+1]);
          pc += 2;
          fork
            begin
              #(delay);
              rst_n = 1'b0;
              #(width);
              rst_n = 1'b1;
            end
          join_none
        end
        OP_CORE_PERIOD: core_half = real'(w[23:0]) / 2000.0;
        OP_RX_PPM: begin
          rx_half[w[0]] = 8.0 / (1.0 + real'($signed(ctrl_mem[pc])) * 1.0e-6);
          pc++;
        end
        OP_WATCHDOG: watchdog_us = real'(w[23:0]);
        OP_DELAY_SEGMENT: close_segment();
        OP_FORCED_MIN: forced_min = int'(w[23:0]);
        OP_FIGURES: figures = int'(w[23:0]);
        OP_TEST_MODE: begin
          test_mode = w[0];
          test_mode_changed = $realtime;
        end
        OP_SCAN: begin
          scan_out(real'(ctrl_mem[pc]), real'(ctrl_mem[pc+1]));
          pc += 2;
        end
        OP_SPI: begin
          int count;
          count = int'(w[15:0]);
          spi_transfer(pc, count, int'(w[23:16]));
          spi_check(pc, count);
          pc += count;
        end
        OP_SYNC_CHECK: begin
          logic [31:0] counts;
          logic [31:0] lengths;
          counts = ctrl_mem[pc];
          lengths = ctrl_mem[pc+1];
          pc += 2;
          if (sync_run > 0) fail("sync_out still high at its check");
          if (sync_pulses < int'(counts[15:0]) || sync_pulses > int'(counts[31:16]))
            fail($sformatf("sync_out: %0d pulses, expected %0d to %0d", sync_pulses,
                           counts[15:0], counts[31:16]));
          else if (sync_pulses > 0 && (sync_min < int'(lengths[15:0]) || sync_max > int'(lengths[31:16])))
            fail($sformatf("sync_out: pulses of %0d to %0d cycles, expected %0d to %0d", sync_min,
                           sync_max, lengths[15:0], lengths[31:16]));
          sync_pulses = 0;
          sync_gaps = 0;
          sync_low = 0;
        end
        OP_SYNC_LOW: begin
          logic [31:0] lows;
          lows = ctrl_mem[pc];
          pc++;
          if (sync_gaps == 0)
            fail("sync_out: no low time between two pulses to check");
          else if (sync_gap_min < int'(lows[15:0]) || sync_gap_min > int'(lows[31:16]))
            fail($sformatf("sync_out: shortest low time %0d cycles over %0d gaps, expected %0d to %0d",
                           sync_gap_min, sync_gaps, lows[15:0], lows[31:16]));
        end
        default: begin
          fail($sformatf("control stream: bad opcode %h at %0d", w, pc - 1));
          return;
        end
      endcase
    end
  endtask

  task automatic index_expected(input int port);
    int pc;
    logic [31:0] w;
    pc = 0;
    forever begin
      w = tx_word(port, pc);
      if (w[31:24] == OP_END) break;
      if (w[31:24] != OP_EXPECT) begin
        fail($sformatf("expected stream %0d: bad opcode %h at %0d", port, w, pc));
        break;
      end
      exp_pc[port][exp_count[port]] = pc;
      exp_id[port][exp_count[port]] = int'(w[15:0]);
      exp_flags[port][exp_count[port]] = int'(w[23:16]);
      load_expected(port, exp_count[port]);
      if ((w[23:16] & (F_OPTIONAL | F_MUSTCUT)) == 0) words_total += (exp_len + 7) / 8;
      exp_count[port]++;
      pc += 2;
      while (tx_word(port, pc)[31:24] != OP_FRAME_END) begin
        logic [7:0] op;
        logic [23:0] operand;
        op = tx_word(port, pc)[31:24];
        operand = tx_word(port, pc)[23:0];
        pc++;
        if (op == OP_LIT) pc += (int'(operand) + 3) / 4;
        else if (op == OP_RND) pc += 2;
        else if (op == OP_FCS) pc += int'(operand[0]);
        else if (op == OP_ALT) pc += int'(operand);
      end
      pc++;
    end
  endtask

  task automatic report();
    close_segment();
    for (int port = 0; port < 2; port++) begin
      for (int i = exp_next[port]; i < exp_count[port]; i++) begin
        if ((exp_flags[port][i] & F_OPTIONAL) == 0) begin
          frames_missing[port]++;
          fail($sformatf("p%0d_tx: frame %0d never sent", port, exp_id[port][i]));
        end
      end
      $display("p%0d_tx: %0d frames as expected, %0d cut as allowed, %0d ended dry, %0d fragments, %0d missing, gaps from %0d beats",
               port, frames_good[port], frames_cut[port], frames_dry[port], frames_short[port],
               frames_missing[port], tx_min_gap[port]);
    end
    for (int port = 1; port >= 0; port--) begin
      string path;
      path = port == 1 ? "p0 to p1" : "p1 to p0";
      if (judged_frames[port] == 0)
        $display("forwarding delay %s: no frame after five or more idle beats", path);
      else
        $display("forwarding delay %s: %0d frames, %0.3f to %0.3f ns, variation up to %0.3f ns in a segment",
                 path, judged_frames[port], judged_min[port], judged_max[port],
                 judged_spread[port]);
    end
    if (judged_frames[0] > 0 || judged_frames[1] > 0)
      $display("FIGURE fwd_delay_var_ns %0.3f",
               judged_spread[0] > judged_spread[1] ? judged_spread[0] : judged_spread[1]);
    if (forced_seen) $display("FIGURE fwd_forced_var_ns %0.3f", forced_spread);
    scan_out_verdict();
    if ((figures & 1) != 0) begin
      real percent;
      percent = words_total > 0 ? real'(words_good) * 100.0 / real'(words_total) : 0.0;
      percent = $floor(percent * 1000.0) / 1000.0;
      $display("FIGURE line_rate_pct %0.3f", percent);
    end
    if ((figures & 2) != 0) begin
      real cycles;
      cycles = long_beats > 1 ? long_span * 4.0 / real'(long_beats - 1) / (2.0 * core_half) : 0.0;
      $display("FIGURE core_cycles_per_word %0.4f", cycles);
      if (long_beats < 400) fail($sformatf("no long frame measured (%0d beats)", long_beats));
    end
  endtask

  // a rising edge, so that spi_cs_n clears the SPI logic in an event-driven simulation
  initial #1.0 spi_cs_n = 1'b1;

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    if ($value$plusargs("cases=%s", case_root)) $display("cases from %s", case_root);
    case_dir = {case_root, "/", test_name, "/"};
    $readmemh({case_dir, "rx0.hex"}, rx0_mem);
    $readmemh({case_dir, "rx1.hex"}, rx1_mem);
    $readmemh({case_dir, "tx0.hex"}, tx0_mem);
    $readmemh({case_dir, "tx1.hex"}, tx1_mem);
    $readmemh({case_dir, "ctrl.hex"}, ctrl_mem);
    if (ctrl_mem[0][31:24] != OP_WATCHDOG) begin
      $display("BENCH FAIL no cases for %s", test_name);
      $finish;
    end
    index_expected(0);
    index_expected(1);
    $display("run %s: %0d and %0d frames expected", test_name, exp_count[0], exp_count[1]);
    watchdog_us = real'(ctrl_mem[0][23:0]);
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog at %0.0f us in %s", watchdog_us, test_name);
        $finish;
      end
      run_port(0);
      run_port(1);
    join_none
    run_control();
    wait (port_idle[0] && port_idle[1]);
    wait_quiet(1000.0);
    report();
    $display("run %s ended at %0.1f us", test_name, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
