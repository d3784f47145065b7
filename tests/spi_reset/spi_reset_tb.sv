`timescale 1ns / 1ps

module spi_reset_tb;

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
  logic spi_cs_n;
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

  // clocks
  // Every pin event of the host and of rst_n falls on a whole nanosecond. The
  // clocks are offset so that none of their edges meets one of those events.
  real core_half = 0.0;

  initial begin
    real period;
    if (!$value$plusargs("core_period_ns=%f", period) || period <= 0.0) begin
      $display("no +core_period_ns=N given");
      $display("SPI RESET FAIL");
      $fatal(1, "clk_core period missing");
    end
    core_half = period / 2.0;
    #0.7;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial #0.4 forever #8.0 tx_ref_clk = ~tx_ref_clk;
  initial #1.3 forever #8.0 p0_rx_clk = ~p0_rx_clk;
  initial #6.1 forever #8.0 p1_rx_clk = ~p1_rx_clk;

  // failures
  int errors[1:5] = '{default: 0};
  int scenario = 0;
  string case_name = "";

  function automatic void fail(int which, string message);
    errors[which]++;
    if (errors[which] <= 16)
      $display("ERROR scenario %0d%s at %0.1f ns: %s", which, case_name == "" ? "" : {" ", case_name}, $realtime, message);
  endfunction

  // miso while the port must refuse
  bit quiet = 1'b0;

  always @(spi_miso or quiet) begin
    if (quiet && spi_miso !== 1'b0)
      fail(scenario, $sformatf("spi_miso is %b while the port must refuse", spi_miso));
  end

  // acceptance flag
  // The port samples this flag at the first spi_sclk edge without a
  // synchronizer, which is safe only if it never moves while spi_sclk runs;
  // every change of it is checked here, in all scenarios. Only scenario 3,
  // whose host keeps spi_cs_n low across the release, may see it rise with
  // spi_cs_n low, and then still before the transaction's first edge.
  bit powered = 1'b0;
  int armed_changes = 0;
  int armed_rises = 0;

  always @(dut.u_core.u_spi.armed) begin
    armed_changes++;
    case (dut.u_core.u_spi.armed)
      1'b1: begin
        armed_rises++;
        if ((spi_cs_n !== 1'b1 && !(scenario == 3 && dut.u_core.u_spi.in_transaction === 1'b0)) || spi_sclk !== 1'b0)
          fail(5, $sformatf("armed rose with spi_cs_n %b, spi_sclk %b, rst_n %b (during scenario %0d)",
                            spi_cs_n, spi_sclk, rst_n, scenario));
      end
      1'b0: begin
        if (rst_n !== 1'b0)
          fail(5, $sformatf("armed fell with rst_n %b (during scenario %0d)", rst_n, scenario));
      end
      default: begin
        if (powered) fail(5, $sformatf("armed is %b (during scenario %0d)", dut.u_core.u_spi.armed, scenario));
      end
    endcase
  end

  // spi host, mode 0
  // MOSI changes 25 ns before each rising edge and MISO is taken 1 ns before
  // it. rst_n may fall 10 ns after edge fall_edge and rise 40 ns after edge
  // release_edge, 10 ns before the next edge.
  bit stream[$];
  logic sampled[$];
  realtime sample_time[$];

  task automatic add_bytes(input logic [7:0] values[]);
    foreach (values[i])
      for (int k = 7; k >= 0; k--) stream.push_back(values[i][k]);
  endtask

  function automatic logic [7:0] sampled_byte(int index);
    logic [7:0] value;
    for (int k = 0; k < 8; k++)
      value[7-k] = (index * 8 + k < sampled.size()) ? sampled[index*8+k] : 1'bx;
    return value;
  endfunction

  task automatic transfer(input int lead, input int fall_edge = 0, input int release_edge = 0);
    sampled.delete();
    sample_time.delete();
    spi_cs_n = 1'b0;
    #(lead - 25);
    for (int n = 1; n <= stream.size(); n++) begin
      spi_mosi = stream[n-1];
      #15.0;
      if (release_edge > 0 && n - 1 == release_edge) rst_n = 1'b1;
      #9.0;
      sampled.push_back(spi_miso);
      sample_time.push_back($realtime);
      #1.0 spi_sclk = 1'b1;
      #10.0;
      if (n == fall_edge) rst_n = 1'b0;
      #1.0;
      if (n == fall_edge) quiet = 1'b1;
      #14.0 spi_sclk = 1'b0;
    end
    #25.0;
    spi_cs_n = 1'b1;
    quiet = 1'b0;
    spi_mosi = 1'b0;
  endtask

  // register access
  localparam logic [15:0] SYNC_LENGTH_RESET = 16'd100;

  task automatic read_sync_length(output logic [7:0] status, output logic [15:0] value);
    stream.delete();
    add_bytes('{8'h83, 8'h00, 8'h08, 8'h00, 8'h00, 8'h00});
    transfer(30);
    status = sampled_byte(0);
    value = {sampled_byte(5), sampled_byte(4)};
  endtask

  task automatic write_sync_length(input logic [15:0] value, output logic [7:0] status);
    stream.delete();
    add_bytes('{8'h82, 8'h00, 8'h08, value[7:0], value[15:8]});
    transfer(30);
    status = sampled_byte(0);
  endtask

  // checks on a finished transaction
  task automatic expect_status(int which, string what, logic [7:0] status);
    if (status !== 8'hA7) fail(which, $sformatf("%s status byte 0x%02h, not 0xa7", what, status));
  endtask

  task automatic expect_quiet_samples(int which, int first);
    int loud = 0;
    int where = -1;
    for (int i = first; i < sampled.size(); i++) begin
      if (sampled[i] !== 1'b0) begin
        loud++;
        if (where < 0) where = i;
      end
    end
    if (loud > 0)
      fail(which, $sformatf("%0d of samples %0d to %0d are not 0, first sample %0d at %0.1f ns reads %b",
                            loud, first + 1, sampled.size(), where + 1, sample_time[where], sampled[where]));
  endtask

  task automatic expect_unwritten(int which);
    logic [7:0] status;
    logic [15:0] value;
    #200.0;
    read_sync_length(status, value);
    expect_status(which, "read-back", status);
    if (value !== SYNC_LENGTH_RESET)
      fail(which, $sformatf("SYNC_LENGTH reads 0x%04h, not its reset value 0x%04h", value, SYNC_LENGTH_RESET));
    #200.0;
  endtask

  // host streams
  logic [7:0] memory_write[] = '{8'h02, 8'h12, 8'h34, 8'hAA, 8'h55, 8'hF0, 8'h0F, 8'h3C, 8'hC3, 8'h99};
  logic [7:0] register_write[] = '{8'h82, 8'h00, 8'h08, 8'hAB, 8'h0C};
  localparam logic [15:0] WRITTEN = 16'h0CAB;

  // WRITE_MEM bits up to edge release_edge, then WRITE_REG from the next edge
  task automatic build_spanning(int release_edge);
    stream.delete();
    add_bytes(memory_write);
    while (stream.size() > release_edge) void'(stream.pop_back());
    add_bytes(register_write);
  endtask

  // scenario 1: rst_n pulse inside an accepted transaction
  task automatic spanning_case(int fall_edge, int release_edge);
    scenario = 1;
    case_name = $sformatf("(fall after edge %0d, release after edge %0d)", fall_edge, release_edge);
    build_spanning(release_edge);
    transfer(50, fall_edge, release_edge);
    expect_status(1, "WRITE_MEM", sampled_byte(0));
    expect_quiet_samples(1, 8);
    expect_unwritten(1);
  endtask

  // scenario 2: rst_n low at the first edge
  task automatic low_at_start_case(int release_edge, bit selected_first);
    scenario = 2;
    case_name = $sformatf("(%s, release after edge %0d)",
                          selected_first ? "rst_n falls after spi_cs_n" : "spi_cs_n falls in reset", release_edge);
    build_spanning(release_edge);
    if (selected_first) begin
      fork
        transfer(50, 0, release_edge);
        begin
          #10.0 rst_n = 1'b0;
          #1.0 quiet = 1'b1;
        end
      join
    end else begin
      rst_n = 1'b0;
      #1.0 quiet = 1'b1;
      #99.0;
      transfer(30, 0, release_edge);
    end
    expect_quiet_samples(2, 0);
    expect_unwritten(2);
  endtask

  // scenario 3: selected through the release, no edge before it
  // The transaction starts at its first edge, 100 ns after the release, so the
  // port is armed by then and takes it whole.
  task automatic selected_through_release_case(int held_before, int selected_before);
    logic [7:0] status;
    logic [15:0] value;
    scenario = 3;
    case_name = $sformatf("(rst_n low %0d ns, spi_cs_n low %0d ns before the release)",
                          held_before + selected_before, selected_before);
    stream.delete();
    add_bytes(register_write);
    rst_n = 1'b0;
    #1.0 quiet = 1'b1;
    #(held_before - 1);
    quiet = 1'b0;
    fork
      transfer(selected_before + 100);
      #(selected_before) rst_n = 1'b1;
    join
    expect_status(3, "WRITE_REG", sampled_byte(0));
    #200.0;
    read_sync_length(status, value);
    expect_status(3, "read-back", status);
    if (value !== WRITTEN)
      fail(3, $sformatf("SYNC_LENGTH reads 0x%04h, not the written 0x%04h", value, WRITTEN));
    #200.0;
  endtask

  // scenario 4: accepted transactions after the shortest wait
  task automatic write_and_read(string what, logic [15:0] value);
    logic [7:0] status;
    logic [15:0] read;
    case_name = what;
    write_sync_length(value, status);
    expect_status(4, "WRITE_REG", status);
    #40.0;
    read_sync_length(status, read);
    expect_status(4, "READ_REG", status);
    if (read !== value) fail(4, $sformatf("SYNC_LENGTH reads 0x%04h after writing 0x%04h", read, value));
  endtask

  task automatic idle_reset_pulse(int length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // cases
  // spanning: {edge after which rst_n falls, edge after which it rises}
  int spanning[][2] = '{'{20, 22}, '{23, 34}, '{27, 32}, '{32, 40}, '{36, 47}, '{41, 48}, '{48, 53}, '{50, 61}};
  // low_at_start: {edge after which rst_n rises, rst_n falls after spi_cs_n}
  int low_at_start[][2] = '{'{2, 1}, '{5, 0}, '{8, 1}, '{11, 0}, '{11, 1}, '{2, 0}};
  // through_release: {ns rst_n low before spi_cs_n falls, ns spi_cs_n low before the release}
  int through_release[][2] = '{'{200, 60}, '{1000, 500}, '{50, 1}};

  // run
  int cases[1:4] = '{default: 0};
  int failed_cases[1:4] = '{default: 0};
  int errors_before = 0;
  string names[1:5] = '{"rst_n pulse inside a transaction",
                        "rst_n low at the first edge",
                        "spi_cs_n low through the release, no edge before it, taken whole",
                        "accepted after spi_cs_n high 40 ns",
                        "armed rises only with spi_cs_n high"};

  function automatic void tally(int which);
    cases[which]++;
    if (errors[which] != errors_before) failed_cases[which]++;
    errors_before = errors[which];
  endfunction

  initial begin
    #1000_000.0;
    $display("simulation stopped at %0.1f ns, in scenario %0d %s", $realtime, scenario, case_name);
    $display("SPI RESET FAIL");
    $fatal(1, "time limit");
  end

  initial begin
    bit failed;

    // power-up
    // spi_cs_n rises from unknown so that the port's clear on spi_cs_n, an
    // edge in simulation but a level in silicon, acts before the first
    // transaction.
    #0.5 spi_cs_n = 1'b1;
    #0.5 rst_n = 1'b0;
    powered = 1'b1;
    #999.0 rst_n = 1'b1;

    scenario = 4;
    #40.0;
    write_and_read("(first transaction after power-up)", WRITTEN);
    tally(4);
    #300.0;

    errors_before = errors[1];
    foreach (spanning[i]) begin
      spanning_case(spanning[i][0], spanning[i][1]);
      tally(1);
    end

    errors_before = errors[2];
    foreach (low_at_start[i]) begin
      low_at_start_case(low_at_start[i][0], low_at_start[i][1]);
      tally(2);
    end

    errors_before = errors[3];
    foreach (through_release[i]) begin
      selected_through_release_case(through_release[i][0], through_release[i][1]);
      tally(3);
    end

    scenario = 4;
    errors_before = errors[4];
    case_name = "(after an idle rst_n pulse)";
    idle_reset_pulse(300);
    #40.0;
    write_and_read("(after an idle rst_n pulse)", 16'h0321);
    tally(4);
    #300.0;

    // a refused transaction with edges across the release, then 40 ns idle
    case_name = "(after a refused transaction)";
    stream.delete();
    add_bytes('{8'h00, 8'h00, 8'h00});
    transfer(50, 4, 12);
    #40.0;
    write_and_read("(after a refused transaction)", WRITTEN);
    tally(4);
    #300.0;

    // summary
    scenario = 0;
    case_name = "";
    for (int s = 1; s <= 4; s++)
      $display("scenario %0d, %s: %0d cases, %0d failed, %s",
               s, names[s], cases[s], failed_cases[s], errors[s] == 0 ? "PASS" : "FAIL");
    if (armed_rises == 0) fail(5, "armed never rose, so nothing was checked");
    $display("scenario 5, %s: %0d changes, %0d rises, %0d failed, %s",
             names[5], armed_changes, armed_rises, errors[5], errors[5] == 0 ? "PASS" : "FAIL");

    failed = 1'b0;
    for (int s = 1; s <= 5; s++) if (errors[s] != 0) failed = 1'b1;
    $display("ended at %0.3f us", $realtime / 1000.0);
    if (failed) begin
      $display("SPI RESET FAIL");
      $fatal(1, "spi reset checks failed");
    end
    $display("SPI RESET PASS");
    $finish;
  end

endmodule
