`timescale 1ns / 1ps

module sync_after_shift_tb;

  localparam integer PERIOD = 40;
  localparam integer CHAINS = 16;
  localparam integer DEPTH = 1024;
  localparam integer ROLES = 39;
  localparam integer CASES = 6;
  localparam integer REPORTED = 8;

  // roles, in the order of the role table
  localparam integer COUNT = 0;
  localparam integer LENGTH = 16;
  localparam integer SYNC_OUT = 32;
  localparam integer PULSE = 33;
  localparam integer CORE_STAGE1 = 34;
  localparam integer CORE_STAGE2 = 35;
  localparam integer PIPE_STAGE1 = 36;
  localparam integer PIPE_STAGE2 = 37;
  localparam integer PIPE_RUN = 38;

  reg         clk_core;
  reg         side_clock;
  reg         test_mode;
  reg         scan_en;
  reg  [15:0] p0_rx_data;
  reg  [15:0] p1_rx_data;
  wire [15:0] p0_tx_data;
  wire [15:0] p1_tx_data;
  wire        p0_tx_valid;
  wire        p1_tx_valid;
  wire        p0_tx_clk;
  wire        p1_tx_clk;
  wire        sync_out;
  wire        spi_miso;

  gaspeite_esc dut (
      .p0_rx_data (p0_rx_data),
      .p0_rx_valid(1'b0),
      .p0_rx_clk  (side_clock),
      .clk_core   (clk_core),
      .rst_n      (1'b1),
      .p0_tx_data (p0_tx_data),
      .p0_tx_valid(p0_tx_valid),
      .p0_tx_clk  (p0_tx_clk),
      .tx_ref_clk (side_clock),
      .sync_out   (sync_out),
      .p1_tx_data (p1_tx_data),
      .p1_tx_valid(p1_tx_valid),
      .p1_tx_clk  (p1_tx_clk),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .p1_rx_data (p1_rx_data),
      .p1_rx_valid(1'b0),
      .p1_rx_clk  (side_clock),
      .spi_sclk   (side_clock),
      .spi_cs_n   (1'b0),
      .spi_mosi   (1'b0),
      .spi_miso   (spi_miso)
  );

  wire [15:0] scan_outputs = {p1_tx_data[7:0], p0_tx_data[7:0]};

  reg [31:0] chain_table[0:3*CHAINS-1];
  reg [31:0] role_table[0:3*ROLES-1];
  reg [31:0] scan_in[0:CHAINS-1];
  reg [31:0] scan_out[0:CHAINS-1];
  reg [31:0] length[0:CHAINS-1];
  reg [31:0] place[0:ROLES-1];
  reg        invert[0:ROLES-1];
  reg        image[0:CHAINS*DEPTH-1];
  reg        expected[0:CHAINS*DEPTH-1];
  integer    watched[0:CHAINS*DEPTH-1];

  reg        case_function[0:CASES-1];
  reg        case_trigger[0:CASES-1];
  integer    case_edges[0:CASES-1];
  integer    errors[0:CASES-1];
  integer    width[0:CASES-1];

  reg [1023:0] chain_file;
  reg [1023:0] role_file;
  integer      sync_length;
  integer      longest;
  integer      chain;
  integer      role;
  integer      index;
  integer      number;
  integer      passed;
  integer      failed;

  task name(input integer which);
    begin
      if (which < LENGTH) $write("sync_count[%0d]", which - COUNT);
      else if (which < SYNC_OUT) $write("sync_length[%0d]", which - LENGTH);
      else if (which == SYNC_OUT) $write("sync_out");
      else if (which == PULSE) $write("sync_pulse");
      else $write("role %0d", which);
    end
  endtask

  task put(input integer which, input value);
    image[place[which]] = value ^ invert[which];
  endtask

  task watch(input integer which, input value);
    begin
      expected[place[which]] = value ^ invert[which];
      watched[place[which]]  = which + 1;
    end
  endtask

  task fault(input integer which);
    begin
      if (errors[which] < REPORTED) $write("sync: case %0d: ", which);
      errors[which] = errors[which] + 1;
    end
  endtask

  // state that is shifted in for a case
  task load(input integer which);
    begin
      for (index = 0; index < CHAINS * DEPTH; index = index + 1) image[index] = 1'b0;
      for (index = 0; index < 16; index = index + 1) begin
        put(COUNT + index, 1'b0);
        put(LENGTH + index, sync_length[index]);
      end
      put(SYNC_OUT, 1'b1);
      put(PULSE, case_trigger[which]);
      put(CORE_STAGE1, 1'b1);
      put(CORE_STAGE2, 1'b1);
      put(PIPE_STAGE1, 1'b1);
      put(PIPE_STAGE2, 1'b1);
      put(PIPE_RUN, 1'b1);
    end
  endtask

  // state that the next shift must bring out after a case
  task predict(input integer which);
    integer count;
    begin
      for (index = 0; index < CHAINS * DEPTH; index = index + 1) watched[index] = 0;
      count = 0;
      if (case_trigger[which] && case_edges[which] <= sync_length) count = sync_length - case_edges[which] + 1;
      for (index = 0; index < 16; index = index + 1) begin
        watch(COUNT + index, count[index]);
        watch(LENGTH + index, sync_length[index]);
      end
      watch(SYNC_OUT, count != 0);
      watch(PULSE, 1'b0);
    end
  endtask

  // unloads the last case while loading the next, with the pins driven and read half a period from the rising edges
  task shift(input integer previous);
    integer step;
    integer member;
    begin
      for (step = 1; step <= longest; step = step + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (previous >= 0 && step <= length[chain]) begin
            member = chain * DEPTH + length[chain] - step;
            if (watched[member] != 0 && scan_outputs[scan_out[chain]] !== expected[member]) begin
              fault(previous);
              if (errors[previous] <= REPORTED) begin
                $write("unloaded ");
                name(watched[member] - 1);
                $display(" = %b, expected %b", scan_outputs[scan_out[chain]] ^ invert[watched[member]-1],
                         expected[member] ^ invert[watched[member]-1]);
              end
            end
          end
          member = longest - step;
          if (scan_in[chain] < 8) p0_rx_data[scan_in[chain]] = member < length[chain] ? image[chain * DEPTH + member] : 1'b0;
          else p1_rx_data[scan_in[chain]-8] = member < length[chain] ? image[chain * DEPTH + member] : 1'b0;
        end
        #(PERIOD / 2);
        clk_core = 1'b1;
        side_clock = 1'b1;
        #(PERIOD / 2);
        clk_core = 1'b0;
        side_clock = 1'b0;
      end
    end
  endtask

  // capture edges on clk_core alone, sync_out read at the pin after each
  task capture(input integer which);
    integer edge_number;
    reg     high;
    reg     running;
    begin
      if (sync_out !== 1'b1) begin
        fault(which);
        if (errors[which] <= REPORTED) $display("sync_out = %b after the shift, expected 1", sync_out);
      end
      width[which] = 1;
      running = 1'b1;
      scan_en = 1'b0;
      if (case_function[which]) test_mode = 1'b0;
      for (edge_number = 1; edge_number <= case_edges[which]; edge_number = edge_number + 1) begin
        #(PERIOD / 2);
        clk_core = 1'b1;
        #(PERIOD / 2);
        clk_core = 1'b0;
        high = case_trigger[which] && edge_number <= sync_length;
        if (sync_out !== high) begin
          fault(which);
          if (errors[which] <= REPORTED) $display("sync_out = %b after capture edge %0d, expected %b", sync_out, edge_number, high);
        end
        if (running && sync_out === 1'b1) width[which] = width[which] + 1;
        else running = 1'b0;
      end
      // the scan-out multiplexers must settle before the unload reads them
      #(PERIOD / 4);
      test_mode = 1'b1;
      scan_en = 1'b1;
      #(PERIOD / 4);
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("roles=%s", role_file)) begin
      $display("sync: no +chains=FILE or +roles=FILE");
      $fatal(1);
    end
    if (!$value$plusargs("length=%d", sync_length)) sync_length = 293;
    if (sync_length < 1 || sync_length > 65535) begin
      $display("sync: SYNC_LENGTH %0d out of range", sync_length);
      $fatal(1);
    end
    for (chain = 0; chain < 3 * CHAINS; chain = chain + 1) chain_table[chain] = 32'hx;
    for (role = 0; role < 3 * ROLES; role = role + 1) role_table[role] = 32'hx;
    $readmemh(chain_file, chain_table);
    $readmemh(role_file, role_table);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain]  = chain_table[3*chain];
      scan_out[chain] = chain_table[3*chain+1];
      length[chain]   = chain_table[3*chain+2];
      if (^chain_table[3*chain+2] === 1'bx || scan_in[chain] > 15 || scan_out[chain] > 15 || length[chain] > DEPTH) begin
        $display("sync: chain %0d is not in %0s", chain, chain_file);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    for (role = 0; role < ROLES; role = role + 1) begin
      if (^role_table[3*role+2] === 1'bx || role_table[3*role] >= CHAINS || role_table[3*role+1] >= length[role_table[3*role]]) begin
        $display("sync: role %0d is not in %0s", role, role_file);
        $fatal(1);
      end
      place[role]  = role_table[3*role] * DEPTH + role_table[3*role+1];
      invert[role] = role_table[3*role+2];
    end

    // test mode first, then the same cases with the reset synchronizers in the path
    for (number = 0; number < CASES; number = number + 1) begin
      case_function[number] = number >= CASES / 2;
      case_trigger[number]  = number % 3 != 2;
      case_edges[number]    = number % 3 == 0 ? 1 : number % 3 == 1 ? sync_length + 4 : 4;
      errors[number]        = 0;
    end
    for (index = 0; index < CHAINS * DEPTH; index = index + 1) watched[index] = 0;

    clk_core = 1'b0;
    side_clock = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    p0_rx_data = 16'h0000;
    p1_rx_data = 16'h0000;
    #(PERIOD / 2);

    for (number = 0; number <= CASES; number = number + 1) begin
      if (number < CASES) load(number);
      else for (index = 0; index < CHAINS * DEPTH; index = index + 1) image[index] = 1'b0;
      shift(number - 1);
      if (number < CASES) begin
        capture(number);
        predict(number);
      end
    end

    passed = 0;
    failed = 0;
    for (number = 0; number < CASES; number = number + 1) begin
      if (errors[number] == 0) passed = passed + 1;
      else failed = failed + 1;
      $display("sync: case %0d, %0s mode, %0s, %0d capture edges: sync_out high for %0d cycles, %0s", number,
               case_function[number] ? "function" : "test", case_trigger[number] ? "trigger" : "no trigger",
               case_edges[number], width[number], errors[number] == 0 ? "pass" : "fail");
    end
    $display("sync: SYNC_LENGTH %0d, %0d passed, %0d failed", sync_length, passed, failed);
    if (failed != 0) $error("sync: %0d cases failed", failed);
    $finish;
  end

endmodule
